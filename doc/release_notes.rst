Release notes
=============

Release 1.0 is the lane and the top as built from the frozen RTL. Releases
1.1 to 1.4 start from the routed databases of the release before them and
change them by a script of their own, so one ``make signoff`` at b9ec57b
rebuilds releases 1.0 to 1.4 from a single checkout, byte for byte. Release
1.5 changes the top's RTL by registers and so builds its top anew on
release 1.2's spare lane. Releases 1.6 and 1.7 change release 1.5's routed
top in metal, each on the one before, and release 1.8 adds diodes to
release 1.7's placed top and routes it again; ``make signoff`` builds the
levels of all four.

=======  ==============================  ===================================
Release  Lane                            Top
=======  ==============================  ===================================
1.0      ``pds_lane``, run L19           ``pds_top``, run T31
1.1      ``pds_lane``, run L19           ``pds_top_eco1``, run E4
1.2      ``pds_lane_eco2``, spare lane   ``pds_top_eco2``, spare top
1.3      ``pds_lane_eco2``, spare lane   ``pds_top_eco3``, repaired top
1.4      ``pds_lane_eco2``, spare lane   ``pds_top_eco4``, 1.4 top
1.5      ``pds_lane_eco2``, spare lane   ``pds_top_r15``, 1.5 top
1.6      ``pds_lane_eco2``, spare lane   ``pds_top_r16``, 1.6 top
1.7      ``pds_lane_eco2``, spare lane   ``pds_top_r17``, 1.7 top
1.8      ``pds_lane_eco2``, spare lane   ``pds_top_r18``, 1.8 top
=======  ==============================  ===================================

The spare lane and the spare top are byte for byte those of trial run S1,
the repaired top is byte for byte that of trial run J1, the 1.4 top that
of trial run H8, the 1.5 top that of trial run R5, the 1.6 top is run
C1 on R5's databases, the 1.7 top run D1 on C1's, and the 1.8 top run G1
on D1's.

Release 1.8
-----------

Release 1.8 repairs antenna ratios that only the stricter antenna deck
sees: the lane's abstract carries no antenna areas, so the router could not
count the lane's own wire and gates, and 14 nets that cross a lane's edge
on the 1.7 top were over the ratio of 200 in the GDS. The release puts a
diode beside each of the lanes' 768 signal inputs and beside each gate that
a lane drives, 960 diodes on 959 nets, on release 1.7's placed top, and
routes the whole top again with release 1.5's route and hold ECO stages
(Design plan, "Release 1.8: diodes at the lanes' edges"). The RTL, bench
and function are release 1.7's; nothing changes at the ports. The run
record "Release 1.8 top" gives run G1, on the working build's 1.7 top,
whose files equal the release 1.7 digests. No release run in a clean clone
was made for this release.

What stands on the 1.8 top, from G1's sign-off and own checks:

- The stricter deck (``make check-antenna-strict``) finds 6 nets over 200,
  every one over 220, the largest 288.0, against 15 on the 1.7 top. All six
  are at ``u_lane2``, whose diodes stand 78 to 156 um from its pins beyond
  the cell-free band over its pin window: five gates that it drives and one
  of its inputs. One of them, ``rd_data[324]``, was over on the 1.7 top
  too. Not met; a pending row.
- Timing met in both modes at every corner at sign-off: setup +0.296 ns
  (func slow), hold +0.093 ns (func fast), +0.100 ns (scan fast). DRC, LVS,
  equivalence, routing, antenna, electrical, frozen and goals, crossings,
  bench, coverage, gate simulation and IR drop pass; the mutants are 25 of
  30 with control at 20 of 20, release 1.7's five survivors (a pending
  row): SIGNOFF OPEN, 30 passed.
- The route stage left 7 markers in its own session, at ``u_lane3``'s pin
  window, and 0 in the route check's new session. The ECO sized 167 cells,
  added 63 delay cells and moved 142 cells in its legalization, two clock
  tree load cells among them, so the frozen table holds only the ports,
  pins, pin order and outline against release 1.7's top, with no cell
  removed.
- ``make check-lane-diodes`` passes, and fails on release 1.7's top. Scan
  flush, four-state reset, reset crossings, utilization, channels,
  TopMetal2 spacing, notch and spares pass. Flat timing passes (setup
  +0.283 ns, hold +0.073 ns), IR drop of both levels is VDD 0.441% and VSS
  0.398%, and the clock arrival window is 0.729 ns at the slow corner
  against release 1.7's 0.643 ns, not met. Every path through the core
  reset's clears meets setup and hold at the three corners (setup +0.028 ns
  at the slow corner).

Release 1.7
-----------

Release 1.7 repairs a reset-domain crossing that release 1.6 left one step
earlier: the registers behind STATUS and LINE_COUNT were cleared at a core
edge, but they sampled events that ``core_rst_n`` cleared at once, so a
read captured after the fall, with a line written, a tracker evaluation or
a flag's event in the core cycle of the fall, could return a count, a line
number or a flag that the block never held. The core reset is now taken at
core edges for the whole core, its assertion as well as its release. The
Design plan, "Release 1.7: core reset taken at core edges", gives the
change. What you see at the ports changes as follows (Interface
specification, Resets):

- The core, ``ras_ready`` and ``blk_valid`` take their reset values just
  after the second or third rising ``core_clk`` edge after the fall, all at
  the same edge, in place of at the fall. Until then the core runs on, and
  ``core_clk`` must run while the reset is asserted.
- A read whose data are captured after the fall returns each field as it
  stood after one core edge, before the reset acted or with its reset
  value, never a mix of the two.

The change moves four pins, so it is made in metal on release 1.6's routed
top (``make r17-top``), with the RTL patch ``eco/taken/taken_rtl.patch``
applied after the patches of releases 1.1, 1.4, 1.5 and 1.6. No cell is
added, moved or resized. The run record "Release 1.7 top" gives run D1. No
release run in a clean clone was made for this release. D1 started from the
working build's release 1.6 top, whose database, DEF, netlist and GDS equal
the release 1.6 digests, and a second run of ``flow/r17/r17.sh`` at 8
threads wrote D1's database, DEF and netlist byte for byte
(``runs/release_1_7.sha256``).

