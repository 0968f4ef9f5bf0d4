Release 1.5 top
===============

Release 1.5's top, ``pds_top_r15``, is built anew from the RTL with the
patches of releases 1.1, 1.4 and 1.5, on release 1.2's spare lane, by
release 1.0's top scripts with ``GRADE=r15`` (``flow/r15.mk``). Four trial
runs were made in one build folder, each from the stage that its change
reached. Release 1.0's lane and the spare lane were rebuilt first, and
``pds_lane/final.odb`` and the spare lane's database, GDS, abstract and
three timing views matched the digests of the release 1.1 and 1.2 runs.

R1: the comparison in 50 levels
-------------------------------

The first RTL patch formed each line start as ``origin + (E + j) * pitch``
from one register stage and kept release 1.4's ripple comparison of the
held sample with each start. Placed, the top read -1.376 ns (TNS -14.865 ns)
at the slow corner with ideal clocks. The worst path ran from
``u_tracker.threshold[64]`` through about 50 levels to
``u_tracker.evaluated_window``::

    u_tracker.threshold[64]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)   0.000
    ...
    u_tracker.evaluated_window$_DFFE_PN0P_/D                    9.464
    data required time                                          8.089
    slack (VIOLATED)                                           -1.375

Release 1.0's top, placed by the same scripts in CI, took the same
comparison in 36 levels (7.163 ns, +0.897 ns). The starts' additions read
-0.96 ns and the line offsets' products, behind a 7-bit addition of the base
line, -0.25 ns. The patch was changed to the grade's byte-wise carry-select
adder for the starts and the comparison, a count of the lines passed in two
halves, and the entries' line numbers registered a stage ahead.

Synthesis in R1 and R2 ran with ``CLOCK_PS`` empty and placed no spares,
because the release's settings were read after the flow had expanded them.
R3 and R4 have both, and R3 placed at the same +0.095 ns as R2.

R2 and R3: routed, and the AXI reset timed at the wrong edge
------------------------------------------------------------

R2 placed at +0.095 ns and routed clean after the flow's marker rounds. R3,
with its spares (682 cells in 31 groups), placed at +0.095 ns, read +0.121
ns at the slow corner after global routing and repair, and routed with 0
markers and 0 antenna nets. In R2 the router's 174 markers of its eighth
pass stood over ``u_lane3``'s pin window (x 4,300 to 4,500 um, y 1,100 to
1,150 um), among 410 wire buffers of the lane ports, and R3's 188 stood
there too. The flow's marker rounds cleared them in both.

On the routed wires R3 missed setup at one endpoint, the first stage of the
AXI reset's synchronizer, and at lane inputs that the ECO's sizing repaired::

    axi_aresetn (input port clocked by axi_aclk)
      input external delay                    7.800   12.117
      hold14239/X (sg13g2_dlygate4sd3_1)      0.661   12.788
      hold14240/X (sg13g2_dlygate4sd3_1)      0.616   13.549
    u_clocks.axi_reset_taken[0]/D             data arrival 13.549
    core_clk edge 8.695 + 4.651 latency ...   data required 13.025
    slack (VIOLATED)                                      -0.524

Release 1.0's constraints budget ``axi_aresetn`` as an AXI input, 7.8 ns
after ``axi_aclk``. The synchronizer samples it at every core edge, so the
timer held it to the middle edge of the AXI cycle, and scan mode's hold
check on the same input had put two delay cells in it. The ECO's rounds made
it worse (-0.651 ns, then -1.732 ns) while every other endpoint met setup,
and the run was stopped in its third round. Release 1.5's functional SDC now
takes ``axi_aresetn`` as an asynchronous input with a bound of 4.3 ns to the
first stage and no hold relation. On R3's routed top the path then reads
1.43 ns with its hold cells, and ``--early`` passes constrained, sdc and
exceptions.

R4: the new constraints, one short left
---------------------------------------

R4 reran the top from its floorplan with release 1.5's SDC. Its first try
stopped at placement, since the flow's own filter of ``check_setup`` took the
input's missing delay and the first stage as faults; the filter now leaves
out the inputs and stages that ``ASYNC_INPUTS`` and ``ASYNC_STAGES`` name.
Placement and global routing then read:

