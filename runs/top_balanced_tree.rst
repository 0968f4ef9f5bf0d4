Top tree balanced with the lanes
================================

Trials B0 to B2 rebuilt the top's clock tree on T24's placement (L13's
views) so that each lane's clock pin is a sink with the view's insertion
delay. Each trial ran the tree stage and, where noted, the global-route and
hold stages with 8 threads. Figures are slow-corner arrivals in ns unless a
corner is named. A lane's registers are counted as its pin's arrival plus
the view's insertion delay (2.417 ns slow, 1.131 ns fast, the mean of the
latest rise and fall).

B0: the builder's own balance
-----------------------------

One ``clock_tree_synthesis`` without ``-no_insertion_delay`` repeated T7's
failure on the current views. The builder files every clock pin that is not
a register's (the AXI gate, the four word gates, the rasterizer gate and the
stage clock mux) with the lanes, as sinks of no delay, and then pads each of
them up to the registers' branch::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 12 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 1031 sinks.
    [INFO CTS-0036]  inserted 140 delay buffers
    u_clocks.u_axi_gate.u_cell/CLK path up: 48: delaybuf_46_core_clk ...

46 delay buffers stood between the root buffer and the AXI gate, 46 ahead of
the stage mux and 23 or 24 ahead of the rasterizer and word gates. The registers on the core branch
spread only 0.27 ns.

Taking the gates off the port's net for the build and building their trees
in a second call was tried next. A second ``clock_tree_synthesis`` in the
same session stopped in characterization (``CTS-0065 Normalized values in
the LUT should be in the range``), and in a fresh session on the saved
database it crashed after the first gated net. The gates therefore stay on
the net for the one call, and their placement is corrected afterwards.

B1: gates moved off the padding
-------------------------------

After the build each gate, the rasterizer gate's clone and the stage mux get
a buffer of their own and are hung on the net of the registers' branch
(its delay chain and the tree below it) where the mean arrival of the
registers behind them meets the core registers'. The chains that the
builder had strung ahead of them are then idle, and 106 of their buffers
are removed. Each lane's pin gets a buffer beside it, and the registers'
branch is hung on the chain net that best matches the lanes.

The tree stage read the AXI registers at 4.14 ns, but a session of the slow
corner alone on the same database read them at 5.30 ns. With both corners
loaded, OpenSTA gives a generated clock a source latency that mixes them, so
the gate's lag was read as -0.27 ns and its registers came 1.4 ns after
the core's (3.90 ns).
At global route that session showed hold -3.16 ns on ``axi_aresetn`` into
the AXI reset synchronizer (registers at 6.1 ns), and setup -1.04 ns after
repair. The lanes spread 0.39 ns among themselves (pins 1.15 to 1.54 ns).

B2: AXI counted through its gate, lanes levelled
------------------------------------------------

The flow now counts a register of a generated clock through the cell that
generates it: the core clock at the cell's input, the cell's delay, and the
generated clock's tree below its source, which both corners time right. An
early lane takes delay buffers in front of its own (1, 2, 0 and 4 for
``u_lane0`` to ``u_lane3``), and the registers' branch took one more::

    cts: u_lane3 with 4 delay buffers: registers at 3.947 ns, 3.568 ns before, the latest lane 3.978 ns
    cts: registers' branch on clkdelay_0_net with 1 more delay buffers: core registers -0.004 ns after the lanes', -0.099 ns before
    cts: u_clocks.u_axi_gate.u_cell on ... for 283 registers

========================  =================  =================  =================
Stage, corner             Top registers      AXI registers      Lane registers
                          min / mean / max   min / mean / max   min to max
========================  =================  =================  =================
T24 tree, slow            1.576 / 1.812 /    not read           2.94 to 3.79
                          2.073
B2 tree, slow             3.946 / 4.096 /    3.808 / 3.880 /    3.929 to 3.960
                          4.376              4.043
B2 tree, fast             1.755 / 1.808 /    not read           1.853 to 1.898
                          1.964
B2 global route, slow     4.356 / 4.541 /    4.347 / 4.413 /    4.319 to 4.394
                          5.118              4.588
B2 global route, fast     1.941 / 2.046 /    1.981 / 2.022 /    2.127 to 2.171
(hold session)            2.342              2.123
========================  =================  =================  =================

T24's lane figures are its pins (0.526 to 1.375 ns) plus the insertion
delay. The window over all of these is 0.568 ns at the tree stage and
0.799 ns at global route, both over the 0.3 ns goal. The lanes now sit
within 0.08 ns of each other and of the core registers' minimum, and the
AXI registers' mean comes 0.22 ns before the core registers' at the tree
stage and 0.13 ns before at global route. What widens the window is the
top's own tree. In a slow session of its own on the database after hold
repair, 28 of the 1,620 core registers came after 4.7 ns, the core reset
synchronizer latest (4.996 ns, behind the leaf buffer beside its two flops)
and then the rasterizer's data registers (4.90 ns).