What stands on the 1.7 top, from D1's sign-off and own checks:

- Timing met in both modes at every corner: setup +0.215 ns (func slow),
  hold +0.096 ns (func fast). Every path through the clear of a register on
  the core reset meets setup and hold at the three corners with the clear
  arcs timed (``make check-core-clear``, +0.119 ns setup at the slow
  corner). Flat timing with the lanes passes at +0.051 ns setup and
  +0.096 ns hold.
- DRC, LVS, equivalence, routing, antenna, electrical, frozen and goals,
  crossings, bench (12 runs with the release 1.7 bench and model patches),
  coverage, gate simulation and IR drop pass at sign-off. The mutants are
  25 of 30 (a pending row), with control at 20 of 20.
- The reset crossing check passes its 62 scenarios on release 1.7's RTL,
  and release 1.6's RTL fails the reads with an event in flight. The
  release 1.7 bench judges the ports by the edge after the fall at which
  the reset acts, and it fails release 1.6's RTL on outputs cleared before
  then (``make r17-bench-cases``). Scan
  flush, four-state reset, channels, TopMetal2 spacing, notch, utilization
  and IR drop pass as own checks.
- Not met, as in release 1.6: the clock arrival window (0.643 ns against
  0.3 ns) and the stricter antenna deck (the same 15 nets).
- The grade carries none of the repairs of releases 1.5 to 1.7.

Release 1.6
-----------

Release 1.6 repairs a reset-domain crossing of release 1.5's top RTL: a
STATUS or LINE_COUNT read captured at an ``axi_aclk`` edge just after
``core_rst_n`` falls sampled the flags, the tracker's fields and the line
count while the reset cleared them asynchronously, so the read could mix
bits of both values. Those 34 flip-flops are now cleared by the core reset
as taken at core edges, with the AXI clock divider. The Design plan,
"Release 1.6: status registers cleared at core edges", gives the change.
What you see at the ports changes in one place (Interface specification,
Resets): a read captured after the fall returns each field as it stood
before the fall or as its reset value, and the registers take their reset
values at the second or third core edge after the fall in place of at once.

The change moves reset pins alone, so it is made in metal on release 1.5's
routed top from eight of its spare buffers (``make r16-top``), with the
RTL patch ``eco/read/read_rtl.patch`` applied after the patches of releases
1.1, 1.4 and 1.5. No cell is added, moved or resized. The run record
"Release 1.6 top" gives the trials and run C1. No release run in a clean
clone was made for this release. C1 started from the working build's
release 1.5 top, whose database, DEF, netlist and GDS equal the release 1.5
digests (``runs/release_1_5.sha256``), and a second run of
``flow/r16/r16.sh`` at 8 threads wrote C1's database, DEF and netlist byte
for byte (``runs/release_1_6.sha256``).

What stands on the 1.6 top, from C1's sign-off and own checks:

- Timing met in both modes at every corner: setup +0.214 ns (func slow),
  hold +0.096 ns (func fast). Every path through the moved clears meets
  setup and hold at the three corners with the clear arcs timed (``make
  check-status-clear``). Flat timing with the lanes passes at +0.051 ns
  setup (release 1.5: +0.089 ns) and +0.096 ns hold.
- DRC, LVS, equivalence, routing, antenna, electrical, frozen and goals,
  crossings, bench (12 runs), coverage, gate simulation and IR drop pass at
  sign-off. The mutants are 25 of 30 (a pending row), with control at 19 of
  20.
- The reset crossing check passes its 32 scenarios on release 1.6's RTL,
  and release 1.5's RTL fails the STATUS and LINE_COUNT reads. Scan flush,
  four-state reset, channels, TopMetal2 spacing, notch, utilization and IR
  drop pass as own checks.
- Not met, as in release 1.5: the clock arrival window (0.643 ns against
  0.3 ns) and the stricter antenna deck.
- A flag, the count or a tracker field that an event changes in the core
  cycle of the fall can take the event in some bits only. Release 1.7
  repairs this.
- The grade does not carry release 1.5's or release 1.6's repair.

Release 1.5
-----------

Release 1.5 repairs four faults of the top's RTL that release 1.4 carries
from release 1.0: a sample took its line starts, window and ``INV_VEL`` at
different edges, so a write or an AXI reset near a sample could mix old and
new values or lose the pending line, and two reset-domain crossings let the
AXI reset's clear and the core reset's stop of ``axi_aclk`` act between
clock edges. The Design plan, "Release 1.5: tracker and reset crossings
repaired", gives the change. What you see at the ports changes as follows
(Interface specification):

- A sample evaluated at edge ``a`` uses every write to ``ORIGIN``,
  ``LINE_PITCH``, ``TRIG_WINDOW``, ``INV_VEL`` and TRACK_EN answered at
  ``a - 3`` or earlier, and no later one.
- The AXI4-Lite outputs are 0 and OKAY from the third rising ``core_clk``
  edge after ``axi_aresetn`` falls, in place of at once, and a write in
  flight is applied whole or not at all.
- ``axi_aclk`` stops within 4 core cycles of ``core_rst_n`` falling, with
  whole pulses only, in place of at once.

Release 1.5 is built from commit 0bcbfbf. The top is built anew as
``pds_top_r15`` from the RTL with the patches of releases 1.1, 1.4 and 1.5,
with its spares placed by the flow (31 groups, all free), on the spare lane
as it is. ``axi_aresetn`` is an asynchronous input in the release's
functional constraints (``constraints/pds_top_r15.func.sdc``), which the
hand-off carries as the top's functional SDC. The trial runs of the top are
in the run record "Release 1.5 top" and the release run in "Release 1.5
run".

Release run
~~~~~~~~~~~

