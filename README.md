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

The design is **not signed off**. Both levels are routed to GDS and have a
full sign-off run. The lane's latest (L12, rebuilt from a clean checkout)
ends SIGNOFF OPEN: every check passes but the mutants, which
`signoff/pending` lists. The top's latest (T11) passes equivalence, the RTL
comparison, crossings, routing, antennas, the grid, IR drop, LVS and every
gate simulation, and misses timing, electrical and clock-slew limits and
three well-spacing rules of the kit deck, which `signoff/pending` lists with
their figures. The flow changes made for those misses (`runs/top_repair.rst`)
were tried to global route. The top's rebuilds with them (T12 to T14) were
stopped in detailed routing, so they have no sign-off figures yet.

## Targets and results

Sign-off timing is at the kit's slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
corners with extracted parasitics, 5% derates and the specification's
uncertainty. Runs are listed in `runs/README.rst`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, lane | 8.695 ns (115 MHz) | setup WNS +0.223 ns, hold WNS +0.112 ns, both modes and corners | L12 sign-off, 0d145ec (L11, c6e0b89, the same) |
| Lane DRC, LVS, antennas | clean | clean (kit deck, Magic LVS) | L12 sign-off, 0d145ec |
| Lane RTL comparison | every register matches | passed, with three merged registers under `[[retimed]]` (`runs/lane_rtl_check.rst`) | L12 sign-off, 0d145ec |
| Lane static IR drop | 1.5% per rail (3% shared with the top) | passed (`ir`, 2 of 2) | L12 sign-off, 0d145ec |
| Lane gate simulation | every bench run on both netlists | 24 of 24 | L12 sign-off, 0d145ec |
| Core clock, top | 8.695 ns | setup WNS -0.332 ns (slow), hold WNS -0.039 ns (fast), output setup -0.271 ns | T11 sign-off, 90d6f27 |
| Top global route overflow | none | 0 | T11, 90d6f27 |
| Top detailed route, antennas | no marker | 0 markers, 0 antenna nets; sign-off `routing` and `antenna` pass | T11, 90d6f27 |
| Top DRC (kit deck) | clean | 276 markers: NW.b1, NBL.c, NBL.d, 92 each, on `u_lane0`'s east edge | T11, `signoff --only drc` |
| Top at global route, flow of 0c65e41 | no miss | setup -0.160 ns (`scan_out[14]` only), hold +0.040 ns (fast) | trial T12i, 0c65e41 flow on L11's views |
| Line latency | at most 12 core cycles | 10 in every bench run | L11 sign-off |
| Pixels per cycle inside lines | at least 4.0 | 4.000 | bench `test=workload` |
| Underrun cycles | 0 | 0 | bench `test=workload` |
| Pixels per cycle over a pass | 4.0 (see open items) | 3.796 | bench `test=workload` |
| Line and branch coverage | 90% | 100% and 100% at the top | `signoff --only coverage`, in CI |
| Mutants caught | 26 of 30, and 14 of 20 in control | top 25 of 30 and 19 of 20, lane 24 of 30 and 19 of 20 | `signoff --only bench,mutants` at both levels, 6a6c938; lane again in L12 |
| Lane utilization | 52% on the placed lane | 51.89% (1,715.52 x 1,088.64 um) | L11, c6e0b89 |
| Lane size | about 15,000 cells | 16,373 placed, 19,134 routed, `STAGE_LINES` 3 | L11, c6e0b89 |
| Top's own size | about 14,000 cells | 12,492 placed | T9, 1108b18 |
| SRAMs | 16 | 16 | L11 |
| Plain channels | at most 90 um | 60.48 um | `make check-channels`, T11 |
| Outline | L, 2:1, notched north-east quarter | 5,327.04 x 2,663.52 um, 10,641,508 um2 | T11 floorplan |
| Scan chains | every chain flushed | lane 4 chains, 4,018 flops; top 20 chains, 17,974 flops, on the final netlists | `make scan-flush`, T11 with L11 |
| Reset, four-state | no control output unknown | passed, all resets together and each alone, on the final netlists | `make reset-sim`, T11 with L11 |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | 0 markers over 133 wide parts of the assembled GDS | `make check-tm2`, T11 |
| Flat timing, both levels | clean | func slow setup -1.557 ns, hold -1.699 ns; see `signoff/pending` | `make flat-timing`, T11 with L11 |
| Static IR drop, both levels added | 3% per rail | VSS 0.91% + 0.038%, VDD 0.19% + 0.031% (top + lane, from each run's `ir` logs) | L11, T11 sign-off |
| Top LVS | clean | passed (`--only lvs,levels`, after the lane's run on the same GDS) | T11 |

## RTL freeze

The RTL is frozen. It last changed in commit 75e1172, on which runs L5, T3 and every later run were made. The lane
outline is 1,715.52 x 1,088.64 um (1,867,584 um2), which gives 51.89%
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
- Mutants: 25 of 30 at the top and 24 of 30 at the lane are caught, short
  of 26. Each survivor was run through all twelve bench runs with every top
  output logged in every cycle, and none changed a port. `signoff/pending`
  gives the reason for each. The one that a test could catch needs an AXI
  master that drops its valid before ready, which AXI forbids and the
  interface specification does not cover.
- The top's latest sign-off (T11) misses setup by 0.332 ns on the
  tracker's arithmetic, output setup by 0.271 ns on `scan_out[14]`, hold by
  0.039 ns inside the interleave register and 0.054 ns on `blk_dwell[5]` in
  scan mode, the slew limit on the `test_mode` net (3.567 ns), the fanout
  limit on four clock-gate tree buffers (32 pins), and the clock-pin slew at
  typical on two reset synchronizer flops (174 ps). The flow now buffers
  `test_mode` and each lane `scan_out`, splits crowded tree buffers, gives far
  sinks a leaf buffer, repairs hold at the fast corner alone and moves the
  AXI clock gate up the core tree. At global route on the L11 views that left
  setup -0.160 ns on `scan_out[14]` alone and hold +0.040 ns at the fast
  corner (`runs/top_repair.rst`, trial i). Those changes have no routed, signed-off
  top yet.
- The stage inputs' budget read 39.18 ns against 40 ns in T11, because their
  reference register sat 0.82 ns off the stage clock's mean arrival. That
  miss is not in `signoff/pending`: it appears only once the tree is built,
  and the same row would fail the top's early run in CI, where nothing fails
  under it. At global route in the trials the stage registers' arrivals
  spread by 9 ps.
- Flat timing misses by up to 1.7 ns. The port budgets count from the mean
  clock arrival of the registers, and flat that mean takes in the lanes'
  16,072 registers, which are clocked about 2 ns after the top's own. The
  top's sign-off counts its own registers only, as the sign-off command
  defines it. Balancing the top's tree with the lanes' insertion delay read
  the AXI registers 6.2 ns late at the fast corner (trial d), but in a
  session with both corners loaded, which misreads the AXI clock there, so
  that trial is to be repeated. Some lane
  inputs also miss hold flat at the fast corner by up to 0.089 ns, which the
  top's sign-off with the lane's fast view passes.
- The top's make run for T11 was stopped during detailed routing, and its
  final database and GDS were written by hand with the flow's own scripts.
  A full `make signoff` from a clean checkout has not yet reached the top's
  sign-off. Run T12 (clean checkout of 0d145ec) rebuilt and signed off the
  lane (L12), and its top's detailed route held three markers from iteration
  27 until it was stopped in iteration 43. T13 (clean checkout of 0c65e41)
  was stopped at 176 markers after 15 iterations, and T14 (cb3d0dd, with the
  new floorplan) at 878 markers after 6, with setup -0.295 ns on the
  tracker's threshold paths at global route.
- T11's DRC found NW.b1, NBL.c and NBL.d broken along `u_lane0`'s east edge,
  where the top's rows stood 0.96 um from the lane's. The floorplan now keeps
  4.8 um beside the lanes. The placement checks pass with it, but the deck
  has not yet run on a layout with it.
- `make check-ir` adds the two levels' drops from their `report.json`.
  T11's full run was stopped in its DRC deck before it wrote its report, so
  the sum in the table was read from the `ir` logs of both runs.
- Hold is not repaired on the routed lane. A repair with an incremental
  route failed (DRT-1010 on wires at off-grid pins, then 257,231 markers), so
  global routing keeps 0.15 ns of hold and a stage after routing stops the
  flow on any hold miss. The sign-off run of L12 met hold by 0.112 ns.
- The top's diodes stand only beside the top gates that the lanes drive. The
  lanes' inputs have none, and the lanes' abstract carries no antenna areas,
  so a long top wire into a lane pin is not checked for its antenna ratio.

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
| `make top-place`, `top-cts`, `top-groute`, `top-route`, `top-final`, `top-gds` | the top by stage, on the lane's views |
| `make scan-flush` | shifts a pattern through every scan chain of both netlists (`tests/scan_flush/`) |
| `make reset-sim` | four-state reset simulation of the top in Icarus (`tests/reset_sim/`) |
| `make flat-timing` | both levels timed flat, with every lane port's slack in all four placements (`tests/flat_timing/`) |
| `make layout-checks` | lane utilization, channel widths, TM2.bR, clock-path slew and the IR drop of both levels added (`tests/layout_checks/`) |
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
