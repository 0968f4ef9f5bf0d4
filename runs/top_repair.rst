Top repair after T11
====================

Sign-off of T11 left the top with these misses, each traced to the flow:

- Setup -0.332 ns on the tracker (``u_tracker.expected`` to ``line_offset``).
  The path carried two delay cells (0.6 and 1.0 ns) that hold repair had put
  on the shared net of ``expected`` ahead of its fanout buffers.
- Output setup -0.271 ns from ``u_lane3/scan_out[2]`` to ``scan_out[14]``.
  The lane pin drove 0.24 pF of top wire, and the lane view's
  clock-to-output arc read 4.0 ns.
- Slew 3.567 ns on ``test_mode``. Placement held ``test_mode`` at 0 by case
  analysis, and ``repair_design`` leaves a constant net alone, so the net
  crossed the die unbuffered.
- Fanout 32 on four tree buffers of the interleave's word clock gates.
- Clock-pin slew 174 ps at typical on the core reset synchronizer, whose two
  flops hung on a branch buffer 1 mm away.
- Hold -0.039 ns at the fast corner inside the interleave register, and
  -0.054 ns in scan mode on ``blk_dwell[5]``.

Trials (T12a to T12j)
----------------------

Each trial ran the top from placement (or from the clock tree) to global
route on the L11 views, with 4 or 6 threads. Figures are the flow's own at
global route after repair, slow corner for setup and fast corner for hold.
From trial h on, hold is read in the fast-corner session and setup in a
session of the slow corner alone after hold repair; trial j's setup is
before hold repair.

=====  =======================================================  ============  ===========  ===========
Trial  Change (each on top of the trials kept before it)        Setup (ns)    Hold (ns)    Delay cells
=====  =======================================================  ============  ===========  ===========
T11    reference (flow 90d6f27)                                 -0.450        -0.015       1,887
a      ``test_mode`` freed in placement repair, tree buffers    -1.242        +0.023       2,841
       split to 8 loads, ``repair_clock_nets`` at 300 um
b      leaf buffers beside sinks over 300 um instead            -0.576        -0.109       2,337
c      lanes' clock pins driven from the root by repeaters      -1.204        -0.021       2,342
d      tree balanced with the lanes' insertion delay            not read      -3.07 (CTS)  not read
e      ``repair_design -max_wire_length 400``                   stopped       stopped      stopped
f      buffer at each lane ``scan_out`` pin, hold margin 0.08   -0.397        -0.003       2,254
g      setup repair without rebuffering moves                   -0.397        -0.003       2,254
h      hold repaired in a fast-corner session, then mended      -0.346        +0.081       1,530
i      AXI clock gate moved up the core tree                    -0.160        +0.040       1,526
j      leaf buffers for sequential sinks alone                  -0.298        not read     not read
=====  =======================================================  ============  ===========  ===========

Trial a put the core registers' mean arrival at 2.63 ns instead of 1.70 ns,
because buffering every long tree wire deepened the whole tree, so only the
targeted leaf buffers of trial b were kept. Trial c made the lanes' clock
pins later, not earlier (``u_lane3`` 2.48 ns against 1.85 ns), because a
chain of repeaters from the root is slower than the tree's trunk. In trial d
the tree builder balanced the core registers with the lanes' 2.36 ns of
insertion delay (core mean 3.98 ns), and the two-corner session read the
AXI registers at 6.2 ns at the fast corner, with hold missing by 3.1 ns.
That reading came before trial h found that such a session gives the AXI
clock the slow corner's latency up to its gate, so trial d is to be
repeated with the AXI figures read at each corner alone. Trial e was stopped
after 15 minutes in ``repair_design``. Trial g changed nothing, so setup
repair keeps ``-skip_buffering``.

