# Jewelwing-PDS

Release 1.0 is built from commit 725aeec. One `make signoff` in a clean
checkout of it, with an empty build folder, rebuilt both levels to GDS and
ran the sign-off command and every own check on them (runs L19 and T31,
`runs/release.rst`). The lane is signed off. The top is **not signed off**,
for the two reasons under "What is not signed off".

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

![Routed lane, run L19: the north and south SRAM rows, the logic band between them, and the pin channel at the top centre](runs/pds_lane_route.png)

![Routed top, run T31: the four lanes with their instance names and orientations, the top's own logic in the spines and the hub, the two channels of the south arm and the notch](runs/pds_top_route.png)

## What is signed off

`pds_lane` is signed off. Its sign-off ends SIGNOFF PASS with 29 checks
passed, the lock of the specification's limits among them, and
`signoff run --release` on the same database ends SIGNOFF PASS with 30. Setup
is met by 0.339 ns and hold by 0.101 ns in both modes at every corner. The
flow's own timing after its ECO stage is within 1 ps of sign-off's at both
levels (`runs/routed_timing.rst`).

At the top, every check of the sign-off command passes but the mutants:
setup and hold in both modes at every corner (+0.416 ns and +0.091 ns), the
kit's DRC deck, LVS, equivalence, the RTL comparison, every gate
simulation, IR drop, the lock and the goals, the pass rate of 4.000 pixels
per cycle among them. Every own check passes but the clock arrival window:
scan flush through every chain of both netlists, the four-state reset
simulation, flat timing across both levels, utilization, channels,
TopMetal2 spacing, the notch and the IR drop of both levels added. The own
clock slew check reads NOT LIMITED, because no SDC of either level sets a
clock-path transition limit, and sign-off's clock slew check passes.

## What is not signed off

`pds_top` is **not signed off**. Its sign-off ends SIGNOFF OPEN and its
release run SIGNOFF FAIL, on two items that `signoff/pending` lists:

- Mutants: the top's testbench catches 25 of 30 mutants, short of 26 (20 of
  20 in control logic). No test that the specification allows reaches the
  five survivors. Three are masked by the four lanes running in lockstep (a
  lost reset on a register that is reloaded before use, a staging flag that
  shows only when one lane underruns alone, and a lane's `dw_valid` under the
  AND of four lanes, which the bench may not watch inside the design), one
  by the AXI rule that a valid stays up until ready, and one by the sample
  spacing of at least 11.5 core cycles, since the tracker term needs two
  samples within 2 core cycles. Neither the design nor the draw is changed
  for them.