========================  ==============  ==============
Global route              T24             B2
========================  ==============  ==============
Overflow                  0               0
Setup WNS slow            +0.102          -0.073
Setup WNS fast            +2.635          +1.149
Hold WNS fast, before     -0.206          -0.529
Hold WNS fast, after      +0.081          +0.080
Hold delay cells          153             102
========================  ==============  ==============

Setup is the two-corner session's after setup repair, hold the fast-corner
session's. The slack of ``ras_ready`` is +2.769 ns at the slow corner in the
tree stage (placement parasitics), and +2.967 ns slow and +3.590 ns fast at
global route.

Not settled
-----------

- The window is not met. The top's own registers spread 0.43 ns at the tree
  stage, before any lane is counted.
- The two-corner session reads hold -2.27 ns at the slow corner on
  ``axi_aresetn`` into the AXI reset synchronizer, against the forwarded
  clock. That reading carries the mixed source latency and was not checked
  in a slow session of its own.
- The same slow session read setup -0.460 ns at the stage registers'
  ``SCE`` pins (``u_stage_capture.toggle``, ``held_sample``), under the
  crossing's 12 ns bound. The flow leaves ``scan_en`` free, and its input
  delay now counts from a core mean 2 ns later than in T24, which is the
  likely cause. This was not traced further, and sign-off's modes hold
  ``scan_en`` constant.
- B2 was not routed, so the flat arrival check has no result on it yet.

The flat arrival check
----------------------

``make check-clock-arrival`` on T24's sign-off files failed, as it must::

    clock-arrival:   top axi_clk           283   1.527   2.020   2.234       -
    clock-arrival:   top core_clk         1620   2.006   2.462   2.791       -
    clock-arrival:   u_lane0              4161   2.733   3.031   3.159   0.747
    clock-arrival:   u_lane3              4161   3.917   4.242   4.371   1.954
    clock-arrival:   window 2.715 ns, from 1.527 (top axi_clk) to 4.242 (u_lane3)
    clock-arrival:   every register: 2.844 ns, of which 0.454 ns inside one lane
    clock-arrival: FAIL slow corner window 2.715 ns is over 0.3 ns

