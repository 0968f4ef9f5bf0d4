# Jewelwing-PDS

Jewelwing-PDS is the top level of the raster pixel dose sequencer in the
pattern datapath of an electron-beam mask writer, built in IHP SG13G2 at
115 MHz. It loads stripes of 4-bit pixels from the rasterizer into SRAM
banks, writes each stripe in four gray-level passes with a per-pass offset,
resamples every output pixel from its 2x2 source neighbors, maps it through
the pass's dose table, and drives four 6-bit dwell codes and a line-start
delay code to the blanker in every core cycle of a line. The stage tracker
predicts each line start from the interferometer samples and triggers the
line a fixed lead ahead, so that at the maximum stage speed the lines of a
pass follow each other without a gap.

The design has two levels: `pds_lane`, a hardened partition with four
512x64 SRAMs that is placed four times, and `pds_top`, which holds the
distributor, the interleave network, the stage tracker, the pass sequencer,
the AXI4-Lite registers and the blanker port, and assembles the lanes in an
L-shaped outline.

![Routed lane: the north and south SRAM rows, the logic band between them, and the pin channel at the top centre](runs/pds_lane_route.png)

The design is **not signed off**. One `make signoff THREADS=8` in a clean
checkout of commit 6373179 rebuilt both levels to GDS in 116 minutes and ran
the sign-off command and the own checks on them (runs L17 and T30,
`runs/clean_rebuild.rst`). The lane ends SIGNOFF PASS, also under
`signoff run --release`. The top ends SIGNOFF OPEN, with every check passing
but the mutants (25 of 30 caught, 26 needed), whose five survivors no test
that the specification allows can reach (`signoff/pending` gives each
reason), so its release run fails. Setup and hold are met in both modes at
every corner at both levels, and the kit's DRC deck, LVS, equivalence, the
RTL comparison, every gate simulation, IR drop and the goals pass, the pass
rate of 4.000 pixels per cycle among them. Every own check passes, flat
timing across both levels included, but one: the flat design's registers
are clocked within 0.709 ns at the slow corner, against a 0.3 ns window. An
earlier clean rebuild of commit 5e2fb46 (L15 and T29) repeated L14 and T28
byte for byte, so the flow repeats exactly at a pinned thread count.

![Routed top, run T30: the four lanes as their blockages, the notch hatched in the north-east](runs/pds_top_route.png)

## Targets and results