- Clock arrival window: the registers of the flat design are clocked within
  0.850 ns at the slow corner, against the plan's 0.3 ns. The top's own
  registers spread from 4.271 ns (behind the AXI clock gate) to 5.121 ns
  (the lockup latches that end the top's chains, at their falling edge, and
  the interleave network's `return_data` registers up to 5.01 ns), and each
  lane's own tree over 0.336 ns at most. Trees B0 to B5 at the top
  and LT1 to LT9 at the lane were tried (`runs/top_balanced_tree.rst`,
  `runs/lane_tree.rst`). This check is the project's own. Sign-off's own
  clock checks and flat timing pass with this tree.

## Targets and results

Every figure comes from the release run: one `make signoff THREADS=8
SIGNOFF_FLAGS=--record` in a clean checkout of commit 725aeec, where the
sign-off command finds the locked limits, with an empty build folder, in
126 minutes (runs L19 and T31,
`runs/release.rst`). Sign-off timing is at the kit's slow (1.08 V, 125 C)
and fast (1.32 V, -40 C) corners with extracted parasitics, 5% derates and
the specification's uncertainty. Runs are listed in `runs/README.rst`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, lane | 8.695 ns (115 MHz) | setup WNS +0.339 ns, hold WNS +0.101 ns, both modes and corners | L19 sign-off |
| Lane DRC, LVS, antennas | clean | clean (kit deck, 772 s; Magic LVS) | L19 sign-off |
| Lane RTL comparison | every register matches | passed, with three merged registers under `[[retimed]]` (`runs/lane_rtl_check.rst`) | L19 sign-off |
| Lane static IR drop | 1.5% per rail (3% shared with the top) | VSS 0.044%, VDD 0.043% | L19 sign-off |
| Lane gate simulation | every bench run on both netlists | 16 of 16 (lane testbench), with the top testbench as extra bench | L19 sign-off |
| Lane release | nothing open | SIGNOFF PASS, 30 passed | L19, `signoff run --release` |
| Core clock, top | 8.695 ns | setup WNS +0.416 ns, hold WNS +0.091 ns, met in both modes at every corner | T31 sign-off |
| Top global route overflow | none | 0 | T31 |
| Top detailed route, antennas | no marker | 0 markers after routing and after each ECO round, 0 antenna nets; sign-off `routing` and `antenna` pass | T31 |
| Top DRC (kit deck) | clean | clean (2,068 s) | T31 sign-off |
| Top LVS | clean | passed, with the lane's signed-off GDS | T31 sign-off |
| Line latency | at most 12 core cycles from the trigger | 10 in the workload, 11 at most in any bench run | bench, T31 sign-off |
| Pixels per cycle inside lines | at least 4.0 | 4.000 | bench `test=workload` |
| Pixels per cycle over a pass | at least 4.0 | 4.000 | bench `test=workload`, T31 sign-off goal |
| Underrun cycles | 0 | 0 | bench `test=workload` |
| Line and branch coverage | 90% | 100% and 100% at the top, 100% and 100% at the lane | T31 and L19 sign-off |
| Mutants caught | 26 of 30, and 14 of 20 in control | top 25 of 30 and 20 of 20; lane 27 of 30 and 20 of 20 by its design bench | T31 and L19 sign-off |
| Top release | nothing open | SIGNOFF FAIL on the mutants alone, 30 passed | T31, `signoff run --release` |
| Lane utilization | 52% on the placed lane | 52.04% (1,715.52 x 1,088.64 um) | `make check-utilization`, L19 |
| Outline | L, 2:1, notched north-east quarter; die goals lane 1,867,584 um2, top 14,188,678 um2 | lane 1,867,584 um2; top 5,327.04 x 2,663.52 um (14,188,678 um2 die, 10,641,508 um2 L), the boundary drawn as the L | L19 and T31 sign-off goals, `make check-notch` |
| Lane size | about 15,000 cells | 16,494 placed, `STAGE_LINES` 3 | `make check-utilization`, L19 |
| Top's own size | about 14,000 cells | 11,660 synthesized (Yosys statistics) | T31 |
| SRAMs | 16 | 16 | L19 |
| Plain channels | at most 90 um | 60.48 um | `make check-channels`, T31 |
| Scan chains | every chain flushed | lane 4 chains, 4,018 flops; top 20 chains, 18,082 flops, on the final netlists | `make scan-flush`, T31 with L19 |
| Reset, four-state | no control output unknown | passed, all resets together and each alone, on the final netlists | `make reset-sim`, T31 with L19 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | 0 markers over 133 wide parts of the assembled GDS | `make check-tm2`, T31 |
| Notch | nothing of the design in the notch | no shape in the notch, boundary the L | `make check-notch`, T31 |
| Flat timing, both levels | clean | passed: setup +0.227 ns, hold +0.244 ns (func slow); hold +0.091 ns (func fast) | `make flat-timing`, T31 with L19 |
| Clock arrival window | 0.3 ns over every register at the slow corner | 0.850 ns (lanes' own spread 0.336 ns at most); not met | `make check-clock-arrival`, T31 with L19 |
| Static IR drop, both levels added | 3% per rail | VDD 0.396% + 0.043% = 0.439%, VSS 0.353% + 0.044% = 0.397% (top + lane) | `make check-ir`, T31 and L19 sign-off |

## RTL freeze

The RTL was frozen in commit 75e1172 and changed once after that, in commit
236244d, for the predicted line triggers (design review row R16, a pass rate
of 3.796 pixels per cycle against 4). The change is in the top's tracker,
sequencer, blanker port and register file. The lane's RTL did not change. The
lane outline is 1,715.52 x 1,088.64 um (1,867,584 um2), and the top's L
outline is 5,327.04 x 2,663.52 um less the north-east notch of 2,663.52 x
1,331.76 um, 10,641,508 um2. `doc/plan.rst` ("RTL freeze") gives the same
figures. A later RTL change needs a reason from a report, a review or a
failing test.

## Hand-off

`make handoff` collects the views of the last `make signoff` run into
`build/handoff`, with a manifest of each file's size and checksum and a list
of its sources. For release 1.0 (T31 and L19) it gathered 49 files
(204.0 MB), as `runs/release.rst` records:

| Item | Files |
|---|---|
| Assembled GDS of `pds_top` with the four lanes | `gds/pds_top.gds` |
| Lane abstract | `lef/pds_lane.lef` |
| Lane timing views, functional and scan arcs | `lib/pds_lane_slow.lib`, `_typ`, `_fast` |
| Final netlists, with and without supplies | `netlist/pds_top.v`, `pds_top.pg.v`, `pds_lane.v`, `pds_lane.pg.v` |
| Parasitics at the slow and fast corners, scaled to each corner as sign-off times them | `spef/pds_top_*.spef`, `spef/pds_lane_*.spef` |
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
took 126 minutes with 8 threads in the release run and runs outside CI.

To rebuild release 1.0, check out commit 725aeec where the sign-off command
finds the specification's locked limits, so that its `lock` check runs,
point `build` at an empty folder, and run `make signoff THREADS=8` and then
`make handoff`. The flow repeats exactly at a pinned thread count. The
hand-off of 725aeec stops on the lane budget table, which was regenerated
from the release databases in commit 565c4c8, so take the hand-off from
565c4c8 or later over the same build.

| Target | What it does |
|---|---|
| `make place`, `cts`, `groute`, `route`, `eco`, `final`, `gds`, `views` | the lane by stage, each rerun only when the content of its inputs changes; `eco` repairs setup and hold on the routed lane and routes the changed nets again (`runs/routed_timing.rst`) |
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