(That run judged the lanes at their means. Judged over every register, as
the check now does, T24's window is 2.844 ns.)

With the top's netlist missing it stopped before any session
(``FAIL, build/signoff/pds_top/layout/missing.v is missing or empty``). Note
that each lane's own tree spreads its registers over 0.43 to 0.45 ns at the
slow corner in the flat, extracted design, so a window over every register
cannot reach 0.3 ns with the lane's present tree. The check judges every
register all the same, and prints the span with each lane at its mean beside
it.

Flat timing against the sign-off reference
------------------------------------------

Flat timing used to take its port budgets from the mean arrival over every
register of the flat design, the lanes' included. It now counts them from
the top's own registers, as the top's sign-off does, and on T24's sign-off
files the reference pin of ``core_clk`` became
``u_ras_in.beat_count[1]$_DFFE_PN0P_/CLK``. Worst slack in ns:

======  ======  ===============  ===============  ===============  ===============
Mode    Corner  Setup, before    Setup, after     Hold, before     Hold, after
======  ======  ===============  ===============  ===============  ===============
func    slow    -0.236           -0.020           -0.317           +0.176
func    fast    +2.269           +2.673           -0.272           -0.029
scan    slow    +9.467           +8.369           -0.317           +0.176
scan    fast    +9.801           +9.258           -0.272           -0.074
======  ======  ===============  ===============  ===============  ===============

The check still fails on T24: setup -0.020 ns in the functional mode at the
slow corner, hold -0.029 ns (functional) and -0.074 ns (scan) at the fast
corner, and 10 lane pins (``il_data`` inputs) short of hold at the fast
corner.

B3: lanes at their registers' mean, late leaves brought in
----------------------------------------------------------

B3 rebuilt the top's tree on T28's placement (same ``4_place.odb`` and lane
views) and ran the tree stage and global route with hold repair, 8 threads.
It makes three changes in ``flow/top/cts.tcl`` and ``flow/top/arrivals.tcl``.

First, the lanes are balanced at their registers' mean rather than at the
view's insertion delay, which is the latest register's (2.417 ns slow,
1.131 ns fast). The figure is T28's flat clock arrival check, each lane's
mean less its pin: 2.280 to 2.289 ns at the slow corner and 1.018 to 1.023
ns at the fast. The flow now uses 2.284 and 1.020 ns, and the arrival
reports count the lanes the same way, so their window is the one with each
lane at its mean. This moved the registers' branch one tap up the delay
chain::

    cts: registers' branch on delaynet_137_core_clk with 0 more delay buffers: core registers 0.003 ns after the lanes', 0.088 ns before

Second, the stage's own measure of the core registers misses what comes
after the trim. In T28 the report read the top's mean 0.13 ns after the
lanes where the trim had read 0.05 ns before them. The likely cause is the
gates' input buffers, which hang on the delay chain above the registers'
branch and slow it after the trim, but this was not traced. After
the gates and leaves are hung, each lane now takes delay buffers until it
meets the top registers' mean as the report counts it::

    cts: u_lane0 with 1 more delay buffers: registers at 3.940 ns, 3.847 ns before, the top's mean 3.983 ns
    cts: u_lane3 with 2 more delay buffers: registers at 3.999 ns, 3.811 ns before, the top's mean 3.983 ns

Third, a leaf of the registers' branch whose registers come over 0.03 ns
after the core mean is hung on a nearer net of the branch where that
reduces how far the core registers lie outside that margin. Of the five
such leaves two moved, the tracker's ``clkbuf_leaf_74`` and ``clkbuf_leaf_14``,
from 0.033 and 0.031 ns late to -0.007 and +0.006 ns. The core reset
synchronizer's leaf (``clkbuf_leaf_150``, 1.4 mm from its tree buffer) and
the ``cfg_data`` leaf did not move. No candidate net lowered the sum at the
tree stage, where the long wire is cheap on placement estimates. The
nearest nets are mostly other leaves, one buffer deeper, so the stage now
offers only nets that drive buffers. That gave the same moves and a tree
database identical to the first try's, whose global route stands for both.

Slow-corner arrivals in ns, lanes at their registers' mean. T28's figures
are its reports with the lanes counted at 2.284 ns after their pins.

========================  =================  =================  ==============  ======
Stage                     Top registers      AXI registers      Lane means      Window
                          min / mean / max   min / mean / max   min to max
========================  =================  =================  ==============  ======
T28 tree                  3.948 / 4.081 /    3.902 / 3.951 /    3.789 to 3.837  0.564
                          4.353              4.114
B3 tree                   3.864 / 3.983 /    3.802 / 3.850 /    3.918 to 3.999  0.443
                          4.244              4.014
T28 tree, after repair    3.924 / 4.057 /    3.879 / 3.931 /    3.786 to 3.833  0.540
                          4.326              4.095
B3 tree, after repair     3.840 / 3.960 /    3.780 / 3.831 /    3.917 to 3.995  0.440
                          4.219              3.995
T28 global route          4.289 / 4.491 /    4.378 / 4.421 /    4.173 to 4.276  0.628
                          4.801              4.558
B3 global route           4.196 / 4.393 /    4.259 / 4.302 /    4.319 to 4.380  0.541
                          4.738              4.440
========================  =================  =================  ==============  ======

At the fast corner after hold repair the window went from 0.330 to 0.376 ns
(top registers 1.883 to 2.258 ns, lanes 2.067 to 2.132 ns).

========================  ==============  ==============
Figure                    T28             B3
========================  ==============  ==============
Tree setup WNS slow       +0.107          +0.125
Global route overflow     0               0
Setup WNS slow, after     -0.235          -0.195
Setup WNS fast, after     +1.031          +1.116
Hold WNS fast, before     -0.326          -0.323
Hold WNS fast, after      +0.082          +0.082
Hold delay cells          35              29
========================  ==============  ==============

Setup is the global-route session's after its setup repair, hold the
fast-corner hold session's.

The lanes now sit inside the top's spread, 0.01 to 0.07 ns before its mean
at global route, and the window fell by 0.12 ns at the tree stage
and 0.09 ns at global route. What is left is the top's own spread, 0.54 ns
at global route, which B3 did not narrow. At global route its latest are
the core reset synchronizer (4.738 ns, behind ``clkbuf_leaf_150`` on a
1,406 um wire from ``clkbuf_5_6_0``), the four lockup latches that close
the scan chains (4.61 to 4.65 ns, counted at the falling edge) and the two
``cfg_data`` registers (4.55 ns, on the same tree buffer). The rest come by
4.50 ns. Without those eight the top's spread at global route would be
about 0.30 ns.

The trial was not routed, so the flat arrival check has no result on it.
The leaf step judges on placement estimates and does not see the long
wire's cost, which is 0.23 ns at global route against 0.11 ns at the tree
stage for the reset synchronizer. A last try put a repeater halfway along any leaf's input wire over 1 mm,
but it placed none (``cts: 0 repeaters on leaf wires over 1 mm``) and the
tree stage read as before. The reset synchronizer's leaf buffer has three
loads, the two flops and, it appears, a buffer, so neither that step nor
the leaf step counts it as a leaf. This was found too late to check or fix. The try is not kept. A move or repeater for that
leaf judged at global route is the next thing to try. The lockup latches
were left as they are.