The release 1.5 run rebuilt release 1.0's lane and the spare lane, whose
databases, GDS and views equal the release 1.1 and 1.2 digests, and built
the 1.5 top byte for byte as trial run R5 (``runs/release_1_5.sha256``).
``make signoff`` ended with three own checks failed: flat timing (fixed in
0671b80 and passed on the same build), the clock arrival window and the
stricter antenna deck. The 1.5 top: SIGNOFF OPEN on the mutants, 29
passed; ``signoff run --release``: SIGNOFF FAIL on the mutants alone, 30
passed. ``make handoff`` at 0671b80 passed over the release build.

What stands on the 1.5 top, from R5's sign-off and own checks on the same
databases:

- Timing met in both modes at every corner: setup +0.207 ns (func slow),
  hold +0.096 ns (func fast) and +0.099 ns (scan fast); flat timing with
  the lanes +0.089 ns setup and +0.096 ns hold.
- DRC, LVS, equivalence, routing, antenna, crossings, bench (12 runs),
  coverage (100% and 100%), gate simulation and IR drop pass at sign-off.
  The mutants stay at 25 of 30 (a pending row).
- Scan flush (20 chains, 18,385 flops), four-state reset, reset crossings
  (14 of 14), channels, TopMetal2 spacing, notch, clock slew, utilization,
  spares and IR drop pass as own checks.
- Not met: the clock arrival window, 0.641 ns against 0.3 ns (release 1.4:
  0.854 ns), and the stricter antenna deck, 15 nets over the ratio of 200
  (10 over 220, the largest 322.8), against 2 on release 1.4's top. Release
  1.3's jumpers were cut into release 1.2's wires, and the new top's nets
  have had no such repair. Sign-off's antenna check and the kit's deck pass.
- The grade's tracker and clocks do not carry release 1.5's repair.

Release 1.4
-----------

Release 1.4 is built from commit b9ec57b. It adds ``CTRL[1]`` HALT (Interface
specification, "Halt on exposure errors"): while HALT is 1 and any of
STAGING_ERR, SKIPPED, OVERRUN, UNDERRUN or LATE is set, a window sample
makes no line pending and the line is skipped, so the host can stop
exposure at the first spoiled line while the tracker stays in step with the
stage. Only the step of the tracker that makes a window sample's line
pending changes; a line already pending is still triggered, and the halt
ends when the flags or HALT are cleared (design review row R37).

The change is made in metal alone on release 1.3's routed top, from the
spare cells that release 1.2 placed there (Design plan, "Release 1.4: halt
on exposure errors from the spares"). Its RTL, model, case generator and
bench are three patches in ``eco/halt/``, applied after release 1.1's to a
copy of their own, so the sources and benches of releases 1.1 to 1.3 stay as
they are (R38). ``make eco4`` maps the change to the spare cell types (10
gates and the register), binds them to 11 spares of groups g03, g04, g05
and g09, hangs the register on the AXI clock leaf
``clknet_4_10__leaf_net182_regs`` chosen by a survey of every candidate
leaf (R39), stitches it into the scan chain after
``u_axi_slave.axi_rdata[12]``, routes only the changed nets with every
other wire held, and lets the router search the result for markers.
``signoff/pds_top_eco4.toml`` holds the top to release 1.3's database with a
``[frozen]`` table that keeps ports, pins, pin order, outline, placement,
clock tree and base layers and holds the grid layers, and names only
``spare_top_g03_dff0``, whose clock pin joins the tree, in ``except``. Its
goals allow no cell to be added, removed, moved or resized and at most 36
rerouted nets, the count of a comparison of the 1.3 and 1.4 DEF (R40).

Release run
~~~~~~~~~~~

One clean clone of b9ec57b, beside the locked limits and with an empty
build folder, ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from
start to end in 170 minutes. It rebuilt releases 1.0 to 1.3 byte for byte,
put the halt change into release 1.3's top, and ran the sign-off command on
all seven levels and the own checks of each release. ``signoff run
--release`` on the 1.4 top and ``make handoff`` followed in the same clone
(run record "Release 1.4 run"). It gave:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - 1.4 top (``pds_top_eco4``)
   * - Spares used
     - 11: ``inv_2`` twice, ``nand2``, ``nor2`` twice each, ``and2``,
       ``a21oi``, ``o21ai`` and ``mux2``, and the flip-flop
       ``spare_top_g03_dff0``. 517 spares stay free and 20 of the 24 groups
       whole.
   * - Nets changed
     - 36: 11 new, 15 of release 1.3 that gain or lose a pin, 10 tie nets
       that lose one. Exactly these differ from release 1.3's DEF.
   * - Routing
     - 0 markers from the router's search, 0 antenna nets, 0 of 206,551
       cells added, removed, moved or resized.
   * - Masks
     - Only Metal1 to Metal5 and Via1 to Via4 differ from release 1.3's GDS,
       inside 1,748 windows of the 36 nets (``make check-eco4-layers``).
   * - Sign-off
     - SIGNOFF OPEN on the mutants alone, 30 passed. ``--release`` SIGNOFF
       FAIL on the mutants alone, 31 passed.
   * - ``[frozen]``
     - Unchanged, every held layer and the base layers included, with
       ``spare_top_g03_dff0``'s clock as the one excepted change. 0 cells
       added, moved, removed or resized, ``nets_rerouted`` 36.
   * - Setup / hold WNS
     - +0.413 / +0.092 ns, as release 1.3's
   * - Against release 1.3
     - At most 2 ps lost in any mode and corner (func and scan slow hold,
       0.275 to 0.273 ns). Every path through the 11 new nets meets its
       check at 6 modes and corners, setup +3.352 ns and hold +0.331 ns at
       worst.
   * - Bench
     - 12 runs, 12.2 s of simulation; 24 of 24 gate simulations
   * - Power, typical corner, workload
     - 101.705 mW (internal 11.656, switching 5.188, leakage 0.007, clock
       8.494, macros 84.854), 7 uW over release 1.3's
   * - Own checks
     - Those of release 1.3 give the same results but the clock arrival
       window (0.854 ns, 0.848 ns in release 1.3) and the scan flush, which
       counts the new register (18,085 flops, the AXI chain 504). Timing,
       paths, layers and the stricter check's nets against release 1.3's
       pass.

Targets of the change
~~~~~~~~~~~~~~~~~~~~~

The release 1.4 run measured the halt change against its own targets:

.. list-table::
   :header-rows: 1
   :widths: 16 24 36 24

   * - Target
     - Specification
     - Measured
     - Source
   * - Halt function
     - ``CTRL[1]`` HALT as the Interface specification, "Halt on exposure
       errors", gives it
     - the release 1.4 bench's 12 runs pass on the RTL and in the 24 gate
       simulations, and five of them fail on release 1.3's RTL (Testbench
       cases, "Release 1.4 bench"); UNDERRUN alone is not reached (no allowed
       stimulus raises it)
     - 1.4 top sign-off
   * - Halt against release 1.3
     - no mode or corner worse by more than 10 ps
     - at most 2 ps lost (func and scan slow hold); every path through the 11
       new nets met at 6 modes and corners, setup +3.352 ns and hold +0.331 ns
       at worst
     - ``make check-eco4-timing``, ``make check-eco4-paths``
   * - Halt clock leaf
     - a leaf whose sinks move by less than 10 ps
     - ``clknet_4_10__leaf_net182_regs`` with ``spare_top_g03_dff0``, sinks
       2.55 ps later at the slow corner and 1.61 ps at the fast
     - leaf survey of ``make eco4``
   * - Halt frozen items
     - ports, pins, pin order, outline, placement, clock tree and base layers
       of the repaired top; the grid layers
     - unchanged, with only ``spare_top_g03_dff0``'s clock excepted; 0 cells
       added, removed, moved or resized; 36 nets rerouted (11 new, 15 that gain
       or lose a pin, 10 tie nets)
     - 1.4 top sign-off ``frozen`` and goals
   * - Halt masks
     - Metal1 to Metal5 and Via1 to Via4 differ only on the changed nets
     - only those layers differ, inside 1,748 windows of the 36 nets; base and
       grid layers equal
     - ``make check-eco4-layers``

