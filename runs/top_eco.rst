Hold ECO on the routed top
==========================

T21's sign-off met setup everywhere but missed hold in both modes. In the
functional mode the AXI registers, clocked from the gate high on the core
tree, reached ``u_regfile.cfg_addr`` 0.204 ns too early at the fast corner.
In scan mode ``axi_aclk`` and the AXI outputs left up to 0.613 ns before the
scan clock's mean arrival, the stage registers' scan inputs were 0.290 ns
short, and the stage reset's removal 0.239 ns. The flow had estimated hold on
global routes, in one session, and met all of these there.

The stage
---------

``flow/top/eco.sh`` (``make top-eco``) works on ``7_route.odb`` in rounds:

1. ``eco_extract.tcl`` extracts the routed wires into a SPEF, in a session
   that writes no database.
2. ``eco_check.tcl`` times that SPEF in each mode at each corner, one
   session each, with the mode's SDC as sign-off reads it, and lists every
   endpoint under the margin with its setup slack. Every output port is
   listed as well.
3. ``eco.tcl`` puts a chain of ``sg13g2_dlygate4sd*`` cells in front of each
   listed pin (for an output port, in front of its buffer), the shortest
   chain that covers the need at every corner and keeps 0.3 ns of setup. A
   chain in front of ``axi_aclk`` adds its delay to each AXI output's need,
   since those are timed against it in the functional mode. The new cells
   are legalized with every other cell locked, the touched nets lose their
   wires, and an incremental global route and a detailed route follow, with
   antenna repair.

Run on T21's database, ``eco_check.tcl`` with sign-off's own SPEF gave
sign-off's figures exactly (functional hold -0.204 ns at fast and
-0.143 ns at typical, 46 endpoints), which fixed the method. The flow's own
extraction reads the fast corner 0.037 ns worse there.

T22 and T23
-----------

Both start from T21's routed database (1575daf, lane L12) in a fresh
checkout.

T22 (5d72e9f) kept 0.06 ns. Round 1 put 262 cells in front of 198
endpoints, round 2 41 more, and both routed to 0 markers with 2 antenna nets
repaired. The flow's last check read hold +0.062 ns at worst. Sign-off
(``--only parasitics,slack,clocks,electrical``) passed all but one endpoint::

   fail hold/scan/fast_1p32V_m40C: -0.00603 ns (at least 0), scan_in[11] to
   u_lane2/scan_in[3]; 1 of 4609 endpoints miss

Sign-off's fast parasitics gave that long scan wire 0.068 ns less hold than
the flow's own extraction, so the margin went to 0.1 ns.

T23 (d925ac6) kept 0.1 ns. Its one round put 322 cells (204 of
``dlygate4sd3``) in front of 237 endpoints and routed to 0 markers. The
round stopped there because only endpoints below zero counted, though the
fast functional hold read +0.019 ns. Sign-off then met hold in both modes at
every corner:

=============================  ==========  ==========  ==========
Sign-off, worst slack (ns)     T21         T22         T23
=============================  ==========  ==========  ==========
Setup                          +0.282      +0.293      +0.284
Hold, functional               -0.204      +0.045      +0.015
Hold, scan                     -0.613      -0.006      +0.017
Delay cells after routing      0           303         322
=============================  ==========  ==========  ==========

T23's worst hold is output hold on ``axi_rdata[29]`` at the fast corner
(+0.015 ns) and ``scan_in[8]`` into ``u_lane2/scan_in[0]`` in scan mode
(+0.017 ns). Since then the stage repeats rounds while any endpoint keeps
less than half the margin (0.05 ns), at most three.

T24 and L13, from a clean checkout
----------------------------------

A clean checkout of e29f4bb built the lane (L13) with ``make signoff-lane``.
Its database, views and Liberty came out byte for byte those of L12. The top
(T24) was then built with ``make top-gds`` in the same checkout, brought to
42a1a23, and its route reached the same 12,391 markers in iteration 0 as
T21's did. T23's capacitance misses came from delay cells placed at a lane's
origin rather than its pin (``hold_eco_1_16412647`` drove 381 fF into
``u_lane2/il_data[102]`` from 1.4 mm away), so T24's cells stand at their
pins. Its ECO took two rounds: 322 cells in front of 237 endpoints, then 40
in front of the 40 that kept under 0.05 ns. The flow's last check read hold
+0.089 ns at the fast corner in the functional mode.

Sign-off (``signoff run signoff/pds_top.toml --record``, 6 threads) ended::

   figures: ... setup_slack_ns=0.28023 hold_slack_ns=0.015076 ...
   SIGNOFF OPEN pds_top (not signed off): 28 passed; open: mutants

Every electrical limit held, the kit's DRC deck passed (2,004 s), LVS
passed, and ``levels`` passed on the lane's own SIGNOFF PASS (L13, with the
lane testbench as an extra bench: 27 of 30 mutants). Only the top's mutants
(25 of 30) stay open.

In the same checkout at 346183e, ``make signoff THREADS=8`` then found every
stage of both levels up to date by content, streamed the top's GDS again
under the new content rule (the same bytes), and ran both sign-offs and the
own checks: SIGNOFF PASS for the lane, SIGNOFF OPEN (mutants) for the top
with ``record`` passing against T24's figures, and every own check passing
but flat timing (setup -0.236 ns, hold -0.317 ns).

Trial: an antenna probe with diodes alone
-----------------------------------------

The kit's antenna deck with only diodes counted, as a probe, flagged 33 gates
in T23's GDS with cumulative Metal1 to Metal4 ratios from 202 to 307 (limit
200), each a repair buffer beside a lane pin whose net a lane drives. Diodes
are put beside such gates at the global route stage, but repair then splits
the nets with wire buffers that get none. Trial T25 added a diode beside each
gate that a lane drives with no diode on its net, in the route stage before
the guides (108 diodes, on T21's global routes). It routed to 0 markers, its
ECO met hold in two rounds, and the probe then read:

=====  ================  =====================  ==============
Run    Gates over 200    Worst ratio (M1-M4)    Where
=====  ================  =====================  ==============
T23    33                306.8                  top gates beside lane pins
T25    4                 283.5                  lane inputs inside ``u_lane3``, and one top gate at 200.8
T26    37                289.0                  as T23
=====  ================  =====================  ==============

Trial T26 gave each input pin of the lane's abstract the gate area behind
it (``ANTENNAGATEAREA``, summed from the kit's cell LEF over the lane's
netlist, 193 pins) and rebuilt the top from its floorplan, so that the top's
own antenna repair could see the lanes' gates. The repair on the global
routes still found no violation, and the probe read as many gates as T23's,
so the flow's own check does not see these ratios at all.

The probe is not a rule of the kit. The kit's antenna rule, as the kit's
deck and sign-off's ``antenna`` and ``drc`` checks apply it, passes at both
levels (L13, T24), so the probe's figures are kept here as a trial that was
made and are not an open item. The flow keeps only the diodes of the global
route stage.
