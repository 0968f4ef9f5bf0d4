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

![Routed top of release 1.8: the four lanes, the top's own logic, the channels and the notch, with the 960 diodes that the release put at the lanes' edges marked. Drawn from run G1's DEF](runs/pds_top_r18_route.png)

## Current release

Release 1.8 is the current release. It repairs the antenna ratios of the
nets that cross a lane's edge on release 1.7's top: the lane's abstract
carries no antenna areas, so the router could not see that the lane's own
wire and gates push 14 such nets of the 1.7 top over the ratio of 200 by
the stricter antenna deck. The release puts a diode beside each of the
lanes' 768 signal inputs and beside each gate that a lane drives, 960
diodes on 959 nets, on release 1.7's placed top, and routes the whole top
again with release 1.5's route and hold ECO stages (`pds_top_r18`, `make
r18-top`; Design plan, "Release 1.8: diodes at the lanes' edges"). Its RTL,
bench and function are release 1.7's. The run record "Release 1.8 top"
gives run G1. No release run in a clean clone was made for release 1.8: G1
ran on the working build's 1.7 top, whose files equal the release 1.7
digests.

- The stricter deck finds 6 nets over 200 on the 1.8 top against 15 on
  the 1.7 top, all six at `u_lane2`, whose diodes stand 78 to 156 um from
  its pins beyond a cell-free band (the largest 288.0, not met; a pending
  row). `make check-lane-diodes` finds a diode on the net of each of the
  1,335 pins, and fails on release 1.7's top.
- At sign-off the 1.8 top meets timing in both modes at every corner
  (setup +0.296 ns, hold +0.093 ns), and its DRC, LVS, equivalence,
  routing, antenna, electrical and frozen checks pass: SIGNOFF OPEN on the
  mutants alone (25 of 30, a pending row), 30 passed. The ECO sized 167
  cells and moved 142, so the frozen table holds the ports, pins, pin
  order and outline of release 1.7's top, and no cell is removed.
- Flat timing with the lanes passes (setup +0.283 ns, hold +0.073 ns at
  the fast corner), and IR drop of both levels is VDD 0.441%, VSS 0.398%.
  The clock arrival window is 0.729 ns at the slow corner (0.643 ns on the
  1.7 top), not met as in every release. Every path through the core reset's clears
  meets setup and hold (setup +0.028 ns at the slow corner, against
  release 1.7's +0.119 ns).
  The table below gives release 1.7's figures.

Release 1.7, the previous release, is built from commit b9eb371. It takes the core reset at core edges
for the whole core, its assertion as well as its release, so that no core
register changes between core edges (Design plan, "Release 1.7: core reset
taken at core edges"). In release 1.6 the registers behind STATUS and
LINE_COUNT were cleared at a core edge but sampled events that `core_rst_n`
cleared at once, so a read captured after the fall, with an event in the
core cycle of the fall, could return a count, a line number or a flag in
which some bits took the event and some did not. The core reset's two
synchronizer flip-flops now sample the pin without a clear of their own, and
the status registers are on the core reset. The change moves four pins, so
it is made in metal on release 1.6's routed top (`pds_top_r17`, `make
r17-top`), with the RTL patch `eco/taken/taken_rtl.patch` applied after
those of releases 1.1, 1.4, 1.5 and 1.6. The run record "Release 1.7 top"
gives run D1. No release run in a clean clone was made for release 1.7: D1
ran on the working build's 1.6 top, whose files equal the release 1.6
digests. The [Release notes](doc/release_notes.rst) give each release's
changes, the figures of its runs and its review state.

- The Interface specification's Resets table gives when the core takes the
  reset: just after the second or third rising `core_clk` edge after the
  fall, all at the same edge, with `ras_ready` and `blk_valid` 0 from then
  until the release. A read whose data are captured after the fall returns
  each field as it stood after one core edge, before the reset acted or
  with its reset value, never a mix of the two.
- `make check-reset-crossing` runs 62 scenarios, among them reads with a
  line written, a tracker evaluation or a FRAME_ERR event in the core cycle
  of the fall. Release 1.7's RTL passes all 62, release 1.6's fails those
  reads, and `make check-reset-crossing-cases` requires that. `make
  check-core-clear` times every path through the clear of a register on the
  core reset, which the simulation cannot, and finds setup and hold met at
  the three corners.
- The 1.7 top meets timing at sign-off in both modes at every corner
  (setup +0.215 ns, hold +0.096 ns), and its DRC, LVS, equivalence,
  routing, antenna, electrical and frozen checks pass. The
  bench passes its 12 runs with release 1.7's bench patch, on the RTL and
  on both netlists, and the mutants stay at 25 of 30 (a pending row), with
  control at 20 of 20.
  The own checks fail where release 1.6's did: the clock arrival window and
  the stricter antenna deck.

Release 1.6 is built from commit 5bc7fb5. It clears
the registers behind STATUS and LINE_COUNT by the core reset as taken at
core edges, made in metal from eight spare buffers on release 1.5's routed
top (Design plan, "Release 1.6: status registers cleared at core edges").
It had no release run.

Release 1.5 is built from commit 0bcbfbf. It repairs
four faults of the top's RTL found in release 1.4 (Design plan, "Release
1.5: tracker and reset crossings repaired"), and builds its top anew
(`pds_top_r15`) on release 1.2's spare lane. Its release run rebuilt
release 1.0's lane and the spare lane against their release digests and
trial run R5's top byte for byte (run record "Release 1.5 run").

## Release 2.0 in work

Release 2.0, a 125 MHz grade of release 1.4 (`core_clk` at 8.000 ns,
500 Mpixel/s), is in work and is not released. Its levels are
`pds_lane_125` and `pds_top_125`, built with release 1.0's scripts and the
grade's settings from release 1.4's RTL with patches of its own in
`grade/125/` (Design plan, "Release 2.0: the 125 MHz grade"). What stands so
far:

- The grade's bench, model and cases at 8.000 ns, with the stage samples
  100.2 ns apart. `signoff run signoff/pds_top_125.toml --only
  lock,design,bench` passes. The mutants are 25 of 30 (a pending row):
  four of release 1.4's survivors and one new one in the tracker's
  carry-select comparison, for which a case is still to be written.
- Eight copies of the lane's `line_q[3]`, proved equal to it, and the lane
  and top proved equivalent to release 1.4's (`make grade-equiv`, 463 of
  463 and 236 of 236 partitions).
- Placement trials of release 1.4's RTL at 8.000 ns at both levels, the
  lane budgets derived from them, the lane's `il_` registers held under the
  pin window and clocked late, and spares placed by the flow
  (`runs/grade_place.rst`).
- The tracker's additions restructured as carry-select sums, which moved
  them from -0.529 ns at global route (trial T1) to +0.031 ns (trial T2),
  and the top proved equivalent to release 1.4's as well.
- Open: the transfer into the far lane (-0.528 ns routed in T1), the
  sequencer's line count (-0.433 ns at global route in T2) and the lane's
  `il_` inputs (-0.084 ns routed in trial P8), so neither level of the grade
  closes yet or has been signed off. The antenna fixes, the clock arrival
  window and the release run are still to come, and so are release 1.5's
  repair in the grade's tracker and clocks, release 1.6's status reset and
  release 1.7's core reset, whose patches the grade does not yet apply.

## Sign-off state

The lane is signed off in every release. The top is **not signed off** in
any release. The verdicts below are those of `make signoff` in the last
release run that built each level (release 1.5's for both lanes and
`pds_top_r15`, release 1.4's for the older tops), and of `signoff run
--release` in each level's own release run. Releases 1.6 to 1.8 had no
release run, and their tops' verdicts are those of `make signoff-top-r16`
on run C1, of `signoff run signoff/pds_top_r17.toml` on run D1, after
`make signoff-top-r17 SIGNOFF_FLAGS=--record` had written its rows, and of
`make signoff-top-r18 SIGNOFF_FLAGS=--record` on run G1.

| Level | Releases | `make signoff`, last release run | `signoff run --release` |
|---|---|---|---|
| `pds_lane` (L19) | 1.0, 1.1 | SIGNOFF PASS, 29 passed (release 1.5 run) | SIGNOFF PASS, 30 passed (release 1.1 run) |
| `pds_lane_eco2` (spare lane) | 1.2 to 1.7 | SIGNOFF PASS, 30 passed (release 1.5 run) | SIGNOFF PASS, 31 passed (release 1.2 run) |
| `pds_top` (T31) | 1.0 | SIGNOFF OPEN on the mutants, 29 passed (release 1.4 run) | SIGNOFF FAIL on the mutants, 30 passed (release 1.0 run) |
| `pds_top_eco1` (E4) | 1.1 | SIGNOFF OPEN on the mutants, 30 passed (release 1.4 run) | SIGNOFF FAIL on the mutants, 31 passed (release 1.1 run) |
| `pds_top_eco2` (spare top) | 1.2 | SIGNOFF OPEN on the mutants, 30 passed (release 1.4 run) | SIGNOFF FAIL on the mutants, 31 passed (release 1.2 run) |
| `pds_top_eco3` (repaired top) | 1.3 | SIGNOFF OPEN on the mutants, 30 passed (release 1.4 run) | SIGNOFF FAIL on the mutants, 31 passed (release 1.3 run) |
| `pds_top_eco4` (1.4 top) | 1.4 | SIGNOFF OPEN on the mutants, 30 passed (release 1.4 run) | SIGNOFF FAIL on the mutants, 31 passed (release 1.4 run) |
| `pds_top_r15` (1.5 top, R5) | 1.5 | SIGNOFF OPEN on the mutants, 29 passed (release 1.5 run) | SIGNOFF FAIL on the mutants, 30 passed (release 1.5 run) |
| `pds_top_r16` (1.6 top, C1) | 1.6 | SIGNOFF OPEN on the mutants, 31 passed (`make signoff-top-r16` on C1, no release run) | not run |
| `pds_top_r17` (1.7 top, D1) | 1.7 | SIGNOFF OPEN on the mutants, 31 passed (sign-off of D1 after its `--record` run, no release run) | not run |
| `pds_top_r18` (1.8 top, G1) | 1.8 | SIGNOFF OPEN on the mutants, 30 passed (`make signoff-top-r18 SIGNOFF_FLAGS=--record` on G1, no release run) | not run |

Every other check of the sign-off command passes at the top. Three items
stay open in every release, each with its row in `signoff/pending`:

- Mutants: the top's testbench catches 25 of 30 mutants (20 of 20 in
  control logic, 19 of 20 in release 1.6), short of 26. No test that the
  specification allows reaches the five survivors. The release 1.4 bench
  catches the one mutant drawn in the halt logic, and release 1.5's the one
  drawn in the new carry-select comparison. Release 1.6's draw adds a
  control survivor, the tracker's toggle synchronizer without the reset of
  its first stage, which can act only while no stripe is exposed. Release
  1.7's draw does not hold it, and its survivors are release 1.5's five.
- Clock arrival window, an own check: the registers of the flat design are
  clocked within 0.729 ns at the slow corner in release 1.8, whose clock
  wires are new, 0.643 ns in releases 1.6 and 1.7, 0.641 ns in
  release 1.5, 0.854 ns in
  release 1.4 (0.848 ns in releases 1.2 and 1.3, 0.850 ns in releases 1.0
  and 1.1), against the plan's 0.3 ns. Sign-off's clock checks and flat
  timing pass with this tree.
- Antennas by the stricter deck, an own check: `make check-antenna-strict`
  finds 15 nets over the ratio of 200 on the tops of releases 1.5 to 1.7
  (the same nets and ratios, 10 over 220, the largest 322.8), 19 on the
  tops of releases 1.0 to 1.2, and 2 on those
  of releases 1.3 and 1.4, whose jumpers repaired 17 of release 1.2's in
  metal. Release 1.5's top is a new layout, so those jumpers do not apply
  to it and no repair of its nets has been made. Sign-off's antenna check
  and the kit's deck pass every release. Release 1.8's diodes at the
  lanes' edges leave 6 nets over 200 on its top (all at `u_lane2`, every
  one over 220, the largest 288.0), of which one, `rd_data[324]`, was over
  on the 1.7 top too.

The causes of these items and what was tried are given in Release notes,
"Release 1.7", "Release 1.6", "Release 1.5", "Release 1.4" and "Release 1.3", and the open items of the
spare cells in Release notes, "Release 1.2".

## Targets and results

### Release 1.7's top

The figures of release 1.7's top come from run D1 in the working build
(`make r17-top`, `make signoff-top-r17`, `make own-checks-r17`), on release
1.6's top as run C1 built it. Release 1.6's figure, from run C1, is given in
parentheses where it differs. The lane's figures are those of the spare
lane below.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, top | 8.695 ns | setup WNS +0.215 ns (+0.214 ns) (func slow), hold WNS +0.096 ns (func fast), +0.097 ns (scan fast), met in both modes at every corner | D1 sign-off |
| Paths through the core reset's clears | met | setup +0.119 ns (+0.925 ns through the status clears) (slow), hold +1.304 ns (fast), into `axi_rdata`, over 2,006 clear pins | `make check-core-clear` |
| Top detailed route, antennas | no marker | 0 markers and 0 antenna nets after the change; sign-off `routing` and `antenna` pass | D1, D1 sign-off |
| Top DRC (kit deck), LVS | clean | clean; LVS passed with the spare lane's signed-off GDS | D1 sign-off |
| Equivalence | the layout equals its synthesis | passed against the synthesis of the RTL with the five patch sets, which merges the two core reset synchronizers | D1 sign-off |
| Line latency | at most 12 core cycles from the trigger | 10 in the workload, 11 at most in any run | D1 sign-off |
| Pixels per cycle, underrun | at least 4.0 in lines and over a pass, 0 underrun cycles | 4.000, 4.000, 0 | bench `test=workload`, D1 sign-off |
| Bench, coverage | at most twelve runs and 40 s; 90% | 12 runs pass with the release 1.7 bench; 100% lines and branches; 24 of 24 gate simulations | D1 sign-off |
| Mutants caught | 26 of 30, and 14 of 20 in control | 25 of 30, 20 of 20 (19 of 20) in control; not met (pending row) | D1 sign-off |
| Top's own size | about 14,000 cells | 15,570 synthesized (15,512), 31,783 placed with the tree, repairs and spares | D1 sign-off |
| Plain channels | at most 90 um | 60.48 um | `make check-channels` |
| Scan chains | every chain flushed | lane 4 chains, 4,018 flops; top 20 chains, 18,385 flops | `make scan-flush` |
| Reset, four-state | no control output unknown | passed, all resets together and each alone | `make reset-sim` |
| Reset crossings | no register samples a clear between clock edges | 62 of 62 scenarios pass on release 1.7's RTL; release 1.6's fails 26 of 62 (the reads with an event in flight), release 1.5's and 1.4's fail as before | `make check-reset-crossing`, `-cases` |
| TopMetal2 spacing, notch | TM2.bR clean; nothing in the notch | 0 markers over 133 wide parts; no shape in the notch, boundary the L | `make check-tm2`, `make check-notch` |
| Flat timing, both levels | clean | passed: func slow setup +0.051 ns, hold +0.184 ns; func fast hold +0.096 ns; scan fast hold +0.097 ns | `make flat-timing` |
| Clock arrival window | 0.3 ns at the slow corner | 0.643 ns; not met | `make check-clock-arrival` |
| Static IR drop, both levels added | 3% per rail | VDD 0.441%, VSS 0.398% | `make check-ir` |
| Antennas by the stricter deck | the kit's ratio of 200 | 15 nets over 200 on the top's GDS, the same nets and ratios as release 1.6's (10 over 220, the largest 322.8); not met | `make check-antenna-strict` |
| Spares | 1.5 to 3% of the cells, each cell within reach | top 31 groups, 682 cells, 2.19%, release 1.6's 8 buffers used in 8 groups, every other cell within 332.67 um of a group; reach to the 23 whole groups up to 984.69 um | `make check-spares-r17` |
| Power, typical corner, workload | not limited | 104.196 mW | D1 sign-off |

### Release 1.4 run

Every figure below comes from the release 1.4 run: `make signoff THREADS=8
SIGNOFF_FLAGS=--record` in one clean clone of b9ec57b beside the locked
limits, with an empty build folder, then `signoff run --release` on
`pds_top_eco4` and `make handoff` in the same clone (run record "Release
1.4 run"). "Spare lane" names the lane of releases 1.2 to 1.4, "repaired
top" the top of release 1.3 and "1.4 top" the top of release 1.4. Where an earlier release's level
differs, its figure is given in parentheses. Sign-off timing is at the
kit's slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners with extracted
parasitics, 5% derates and the specification's uncertainty. Every run is
listed in the run table (Runs).

The table gives the specification's targets. The targets of each release's
own change (the SLVERR responses of release 1.1, the spares of release 1.2,
the jumpers of release 1.3 and the halt of release 1.4), as the same run
measured them, are in the [Release notes](doc/release_notes.rst) under each
release, "Targets of the change".

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, lane | 8.695 ns (115 MHz) | setup WNS +0.339 ns, hold WNS +0.101 ns, both modes and corners | spare lane sign-off |
| Lane DRC, LVS, antennas | clean | clean (kit deck; Magic LVS) | spare lane sign-off |
| Lane RTL comparison | every register matches | passed, 4,025 registers, with three merged registers under `[[retimed]]` (`runs/lane_rtl_check.rst`) | spare lane sign-off |
| Lane static IR drop | 1.5% per rail (3% shared with the top) | VSS 0.044%, VDD 0.043% | spare lane sign-off |
| Lane gate simulation | every bench run on both netlists | 16 of 16 (lane testbench), with the top testbench as extra bench | spare lane sign-off |
| Lane release | nothing open | SIGNOFF PASS, 31 passed, in the release 1.2 run (L19 in the release 1.1 run: 30) | spare lane, `signoff run --release` |
| Core clock, top | 8.695 ns | setup WNS +0.413 ns (E4 +0.416 ns), hold WNS +0.092 ns, met in both modes at every corner | 1.4 top sign-off |
| Top detailed route, antennas | no marker | 0 markers, 0 antenna nets after the spare route; 0 markers from the router's search after the jumpers and after the halt change, 0 antenna nets after the halt change; sign-off `routing` and `antenna` pass | spare top, repaired top, 1.4 top |
| Top DRC (kit deck) | clean | clean | 1.4 top sign-off |
| Top LVS | clean | passed, with the spare lane's signed-off GDS | 1.4 top sign-off |
| Equivalence | the layout equals its synthesis | passed against the synthesis of the RTL with both patch sets | 1.4 top sign-off |
| Line latency | at most 12 core cycles from the trigger | 10 in the workload, 11 at most in any bench run | bench, 1.4 top sign-off |
| Pixels per cycle inside lines | at least 4.0 | 4.000 | bench `test=workload` |
| Pixels per cycle over a pass | at least 4.0 | 4.000 | bench `test=workload`, 1.4 top sign-off goal |
| Underrun cycles | 0 | 0 | bench `test=workload` |
| Bench | at most twelve runs and 40 s | 12 runs; 12.2 s of simulation for all twelve of the release 1.4 bench (11.4 s for release 1.1's) | sign-off of `pds_top_eco4` and `pds_top_eco1` |
| Line and branch coverage | 90% | 100% and 100% at the top, 100% and 100% at the lane | 1.4 top and spare lane sign-off |
| Mutants caught | 26 of 30, and 14 of 20 in control | top 25 of 30 and 20 of 20 (every release); lane 27 of 30 and 20 of 20 by its design bench | 1.4 top and spare lane sign-off |
| Top release | nothing open | SIGNOFF FAIL on the mutants alone, 31 passed | 1.4 top, `signoff run --release` |
| Lane utilization | 52% on the placed lane | 52.04% placed, 52.31% with the spares' area (1,715.52 x 1,088.64 um) | `make check-utilization` with the spare lane |
| Outline | L, 2:1, notched north-east quarter; die goals lane 1,867,584 um2, top 14,188,678 um2 | lane 1,867,584 um2; top 5,327.04 x 2,663.52 um (14,188,678 um2 die, 10,641,508 um2 L), the boundary drawn as the L | spare sign-off goals, `make check-notch` |
| Lane size | about 15,000 cells | 16,494 placed, `STAGE_LINES` 3 | `make check-utilization`, L19 |
| Top's own size | about 14,000 cells | 11,650 synthesized from the release 1.4 RTL (11,732 in releases 1.1 to 1.3) | 1.4 top sign-off |
| SRAMs | 16 | 16 | L19 |
| Plain channels | at most 90 um | 60.48 um | `make check-channels`, 1.4 top |
| Scan chains | every chain flushed | lane 4 chains, 4,018 flops; top 20 chains, 18,085 flops with the halt register (18,084 in releases 1.2 and 1.3), on the final netlists, with 32 and 175 tie-clocked spare flops set aside by name | `make scan-flush`, 1.4 top with the spare lane |
| Reset, four-state | no control output unknown | passed, all resets together and each alone, on the final netlists | `make reset-sim`, 1.4 top with the spare lane |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | 0 markers over 133 wide parts of the assembled GDS | `make check-tm2`, 1.4 top |
| Notch | nothing of the design in the notch | no shape in the notch, boundary the L | `make check-notch`, 1.4 top |
| Flat timing, both levels | clean | passed: setup +0.225 ns (releases 1.2 and 1.3 +0.226 ns, 1.0 and 1.1 +0.227 ns), hold +0.240 ns (+0.242 ns, +0.244 ns) (func slow); hold +0.092 ns (func fast) | `make flat-timing`, 1.4 top with the spare lane |
| Clock arrival window | 0.3 ns over every register at the slow corner | 0.854 ns (0.848 ns in releases 1.2 and 1.3, 0.850 ns in releases 1.0 and 1.1; lanes' own spread 0.336 ns at most); not met | `make check-clock-arrival`, every release |
| Static IR drop, both levels added | 3% per rail | VDD 0.396% + 0.043% = 0.439%, VSS 0.353% + 0.044% = 0.397% (top + lane) | `make check-ir`, 1.4 top and spare lane sign-off |
| Antennas by the stricter deck | the kit's ratio of 200 | releases 1.0 to 1.2: 19 nets over 200 on the top's GDS (11 over 220, the largest 320.8); release 1.3: 17 repaired, every one under 200 (the largest 171.9), 2 left at 215.9 and 213.4; release 1.4: the same 2 and no other; the lane alone passes; not met | `make check-antenna-strict` on every release, `make eco3-ratios`, `make check-eco4-antenna` |
| Power, typical corner, workload | not limited | lane 21.214 mW, top 101.705 mW (release 1.3: 101.698 mW) of which 84.854 mW the four lanes | spare lane and 1.4 top sign-off |

## Releases

| Release | Commit | What it is | How to rebuild it |
|---|---|---|---|
| 1.0 | 725aeec | lane L19, top T31; every response OKAY | check out 725aeec and run `make signoff`, or run `make signoff` at 210dc3a, which rebuilt L19 and T31 byte for byte |
| 1.1 | 210dc3a | release 1.0 with the SLVERR ECO on T31 (run E4) | `make signoff` at 210dc3a or 0a00cdf builds release 1.0 and then the ECO on its top, byte for byte; `make handoff-1.1` collects it |
| 1.2 | 0a00cdf | release 1.1 with spare cells in both levels (the spare lane and the spare top of the release 1.2 run, byte for byte as trial run S1) | `make signoff` at 0a00cdf or 110bede builds releases 1.0 and 1.1 and then the spares, byte for byte; `make handoff-1.2` at 110bede collects it |
| 1.3 | 110bede | release 1.2 with 17 antenna nets of the top repaired in Metal4, Via4 and Metal5 (the repaired top of the release 1.3 run, byte for byte as trial run J1) | `make signoff` at 110bede or b9ec57b builds releases 1.0 to 1.2 and then the jumpers, byte for byte; `make handoff` at 110bede, or `make handoff-1.3` at b9ec57b, collects release 1.3 |
| 1.4 | b9ec57b | release 1.3 with `CTRL[1]` HALT made in metal from 11 spare cells of the top (the 1.4 top of the release 1.4 run, byte for byte as trial run H8) | `make signoff` at b9ec57b builds releases 1.0 to 1.3 and then the halt change; `make handoff` at b9ec57b collects release 1.4 |
| 1.5 | 0bcbfbf | the tracker and reset crossings repaired in the RTL, the top built anew on the spare lane (the 1.5 top of the release 1.5 run, byte for byte as trial run R5) | `make signoff` at 0bcbfbf or later builds release 1.0's lane, the spare lane and the 1.5 top; `make handoff` at 0671b80, or `make handoff-1.5` at 5bc7fb5 or later, collects release 1.5 |
| 1.6 | 5bc7fb5 | release 1.5 with the registers behind STATUS and LINE_COUNT cleared by the core reset as taken at core edges, made in metal from 8 spare buffers of the 1.5 top (run C1, no release run) | `make signoff` at 5bc7fb5 builds release 1.5's levels and then the change; `make handoff` there, or `make handoff-1.6` at b9eb371 or later, collects release 1.6 |
| 1.7 | b9eb371 | release 1.6 with the core reset taken at core edges, its assertion as well as its release, made in metal by moving four pins of the 1.6 top (run D1, no release run) | `make signoff` at b9eb371 builds release 1.6's levels and then the change; `make handoff` there, or `make handoff-1.7` later, collects release 1.7 |
| 1.8 | the commit that adds this row | release 1.7's placed top with 960 diodes at the lanes' edges, routed again as a whole (run G1, no release run) | `make signoff` builds release 1.7's levels and then the change; `make handoff` collects release 1.8 |

The RTL, testbench and cases of release 1.0 stay as released. Release 1.1
changes them by patches under `eco/`, release 1.4 by patches under
`eco/halt/`, release 1.5 by patches under `eco/track/`, release 1.6
by a patch under `eco/read/` and release 1.7 by patches under `eco/taken/`,
which make applies to copies of their own,
and releases 1.2 and 1.3 change only cells and wires of the layout. `make
signoff` builds the levels of releases 1.5 to 1.8,
and `make signoff-2.0` those of the grade. The ECOs of releases 1.1 to 1.4 on the top (`make eco1`,
`eco2-top`, `eco3`, `eco4` and their sign-off and own-check targets) stay in
the tree outside `make signoff` and CI, and run at commit b9ec57b, where
`make signoff` builds them. The RTL was frozen in commit 75e1172
(Design plan, "RTL freeze"), and a later RTL change needs a reason from a
report, a review or a failing test.

## Using the repository

You need the IHP SG13G2 kit in `$PDK_ROOT`, the flow platform in
`$FLOW_HOME/platforms/ihp-sg13g2`, OpenROAD, Yosys (with `read_slang`),
Verilator, Icarus, KLayout, Python 3 and the `signoff` command, which is the
project's sign-off tool and judges every check of the project.

### Test

The test command is:

```
make ci
```

It runs `signoff run --only lock,design,bench,mutants` at both levels of
release 1.0 (with coverage at the top), on `pds_top_r18` after writing
release 1.7's copy and cases, which release 1.8 keeps (with coverage), and at both levels of the
125 MHz grade after writing its copy and cases, and `signoff run --only
lock,design` under the spare lane's configuration. Three configurations go
through placement, each top with its floorplan and scan chain checks
(`tests/check_top_floorplan.tcl`, and `tests/check_floorplan.tcl` for each
lane) and `signoff run --early` on the placed database against the level's
own limits: release 1.0's lane and top with their released constraints
(`signoff/pds_lane.toml`, `signoff/pds_top.toml`), release 1.5's top on the
same lane (`signoff/pds_top_r15.toml`), and the grade's lane and top with
their own (`signoff/pds_lane_125.toml`, `signoff/pds_top_125.toml`). Each
top is placed on its lane's views from the lane's placed database. The
reset crossing check runs on release 1.7's RTL and, where it must fail, on
the RTL of releases 1.4 to 1.6, and release 1.7's bench runs on release
1.6's RTL, where it must fail. The TopMetal2 and notch checks run on their own test layouts,
and the stricter antenna summary, the antenna ratio table and the clock
table's comparison on their own bad inputs. The checks run in four streams
side by side: release 1.0's and release 1.8's top at 4 threads, the grade's
top and the spare lane at 4, the grade's placement flows at 8 followed by
both lanes' function and the cases at 4, and the placement flows of
releases 1.0 and 1.5 at 4. It ends with a line `N passed, N failed`.
`.ci/run` checks the tools and calls it. A clean clone of 3b6c460 ran it with
an empty HOME: 38 passed, 0 failed, exit 0, in 1,544 s (25.7 minutes). The
commit after it changes this line only.

### Build and sign-off

`make signoff` builds the levels of release 1.8 and judges each
(`flow/signoff.sh`): release 1.0's lane, release 1.2's spare lane from it,
release 1.5's top on the spare lane, the changes of releases 1.6 and 1.7
on that top and release 1.8's route of it with the diodes, the sign-off
command on `pds_lane`, `pds_lane_eco2` and `pds_top_r18`, the
byte-for-byte check of both lanes against the digests of the release 1.1
and 1.2 runs (`make check-rebuilt-lanes`), and release 1.8's own checks. `make signoff-2.0`
builds the grade's lane and top, with their sign-off, own checks and
equivalence proof. Steps that don't need each other run side by side, the flows at
`THREADS` and the sign-offs beside them at `SIDE_THREADS` (4), and the top's
sign-off at `THREADS` once it is built. A top's sign-off waits for its
lane's, since its LVS takes the lane as clean only then. Each step's log is
in `build/logs/signoff/`. It ends with exit status 2 while an own check
fails, as the clock arrival window does in every release. It runs outside
CI. The release 1.5 run ran it whole at 0bcbfbf (run record "Release 1.5
run"). It has not run whole since release 1.6 was added. Release 1.6's
sign-off and own checks (`make signoff-top-r16`, `own-checks-r16`) stay in
the tree outside it.

### Rebuilding a release

To rebuild release 1.8, check out the commit of its row in the table of
releases, or a later one, beside the specification's locked limits, point
`build` at an empty folder, and run `make signoff THREADS=8` and then `make
handoff`. The run builds release 1.7's top as below and then routes it
again with the diodes. Run G1 made the change on a build of release 1.7
whose files equal the release 1.7 digests (`runs/release_1_8.sha256` holds
G1's), and no clean rebuild of release 1.8 has been run.

To rebuild release 1.7, check out commit b9eb371 beside the
specification's locked limits, point `build` at an empty folder, and run
`make signoff THREADS=8` and then `make handoff`, or take `make handoff-1.7`
from a later commit. The run builds release
1.6's top as below and then makes the change on it. Run D1 made the change
on a build of release 1.6 whose files equal the release 1.6 digests, and no
clean rebuild of release 1.7 has been run.

To rebuild release 1.6, check out commit 5bc7fb5 beside the
specification's locked limits, point `build` at an empty folder, and run
`make signoff THREADS=8` and then `make handoff`, or take `make handoff-1.6`
from a later commit. The run builds release 1.5's levels as below and then
makes the change on its top. Run C1 made the
change on a build of release 1.5 whose files equal the release 1.5
digests, and no clean rebuild of release 1.6 has been run.

To rebuild release 1.5, check out commit 0bcbfbf or later beside the
specification's locked limits, point `build` at an empty folder, and run
`make signoff THREADS=8` and then `make handoff` from commit 0671b80
or later, whose hand-off documents and own-check filter the release run
took over the same build. The run rebuilds release 1.0's lane and the spare
lane against the release 1.1 and 1.2 digests before it builds the 1.5 top.

To rebuild release 1.4, check out commit b9ec57b where the sign-off command
finds the specification's locked limits, so that its `lock` check runs,
point `build` at an empty folder, and run `make signoff THREADS=8` and then
`make handoff`. The same run rebuilds releases 1.0 to 1.3 and checks them
against the recorded digests before it builds the halt change, and `make
handoff-1.3`, `handoff-1.2`, `handoff-1.1` and `handoff-1.0` collect their
views. The flow repeats exactly at a pinned thread count. The release 1.4
run built the 1.4 top byte for byte as trial run H8, and releases 1.0 to
1.3 as their own release runs. To rebuild release 1.3 on its own, run the
same at commit 110bede, where `make handoff` gives release 1.3, release 1.2
at commit 0a00cdf and release 1.1 at commit 210dc3a. To rebuild release 1.0
on its own, check out 725aeec and take its hand-off from 565c4c8 or later
over the same build, since the lane budget table of 725aeec was regenerated
from the release databases in commit 565c4c8.

### Hand-off

`make handoff` collects release 1.8's views from a `make signoff` run into
`build/handoff`, as it did release 1.7's, which `make handoff-1.7` now
collects into `build/handoff_1.7`; the 1.8 top's hand-off has not been run.
For release 1.7 it collected its views into
`build/handoff`, with a manifest of each file's size and checksum and a list
of its sources: the 1.7 top's GDS, netlists, SPEF, release 1.5's functional
SDC (`constraints/pds_top_r15.func.sdc` as `sdc/pds_top.func.sdc`), the
flat timing, the spare lane's views, both spare maps and the list of the
spare buffers that release 1.6 used. Run D1's hand-off passed: 54 files,
223.5 MB. Its clock entry, up to
3 ps off the guide's release 1.5 table, is kept in the hand-off's own
`doc/clock_entry.rst` and not compared with the guide. `make handoff-1.6`
collects release 1.6 into `build/handoff_1.6` (run C1's passed: 54 files,
223.5 MB), `make handoff-1.5` release 1.5 into `build/handoff_1.5`, `make handoff` at b9ec57b collects release
1.4, and `make handoff-1.3`, `handoff-1.2`,
`handoff-1.1` and `handoff-1.0` the earlier releases at that commit into
`build/handoff_1.3` and so on. The Integration guide lists the files under
"Hand-off files". The Pin order of both levels and the Lane port budgets
table are generated from the final databases by `make handoff-tables`, and
`make handoff` fails where the committed tables differ from the databases,
or where the guide's clock entry table differs from the hand-off's
measurement.

### Make targets

| Target | What it does |
|---|---|
| `make place`, `cts`, `groute`, `route`, `eco`, `final`, `gds`, `views` | the lane by stage, each rerun only when the content of its inputs changes; `eco` repairs setup and hold on the routed lane and routes the changed nets again (`runs/routed_timing.rst`) |
| `make top-place`, `top-cts`, `top-groute`, `top-route`, `top-eco`, `top-final`, `top-gds` | the top by stage, on the lane's views; `top-eco` repairs setup and hold on the routed top (`runs/top_eco.rst`, `runs/top_t27_t28.rst`) |
| `make scan-flush` | shifts a pattern through every scan chain of both netlists (`tests/scan_flush/`) |
| `make reset-sim` | four-state reset simulation of the top in Icarus (`tests/reset_sim/`) |
| `make check-reset-crossing`, `check-reset-crossing-cases` | the registers that `axi_aresetn` or `core_rst_n` clears asynchronously held at X up to the next core edge in a four-state simulation of an RTL folder (`CROSSING_RTL`), with every other register and clock required to stay known and each read to return a value the specification allows, and the same check seen to fail on the RTL of releases 1.4, 1.5 and 1.6 (`tests/reset_crossing/`) |
| `make flat-timing` | both levels timed flat, with every lane port's slack in all four placements (`tests/flat_timing/`) |
| `make check-clock-arrival` | the clock arrival of every register of the flat design at both corners, judged on a 0.3 ns window at the slow corner (`tests/clock_arrival/`) |
| `make check-notch` | no shape of the assembled GDS in the notch, and its boundary the L (`tests/notch/`) |
| `make layout-checks` | lane utilization, channel widths, TM2.bR, clock-path slew and the IR drop of both levels added (`tests/layout_checks/`) |
| `make check-antenna-strict`, `check-antenna-strict-lane` | antenna ratios of the top's GDS (or the lane's) by a stricter copy of the kit's antenna deck, which counts a diffusion only once the net joins it at the layer judged, with each marker named by cell and net (`tests/layout_checks/`) |
| `make eco1-src`, `eco1` | the patched copy of the RTL, bench and cases; the release 1.1 ECO on release 1.0's final top, into `build/pds_top_eco1` (`runs/eco1.rst`) |
| `make signoff-eco1`, `own-checks-eco1` | the ECO's sign-off; the own checks on its database, with its timing against release 1.0 (`make check-eco1-timing`) |
| `make eco2`, `signoff-lane-eco2`, `signoff-top-eco2`, `own-checks-eco2` | the release 1.2 spares in the lane (with its views, their comparison with L19's, each output arc also at equal external load, and the cause of each moved arc and of each pin whose capacitance moved) and in the top; their sign-off; the own checks on their databases, with `check-spares`, the spare cases of the scan flush and flat timing, and their timing against release 1.1 (`check-eco2-timing`) |
| `make check-spares`, `spares-beyond-list` | the spare groups, ties, share and reach of both levels, with each level's reach bar derived from its grid and the cells beyond it listed with their reasons in `tests/spares/beyond_reach.tsv`; the list's generator |
| `make eco3`, `signoff-top-eco3`, `own-checks-eco3` | the release 1.3 jumpers on the spare top, into `build/pds_top_eco3`, with the stricter check's list of nets in its own folder `strict_input`; their sign-off; the own checks of release 1.2 on the repaired top, with its timing against release 1.2 (`check-eco3-timing`), the worst paths through each repaired net before and after (`check-eco3-paths`), the layer comparison of the two GDS (`check-eco3-layers`) and the per-layer antenna ratios of the 19 nets before and after, with each lane input's own share (`eco3-ratios`) |
| `make antenna-ratios`, `antenna-ratios-lane` | the per-layer antenna ratios and gate area of listed nets by the stricter deck, whatever their value (`tests/layout_checks/`) |
| `make eco4-src`, `eco4`, `signoff-top-eco4`, `own-checks-eco4`, `check-eco4-antenna` | release 1.4: the copy with both patch sets and the cases its generator writes; the halt change on the repaired top, into `build/pds_top_eco4`; its sign-off; the own checks of release 1.3 on the 1.4 top, with its timing against release 1.3 (`check-eco4-timing`), the paths through the used spares (`check-eco4-paths`), the layer comparison around the changed nets (`check-eco4-layers`) and the stricter antenna check's nets against release 1.3's |
| `make check-rebuilt` | releases 1.0 to 1.4 in `build/` byte for byte against `runs/release_1_1.sha256` to `runs/release_1_4.sha256` |
| `make handoff`, `handoff-1.7`, `handoff-1.6`, `handoff-1.5`, `handoff-1.4`, `handoff-1.3`, `handoff-1.2`, `handoff-1.1`, `handoff-1.0` | collects the views, netlists, SPEF, SDC and flat timing of the last sign-off of release 1.8, 1.7, 1.6, 1.5, 1.4, 1.3, 1.2, 1.1 or 1.0 into `build/handoff`, `build/handoff_1.6` and so on, with a manifest, and measures the top's clock insertion delay, as the Integration guide describes (releases 1.0 to 1.4 at b9ec57b, whose documents they carry) |
| `make check-route-markers-cases` | the top route stage's marker count on its cases: an empty report, one marker, a missing report and two unread reports (`tests/route_markers_cases.tcl`) |
| `make runs/pds_top_r15_route.png`, `runs/pds_top_r16_route.png`, `runs/pds_top_r17_route.png`, `runs/pds_top_r18_route.png` | the routed picture of release 1.5's or 1.6's top with its spare groups marked, of release 1.7's with the cells whose pins moved, or of release 1.8's with its diodes at the lanes' edges |
| `make pictures`, `route-pictures` | layout pictures for `runs/` |
| `make r15-src`, `r15-place`, `r15-top`, `signoff-top-r15`, `own-checks-r15`, `check-spares-r15`, `r15-bench-cases` | release 1.5: its copy with the patches of releases 1.1, 1.4 and 1.5 and the cases its generator writes; its top through placement or to GDS on the spare lane's views (`GRADE=r15` with any top target and the spare lane's files builds into `build/pds_top_r15`); its sign-off; release 1.0's own checks on it with the spare lane, the spare check and the reset crossing check; the spares of the spare lane and of the new top; release 1.5's bench on release 1.4's RTL, which must fail the tracker run alone |
| `make r16-src`, `r16-top`, `signoff-top-r16`, `own-checks-r16`, `check-spares-r16`, `check-status-clear`, `check-status-clear-cases` | release 1.6: its copy with the patches of releases 1.1, 1.4, 1.5 and 1.6; the change on release 1.5's routed top from its spare buffers, into `build/pds_top_r16` (`flow/r16/r16.sh`), with the synthesis that sign-off compares it with; its sign-off; the own checks of release 1.5 on it with the spare check and the clear paths; the spares with the used buffers; every path through the moved clears timed with the clear arcs on, and the same check seen to fail with them off |
| `make r17-src`, `r17-top`, `signoff-top-r17`, `own-checks-r17`, `check-spares-r17`, `check-core-clear` (`CLEAR_TOP` and `CLEAR_LEVEL` name another top), `check-core-clear-cases`, `r17-bench-cases` | release 1.7: its copy with the patches of releases 1.1, 1.4, 1.5, 1.6 and 1.7; the change on release 1.6's routed top, into `build/pds_top_r17` (`flow/r17/r17.sh`), with the synthesis that sign-off compares it with; its sign-off; the own checks of release 1.6 on it with `check-core-clear` in place of `check-status-clear`; the spares with release 1.6's used buffers; every path through the clear of a register on the core reset timed with the clear arcs on, and the same check seen to fail with them off; release 1.7's bench on release 1.6's RTL, which must fail |
| `make r18-top`, `signoff-top-r18`, `own-checks-r18` (`R18_OWN_CHECKS` names a subset), `check-spares-r18`, `check-lane-diodes`, `check-lane-diodes-cases`, `handoff`, `handoff-1.7` | release 1.8: the diodes beside the lanes' inputs and the gates that lanes drive on release 1.7's placed top, every wire out (`flow/r18/diodes.tcl`), and release 1.5's route, route check and hold ECO stages on the whole top in `build/pds_top_r18`, with the cells compared with release 1.7's (`flow/r18/final.tcl`); its sign-off; the own checks of release 1.7 on it with the diode check; the check that a top has a diode on the net of each such pin, and the same check seen to fail on release 1.7's top; the hand-off of release 1.8, and that of release 1.7 |
| `make r15-ci-place`, `r15-ci-floorplan` | release 1.5's top placed on release 1.0's placed lane views, in `build/pds_top_r15_place`, and its floorplan check, for CI |
| `make check-rebuilt-lanes`, `kit-libs` | both lanes against the digests of the release 1.1 and 1.2 runs; the SRAM Liberty copies |
| `make grade-src`, `grade-place`, `grade-lane`, `grade-top` | the 125 MHz grade: its copy with release 1.1's, release 1.4's and the grade's patches and the cases its generator writes at 8.000 ns; both levels through placement; the lane to GDS with its views; the top to GDS (`GRADE=125` with any lane or top target builds the grade's stage into `build/pds_lane_125` or `build/pds_top_125`) |
| `make signoff-lane-125`, `signoff-top-125`, `own-checks-125`, `check-spares-125`, `signoff-2.0` | the grade's sign-off at each level; release 1.0's own checks on the grade; the grade's spare check, which lists no cell beyond the bar; all of these for the grade alone |
| `make grade-equiv`, `grade-equiv-cases` | the equivalence proof of the grade's RTL against release 1.4's, and the same proof seen to fail on its bad inputs |
| `make grade-cross`, `grade-cross-cases` | the grade's bench on release 1.4's RTL and on the grade's, and release 1.4's bench on the grade's RTL, and the same runs seen to fail on bad RTL |

Set `THREADS` to pin the thread count.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, as in release 1.0 |
| `eco/` | the release 1.1 change to the RTL and bench, in `eco/halt/` the release 1.4 change to the RTL, model, case generator and bench, in `eco/track/` the release 1.5 change to the RTL and bench, in `eco/read/` the release 1.6 change to the RTL, and in `eco/taken/` the release 1.7 change to the RTL and bench, as patches |
| `grade/125/` | the 125 MHz grade's changes to the RTL (`rtl/`) and to the bench, model and case generator (`bench/`), as patches |
| `tb/`, `model/`, `tests/` | testbench, reference model, case generator and cases, floorplan checks, own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts by stage |
| `signoff/` | sign-off configurations, locked limits and open items |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, plan, review table, integration guide, pin order, lane budgets and release notes |
| `runs/` | run table, run records and layout pictures |