Review state
~~~~~~~~~~~~

At the 1.4 top, every check of the sign-off command passes but the
mutants, as at release 1.3. Setup and hold are release 1.3's within 2 ps,
and the ``[frozen]`` table against release 1.3's top passes with every held
layer and the base layers unchanged. The goals pass, and so do equivalence
with the synthesis of the RTL with both patch sets, the RTL comparison, the
kit's DRC deck, LVS, every gate simulation, IR drop, the lock and the
specification's goals. Design review rows R37 to R40 are met.

The top is not signed off in any release, and the three items of release
1.3 stay open:

Mutants
   25 of 30 caught, 20 of 20 in control logic, by the release 1.4 bench.
   The draw is release 1.3's with one mutant in the halt term
   (``u_regfile.halt_enable`` stuck at 1 in ``u_tracker.halted``) in place
   of one in a lane reader, and that one is caught. The five survivors are
   those of releases 1.0 to 1.3 (see Release 1.3).

Clock arrival window
   0.854 ns at the slow corner, against 0.3 ns, from 4.272 ns (the AXI
   registers behind their gate) to 5.126 ns (the top's own ``core_clk``
   registers). Release 1.3 reads 0.848 ns. The change's new Metal5
   wires run beside clock nets that stay as they are: ``halt_04`` and
   ``halt_05`` beside ``clknet_5_7__leaf_core_clk_regs`` add 14 fF to it,
   which clocks some core registers up to 12 ps later, and the earliest AXI
   registers come 3 ps earlier. Signed-off slack moves by 2 ps at most.
   Twice the spacing on the change's nets was tried in trials H9 and H10;
   it left 17 router markers at the pins, or broke the router's antenna
   ratio on ``read_bit1_low_halt`` where it was kept to Metal4 and Metal5,
   so the route keeps the usual spacing.

Antennas by a stricter deck
   The 1.4 top has the two nets of release 1.3 over the ratio
   (``rd_data[174]`` at 215.9, ``rd_data[396]`` at 213.4) and no other
   (``make check-eco4-antenna``).

The release 1.4 bench does not test a halt on UNDERRUN alone, because no
allowed stimulus raises it, and the model refuses a case in which HALT or a
flag changes within one cycle of a window sample, so that boundary is not
tested either (Testbench cases, "Release 1.4 bench").

Hand-off
~~~~~~~~

``make handoff`` collects release 1.4's views from the last ``make
signoff`` run into ``build/handoff``: release 1.3's files with the 1.4
top's GDS, netlists and SPEF in place of the repaired top's, the top's
spare map with the net that each used spare drives, the table of the spares
used (``reports/halt_spares.tsv``) and the Interface specification
(``doc/interface.rst``). In the release 1.4 run it gathered 54 files
(205.7 MB) and found the committed tables equal to the databases. Every
document that it carries was final in b9ec57b. Its clock insertion delays
differ from the Integration guide's table, measured on E4, by up to 5 ps
(the latest ``core_clk`` register of the top at the slow corner, 5.126 ns
against 5.121), and ``axi_clk`` has 291 registers with the halt register.
The guide's table of Clock entry now holds this hand-off's figures, written
from its reports by ``flow/handoff/clock_table.py``, and ``make handoff``
stops when the table differs from the delays that it measures.

Release 1.3
-----------

Release 1.3 is built from commit 110bede. It repairs, in metal alone, the
antenna ratios that the stricter copy of the kit's deck finds on release
1.2's top, and changes nothing else (Design plan, "Release 1.3: antenna
ratios repaired in metal"). Nineteen nets break the ratio of 200 at Metal4,
each driven across a lane's edge. ``make eco3`` follows each net's wire from
its gate to its driver and ends the top's first vertical Metal4 run next to
the gate's via stack or the lane's pin. The gap is bridged by two Via4 cuts
and a 0.84 um Metal5 piece on free tracks, as a wire edit that keeps every
other shape. While Metal4 is etched, the gate then sees only its stub.

