# Jewelwing-PDS

Release 1.3 is built from commit 110bede and is the current release. It is
release 1.2 with 17 nets of the top repaired in metal alone, so that the
kit's antenna rule holds on them when a diffusion counts only once the net
joins it at the layer etched, and changes nothing else. One clean clone of
110bede, beside the locked limits and with an empty build folder, ran `make
signoff THREADS=8 SIGNOFF_FLAGS=--record` from start to end: it rebuilt
releases 1.0 to 1.2 byte for byte (L19, T31, E4 and the spare lane and top),
put the jumpers into release 1.2's top, ran the sign-off command on all six
levels and the own checks of each release. `signoff run --release` on the
repaired top and `make handoff` followed in the same clone
(`runs/release_1_3.rst`). The lane is signed off, with and without its
spares. The top of every release is **not signed off**, for the reasons
under "What is not signed off".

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

![Routed top of release 1.3: the four lanes, the top's own logic, the channels and the notch, with the 17 antenna jumpers marked in four clusters by their count and the cluster of 11 above u_lane3 enlarged in the notch, each repaired net's Metal4 run in amber and each jumper's Metal5 piece dark. Drawn from trial run J1's DEF, which the release 1.3 run rebuilt byte for byte](runs/pds_top_eco3_route.png)

![Routed top of release 1.2: the four lanes with their instance names and orientations, the top's own logic, the channels and the notch, with the 24 spare groups ringed in the spines and the hub. Drawn from run S1's DEF, which the release 1.2 run rebuilt byte for byte](runs/pds_top_eco2_route.png)

