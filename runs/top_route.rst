Top routing
===========

Runs T9 to T11 took the top from placement through global and detailed
routing on the routed lane's views. The top routes on Metal2 to Metal5 in its
own region, since the lanes' abstracts block Metal1 to TopMetal1.

T9: the lane's layer derating
-----------------------------

With the derating that the lane uses (0.35 on Metal2, 0.4 on Metal3), the
first global route left 14 overflow, and the route after repair stopped::

    groute: Total       2664829     412154   15.47%      2 / 2            14
    [ERROR GRT-0116] Global routing finished with congestion.

The lane of run L10 is 22.68 um taller than the lane the outline was first
drawn for, which took the west spine from 468.72 to 423.36 um and the east
spine from 235.56 to 212.88 um. With 0.25 on Metal2 and 0.3 on Metal3 the
global route has no overflow (run T10: Metal2 10.2%, Metal3 29.0% used).

T10 and T11: detailed route
---------------------------

Detailed routing of T10 started from 13,462 markers and still had 508 after
13 iterations, most of them shorts on Metal2 and Metal3. T10 also had a diode
beside each lane input. T11, on the views of lane L11 and without those
diodes, started from 14,946 markers, so the diodes were not the cause.

A second route of T11's global routes, stopped after two iterations, wrote
its markers to a report. Of 7,275, 4,062 lie in the 600 x 300 um from
(2,200, 1,100) to (2,800, 1,400), the inner corner of the L, where the
interleave register, the selects and the sequencer are fenced (426.24 x
430.92 um at (2,217.12, 1,126.44)) at a density of 0.5 above ``u_lane2``'s pin window. Clock tree and global route repair
then added 1,436 and 451 delay cells, mostly on the lanes' input paths, which
start at those registers, because the lanes' registers are clocked about
2 ns after the top's: in T11 the lanes' clock pins come at 1.32 to 1.71 ns
at the slow corner, the L11 view adds 2.36 ns inside the lane, and the top's
registers average 1.65 ns (``top_clock_tree.rst``). 825 of the markers are
shorts to a supply net.

==========================  ==========  ==========
Detailed route markers      T10         T11
==========================  ==========  ==========
Iteration 0                 13,462      14,946
Iteration 3                 not read    7,022
Iteration 7                 not read    580
==========================  ==========  ==========

Figures at the end of T11 global routing, slow corner: setup WNS -0.450 ns
(TNS -5.366 ns), hold WNS -0.015 ns at the fast corner. The worst setup paths
run from ``u_tracker.expected`` and ``u_regfile.line_pitch`` into the
tracker's threshold and line offset registers.

The next steps are a lower density for the inner-corner fence, clocking the
lanes ahead of the top's registers by part of their insertion delay so that
the lane inputs need fewer delay cells, and setup repair with buffering at
global route. Not run here: the top's GDS, its sign-off run, flat timing and
the TopMetal2 check on the assembled layout.