Seventeen nets get a jumper. ``rd_data[174]`` and ``rd_data[396]`` have no
Metal4 in the top's wire, and their Metal4 is the lane's own, so they stay as
they are and are listed for the next release with new base layers. The
detailed router searches the edited database for markers, and its database
is not kept. ``signoff/pds_top_eco3.toml`` holds the top to release 1.2's
database with a ``[frozen]`` table that keeps the base layers and holds
Metal1 to Via3 and the grid layers with no exception. Its goals allow no cell
to be added, removed, moved or resized and at most 17 rerouted nets.

Release 1.3 changes neither ``rtl/`` nor the patches, since its jumpers are
wires only (design review rows R34 to R36).

Release run
~~~~~~~~~~~

One clean clone of 110bede, beside the locked limits and with an empty
build folder, ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from
start to end. It rebuilt releases 1.0 to 1.2 byte for byte (L19, T31, E4 and
the spare lane and top), put the jumpers into release 1.2's top, and ran the
sign-off command on all six levels and the own checks of each release.
``signoff run --release`` on the repaired top and ``make handoff`` followed
in the same clone (run record "Release 1.3 run"). It gave:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Repaired top (``pds_top_eco3``)
   * - Nets repaired
     - 17 of the 19 named by the stricter check. Every one is under 200
       afterwards, the largest 171.9 (``net5918``, ``il_data[121]`` of
       ``u_lane2``, whose lane share alone is 163.6).
   * - Nets left
     - ``rd_data[174]`` at 215.9 and ``rd_data[396]`` at 213.4, with no
       Metal4 in the top's wire
   * - Routing
     - 0 markers from the router's search. The nets whose wires differ from
       release 1.2 are the 17 edited.
   * - Masks
     - Only Metal4, Via4 and Metal5 differ from release 1.2's GDS, inside the
       17 jumpers (``make check-eco3-layers``).
   * - Sign-off
     - SIGNOFF OPEN on the mutants alone, 30 passed. ``--release`` SIGNOFF
       FAIL on the mutants alone, 31 passed.
   * - ``[frozen]``
     - Unchanged, every held layer and the base layers included. 0 cells
       added, moved, removed or resized, ``nets_rerouted`` 17.
   * - Setup / hold WNS
     - +0.413 / +0.092 ns, as release 1.2's
   * - Against release 1.2
     - 0 ps in every mode and corner to the shown digit. The 204 worst paths
       through the 17 nets lose at most 1.5 ps (``net10300`` and ``net9298``
       setup).
   * - Power, typical corner, workload
     - 101.698 mW (internal 11.653, switching 5.184, leakage 0.007, clock
       8.490, macros 84.854), 1.4 nW under release 1.2's, in switching
   * - Own checks
     - Those of release 1.2 give the same results (clock arrival 0.848 ns
       against 0.3 ns, and the stricter antenna check fails on the 2 nets
       left). Timing, paths, layers and every repaired net under 200 pass.

Targets of the change
~~~~~~~~~~~~~~~~~~~~~

The release 1.4 run, which rebuilt the repaired top byte for byte, measured
the jumpers against their own targets:

.. list-table::
   :header-rows: 1
   :widths: 16 24 36 24

   * - Target
     - Specification
     - Measured
     - Source
   * - Jumpers against release 1.2
     - no mode or corner worse by more than 10 ps
     - 0 ps lost in every mode and corner to the shown digit; at most 1.5 ps on
       the 204 worst paths through the repaired nets
     - ``make check-eco3-timing``, ``make check-eco3-paths``
   * - Jumper frozen items
     - ports, netlist, pins, pin order, outline, placement, clock tree and base
       layers of the spare top; Metal1 to Via3 and the grid layers
     - unchanged; 0 cells added, moved, removed or resized; 17 nets rerouted
     - repaired top sign-off ``frozen`` and goals
   * - Jumper masks
     - only Metal4, Via4 and Metal5 change, on the repaired nets
     - only those three layers differ, inside the 17 jumpers
     - ``make check-eco3-layers``

Review state
~~~~~~~~~~~~

At the repaired top, every check of the sign-off command passes but the
mutants, as at release 1.2. Setup and hold are release 1.2's, and the
``[frozen]`` table against release 1.2's top passes with every held layer
and the base layers unchanged. The goals pass (no cell added, moved, removed
or resized, 17 nets rerouted), and so do the levels check on the spare
lane's record, the kit's DRC deck, LVS, equivalence, the RTL comparison,
every gate simulation, IR drop, the lock and the specification's goals. The
own checks of release 1.2 give the same results on it. The checks of release
1.3 pass: timing within 10 ps of release 1.2 in every mode and corner, the
paths through the repaired nets, the layer comparison of the two GDS, and
every repaired net under 200.

The top is not signed off in any release. Its sign-off ends SIGNOFF OPEN and
its release run SIGNOFF FAIL on the mutants, which ``signoff/pending`` lists
for ``pds_top``, ``pds_top_eco1``, ``pds_top_eco2`` and ``pds_top_eco3``.
Two own checks fail, each with its row in ``signoff/pending``. The three
items below are open in every release.

Mutants
   The top's testbench catches 25 of 30 mutants, short of 26 (20 of 20 in
   control logic). The patched bench of release 1.1, which judges releases
   1.1 to 1.3, draws the same mutants and leaves the same five survivors,
   none in the new logic. The spares add no logic that a mutant can reach,
   and the jumpers change wires alone. No test that the specification allows
   reaches the five survivors. Three are masked by the four lanes running in
   lockstep: a lost reset on a register that is reloaded before use, a
   staging flag that shows only when one lane underruns alone, and a lane's
   ``dw_valid`` under the AND of four lanes, which the bench may not watch
   inside the design. One is masked by the AXI rule that a valid stays up
   until ready, and one by the sample spacing of at least 11.5 core cycles,
   since the tracker term needs two samples within 2 core cycles. Neither
   the design nor the draw is changed for them.