Sign-off timing is at the kit's slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
corners with extracted parasitics, 5% derates and the specification's
uncertainty. Runs are listed in `runs/README.rst`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, lane | 8.695 ns (115 MHz) | setup WNS +0.017 ns, hold WNS +0.099 ns, both modes and corners | L17 sign-off, 6373179 |
| Lane DRC, LVS, antennas | clean | clean (kit deck, Magic LVS) | L17 sign-off, 6373179 |
| Lane RTL comparison | every register matches | passed, with three merged registers under `[[retimed]]` (`runs/lane_rtl_check.rst`) | L17 sign-off, 6373179 |
| Lane static IR drop | 1.5% per rail (3% shared with the top) | VSS 0.047%, VDD 0.040% | L17 sign-off, 6373179 |
| Lane gate simulation | every bench run on both netlists | 16 of 16 (lane testbench), with the top testbench as extra bench | L17 sign-off, 6373179 |
| Lane release | nothing open | SIGNOFF PASS, 29 passed | L17, `signoff run --release` |
| Core clock, top | 8.695 ns | setup WNS +0.174 ns, hold WNS +0.092 ns, met in both modes at every corner | T30 sign-off, 6373179 |
| Top global route overflow | none | 0 | T30, 6373179 |
| Top detailed route, antennas | no marker | 0 markers after routing and after each ECO round, 0 antenna nets; sign-off `routing` and `antenna` pass | T30, 6373179 |
| Top DRC (kit deck) | clean | clean (1,858 s) | T30 sign-off, 6373179 |
| Top LVS | clean | passed, with the lane's signed-off GDS | T30 sign-off, 6373179 |
| Line latency | at most 12 core cycles from the trigger | 10 in the workload, 11 at most in any bench run | bench, T30 sign-off |
| Pixels per cycle inside lines | at least 4.0 | 4.000 | bench `test=workload` |
| Pixels per cycle over a pass | at least 4.0 | 4.000, every pass 16,384 cycles | bench `test=workload`, T30 sign-off goal |
| Underrun cycles | 0 | 0 | bench `test=workload` |
| Line and branch coverage | 90% | 100% and 100% at the top, 100% and 100% at the lane | T30 and L17 sign-off |
| Mutants caught | 26 of 30, and 14 of 20 in control | top 25 of 30 and 20 of 20; lane 27 of 30 and 20 of 20 by its design bench | T30 and L17 sign-off |
| Top release | nothing open | SIGNOFF FAIL on the mutants alone, 29 passed | T30, `signoff run --release` |
| Lane utilization | 52% on the placed lane | 51.89% (1,715.52 x 1,088.64 um) | `make check-utilization`, L17 |
| Outline | L, 2:1, notched north-east quarter; die goals lane 1,867,584 um2, top 14,188,678 um2 | lane 1,867,584 um2; top 5,327.04 x 2,663.52 um (14,188,678 um2 die, 10,641,508 um2 L), the boundary drawn as the L | L17 and T30 sign-off goals, `make check-notch` |
| Lane size | about 15,000 cells | 16,373 placed, `STAGE_LINES` 3 | `make check-utilization`, L17 |
| Top's own size | about 14,000 cells | 11,664 synthesized (Yosys statistics) | T30, 6373179 |
| SRAMs | 16 | 16 | L17 |
| Plain channels | at most 90 um | 60.48 um | `make check-channels`, T30 |
| Scan chains | every chain flushed | lane 4 chains, 4,018 flops; top 20 chains, 18,082 flops, on the final netlists | `make scan-flush`, T30 with L17 |
| Reset, four-state | no control output unknown | passed, all resets together and each alone, on the final netlists | `make reset-sim`, T30 with L17 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | 0 markers over 133 wide parts of the assembled GDS | `make check-tm2`, T30 |
| Notch | nothing of the design in the notch | no shape in the notch, boundary the L | `make check-notch`, T30 |
| Flat timing, both levels | clean | passed: setup +0.050 ns, hold +0.295 ns (func slow); hold +0.092 ns (fast); every lane pin within its budget | `make flat-timing`, T30 with L17 |
| Clock arrival window | 0.3 ns over every register at the slow corner | 0.709 ns (lanes' own spread 0.341 ns); see `signoff/pending` | `make check-clock-arrival`, T30 with L17 |
| Static IR drop, both levels added | 3% per rail | VDD 0.392% + 0.040% = 0.432%, VSS 0.349% + 0.047% = 0.396% (top + lane) | `make check-ir`, T30 and L17 sign-off |

## RTL freeze

The RTL was frozen in commit 75e1172 and changed once after that, in commit
236244d, for the predicted line triggers (design review row R16, a pass rate
of 3.796 pixels per cycle against 4). The change is in the top's tracker,
sequencer, blanker port and register file. The lane's RTL did not change. The
lane outline is 1,715.52 x 1,088.64 um (1,867,584 um2), which gives 51.89%
utilization on the placed lane, and the top's L outline is 5,327.04 x
2,663.52 um less the north-east notch of 2,663.52 x 1,331.76 um, 10,641,508
um2. `doc/plan.rst` ("RTL freeze") gives the same figures. A later RTL change
needs a reason from a report, a review or a failing test.

## Open items

These are listed in `signoff/pending` with their figures.

- Mutants: the top catches 25 of 30, short of 26 (20 of 20 in control
  logic). No test that the specification allows reaches the five survivors:
  a lost reset on a register that is reloaded before use, an AXI write
  accept that differs only if a master drops its valid before ready, a
  staging flag that shows only when one lane underruns alone, a lane's
  `dw_valid` masked by the AND of four lanes in lockstep, which the bench may
  not watch inside the design, and a tracker term that needs two samples
  within 2 core cycles.
- The clock arrival window: the registers of the flat design are clocked
  within 0.709 ns at the slow corner, against 0.3 ns (1.061 ns in T28). Each
  lane's own tree spreads its registers over 0.341 ns, and the top's own
  registers spread 0.60 ns, from the register file's registers behind the
  AXI clock gate to the lockup latches that end the top's chains. Five trees
  were tried at the top (B0 to B3 and B5) and nine at the lane (LT1 to LT9),
  as `runs/top_balanced_tree.rst`, `runs/lane_tree.rst` and
  `runs/clean_rebuild.rst` record. Flat timing passes with this tree.
- The lane's setup margin is +0.017 ns at sign-off (+0.223 ns before the
  lane's tree balance), on a path from `u_reader.line_q` into the stage
  registers. Its clocks moved by under 0.07 ns, and its data path is 0.236 ns
  slower than in L14, for a reason not yet traced.
- Hold is not repaired on the routed lane. A repair with an incremental
  route failed (DRT-1010 on wires at off-grid pins, then 257,231 markers), so
  global routing keeps 0.15 ns of hold and a stage after routing stops the
  flow on any hold miss. The sign-off run of L17 met hold by 0.099 ns.
- Release 1.0 is not made: the top's release run fails on its mutants, and
  the clock arrival window is open.

## Hand-off

`make handoff` collects the views of the last `make signoff` run into
`build/handoff`, with a manifest of each file's size and checksum and a list
of its sources. On T30 and L17 it gathered 49 files (199.8 MB):

| Item | Files |
|---|---|
| Assembled GDS of `pds_top` with the four lanes | `gds/pds_top.gds` |
| Lane abstract | `lef/pds_lane.lef` |
| Lane timing views, functional and scan arcs | `lib/pds_lane_slow.lib`, `_typ`, `_fast` |
| Final netlists, with and without supplies | `netlist/pds_top.v`, `pds_top.pg.v`, `pds_lane.v`, `pds_lane.pg.v` |
| Parasitics at the slow and fast corners | `spef/pds_top_*.spef`, `spef/pds_lane_*.spef` |
| Constraints of each mode and level | `sdc/pds_top.func.sdc`, `.scan.sdc`, `sdc/pds_lane.*.sdc` |
| Flat timing, with every lane port's slack in all four placements | `flat/` |
| Clock insertion delay at each corner, notch check | `reports/` |
| Integration guide | `doc/integration.rst` |

The pin order of both levels (`doc/pin_order.rst`) and the lane's budget
table (`doc/lane_budgets.rst`) are generated from the final databases by
`make handoff-tables`, and `make handoff` fails where the committed tables
differ from the databases.

## Using the repository

You need the IHP SG13G2 kit in `$PDK_ROOT`, the flow platform in
`$FLOW_HOME/platforms/ihp-sg13g2`, OpenROAD, Yosys (with `read_slang`),
Verilator, Icarus, KLayout, Python 3 and the `signoff` command, which is the
project's sign-off tool and judges every check of the project.

The test command is:

```
make ci
```

It runs `signoff run --only lock,design,bench,mutants` at both levels (with
coverage at the top), the lane and the top through placement with their
floorplan and scan chain checks (`tests/check_floorplan.tcl`,
`tests/check_top_floorplan.tcl`), `signoff run --early` on both placed
levels, and the TopMetal2 and notch checks on their own test layouts, and ends with a line
`N passed, N failed`. `.ci/run` checks the tools and calls it.

`make signoff` builds both levels to GDS, runs `signoff run` on each, and
then the project's own checks for what the command does not measure. It
took 116 minutes with 8 threads (run T30) and runs outside CI.

| Target | What it does |
|---|---|
| `make place`, `cts`, `groute`, `route`, `eco`, `final`, `gds`, `views` | the lane by stage, each rerun only when the content of its inputs changes |
| `make top-place`, `top-cts`, `top-groute`, `top-route`, `top-eco`, `top-final`, `top-gds` | the top by stage, on the lane's views; `top-eco` repairs setup and hold on the routed top (`runs/top_eco.rst`, `runs/top_t27_t28.rst`) |
| `make scan-flush` | shifts a pattern through every scan chain of both netlists (`tests/scan_flush/`) |
| `make reset-sim` | four-state reset simulation of the top in Icarus (`tests/reset_sim/`) |
| `make flat-timing` | both levels timed flat, with every lane port's slack in all four placements (`tests/flat_timing/`) |
| `make check-clock-arrival` | the clock arrival of every register of the flat design at both corners, judged on a 0.3 ns window at the slow corner (`tests/clock_arrival/`) |
| `make check-notch` | no shape of the assembled GDS in the notch, and its boundary the L (`tests/notch/`) |
| `make layout-checks` | lane utilization, channel widths, TM2.bR, clock-path slew and the IR drop of both levels added (`tests/layout_checks/`) |
| `make handoff` | collects the views, netlists, SPEF, SDC and flat timing of the last sign-off into `build/handoff` with a manifest, and measures the top's clock insertion delay, as the Integration guide describes |
| `make pictures`, `route-pictures` | layout pictures for `runs/` |

Set `THREADS` to pin the thread count.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/` | testbench, reference model, case generator and cases, floorplan checks, own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts by stage |
| `signoff/` | sign-off configurations, locked limits and open items |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, plan and review table |
| `runs/` | run table, run records and layout pictures |