Trial h found the cause of the tracker's delay cells. With both corners in
one session, the AXI clock took the slow corner's latency up to its gate at
the fast corner as well, so the flow saw the AXI registers 0.9 ns late and
padded every core path into them. The tracker's ``expected`` feeds the AXI
read data, so its delay cells sat on the multiplier's input too. Sign-off
times one corner at a time. In a session of the fast corner alone, hold
before repair read -0.479 ns, against -1.425 ns with both corners loaded, and
repair needed 1,530 delay cells instead of 2,254. Repair left a few
endpoints short of its margin (RSZ-0064: interleave registers fed straight
from another register on an earlier branch, and lane pins behind long
repeated wires), so the flow puts a delay cell in front of each and routes
again, for up to four rounds.

Trial i removed the register file's misses. The AXI clock gate hung on a
leaf of the core tree, so the AXI registers came 0.36 ns after the core's at
the slow corner, and the register file's paths into the tracker's arithmetic
(``line_pitch`` to ``threshold``, ``inverse_velocity`` to ``product``)
missed by that much. The flow now moves the gate up the tree to the net
whose arrival brings the two means closest (0.16 ns apart). What is left is
``scan_out[14]`` at -0.160 ns.

Trial j showed that the leaf buffer on the repeater ahead of ``u_lane3``'s
clock pin helps that path: without it the pin's clock came 0.225 ns later
on the global routes, and ``scan_out[14]`` read -0.298 ns.

Rebuilds T12 to T14
--------------------

T12 rebuilt both levels from a clean checkout of 0d145ec (the flow of trial
f) with 8 threads: the lane came out the same as L11 (lane sign-off L12) and
the top reached detailed routing with the figures of trial f. T13 built the
top from a clean checkout of 0c65e41 (the flow of trial i) on the lane of
L12, and reached trial i's figures at global route (setup -0.090 ns after
setup repair, hold +0.040 ns at the fast corner with 1,526 delay cells).

Both detailed routes ran side by side with 8 threads each, beside a sign-off
DRC run and CI, and converged more slowly than T11's. The table counts the
router's ``Number of violations`` lines, 0 being the first route. T11 reached
0 markers at line 21.

==========  ======  ======  ======  ========  ========  ========  ========
Markers     it. 0   it. 3   it. 7   it. 11    it. 15    it. 27    it. 41
==========  ======  ======  ======  ========  ========  ========  ========
T11         14,946  1,815   497     121       37        done      done
T12         16,474  2,828   951     230       76        3         3
T13         16,115  3,190   1,307   357       176       stopped   stopped
==========  ======  ======  ======  ========  ========  ========  ========

T13 was stopped after line 15 to free the machine, because it could not
reach sign-off within this landing. T12 held three markers from line 27 on,
while each stubborn-tile iteration grew to 27 minutes, and it was stopped in
its 43rd iteration. Neither rebuild reached a routed database, so the flow
changes of trials f and i have no sign-off figures yet.

T14 built the top from a clean checkout of cb3d0dd, with the rows kept
4.8 um from the lanes, on the lane of L12. After hold repair (1,529 delay
cells, +0.081 ns at the fast corner) a session of the slow corner alone read
setup -0.295 ns on the global routes, on the tracker's threshold paths
(``origin_selected`` and the register file's ``line_pitch`` into
``threshold``). Its detailed route went from 15,379 markers to 878 after 6
iterations, ahead of T12 and T13, and was stopped there for this landing.

T11's DRC
---------

The kit deck, run alone on T11's GDS (``signoff --only drc``), finished in
1,896 s with three rules open, 92 markers each, every one on the east edge
of ``u_lane0`` (x = 1,745.5 um, y = 1,740 to 2,430 um)::

    fail rule/NBL.c: 92 of '5.3.NBL.c : Min. PWell width between nBuLay
      regions (different net) is 3.2 um'
    fail rule/NBL.d: 92 of '5.3.NBL.d : Min. PWell width between nBuLay and
      NWell (different net) is 2.2 um'
    fail rule/NW.b1: 92 of '5.1.NW.b1 : Min. PWell width between NWell
      regions (different net) is 1.8 um'

That edge faces the hub, the only place where the top's rows run beside a
lane's side, and ``cut_rows`` kept them 0.96 um from the lane, whose own rows
reach its edge. The floorplan now keeps 4.8 um there. The top's floorplan
and placement checks pass with it, but no routed layout with the new
floorplan has been checked by the deck yet.