![Routed lane of release 1.2 without fill: the north and south SRAM rows, the logic between them and the pin channel, with the 16 spare groups ringed, the lower row in the nearly empty south half of the logic band and the upper row spread where the logic is dense. Drawn from run S1's DEF, which the release 1.2 run rebuilt byte for byte](runs/pds_lane_eco2_route.png)

![Routed top of release 1.1: the ECO's 41 cells ringed next to the AXI slave on the west edge and shown enlarged in the inset](runs/pds_top_eco1_route.png)

![Routed lane of releases 1.0 and 1.1, run L19, without fill](runs/pds_lane_route.png)

## Releases

| Release | Commit | What it is | How to rebuild it |
|---|---|---|---|
| 1.0 | 725aeec | lane L19, top T31; every response OKAY | check out 725aeec and run `make signoff`, or run `make signoff` at 210dc3a, which rebuilt L19 and T31 byte for byte |
| 1.1 | 210dc3a | release 1.0 with the SLVERR ECO on T31 (run E4) | `make signoff` at 210dc3a or 0a00cdf builds release 1.0 and then the ECO on its top, byte for byte; `make handoff-1.1` collects it |
| 1.2 | 0a00cdf | release 1.1 with spare cells in both levels (the spare lane and the spare top of the release 1.2 run, byte for byte as trial run S1) | `make signoff` at 0a00cdf or 110bede builds releases 1.0 and 1.1 and then the spares, byte for byte; `make handoff-1.2` at 110bede collects it |
| 1.3 | 110bede | release 1.2 with 17 antenna nets of the top repaired in Metal4, Via4 and Metal5 (the repaired top of the release 1.3 run, byte for byte as trial run J1) | `make signoff` at 110bede builds releases 1.0 to 1.2 and then the jumpers; `make handoff` collects release 1.3 |

Release 1.1 answers a register access that selects no register, or that the
register does not allow, with SLVERR instead of OKAY: unused addresses,
addresses with bits `[1:0]` not zero, writes to `LINE_COUNT` and reads of
`OFFSET` and `TABLE` (Interface specification, "Responses"). Nothing else
changed. The RTL, testbench and cases of release 1.0 stay as they are, so
make rebuilds release 1.0 from them, and the change to each is a patch under
`eco/`, applied by `make eco1-src` to a copy in `build/pds_top_eco1/src`.
`make eco1` runs the ECO from release 1.0's final top (`doc/plan.rst`,
"Release 1.1 ECO"). It copies the patched synthesis's cones into the routed
database: 33 gates, the two response registers on an ungated AXI clock leaf
in scan chain 16, a port buffer on each of `axi_bresp[1]` and `axi_rresp[1]`
in place of their tie cells, and four delay cells for their hold. No release
cell moved, the lanes and their views are unchanged, and the clock tree
gained only the two registers. Its sign-off configuration is
`signoff/pds_top_eco1.toml`, with the top's locked limits, a `[frozen]`
table against T31's database and the ECO's own goals.

Release 1.2 adds spare cells for a later change of a few gates in metal
alone, and changes nothing else (`doc/plan.rst`, "Release 1.2: spare
cells"). Each group holds 22 cells: two scan flip-flops, eight gates, two
inverters, a buffer, two hold delay cells, two antenna diodes and five tie
cells, with every input tied inactive and every output open. `make eco2`
puts 16 groups into the lane and 24 into the top of release 1.1, on fill
sites of a regular grid with every release cell locked, and routes their
tie nets incrementally. The lane's abstract comes out equal to L19's, and
its timing views are written again and compared with L19's arc by arc, each
moved arc with its cause. `signoff/pds_lane_eco2.toml` and
`signoff/pds_top_eco2.toml` hold both levels to release 1.1's databases with
`[frozen]` tables and goals (no cell moved, removed or resized).

The release 1.2 run gave (`runs/release_1_2.rst`):

| Item | Lane (`pds_lane_eco2`) | Top (`pds_top_eco2`) |
|---|---|---|
| Groups, spare cells, share of the level's cells | 16, 352, 1.82% | 24, 528, 1.96% |
| Largest distance from a logic cell to a group | 296 um (the check's limit then, 300 um) | 1,426 um (port buffers at the foot of a plain channel; the limit then, 1,430 um); release 1.3 derives the bars from the grid (Targets and results) |
| Routing | 0 markers, 0 antenna nets, 80 tie nets, 124 start nets moved | 0 markers, 0 antenna nets, 120 tie nets, 75 start nets moved |
| Sign-off | SIGNOFF PASS, 30 passed; `--release` SIGNOFF PASS, 31 passed | SIGNOFF OPEN on the mutants alone, 30 passed; `--release` SIGNOFF FAIL on the mutants alone, 31 passed |
| `[frozen]` | unchanged; 320 added (diodes aside), 0 moved, removed or resized; `nets_rerouted` 204 | unchanged; 480 added, 0 moved, removed or resized; `nets_rerouted` 195 |
| Setup / hold WNS | +0.339 / +0.101 ns (L19 the same) | +0.413 / +0.092 ns (E4 +0.416 / +0.092) |
| Worst loss against release 1.1 | 4 ps (scan slow setup) | 3 ps (func slow and typ setup) |
| Timing views against L19's | abstract equal; 29, 25 and 15 arcs moved by more than 1 ps at slow, typ and fast, each with a changed net on its path; largest `rd_data[30]`, 79.8 ps (slow, its transition) through 12.7 fF more on its port net | reads the spare lane's views |
| Power, typical corner, workload | 21.214 mW: internal 15.481, switching 5.723, leakage 0.009, clock 6.517, macros 0.186 | 101.698 mW: internal 11.653, switching 5.184, leakage 0.007, clock 8.490, macros 84.854 |
| Own checks | every one of the run passes but clock arrival, 0.848 ns against 0.3 ns; the stricter antenna check, added after the run, passes the lane alone | the stricter antenna check, added after the run, fails on 19 nets ("What is not signed off") |

The patched bench of release 1.1, which judges both the ECO and the spare
top, now writes and reads every word address of the unused ranges (946 in
all) and makes the first write and read after `core_rst_n` err, after the
config case's own traffic (`tests/README.rst`, "Release 1.1 bench"). Its
twelve runs took 19.7 s of simulation in S1's sign-off of `pds_top_eco1`,
it still fails on release 1.0's RTL, and it catches the same 25 of 30
mutants.

Power is sign-off's, at its power corner (typical, 1.20 V, 25 C) with the
activity of each level's workload run, and leaves glitch power out. The top
counts each lane as a macro with the 21.21 mW of the lane's own workload
run, so 84.854 mW of its 101.698 mW are the four lanes and 16.84 mW the
top's own logic and clock. The lane's macros are its four SRAMs. Against
release 1.1 in the same run (21.211 mW and 101.687 mW), the spares add
2.4 uW to the lane and 11.7 uW to the top, 9.6 uW of it in the four spare
lanes.

Release 1.3 repairs the antenna ratios that the stricter copy of the kit's
deck finds on release 1.2's top, in metal alone, and changes nothing else
(`doc/plan.rst`, "Release 1.3: antenna ratios repaired in metal"). Nineteen
nets break the ratio of 200 at Metal4, each driven across a lane's edge.
`make eco3` follows each net's wire from its gate to its driver, ends the
top's first vertical Metal4 run next to the gate's via stack or the lane's
pin, and bridges the gap by two Via4 cuts and a 0.84 um Metal5 piece on free
tracks, as a wire edit that keeps every other shape. While Metal4 is
etched, the gate then sees only its stub. Seventeen nets get a jumper.
`rd_data[174]` and `rd_data[396]` have no Metal4 in the top's wire, and
their Metal4 is the lane's own, so they stay as they are, listed for the
next release with new base layers. The detailed router searches the edited
database for markers and its database is not kept.
`signoff/pds_top_eco3.toml` holds the top to release 1.2's database with a
`[frozen]` table that keeps the base layers and holds Metal1 to Via3 and the
grid layers, with no exception, and goals of no cell added, removed, moved
or resized and at most 17 rerouted nets.

The release 1.3 run gave (`runs/release_1_3.rst`):

| Item | Repaired top (`pds_top_eco3`) |
|---|---|
| Nets repaired | 17 of the 19 named by the stricter check; every one under 200 afterwards, the largest 171.9 (`net5918`, `il_data[121]` of `u_lane2`, whose lane share alone is 163.6) |
| Nets left | `rd_data[174]` at 215.9 and `rd_data[396]` at 213.4, with no Metal4 in the top's wire |
| Routing | 0 markers from the router's search; the nets whose wires differ from release 1.2 are the 17 edited |
| Masks | only Metal4, Via4 and Metal5 differ from release 1.2's GDS, inside the 17 jumpers (`make check-eco3-layers`) |
| Sign-off | SIGNOFF OPEN on the mutants alone, 30 passed; `--release` SIGNOFF FAIL on the mutants alone, 31 passed |
| `[frozen]` | unchanged, every held layer and the base layers included; 0 cells added, moved, removed or resized; `nets_rerouted` 17 |
| Setup / hold WNS | +0.413 / +0.092 ns, as release 1.2's |
| Against release 1.2 | 0 ps in every mode and corner to the shown digit; 204 worst paths through the 17 nets lose at most 1.5 ps (`net10300` and `net9298` setup) |
| Power, typical corner, workload | 101.698 mW: internal 11.653, switching 5.184, leakage 0.007, clock 8.490, macros 84.854; 1.4 nW under release 1.2's, in switching |
| Own checks | those of release 1.2 give the same results (clock arrival 0.848 ns against 0.3 ns; the stricter antenna check fails on the 2 nets left); timing, paths, layers and every repaired net under 200 pass |

## What is signed off

The lane is signed off in every release. `pds_lane_eco2`, the lane of
releases 1.2 and 1.3, ends SIGNOFF PASS with 30 checks passed in the
release 1.3 run, as in the release 1.2 run, where `signoff run --release`
on it ended SIGNOFF PASS with 31: the lock of the specification's
limits, setup (+0.339 ns) and hold (+0.101 ns) in both modes at every
corner, the kit's DRC deck, LVS, equivalence, the RTL comparison, every
gate simulation, IR drop, the `[frozen]` table against L19 (ports, netlist,
pins, pin order, outline, placement and clock tree, with only `spare_*`
excepted) and its goals (320 cells added, none moved, removed or resized).
`pds_lane` (L19), the lane of releases 1.0 and 1.1, ends SIGNOFF PASS with
29 in the same run.

At the top of release 1.2 (`pds_top_eco2`), every check of the sign-off
command passes but the mutants: setup (+0.413 ns) and hold (+0.092 ns) in
both modes at every corner, no mode or corner worse than release 1.1 by
more than 3 ps, the `[frozen]` table against E4 with only `spare_*`
excepted, the goals (480 cells added, none moved, removed or resized), the
levels check on the spare lane's record, the kit's DRC deck, LVS with the
spare lane's GDS, equivalence, the RTL comparison, every gate simulation,
IR drop, the lock and the specification's goals. Every own check passes on
the spare databases but the clock arrival window and the stricter antenna
check (below): the spare check, scan flush through every chain with the
spare flip-flops set aside by name (32 in the lane, 176 in the top), the
four-state reset simulation, flat timing across both levels, utilization
with the spares (52.31%), channels, TopMetal2 spacing, the notch, the IR
drop of both levels added, and the timing of both spare levels against
release 1.1. The own clock slew check reads NOT LIMITED, because no SDC of
either level sets a clock-path transition limit, and sign-off's clock slew
check passes. The tops of releases 1.0 and 1.1 (T31 and E4) give their
earlier verdicts in the same run.

At the top of release 1.3 (`pds_top_eco3`), every check of the sign-off
command passes but the mutants, as at release 1.2: setup and hold as
release 1.2's, the `[frozen]` table against release 1.2's top with every
held layer and the base layers unchanged, the goals (no cell added, moved,
removed or resized, 17 nets rerouted), the levels check on the spare lane's
record, the kit's DRC deck, LVS, equivalence, the RTL comparison, every gate
simulation, IR drop, the lock and the specification's goals. The own checks
of release 1.2 give the same results on it, and the checks of release 1.3
pass: timing within 10 ps of release 1.2 in every mode and corner, the paths
through the repaired nets, the layer comparison of the two GDS, and every
repaired net under 200.

## What is not signed off

The top is **not signed off** in any release. Its sign-off ends SIGNOFF
OPEN and its release run SIGNOFF FAIL on the mutants, which
`signoff/pending` lists for `pds_top`, `pds_top_eco1`, `pds_top_eco2` and
`pds_top_eco3`, and two own checks fail, each with its row in
`signoff/pending`:

- Mutants: the top's testbench catches 25 of 30 mutants, short of 26 (20 of
  20 in control logic), in every release. The patched bench of release 1.1,
  which judges releases 1.1 to 1.3, draws the same mutants and leaves the
  same five survivors, none in the new logic; the spares add no logic that
  a mutant can reach, and the jumpers change wires alone. No test that the specification allows reaches the
  five survivors. Three are masked by the four lanes running in lockstep (a
  lost reset on a register that is reloaded before use, a staging flag that
  shows only when one lane underruns alone, and a lane's `dw_valid` under the
  AND of four lanes, which the bench may not watch inside the design), one
  by the AXI rule that a valid stays up until ready, and one by the sample
  spacing of at least 11.5 core cycles, since the tracker term needs two
  samples within 2 core cycles. Neither the design nor the draw is changed
  for them.
- Clock arrival window: the registers of the flat design are clocked within
  0.850 ns at the slow corner in releases 1.0 and 1.1 and 0.848 ns in
  releases 1.2 and 1.3, against the plan's 0.3 ns. Neither the ECO, the
  spares nor the jumpers changed the tree. The top's own
  registers spread from 4.271 ns (behind the AXI clock gate) to 5.121 ns
  (the lockup latches that end the top's chains, at their falling edge, and
  the interleave network's `return_data` registers up to 5.01 ns), and each
  lane's own tree over 0.336 ns at most. Trees B0 to B5 at the top
  and LT1 to LT9 at the lane were tried (`runs/top_balanced_tree.rst`,
  `runs/lane_tree.rst`). This check is the project's own. Sign-off's own
  clock checks and flat timing pass with this tree.
- Antennas by a stricter deck: sign-off's antenna check and the kit's
  antenna deck pass the top, but the kit's deck takes a net as protected
  once any diffusion joins it, even through a higher metal than the one
  etched. `make check-antenna-strict`, an own check added after the release
  1.2 run, counts a diffusion only once the net joins it at the layer
  judged. On the top's GDS of every release it finds 19 nets over the ratio
  of 200 at Metal4, 11 of them over 220, the largest 320.8: twelve lane
  outputs at a top wire buffer that repair put in after the diodes, and
  seven lane inputs at the first cell inside the lane, since the lanes'
  inputs have no diodes. The lane's GDS alone passes it. A diode is a new
  base-layer cell, which neither the ECO nor the spare release may add
  (design review row R33). Release 1.3 repairs 17 of the nets in metal
  alone, and on its top the check fails on the other two, `rd_data[174]`
  (215.9) and `rd_data[396]` (213.4). Their top wires run on Metal2 and
  Metal3 and their Metal4 lies inside the lane, so only a cut in a held
  layer or in the lane would lower them (design review row R36).

Also open, and written down in `runs/release_1_2.rst` and the design
review: seven of the lane's sixteen spare groups are spread over more rows
in the dense upper half of the logic band, up to 159 um from their grid
point, and the spare group g09's tie net added 12.7 fF to the port net of
`rd_data[30]`, which moves that view arc by 56.5 ps of delay at the slow
corner (the top's flat timing and sign-off pass with it). With the reach
bars derived from the grid, 346 cells of the top lie beyond the top's bar
of 367.33 um and are listed with their reasons: 304 in the top 92 um of the
band under `u_lane0`, where the grid's points fall inside the lane, a port
buffer there, and 41 repeaters of the `stg_*` inputs at the foot of a plain
channel, up to 1,425.60 um from a group. In the release 1.3 run, the own
checks of release 1.2 rewrote the folder that holds the jumper stage's list
of nets after the stage had read it, with the same list
(`runs/release_1_3.rst`, "Known weakness").

## Targets and results

Every figure comes from the release 1.3 run: `make signoff THREADS=8
SIGNOFF_FLAGS=--record` in one clean clone of 110bede beside the locked
limits, with an empty build folder, and `signoff run --release` on
`pds_top_eco3` (`runs/release_1_3.rst`). It rebuilt L19, T31, E4 and the
spare lane and top byte for byte and built the repaired top, byte for byte
as run J1. "Spare lane" names the lane of releases 1.2 and 1.3, and
"repaired top" the top of release 1.3. Where an earlier release's level
differs, its figure is given in parentheses. Sign-off timing is at the
kit's slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners with extracted
parasitics, 5% derates and the specification's uncertainty. Runs are listed
in `runs/README.rst`.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, lane | 8.695 ns (115 MHz) | setup WNS +0.339 ns, hold WNS +0.101 ns, both modes and corners | spare lane sign-off |
| Lane DRC, LVS, antennas | clean | clean (kit deck; Magic LVS) | spare lane sign-off |
| Lane RTL comparison | every register matches | passed, 4,025 registers, with three merged registers under `[[retimed]]` (`runs/lane_rtl_check.rst`) | spare lane sign-off |
| Lane static IR drop | 1.5% per rail (3% shared with the top) | VSS 0.044%, VDD 0.043% | spare lane sign-off |
| Lane gate simulation | every bench run on both netlists | 16 of 16 (lane testbench), with the top testbench as extra bench | spare lane sign-off |
| Lane release | nothing open | SIGNOFF PASS, 31 passed, in the release 1.2 run (L19 in the release 1.1 run: 30) | spare lane, `signoff run --release` |
| Core clock, top | 8.695 ns | setup WNS +0.413 ns (E4 +0.416 ns), hold WNS +0.092 ns, met in both modes at every corner | repaired top sign-off |
| Jumpers against release 1.2 | no mode or corner worse by more than 10 ps | 0 ps lost in every mode and corner to the shown digit; at most 1.5 ps on the 204 worst paths through the repaired nets | `make check-eco3-timing`, `make check-eco3-paths` |
| Jumper frozen items | ports, netlist, pins, pin order, outline, placement, clock tree and base layers of the spare top; Metal1 to Via3 and the grid layers | unchanged; 0 cells added, moved, removed or resized; 17 nets rerouted | repaired top sign-off `frozen` and goals |
| Jumper masks | only Metal4, Via4 and Metal5 change, on the repaired nets | only those three layers differ, inside the 17 jumpers | `make check-eco3-layers` |
| Spares against release 1.1 | no mode or corner worse by more than 10 ps | at most 4 ps lost in the lane (scan slow setup) and 3 ps in the top (func slow and typ setup) | `make check-eco2-timing`, both spare levels against L19 and E4 of the same run |
| Spare frozen items | ports, netlist, pins, pin order, outline, placement and clock tree of L19 and E4 | unchanged, with only `spare_*` excepted | spare lane and spare top sign-off `frozen` |
| Spare cells | the plan's groups only; none moved, removed or resized | lane 16 groups, 352 cells (320 counted by sign-off, diodes aside); top 24 groups, 528 (480); 0 moved, removed or resized | spare sign-off goals, `make check-spares` |
| Spare share and reach | 1.5% to 3% of the level's cells; every logic cell within reach of a group | lane 1.82%, every cell within 296.22 um of a group against a bar of 346.98 um; top 1.96%, every cell within 367.32 um against 367.33 um but 346 listed cells (304 in the strip under `u_lane0`, a port buffer there, 41 repeaters at the foot of a plain channel), up to 1,425.60 um | `make check-spares` on the spare lane and the repaired top |
| Top detailed route, antennas | no marker | 0 markers, 0 antenna nets after the spare route; 0 markers from the router's search after the jumpers; sign-off `routing` and `antenna` pass | spare top, repaired top |
| Top DRC (kit deck) | clean | clean | repaired top sign-off |
| Top LVS | clean | passed, with the spare lane's signed-off GDS | repaired top sign-off |
| Equivalence | the layout equals its synthesis | passed against the patched RTL's synthesis | repaired top sign-off |
| Register port responses | SLVERR for every access that the map refuses (Interface specification, "Responses") | every row of the response table and every listed case checked by the patched bench, which fails on release 1.0's RTL; gate simulations 24 of 24 | spare top sign-off |
| Line latency | at most 12 core cycles from the trigger | 10 in the workload, 11 at most in any bench run | bench, spare top sign-off |
| Pixels per cycle inside lines | at least 4.0 | 4.000 | bench `test=workload` |
| Pixels per cycle over a pass | at least 4.0 | 4.000 | bench `test=workload`, spare top sign-off goal |
| Underrun cycles | 0 | 0 | bench `test=workload` |
| Bench | at most twelve runs and 40 s | 12 runs; 19.7 s of simulation for all twelve of the patched bench | run S1's sign-off of `pds_top_eco1` |
| Line and branch coverage | 90% | 100% and 100% at the top, 100% and 100% at the lane | spare top and spare lane sign-off |
| Mutants caught | 26 of 30, and 14 of 20 in control | top 25 of 30 and 20 of 20 (every release); lane 27 of 30 and 20 of 20 by its design bench | spare top and spare lane sign-off |
| Top release | nothing open | SIGNOFF FAIL on the mutants alone, 31 passed | repaired top, `signoff run --release` |
| Lane utilization | 52% on the placed lane | 52.04% placed, 52.31% with the spares' area (1,715.52 x 1,088.64 um) | `make check-utilization` with the spare lane |
| Outline | L, 2:1, notched north-east quarter; die goals lane 1,867,584 um2, top 14,188,678 um2 | lane 1,867,584 um2; top 5,327.04 x 2,663.52 um (14,188,678 um2 die, 10,641,508 um2 L), the boundary drawn as the L | spare sign-off goals, `make check-notch` |
| Lane size | about 15,000 cells | 16,494 placed, `STAGE_LINES` 3 | `make check-utilization`, L19 |
| Top's own size | about 14,000 cells | 11,732 synthesized | spare top sign-off |
| SRAMs | 16 | 16 | L19 |
| Plain channels | at most 90 um | 60.48 um | `make check-channels`, spare top |
| Scan chains | every chain flushed | lane 4 chains, 4,018 flops; top 20 chains, 18,084 flops, on the final netlists, with 32 and 176 tie-clocked spare flops set aside by name | `make scan-flush`, spare top with the spare lane |
| Reset, four-state | no control output unknown | passed, all resets together and each alone, on the final netlists | `make reset-sim`, spare top with the spare lane |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | 0 markers over 133 wide parts of the assembled GDS | `make check-tm2`, spare top |
| Notch | nothing of the design in the notch | no shape in the notch, boundary the L | `make check-notch`, spare top |
| Flat timing, both levels | clean | passed: setup +0.226 ns (+0.227 ns), hold +0.242 ns (+0.244 ns) (func slow); hold +0.092 ns (func fast) | `make flat-timing`, spare top with the spare lane |
| Clock arrival window | 0.3 ns over every register at the slow corner | 0.848 ns (0.850 ns in releases 1.0 and 1.1; lanes' own spread 0.336 ns at most); not met | `make check-clock-arrival`, every release |
| Static IR drop, both levels added | 3% per rail | VDD 0.396% + 0.043% = 0.439%, VSS 0.353% + 0.044% = 0.397% (top + lane) | `make check-ir`, spare top and spare lane sign-off |
| Antennas by the stricter deck | the kit's ratio of 200 | releases 1.0 to 1.2: 19 nets over 200 on the top's GDS (11 over 220, the largest 320.8); release 1.3: 17 repaired, every one under 200 (the largest 171.9), 2 left at 215.9 and 213.4; the lane alone passes; not met | `make check-antenna-strict` on every release, `make eco3-ratios` |
| Power, typical corner, workload | not limited | lane 21.214 mW, top 101.698 mW of which 84.854 mW the four lanes | spare lane and repaired top sign-off |

## RTL freeze

The RTL was frozen in commit 75e1172 and changed once after that, in commit
236244d, for the predicted line triggers (design review row R16, a pass rate
of 3.796 pixels per cycle against 4). The change is in the top's tracker,
sequencer, blanker port and register file. The lane's RTL did not change. The
lane outline is 1,715.52 x 1,088.64 um (1,867,584 um2), and the top's L
outline is 5,327.04 x 2,663.52 um less the north-east notch of 2,663.52 x
1,331.76 um, 10,641,508 um2. `doc/plan.rst` ("RTL freeze") gives the same
figures. Release 1.1 leaves `rtl/` as released and makes its change, two
response registers and their decode in the AXI slave, as a patch in `eco/`
(design review rows R22 to R26). Release 1.2 changes neither `rtl/` nor the
patches: its spares are cells of the layout only, with every input tied and
every output open (design review rows R27 to R31). Release 1.3 changes
neither, since its jumpers are wires only (rows R34 to R36). A later RTL
change needs a reason from a report, a review or a failing test.

## Hand-off

`make handoff` collects release 1.3's views from the last `make signoff`
run into `build/handoff`: the repaired top's GDS, netlists, SPEF and SDC,
release 1.2's spare lane views, a spare map of each level
(`spares/pds_lane_spares.tsv`, `spares/pds_top_spares.tsv`, written from the
final databases by `flow/handoff/spare_map.tcl`), the table of repaired nets
with each jumper's box (`reports/antenna_jumpers.tsv`), a manifest of each
file's size and checksum and a list of its sources. `make handoff-1.2`,
`handoff-1.1` and `handoff-1.0` collect the earlier releases into
`build/handoff_1.2`, `build/handoff_1.1` and `build/handoff_1.0`. In the
release 1.3 run, `make handoff` gathered 52 files (205.5 MB), release 1.2's 51 with the jumper table, and found the committed
tables equal to the databases (`runs/release_1_3.rst`). Every document that
it carries was final in 110bede. Release 1.3's hand-off holds:

| Item | Files |
|---|---|
| Assembled GDS of the repaired top with the four spare lanes | `gds/pds_top.gds` |
| Spare map of each level: group, cell, master, origin and orientation | `spares/pds_lane_spares.tsv`, `spares/pds_top_spares.tsv` |
| Repaired nets, each with its jumper's box | `reports/antenna_jumpers.tsv` |
| Lane abstract | `lef/pds_lane.lef` |
| Lane timing views, functional and scan arcs | `lib/pds_lane_slow.lib`, `_typ`, `_fast` |
| Final netlists, with and without supplies | `netlist/pds_top.v`, `pds_top.pg.v`, `pds_lane.v`, `pds_lane.pg.v` |
| Parasitics at the slow and fast corners, scaled to each corner as sign-off times them | `spef/pds_top_*.spef`, `spef/pds_lane_*.spef` |
| Constraints of each mode and level | `sdc/pds_top.func.sdc`, `.scan.sdc`, `sdc/pds_lane.*.sdc` |
| Flat timing, with every lane port's slack in all four placements | `flat/` |
| Clock insertion delay at each corner, notch check | `reports/clock_latency_*.tsv`, `reports/notch.txt` |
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

It runs `signoff run --only lock,design,bench,mutants` at both levels of
release 1.0 (with coverage at the top) and on `pds_top_eco1` after applying
the patches, the lane and the top through placement with their
floorplan and scan chain checks (`tests/check_floorplan.tcl`,
`tests/check_top_floorplan.tcl`), `signoff run --early` on both placed
levels, `signoff run --only lock,design` under both release 1.2
configurations and the release 1.3 one, the TopMetal2 and notch checks on
their own test layouts, and the stricter antenna summary and the antenna
ratio table on their own bad inputs, and ends with a line `N passed, N
failed`. `.ci/run` checks the tools and calls it. A clean clone of 110bede ran it with an empty HOME: 17 passed, 0 failed,
exit 0, in 812 s, 255 s of them the ECO's checks with its mutants, 2 s the
release 1.3 lock check and 2 s the antenna ratio cases. Later commits
change only records and documents.

`make signoff` builds every release and judges every level of each
(`flow/signoff.sh`): release 1.0's lane and top, the release 1.1 ECO on the
top, the release 1.2 spares in the lane and the top and the release 1.3
jumpers on the spare top, the sign-off command on `pds_lane`, `pds_top`,
`pds_top_eco1`, `pds_lane_eco2`, `pds_top_eco2` and `pds_top_eco3`, the
byte-for-byte check of releases 1.0 to 1.2 against the digests of the
release 1.1 and 1.2 runs (`runs/release_1_1.sha256`,
`runs/release_1_2.sha256`), and the own checks on each release's databases.
Steps that don't need each other run side by side, the flows at `THREADS`
and the sign-offs beside them at `SIDE_THREADS` (4). Once the spare top is
built, its sign-off (at 4 threads) runs beside the jumper stage (at 4) and
then the repaired top's sign-off (at 8), and the own checks of the four
releases run side by side at the end. Each top's sign-off waits for its
lane's, since its LVS takes the lane as clean only then. Each step's log is
in `build/logs/signoff/`. In the
release 1.3 run, a clean clone of 110bede ran it from an empty build folder
with 8 and 4 threads in 148 minutes, and the release run of the repaired top
and `make handoff` took 11 minutes more. The release 1.2 run took 107
minutes for five levels, and the release 1.1 run, whose `make signoff` ran
one step after another, 225. It ends with exit status 2 while an
own check fails, as the clock arrival window does in every release. It runs
outside CI.

To rebuild release 1.3, check out commit 110bede where the sign-off command
finds the specification's locked limits, so that its `lock` check runs,
point `build` at an empty folder, and run `make signoff THREADS=8` and then
`make handoff`. The same run rebuilds releases 1.0 to 1.2 and checks them
against the recorded digests before it builds the jumpers; `make
handoff-1.2`, `handoff-1.1` and `handoff-1.0` collect their views. The flow
repeats exactly at a pinned thread count: the release 1.3 run built the
repaired top byte for byte as trial run J1, and releases 1.0 to 1.2 as
their own release runs. To rebuild release 1.2 on its own, run the same at
commit 0a00cdf, where `make handoff` gives release 1.2, and release 1.1 at
commit 210dc3a. To rebuild release 1.0 on its own, check out 725aeec and
take its hand-off from 565c4c8 or later over the same build, since the lane
budget table of 725aeec was regenerated from the release databases in
commit 565c4c8.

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
| `make check-antenna-strict`, `check-antenna-strict-lane` | antenna ratios of the top's GDS (or the lane's) by a stricter copy of the kit's antenna deck, which counts a diffusion only once the net joins it at the layer judged, with each marker named by cell and net (`tests/layout_checks/`) |
| `make eco1-src`, `eco1` | the patched copy of the RTL, bench and cases; the release 1.1 ECO on release 1.0's final top, into `build/pds_top_eco1` (`runs/eco1.rst`) |
| `make signoff-eco1`, `own-checks-eco1` | the ECO's sign-off; the own checks on its database, with its timing against release 1.0 (`make check-eco1-timing`) |
| `make eco2`, `signoff-lane-eco2`, `signoff-top-eco2`, `own-checks-eco2` | the release 1.2 spares in the lane (with its views, their comparison with L19's, each output arc also at equal external load, and the cause of each moved arc and of each pin whose capacitance moved) and in the top; their sign-off; the own checks on their databases, with `check-spares`, the spare cases of the scan flush and flat timing, and their timing against release 1.1 (`check-eco2-timing`) |
| `make check-spares`, `spares-beyond-list` | the spare groups, ties, share and reach of both levels, with each level's reach bar derived from its grid and the cells beyond it listed with their reasons in `tests/spares/beyond_reach.tsv`; the list's generator |
| `make eco3`, `signoff-top-eco3`, `own-checks-eco3` | the release 1.3 jumpers on the spare top, into `build/pds_top_eco3`; their sign-off; the own checks of release 1.2 on the repaired top, with its timing against release 1.2 (`check-eco3-timing`), the worst paths through each repaired net before and after (`check-eco3-paths`), the layer comparison of the two GDS (`check-eco3-layers`) and the per-layer antenna ratios of the 19 nets before and after, with each lane input's own share (`eco3-ratios`) |
| `make antenna-ratios`, `antenna-ratios-lane` | the per-layer antenna ratios and gate area of listed nets by the stricter deck, whatever their value (`tests/layout_checks/`) |
| `make check-rebuilt` | releases 1.0 to 1.2 in `build/` byte for byte against `runs/release_1_1.sha256` and `runs/release_1_2.sha256` |
| `make handoff`, `handoff-1.2`, `handoff-1.1`, `handoff-1.0` | collects the views, netlists, SPEF, SDC and flat timing of the last sign-off of release 1.3, 1.2, 1.1 or 1.0 into `build/handoff`, `build/handoff_1.2`, `build/handoff_1.1` or `build/handoff_1.0` with a manifest, and measures the top's clock insertion delay, as the Integration guide describes |
| `make pictures`, `route-pictures` | layout pictures for `runs/` |

Set `THREADS` to pin the thread count.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, as in release 1.0 |
| `eco/` | the release 1.1 change to the RTL and bench, as patches |
| `tb/`, `model/`, `tests/` | testbench, reference model, case generator and cases, floorplan checks, own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts by stage |
| `signoff/` | sign-off configurations, locked limits and open items |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, plan and review table |
| `runs/` | run table, run records and layout pictures |