==========================  ===========  ===========  ===========
Stage                       R3 (ns)      R4 (ns)      Note
==========================  ===========  ===========  ===========
Placement, setup            +0.095       +0.095       ideal clocks
Global route, setup         +0.121       +0.066       after repair
Global route, hold          +0.081       +0.090       fast corner
Routed, setup (slow)        -0.808       -0.322       before the ECO
==========================  ===========  ===========  ===========

Global routing had no overflow on any layer. The detailed router left one
marker, which the three rounds of the flow that route a marker's nets again
did not clear::

    violation type: Short
      srcs: net:rd_data\[465\] net:rd_data\[511\]
      bbox = (4397.2000, 1119.6200) - (4397.4000, 1119.8200) on Layer Metal5

It stands on Metal5 just above ``u_lane3``'s top edge (y 1,118.88 um), in the
pin window where R3's early markers had gathered. The two nets are the
lane's ``rd_data[127]`` and ``rd_data[81]``, whose pins are stacked at the
same place on the lane's edge, x 822.14 to 822.34 um (4,403.90 um in the
top), the first on Metal2 and the second on Metal4. Both climb to Metal5 and
cross 6.7 um west of their pins, where the pin window's pins stand every
0.48 um on each layer. R3 routed the same placement clean with other wire
buffers in front of the window, which points to the router's access to the
stacked pins rather than to a lack of tracks. The route stage stops
on any marker, so R4 ended there with no ECO, final database or sign-off.
Rerouting the two nets alone, three times, kept the short.

R5: the marker judged in a new session, ECO and final database
---------------------------------------------------------------

R5 reran the route stage alone, with marker rounds that route again the
marker's nets and every net with a wire within 3, 8 and then 15 um of it
(33, 87 and 160 nets). The router reported the same short after each
round. The database that the stage wrote has no Metal5 shape of either net
there: ``rd_data[465]`` runs on Metal5 at y 1,119.72 um only west of x
4,388.18 um and at y 1,120.56 um, and ``rd_data[511]`` crosses on Metal3.
A new OpenROAD session read that database and ran the detailed router on
it: 0 violations in its first iteration, with the same wire length
(3,292,913 um) and via count (239,673) as the routing session. The short
is the routing session's own and not the layout's.

The route stage now writes its database whatever its own session counts,
and ``flow/top/route_check.tcl`` judges it in a new session (three router
iterations, which also repair what they can; the stage stops on any marker
left). R5's trial installed the routing session's database as the stage's
output and ran the check by hand on it, since the stage's script had
changed only in its last lines after the database is written: 0 markers.
The release run rebuilds the stage with the committed scripts.

The ECO stage then took two rounds:

==========================  ===========  ===========  ===========
Session                     Routed       Round 1      Round 2
==========================  ===========  ===========  ===========
func slow, setup (ns)       -0.322       +0.207       +0.207
func fast, hold (ns)        -0.015       +0.034       +0.096
scan slow, hold (ns)        -0.549       +0.286       +0.286
scan fast, hold (ns)        -0.265       +0.095       +0.099
==========================  ===========  ===========  ===========

Round 1 repaired setup (-0.772 ns with the lane inputs on their budget,
-0.118 ns estimated after sizing and buffering of 290 cells on 427 nets)
and put 175 delay cells in front of 152 endpoints; round 2 put 41 more.
Both rounds routed with 0 markers and 0 antenna nets. The worst setup
paths on the routed wires had run from ``u_interleave``'s select registers
into the lanes (-0.322 ns) and from lockup latches into the RW registers
(-0.192 ns). ``final.odb`` and ``final.gds`` were written at 12:07.

What was not done
-----------------

R5's sign-off, own checks and hand-off are given in the README's targets of
release 1.5's top, and the release run, which rebuilt R5 byte for byte, in
the run record "Release 1.5 run". The stricter antenna deck's 15 nets on
R5's top have had no repair.
