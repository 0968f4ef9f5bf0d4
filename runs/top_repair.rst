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

Where T14's router stalled
--------------------------

T14's global-route database was routed again in detail with a marker report
after each iteration, with the same marker counts as T14's own route, and
stopped in iteration 5 (not kept). After iteration 2, 3,842 of its 7,744
markers lay in the 500 x 200 um over the interleave fence's bottom rows and
``u_lane2``'s pin window (x 2,200 to 2,700 um, y 1,100 to 1,300 um), 1,949
of them in the fence's bottom 74 um alone, 899 of those Metal2 shorts. From iteration 4
to 17, T12's router had used little more than one of its 8 threads (CPU time
1.0 to 1.5 times the elapsed time), as one crowded spot makes it. The fence held 76% of
its area in cells after hold repair, against 60% after placement: 1,083 of
T14's 1,529 delay cells stood in it, and 512 of them, with the delay cells
chained behind them, fed the interleave's word registers, one per bit.

Each word register loads from the return register, which hangs on the free
tree, while the word's own clock comes through its clock gate, hung on a
leaf: with the gates on their leaves in T15's tree, hold into each word's
registers read -0.28 to -0.31 ns at the fast corner, so every bit needed
hold delay. The tracker's remaining setup miss had the same kind of cause:
the register file's configuration registers sit behind a second gate under
the AXI gate; in T14, ``line_pitch[1]`` was clocked at 3.04 ns and the
``threshold`` register it feeds at 1.76 ns (slow corner, global routes), and
its path missed by 0.30 ns.

Experiments from T14's placement (e10 to e12), at global route:

- e10, AXI gate placed by the crossings' setup slack instead of by mean
  arrival: setup met in a session of the slow corner alone after hold
  repair (T14: -0.30 ns), hold +0.075 ns with 1,514 delay cells.
- e12, the tree balanced with the lanes' insertion delay (trial d again,
  with e10's AXI gate): the tree builder put chains of 30 or more buf_16
  delay buffers ahead of the core registers (mean 3.96 ns at the slow
  corner), setup +0.138 ns after repair, but hold still needed 1,091 delay
  cells: the return and word registers now came through different delay
  chains, 0.28 ns apart at the fast corner. Rejected.

T15 and T16
-----------

T15 built the top from the floorplan with the fence at 0.4 of density,
starting above a 45.36 um band with no cells over ``u_lane2``'s pin window,
on the lane of L12 (flow of commits 245aca8 to dd8013b, with 8 threads to
global route). Its clock tree stage was run five times on the same
placement while the gate and pin moves were settled:

====  ================================================================  ==========  ===========  ===========
Pass  Clock tree                                                        Setup (ns)  Hold (ns)    Delay cells
====  ================================================================  ==========  ===========  ===========
a     AXI gate by crossing slack, word gates by setup and hold          -0.28       +0.081       931
b     lanes' clock pins moved up the tree, unbuffered                   stopped     stopped      stopped
c     lanes' clock pins through a buf_16 each                           met         +0.083       399
d     gates through a buf_16 each as well                               not read    -0.042       265
e     eight rounds of delay cells in hold repair instead of four        met         +0.083       269
====  ================================================================  ==========  ===========  ===========

Setup is read in a session of the slow corner alone on the global routes
after hold repair, hold in the fast corner's session. In pass a the word
gates moved to the top of the tree and their registers' hold held without
delay cells, but the tree's top carried the gates, and ``u_lane3``'s pin
came 2.38 ns after the port with 0.59 ns of slew: ``scan_out[14]`` missed by
0.28 ns. Pass b was stopped at the clock tree: hung straight on the upper
nets, the lanes' 0.18 pF pins saw 0.4 to 4.2 ns of slew. In pass c a word
gate on the clock port's own net saw 0.53 ns, hence the buffers of pass d.
Pass d left ``stg_sample[2]`` 0.042 ns short after four rounds.