Clock arrival window
   The registers of the flat design are clocked within 0.850 ns at the slow
   corner in releases 1.0 and 1.1 and 0.848 ns in releases 1.2 and 1.3,
   against the plan's 0.3 ns. Neither the ECO, the spares nor the jumpers
   changed the tree. The top's own registers spread from 4.271 ns (behind
   the AXI clock gate) to 5.121 ns (the lockup latches that end the top's
   chains, at their falling edge, and the interleave network's
   ``return_data`` registers up to 5.01 ns). Each lane's own tree spreads
   over 0.336 ns at most. Trees B0 to B5 at the top and LT1 to LT9 at the
   lane were tried (run records "Top tree balanced with the lanes" and "Lane
   clock tree balance"). This check is the project's own, and sign-off's
   clock checks and flat timing pass with this tree.

Antennas by a stricter deck
   Sign-off's antenna check and the kit's antenna deck pass the top, but the
   kit's deck takes a net as protected once any diffusion joins it, even
   through a higher metal than the one etched. ``make
   check-antenna-strict``, an own check added after the release 1.2 run,
   counts a diffusion only once the net joins it at the layer judged. On the
   top's GDS of every release it finds 19 nets over the ratio of 200 at
   Metal4, 11 of them over 220, the largest 320.8. Twelve are lane outputs
   at a top wire buffer that repair put in after the diodes, and seven are
   lane inputs at the first cell inside the lane, since the lanes' inputs
   have no diodes. The lane's GDS alone passes it. A diode is a new
   base-layer cell, which neither the ECO nor the spare release may add
   (design review row R33). Release 1.3 repairs 17 of the nets in metal
   alone, and on its top the check fails on the other two, ``rd_data[174]``
   (215.9) and ``rd_data[396]`` (213.4). Their top wires run on Metal2 and
   Metal3 and their Metal4 lies inside the lane, so only a cut in a held
   layer or in the lane would lower them (design review row R36).

In the release 1.3 run, the own checks of release 1.2 rewrote the folder
that held the jumper stage's list of nets after the stage had read it, with
the same list (run record "Release 1.3 run", "Known weakness"). The stage
now writes its list into ``build/pds_top_eco3/strict_input``, a folder that
no own check writes. A rebuild at 110bede still shares the folder, so there
no target that depends on the repaired top may be started while the own
checks of release 1.2 run the stricter check.

Hand-off
~~~~~~~~

``make handoff`` collects release 1.3's views from the last ``make
signoff`` run into ``build/handoff``: the repaired top's GDS, netlists, SPEF
and SDC, release 1.2's spare lane views, a spare map of each level
(``spares/pds_lane_spares.tsv``, ``spares/pds_top_spares.tsv``, written from
the final databases by ``flow/handoff/spare_map.tcl``), the table of
repaired nets with each jumper's box (``reports/antenna_jumpers.tsv``), a
manifest of each file's size and checksum and a list of its sources. In the
release 1.3 run it gathered 52 files (205.5 MB), release 1.2's 51 with the
jumper table, and found the committed tables equal to the databases. Every
document that it carries was final in 110bede.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Item
     - Files
   * - Assembled GDS of the repaired top with the four spare lanes
     - ``gds/pds_top.gds``
   * - Spare map of each level: group, cell, master, origin and orientation
     - ``spares/pds_lane_spares.tsv``, ``spares/pds_top_spares.tsv``
   * - Repaired nets, each with its jumper's box
     - ``reports/antenna_jumpers.tsv``
   * - Lane abstract
     - ``lef/pds_lane.lef``
   * - Lane timing views, functional and scan arcs
     - ``lib/pds_lane_slow.lib``, ``_typ``, ``_fast``
   * - Final netlists, with and without supplies
     - ``netlist/pds_top.v``, ``pds_top.pg.v``, ``pds_lane.v``,
       ``pds_lane.pg.v``
   * - Parasitics at the slow and fast corners, scaled to each corner as
       sign-off times them
     - ``spef/pds_top_*.spef``, ``spef/pds_lane_*.spef``
   * - Constraints of each mode and level
     - ``sdc/pds_top.func.sdc``, ``.scan.sdc``, ``sdc/pds_lane.*.sdc``
   * - Flat timing, with every lane port's slack in all four placements
     - ``flat/``
   * - Clock insertion delay at each corner, notch check
     - ``reports/clock_latency_*.tsv``, ``reports/notch.txt``
   * - Integration guide
     - ``doc/integration.rst``

Release 1.2
-----------

Release 1.2 is built from commit 0a00cdf. It adds spare cells for a later
change of a few gates in metal alone, and changes nothing else (Design plan,
"Release 1.2: spare cells"). Each group holds 22 cells: two scan flip-flops,
eight gates, two inverters, a buffer, two hold delay cells, two antenna
diodes and five tie cells, with every input tied inactive and every output
open. ``make eco2`` puts 16 groups into the lane and 24 into the top of
release 1.1, on fill sites of a regular grid with every release cell locked,
and routes their tie nets incrementally. The lane's abstract comes out equal
to L19's. Its timing views are written again and compared with L19's arc by
arc, each moved arc with its cause. ``signoff/pds_lane_eco2.toml`` and
``signoff/pds_top_eco2.toml`` hold both levels to release 1.1's databases
with ``[frozen]`` tables and goals (no cell moved, removed or resized).

Release 1.2 changes neither ``rtl/`` nor the patches. Its spares are cells
of the layout only, with every input tied and every output open (design
review rows R27 to R31).

.. figure:: ../runs/pds_top_eco2_route.png
   :alt: Routed top of release 1.2 with the spare groups ringed

   Routed top of release 1.2: the four lanes with their instance names and
   orientations, the top's own logic, the channels and the notch, with the
   24 spare groups ringed in the spines and the hub. Drawn from run S1's
   DEF, which the release 1.2 run rebuilt byte for byte.

.. figure:: ../runs/pds_lane_eco2_route.png
   :alt: Routed lane of release 1.2 with the spare groups ringed

   Routed lane of release 1.2 without fill: the north and south SRAM rows,
   the logic between them and the pin channel, with the 16 spare groups
   ringed. The lower row lies in the nearly empty south half of the logic
   band, and the upper row is spread where the logic is dense. Drawn from
   run S1's DEF, which the release 1.2 run rebuilt byte for byte.

Release run
~~~~~~~~~~~

The release 1.2 run built five levels from commit 0a00cdf in 107 minutes
(run record "Release 1.2 run"). It gave:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - Lane (``pds_lane_eco2``)
     - Top (``pds_top_eco2``)
   * - Groups, spare cells, share of the level's cells
     - 16, 352, 1.82%
     - 24, 528, 1.96%
   * - Largest distance from a logic cell to a group
     - 296 um (the check's limit then, 300 um)
     - 1,426 um (port buffers at the foot of a plain channel, the limit then
       1,430 um). Release 1.3 derives the bars from the grid (see
       "Targets of the change" below).
   * - Routing
     - 0 markers, 0 antenna nets, 80 tie nets, 124 start nets moved
     - 0 markers, 0 antenna nets, 120 tie nets, 75 start nets moved
   * - Sign-off
     - SIGNOFF PASS, 30 passed. ``--release`` SIGNOFF PASS, 31 passed.
     - SIGNOFF OPEN on the mutants alone, 30 passed. ``--release`` SIGNOFF
       FAIL on the mutants alone, 31 passed.
   * - ``[frozen]``
     - Unchanged. 320 added (diodes aside), 0 moved, removed or resized,
       ``nets_rerouted`` 204.
     - Unchanged. 480 added, 0 moved, removed or resized,
       ``nets_rerouted`` 195.
   * - Setup / hold WNS
     - +0.339 / +0.101 ns (L19 the same)
     - +0.413 / +0.092 ns (E4 +0.416 / +0.092)
   * - Worst loss against release 1.1
     - 4 ps (scan slow setup)
     - 3 ps (func slow and typ setup)
   * - Timing views against L19's
     - Abstract equal. 29, 25 and 15 arcs moved by more than 1 ps at slow,
       typ and fast, each with a changed net on its path. The largest is
       ``rd_data[30]``, 79.8 ps (slow, its transition), through 12.7 fF more
       on its port net.
     - Reads the spare lane's views
   * - Power, typical corner, workload
     - 21.214 mW (internal 15.481, switching 5.723, leakage 0.009, clock
       6.517, macros 0.186)
     - 101.698 mW (internal 11.653, switching 5.184, leakage 0.007, clock
       8.490, macros 84.854)
   * - Own checks
     - Every one of the run passes but clock arrival, 0.848 ns against
       0.3 ns. The stricter antenna check, added after the run, passes the
       lane alone.
     - The stricter antenna check, added after the run, fails on 19 nets
       (see Release 1.3, "Review state").

The patched bench of release 1.1, which judges both the ECO and the spare
top, now writes and reads every word address of the unused ranges (946 in
all) and makes the first write and read after ``core_rst_n`` err, after the
config case's own traffic (Testbench cases, "Release 1.1 bench"). Its twelve
runs took 19.7 s of simulation in S1's sign-off of ``pds_top_eco1``. It
still fails on release 1.0's RTL, and it catches the same 25 of 30 mutants.

Power is sign-off's, at its power corner (typical, 1.20 V, 25 C) with the
activity of each level's workload run, and leaves glitch power out. The top
counts each lane as a macro with the 21.21 mW of the lane's own workload
run, so 84.854 mW of its 101.698 mW are the four lanes and 16.84 mW the
top's own logic and clock. The lane's macros are its four SRAMs. Against
release 1.1 in the same run (21.211 mW and 101.687 mW), the spares add
2.4 uW to the lane and 11.7 uW to the top, 9.6 uW of it in the four spare
lanes.

Targets of the change
~~~~~~~~~~~~~~~~~~~~~

The release 1.4 run, which rebuilt the spare lane and the spare top byte for
byte, measured the spares against their own targets:

.. list-table::
   :header-rows: 1
   :widths: 16 24 36 24

   * - Target
     - Specification
     - Measured
     - Source
   * - Spares against release 1.1
     - no mode or corner worse by more than 10 ps
     - at most 4 ps lost in the lane (scan slow setup) and 3 ps in the top
       (func slow and typ setup)
     - ``make check-eco2-timing``, both spare levels against L19 and E4 of the
       same run
   * - Spare frozen items
     - ports, netlist, pins, pin order, outline, placement and clock tree of
       L19 and E4
     - unchanged, with only ``spare_*`` excepted
     - spare lane and spare top sign-off ``frozen``
   * - Spare cells
     - the plan's groups only; none moved, removed or resized
     - lane 16 groups, 352 cells (320 counted by sign-off, diodes aside); top
       24 groups, 528 (480); 0 moved, removed or resized
     - spare sign-off goals, ``make check-spares``
   * - Spare share and reach
     - 1.5% to 3% of the level's cells; every logic cell within reach of a
       group
     - lane 1.82%, every cell within 296.22 um of a group against a bar of
       346.98 um; top 1.96%, every cell within 367.32 um against 367.33 um but
       346 listed cells (304 in the strip under ``u_lane0``, a port buffer
       there, 41 repeaters at the foot of a plain channel), up to 1,425.60 um;
       on the 1.4 top 11 spares used in 4 groups, 517 free, 20 whole groups,
       reach to a whole group up to 1,874.19 um
     - ``make check-spares`` on the spare lane, the repaired top and the 1.4
       top

Review state
~~~~~~~~~~~~

The spare lane, the lane of releases 1.2 and 1.3, is signed off. It ends
SIGNOFF PASS with 30 checks passed in the release 1.3 run, as in the
release 1.2 run, where ``signoff run --release`` on it ended SIGNOFF PASS
with 31. They cover the lock of the specification's limits, setup
(+0.339 ns) and hold (+0.101 ns) in both modes at every corner, the kit's
DRC deck, LVS, equivalence, the RTL comparison, every gate simulation, IR
drop, the ``[frozen]`` table against L19 (ports, netlist, pins, pin order,
outline, placement and clock tree, with only ``spare_*`` excepted) and its
goals (320 cells added, none moved, removed or resized).

At the spare top, every check of the sign-off command passes but the
mutants. Setup (+0.413 ns) and hold (+0.092 ns) are met in both modes at
every corner, and no mode or corner is worse than release 1.1 by more than
3 ps. The ``[frozen]`` table against E4 passes with only ``spare_*``
excepted, and so do the goals (480 cells added, none moved, removed or
resized), the levels check on the spare lane's record, the kit's DRC deck,
LVS with the spare lane's GDS, equivalence, the RTL comparison, every gate
simulation, IR drop, the lock and the specification's goals.

Every own check passes on the spare databases but the clock arrival window
and the stricter antenna check (see Release 1.3, "Review state"). The
passing ones are the spare check, scan flush through every chain with the
spare flip-flops set aside by name (32 in the lane, 176 in the top), the
four-state reset simulation, flat timing across both levels, utilization
with the spares (52.31%), channels, TopMetal2 spacing, the notch, the IR
drop of both levels added, and the timing of both spare levels against
release 1.1. The own clock slew check reads NOT LIMITED, because no SDC of
either level sets a clock-path transition limit, and sign-off's clock slew
check passes.

These spare items are also open, and the run record "Release 1.2 run" and
the design review give them:

- Seven of the lane's sixteen spare groups are spread over more rows in the
  dense upper half of the logic band, up to 159 um from their grid point.
- The tie net of the spare group g09 added 12.7 fF to the port net of
  ``rd_data[30]``, which moves that view arc by 56.5 ps of delay at the slow
  corner. The top's flat timing and sign-off pass with it.
- With the reach bars derived from the grid, as measured in the release 1.3
  run, 346 cells of the top lie beyond the top's bar of 367.33 um and are
  listed with their reasons. Of these, 304 lie in the top 92 um of the band
  under ``u_lane0``, where the grid's points fall inside the lane, one is a
  port buffer there, and 41 are repeaters of the ``stg_*`` inputs at the
  foot of a plain channel, up to 1,425.60 um from a group.

Release 1.1
-----------

Release 1.1 is built from commit 210dc3a. It answers a register access that
selects no register, or that the register does not allow, with SLVERR
instead of OKAY: unused addresses, addresses with bits ``[1:0]`` not zero,
writes to ``LINE_COUNT`` and reads of ``OFFSET`` and ``TABLE`` (Interface
specification, "Responses"). Nothing else changed.

The RTL, testbench and cases of release 1.0 stay as they are, so make
rebuilds release 1.0 from them. The change to each is a patch under
``eco/``, which ``make eco1-src`` applies to a copy in
``build/pds_top_eco1/src``. The RTL change is two response registers and
their decode in the AXI slave (design review rows R22 to R26). ``make eco1``
runs the ECO from release 1.0's final top (Design plan, "Release 1.1 ECO").
It copies the patched synthesis's cones into the routed database: 33 gates,
the two response registers on an ungated AXI clock leaf in scan chain 16, a
port buffer on each of ``axi_bresp[1]`` and ``axi_rresp[1]`` in place of
their tie cells, and four delay cells for their hold. No release cell moved,
the lanes and their views are unchanged, and the clock tree gained only the
two registers. Its sign-off configuration is ``signoff/pds_top_eco1.toml``,
with the top's locked limits, a ``[frozen]`` table against T31's database
and the ECO's own goals.

.. figure:: ../runs/pds_top_eco1_route.png
   :alt: Routed top of release 1.1 with the ECO's cells ringed

   Routed top of release 1.1: the ECO's 41 cells ringed next to the AXI
   slave on the west edge and shown enlarged in the inset.

The release 1.1 run (run record "Release 1.1 run"), whose ``make signoff``
ran one step after another, took 225 minutes. The ECO is run E4. Its setup
WNS is +0.416 ns and its hold WNS +0.092 ns. Like release 1.0's top, E4 ends
SIGNOFF OPEN on the mutants alone and its release run SIGNOFF FAIL on them,
and the clock arrival window of the flat design is 0.850 ns (see Release
1.3, "Review state"). The tops of releases 1.0 and 1.1 gave these earlier
verdicts again in the release 1.2 and 1.3 runs.

Targets of the change
~~~~~~~~~~~~~~~~~~~~~

The release 1.4 run measured the SLVERR responses on the spare top, which
carries release 1.1's change:

.. list-table::
   :header-rows: 1
   :widths: 16 24 36 24

   * - Target
     - Specification
     - Measured
     - Source
   * - Register port responses
     - SLVERR for every access that the map refuses (Interface specification,
       "Responses")
     - every row of the response table and every listed case checked by the
       patched bench, which fails on release 1.0's RTL; gate simulations 24 of
       24
     - spare top sign-off

Release 1.0
-----------

Release 1.0 is built from commit 725aeec: lane L19 and top T31, with every
register access answered OKAY (run record "Release 1.0").

The RTL was frozen in commit 75e1172 and changed once after that, in commit
236244d, for the predicted line triggers (design review row R16, a pass rate
of 3.796 pixels per cycle against 4). The change is in the top's tracker,
sequencer, blanker port and register file. The lane's RTL did not change.
The lane outline is 1,715.52 x 1,088.64 um (1,867,584 um2), and the top's L
outline is 5,327.04 x 2,663.52 um less the north-east notch of 2,663.52 x
1,331.76 um, 10,641,508 um2. The Design plan ("RTL freeze") gives the same
figures.

.. figure:: ../runs/pds_lane_route.png
   :alt: Routed lane of releases 1.0 and 1.1

   Routed lane of releases 1.0 and 1.1, run L19, without fill.

L19 is signed off. ``pds_lane`` ends SIGNOFF PASS with 29 checks in the
release 1.3 run, and its release run in the release 1.1 run passed 30. T31
is not signed off, for the mutants and the own checks that Release 1.3
("Review state") describes.
