# Jewelwing-PDS

Jewelwing-PDS is the top level of the raster pixel dose sequencer in the
pattern datapath of an electron-beam mask writer, built in IHP SG13G2 at
115 MHz. It loads stripes of 4-bit pixels from the rasterizer into SRAM
banks, writes each stripe in four gray-level passes with a per-pass offset,
resamples every output pixel from its 2x2 source neighbors, maps it through
the pass's dose table, and drives four 6-bit dwell codes and a line-start
delay code to the blanker in every core cycle of a line. Lines are triggered
by the interferometer samples of the stage.

The design has two levels: `pds_lane`, a hardened partition with four
512x64 SRAMs that is placed four times, and `pds_top`, which holds the
distributor, the interleave network, the stage tracker, the pass sequencer,
the AXI4-Lite registers and the blanker port, and assembles the lanes in an
L-shaped outline.

![Routed lane: the north and south SRAM rows, the logic band between them, and the pin channel at the top centre](runs/pds_lane_route.png)

The design is **not signed off**. Both levels are routed to GDS from a clean
checkout and have a full sign-off run. The lane's (L13, byte for byte the
database of L12) ends SIGNOFF PASS. The top's (T24, on L13) ends SIGNOFF
OPEN, with every check passing but the mutants (25 of 30 caught, 26 needed),
which `signoff/pending` lists: setup and hold are met in both modes at every
corner after the hold ECO on the routed top (`runs/top_eco.rst`), and every
electrical and clock limit, equivalence, the RTL comparison, crossings,
routing, antennas, the grid, IR drop, LVS, the kit's DRC deck, every gate
simulation and the lane's own run pass. Of the project's own checks, flat
timing across both levels still fails, by 0.236 ns of setup and 0.317 ns of
hold.

![Routed top, run T24: the four lanes as their blockages, the notch hatched in the north-east](runs/pds_top_route.png)

## Targets and results

Sign-off timing is at the kit's slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
corners with extracted parasitics, 5% derates and the specification's
uncertainty. Runs are listed in `runs/README.rst`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, lane | 8.695 ns (115 MHz) | setup WNS +0.223 ns, hold WNS +0.112 ns, both modes and corners | L13 sign-off, 29882ef (L12, 0d145ec, the same) |
| Lane DRC, LVS, antennas | clean | clean (kit deck, Magic LVS) | L13 sign-off, 29882ef |
| Lane RTL comparison | every register matches | passed, with three merged registers under `[[retimed]]` (`runs/lane_rtl_check.rst`) | L13 sign-off, 29882ef |
| Lane static IR drop | 1.5% per rail (3% shared with the top) | passed (`ir`, 2 of 2) | L13 sign-off, 29882ef |
| Lane gate simulation | every bench run on both netlists | 24 of 24 | L13 sign-off, 29882ef |
| Core clock, top | 8.695 ns | setup WNS +0.280 ns, hold WNS +0.015 ns, met in both modes at every corner | T24 sign-off, 42a1a23 |
| Top global route overflow | none | 0 | T24, 42a1a23 |
| Top detailed route, antennas | no marker | 0 markers after routing and after each ECO round, 0 antenna nets; sign-off `routing` and `antenna` pass | T24, 42a1a23 |
| Top DRC (kit deck) | clean | clean: every rule of the kit deck passes (2,004 s) | T24 sign-off, 42a1a23 |
| Line latency | at most 12 core cycles | 10 in every bench run | L11 sign-off |
| Pixels per cycle inside lines | at least 4.0 | 4.000 | bench `test=workload` |
| Underrun cycles | 0 | 0 | bench `test=workload` |
| Pixels per cycle over a pass | 4.0 (see open items) | 3.796 | bench `test=workload` |
| Line and branch coverage | 90% | 100% and 100% at the top | `signoff --only coverage`, in CI |
| Mutants caught | 26 of 30, and 14 of 20 in control | top 25 of 30 and 19 of 20; lane 27 of 30 and 19 of 20 with the lane testbench, 24 of 30 by the top's testbench alone | T24 and L13 sign-off |
| Lane utilization | 52% on the placed lane | 51.89% (1,715.52 x 1,088.64 um) | L11, c6e0b89 |
| Lane size | about 15,000 cells | 16,373 placed, 19,134 routed, `STAGE_LINES` 3 | L11, c6e0b89 |
| Top's own size | about 14,000 cells | 12,492 placed | T9, 1108b18 |
| SRAMs | 16 | 16 | L11 |
| Plain channels | at most 90 um | 60.48 um | `make signoff` (check-channels), T24 |
| Outline | L, 2:1, notched north-east quarter | 5,327.04 x 2,663.52 um, 10,641,508 um2 | T24 floorplan |
| Scan chains | every chain flushed | lane 4 chains, 4,018 flops; top 20 chains, 17,974 flops, on the final netlists | `make signoff` (scan-flush), T24 with L13 |
| Reset, four-state | no control output unknown | passed, all resets together and each alone, on the final netlists | `make signoff` (reset-sim), T24 with L13 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | 0 markers over 133 wide parts of the assembled GDS | `make signoff` (check-tm2), T24 |
| Flat timing, both levels | clean | func slow setup -0.236 ns, hold -0.317 ns; func fast hold -0.272 ns; scan hold -0.317 ns (slow), -0.272 ns (fast); 10 of the lanes' pins; see `signoff/pending` | `make signoff` (flat-timing), T24 with L13 |
| Static IR drop, both levels added | 3% per rail | VSS 1.040% + 0.038% = 1.078%, VDD 0.227% + 0.031% = 0.258% (top + lane) | `make signoff` (check-ir), T24 and L13 sign-off |
| Top LVS | clean | passed, with the lane's signed-off GDS | T24 sign-off, 42a1a23 |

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