Pass e went on to GDS with 13 threads. Detailed routing went from 12,808
markers to 4 in iteration 12 and to 0 in iteration 16, each iteration after
the third taking under a minute, 14 minutes in all; antenna repair then
fixed 9 nets and the router cleared the 214 markers that left in four more
iterations. The route stage took 19 minutes. On the extracted routes in the stage's
two-corner session: setup +0.360 ns at the slow corner. Sign-off's netlist
read stopped on ``clkgate_axi``, an instance and a net of that name: the
clock tree stage named its new buffers and their nets alike, as hold repair
did its delay cells. The nets now end in ``_net``, and the final stage stops
on any such clash (on T15's database it found 19).

Sign-off of T15 ran on that layout. The checks that read the netlist
(``rtl``, ``structure``, ``crossings``, ``equiv``, ``power``, ``ir``, and
one ``gatesim`` item) stopped with it; the others gave:

- Setup met in both modes at every corner, and every electrical limit held
  (T11's ``test_mode`` slew and tree fanout are gone), as did clock-pin
  slew (T11: 174 ps). Routing, antenna, placement, grid and LVS passed.
- Hold from the AXI registers into the core's -0.162 ns at the fast corner
  (``u_axi_slave.address`` to ``u_regfile.cfg_addr``, 24 endpoints), where
  the flow's fast session had read +0.083 ns on the global routes.
- In scan mode, output hold down to -0.532 ns (slow corner) on
  ``axi_aclk`` and the AXI outputs, 13 to 35 of 92 endpoints by corner: the
  AXI registers now come ahead of the scan clock's mean arrival, and
  ``axi_aclk`` is taken from their tree. Hold -0.195 ns (slow) from
  ``scan_in[18]`` into a stage register's scan input.
- Port skew 0.852 ns at the slow corner (limit 0.5) on the rasterizer
  input's data registers, behind their clock gate on a leaf.
- The stage inputs' budget 39.03 ns against 40: ``at_mean_arrival stg_clk``
  found no register, since the stage registers take the clock through the
  stage mux as ``stage_clk``, so the inputs had no reference pin.

Its DRC (kit deck, 1,795 s) passed every rule: the wells that T11 broke
along ``u_lane0``'s east edge are clean with the 4.8 um halo.

T16 to T20
----------

Each is the top from the clock tree on the placement of the run before,
unless said otherwise, on the lane of L12:

- T16 (2040f5b) named the new nets apart from their buffers; stopped at
  global route, with T15's figures, when the stage inputs' reference was
  found.
- T17 (53e6bf7) timed the stage inputs against ``stage_clk``, from the
  floorplan; stopped in detailed routing for T18.
- T18 (2747e76) moved the rasterizer input's gate (its registers 0.011 ns
  from the core's mean arrival in the tree stage's estimate, against 0.884),
  repaired hold a second time in a scan-mode session (46 delay cells) and
  gave the AXI-to-core crossing 0.30 ns more hold uncertainty in the
  functional session (260 delay cells). Its sign-off timing (``signoff
  --only slack,clocks,electrical,sdc,parasitics,constrained``): setup
  -0.240 ns on ``line_pitch`` to ``threshold``; output hold in the
  functional mode -0.703 ns (slow) on 28 AXI outputs, since the scan
  session had delayed ``axi_aclk``; scan-mode hold -0.270 ns on 27 stage
  sample inputs and removal -0.312 ns on ``stg_rst_n``; port skew 0.623 ns
  (16 of 120 registers); 32 nets without parasitics at the lane
  ``scan_out`` buffers, whose names carried bare brackets. The scan-mode
  session and the crossing's margin were taken out again.
- T19 (8ef965a) named the lane ``scan_out`` buffers without brackets, from
  placement, with T18's hold stage.
- T20 (36ccac3): T19's placement, the rasterizer gate kept, hold repaired
  in the functional session alone as in T15.

T19's sign-off was stopped in its DRC deck, after every other check. Its
timing matched T18's (setup -0.224 ns on the tracker, output hold in the
functional mode -0.353 ns), its parasitics passed with the renamed buffers,
and LVS could not pass ``pds_lane``: the fresh checkout's ``flow/stream.py``
was newer than the copied lane GDS, so make streamed the lane again, and the
new file no longer matched the one the lane's sign-off had passed. Port skew
was 0.611 ns on 16 data registers behind ``clone_1_u_ras_in.u_data_gate``,
a copy of the rasterizer gate that the tree builder had made and the move
had left on its leaf. T20 was stopped at the hold stage for that.

T21
---

T21 (1575daf) is T20 with the clone moved as well, on T19's placement, with
the lane's signed-off GDS kept (its date set ahead of ``flow/stream.py``).
The clock tree stage put the rasterizer gate's registers 0.011 ns and the
clone's 0.012 ns from the core registers' mean. Hold repair at global route
took 153 delay cells (+0.081 ns at the fast corner). Detailed routing went
from 12,391 markers to 0 in iteration 12; antenna repair fixed 6 nets. In the
route stage's two-corner session: setup +0.319 ns at the slow corner.

Its sign-off (``signoff run signoff/pds_top.toml --record``, 14 cores):

- Setup met in both modes at every corner (worst +0.282 ns), and every
  clock and electrical limit held: port skew, clock-pin slew, slew,
  capacitance and fanout. The stage inputs' budget passed (``sdc``).
- Equivalence, the RTL comparison, structure, crossings, parasitics,
  routing, antennas, the grid, power, IR drop (VSS 1.040%, VDD 0.227%), LVS
  and all 24 gate simulations passed. The kit's DRC deck passed every rule
  in 1,937 s.
- Hold missed. In the functional mode, from ``u_axi_slave.address`` into
  ``u_regfile.cfg_addr`` at -0.204 ns (fast, 46 endpoints), -0.143 ns
  (typical) and -0.042 ns (slow), though the flow's fast session on the
  global routes had left every hold path 0.081 ns or more. In scan mode,
  output hold -0.613 ns (slow) on ``axi_aclk`` and the AXI outputs, 24 to 35
  of 92 endpoints by corner; hold -0.290 ns (slow) from ``scan_in[18]`` into
  the stage registers' scan inputs and -0.204 ns (fast) on the AXI crossing,
  34 to 89 endpoints; removal -0.239 ns (slow) from ``stg_rst_n`` into the
  stage reset synchronizer.
- Mutants stayed at 25 of 30, and ``levels`` is open because the lane's own
  run is open for its mutants.

The own checks on T21 with L12 (``make scan-flush``, ``reset-sim``,
``flat-timing``, ``check-utilization``, ``check-channels``, ``check-tm2``,
``check-clock-slew``, ``check-ir``) all passed but flat timing, which
improved with the lanes' clock pins moved up the tree:

======  ======  =========  =========  =========  ===========
Mode    Corner  Setup WNS  Setup TNS  Hold WNS   Hold TNS
======  ======  =========  =========  =========  ===========
func    slow    -0.232     -0.329     -0.505     -5.655
func    fast    +2.271     0          -0.395     -11.022
scan    slow    +11.607    0          -1.573     -43.266
scan    fast    +10.691    0          -0.844     -34.498
======  ======  =========  =========  =========  ===========

T11 with L11 had read -1.557 ns of setup and -1.699 ns of hold in the
functional mode at the slow corner.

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
reach its edge. The floorplan now keeps 4.8 um there, and the deck passed
every rule on the routed layouts of T15 and T21.