- The requirement of 4 pixels per cycle sustained over a pass is met inside
  lines, but a pass at the maximum stage speed gives 3.796 pixels per cycle,
  because lines start on 100 ns stage samples and a line runs 262 cycles from
  its trigger. The design review table in `doc/design_review.rst` (row R16)
  gives the reason.
- Mutants: 25 of 30 at the top are caught, short of 26. Each survivor was
  run through all twelve bench runs with every top output logged in every
  cycle, and none changed a port. `signoff/pending` gives the reason for each.
  The one that a test could catch needs an AXI master that drops its valid
  before ready, which AXI forbids and the interface specification does not
  cover. The lane catches 27 of 30 with its own testbench
  (`tb/pds_lane_tb.sv`) as an extra bench, but only 24 of 30 by the top's
  testbench alone, which is what binds at a release.
- Flat timing misses by 0.236 ns of setup and 0.317 ns of hold in the
  functional mode at the slow corner, and by 0.272 ns of hold at the fast
  corner and in scan mode (T24 with L13; T21 missed scan hold by 1.573 ns,
  before the top's hold ECO). The worst paths are the top's own ports
  (`ras_valid`, `blk_dwell`, `scan_out[16]`), and 10 lane pins miss by up
  to 0.055 ns. The lanes' registers are still clocked later than the top's
  own, so in the flat design the mean arrival that the port budgets count
  from lies later than in the top's sign-off, which counts its own registers
  only, as the sign-off command defines it. Balancing the whole tree with the
  lanes' insertion delay (experiment e12) put chains of 30 and more buffers
  ahead of the core registers and still needed 1,091 hold delay cells, so it
  was not taken.
- `make signoff` ran end to end in a clean checkout (346183e): the lane's
  stages, built there earlier from e29f4bb, and the top's, built there from
  42a1a23, were all up to date by content, so it streamed the top's GDS again
  (byte for byte the same) and ran both sign-offs and every own check. It
  ends with `make: signoff failed: own-checks`, on flat timing alone. The
  levels themselves were built by earlier make calls in that checkout.
- Hold is not repaired on the routed lane. A repair with an incremental
  route failed (DRT-1010 on wires at off-grid pins, then 257,231 markers), so
  global routing keeps 0.15 ns of hold and a stage after routing stops the
  flow on any hold miss. The sign-off run of L13 met hold by 0.112 ns.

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
levels, and the TopMetal2 check on its own test layouts, and ends with a line
`N passed, N failed`. `.ci/run` checks the tools and calls it.

`make signoff` builds both levels to GDS, runs `signoff run` on each, and
then the project's own checks for what the command does not measure. It
takes hours and runs outside CI.

| Target | What it does |
|---|---|
| `make place`, `cts`, `groute`, `route`, `eco`, `final`, `gds`, `views` | the lane by stage, each rerun only when the content of its inputs changes |
| `make top-place`, `top-cts`, `top-groute`, `top-route`, `top-eco`, `top-final`, `top-gds` | the top by stage, on the lane's views; `top-eco` repairs hold on the routed top (`runs/top_eco.rst`) |
| `make scan-flush` | shifts a pattern through every scan chain of both netlists (`tests/scan_flush/`) |
| `make reset-sim` | four-state reset simulation of the top in Icarus (`tests/reset_sim/`) |
| `make flat-timing` | both levels timed flat, with every lane port's slack in all four placements (`tests/flat_timing/`) |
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
