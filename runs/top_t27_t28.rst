T27 and T28: predicted triggers and the balanced tree
=====================================================

Run T27 rebuilt the top from synthesis on the RTL of commit 236244d
(predicted line triggers), with the balanced clock tree of trial B2
(``top_balanced_tree.rst``), the rows ended 4.8 um short of the notch and the
boundary streamed as the L, on the lane views of L13. The lane's RTL and
database did not change. Each stage ran with 8 threads in a checkout of the
merged branches, over a copy of the earlier build, so that only stages whose
inputs changed ran again (synthesis onwards for the top).

Synthesis and the tree
----------------------

The top's own logic grew from 10,081 to 11,664 cells (1,902 to 2,010 flops),
mostly in the tracker. The tree builder padded the lanes as in B2, and the
stage then levelled them::

    cts: u_lane1 with 2 delay buffers: registers at 3.933 ns, 3.745 ns before, the latest lane 3.980 ns
    cts: u_lane3 with 4 delay buffers: registers at 3.944 ns, 3.566 ns before, the latest lane 3.980 ns

At global route (slow corner) the top's registers came at 4.289 to 4.801 ns,
the AXI registers at 4.378 to 4.558 ns and the lanes' registers at 4.307 to
4.409 ns, a window of 0.512 ns that the top's own registers set. The
``ras_ready`` output kept 3.128 ns of setup slack at the slow corner.

Global route
------------

=========================  ==============  ==============
Global route               T24             T27
=========================  ==============  ==============
Overflow                   0               0
Setup WNS slow, repaired   +0.102          -0.235
Hold WNS fast, before      -0.206          -0.326
Hold WNS fast, after       +0.081          +0.082
Hold delay cells           153             35
=========================  ==============  ==============

The slow setup miss at global route was ``u_regfile.line_pitch`` into the
tracker's line start adder (``u_tracker.threshold``), launched on the AXI
clock. It met after detailed routing, as such paths did in earlier runs.

Detailed route and the setup ECO
--------------------------------

Detailed routing took 16 iterations from 13,363 markers to 0. On the routed
wires the functional mode then missed setup at the slow corner on 29 of the
lanes' ``il_data`` pins, all into the far lanes::

    eco_check: func slow, setup -0.283 ns, hold -0.019 ns, 1 endpoints short of hold
    u_lane3/il_data[83] (pds_lane)         11.349   11.632   -0.283 (VIOLATED)

The path runs from an interleave select register through four levels of
small fanout buffers (1.7 ns) and 20 wire buffers (4.2 ns) to ``u_lane3``.
With the lanes clocked with the top's registers, the lane inputs no longer
receive the 1.7 ns of late clock that plain sinks gave them, and the global
route's wire estimate had shown this path as met. The ECO stage therefore
repairs setup as well as hold: when any mode misses setup at any corner on
the extracted wires, the round reads that extraction, runs
``repair_timing -setup`` with a margin of 0.05 ns, and legalizes and reroutes
the changed cells with the delay chains. The first round changed 20 cells on
38 nets and put 239 delay cells; the second put 43 more::

    eco: setup repair changed or added 20 cells on 38 nets
    eco: round 1 put 239 delay cells in front of 218 endpoints
    eco_check: func slow, setup 0.043 ns, hold 0.271 ns, 0 endpoints short of hold
    eco_check: func fast, setup 2.461 ns, hold 0.091 ns, 0 endpoints short of hold

Hold delay cells, all stages: T24 153 + 362 = 515, T27 35 + 282 = 317.

Sign-off and flat timing
------------------------

The ECO's own check timed every corner on one nominal extraction, while
sign-off scales the capacitance by 1.12 at the slow corner and 0.88 at the
fast one. Sign-off therefore read the far lanes' inputs 0.36 ns worse::

    FAIL  slack  setup/func/slow_1p08V_125C: -0.31755 ns (at least 0),
          u_interleave.g_select[3].source[0]$_DFFE_PN0P_/Q to u_lane3/il_data[86]; 57 of 4830 endpoints miss
    FAIL  structure  constant_output: blk_delay[7]

Every other check passed but ``levels``, which was run against L13's
report, made before the RTL change (L14 was signed off afterwards). The kit's
DRC deck passed (1,961 s) with the rows ended short of the notch and the L
boundary, hold was met (+0.082 ns), and the goals passed, the pass rate of
4.000 pixels per cycle among them.

``blk_delay[7]`` is 0 in every cycle, because the delay code runs from 0 to
79, and it is now listed under ``[[allow]]``. Flat timing on T27's sign-off
files (lane L14) read setup -0.660 ns in the functional mode at the slow
corner, 110 lane pins short of their budget (``il_data``, worst -0.639 ns at
``u_lane3``), and hold -0.036 ns at the fast corner on 17 lane outputs into
the top (``dw_code``, ``rd_data``). The lane inputs' budget gives the top 6.0
ns from its registers' mean arrival, which is 0.36 ns less than the lane's
view asks at ``u_lane3``.

For the next run the ECO extracts once and writes a SPEF for each corner
with sign-off's scaling, and its setup repair times the lane inputs against
their budget (0.45 ns more setup uncertainty at the lanes' clock pins).

T28: the ECO on sign-off's scaling and the lanes' budget
--------------------------------------------------------

T28 reran the ECO stage on T27's routed database (same ``7_route.odb``) with
those two changes. On the scaled slow extraction the routed top read setup
-0.686 ns, and -1.136 ns with the lane inputs on their budget. The first try
with rebuffering stopped on a net whose global route was incomplete, so the
stage now falls back to sizing alone there::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout11627/X' ...
    eco: setup -1.136 ns before repair, lane inputs on their budget
    eco: repair with buffering stopped: RSZ-0074
    eco: setup -0.142 ns after repair, with estimates on the changed nets
    eco: setup repair changed or added 561 cells on 798 nets
    eco: round 1 put 239 delay cells in front of 217 endpoints
    eco: round 2 put 47 delay cells in front of 47 endpoints

The reroute of round 1 took 24 iterations to 0 markers. The stage's last
check read, on its own extraction:

=============  ==============  ==============
Mode, corner   Setup WNS (ns)  Hold WNS (ns)
=============  ==============  ==============
func slow      +0.157          +0.266
func fast      +2.588          +0.097
scan slow      +8.372          +0.190
scan fast      +9.301          +0.101
=============  ==============  ==============

Hold delay cells, all stages: T28 35 + 286 = 321.

The first flat timing run on T28 read setup -0.145 ns inside the tracker, on
a path that sign-off's slack check met by +0.157 ns. The flat check read the
kit's cell Liberty from ``libs.ref``, another release than the platform's
copy that the flow and sign-off read, and every cell on the path came out
slower there (0.315 ns over 41 cells). With the platform's Liberty, flat
timing on T28 and L14 passes in both modes at both corners::

    flat: func  slow    0.157      0.000      0.237     0.000     48
    flat: func  fast    2.485      0.000      0.026     0.000     36
    flat: scan  slow    8.746      0.000      0.238     0.000     40
    flat: scan  fast    9.385      0.000      0.026     0.000     41
    flat: PASS

The clock arrival check fails on T28. At the slow corner the top's own
registers come at 4.588 to 5.155 ns (mean 4.755), the AXI registers at
4.314 to 4.486 ns and the lanes' registers at 4.094 to 4.594 ns (means 4.354
to 4.433), a window of 1.061 ns, or 0.840 ns with each lane at its mean::

    clock-arrival:   window 1.061 ns over every register, from 4.094 (u_lane0) to 5.155 (top core_clk)
    clock-arrival:   with each lane at its mean: 0.840 ns; widest spread inside one lane 0.425 ns
    clock-arrival: FAIL slow corner window 1.061 ns is over 0.3 ns

Three things widen it. Each lane's own tree spreads its registers over
0.425 ns, which no top tree can narrow. The top's own registers spread 0.57
ns on the routed wires (0.51 ns at global route). The view's insertion delay
that the top's tree balances against is the lane's latest (2.417 ns), while
the flat lanes' registers come on average 2.28 ns after their pins, so the
top's registers end up about 0.38 ns after the lanes' mean.

T28's sign-off (``signoff run signoff/pds_top.toml --record``, 12 threads,
on L14's PASS) ended SIGNOFF OPEN with 28 checks passed and only the mutants
open (25 of 30): setup +0.157 ns and hold +0.097 ns in both modes at every
corner, the kit's DRC deck clean (2,049 s), LVS, equivalence, the RTL
comparison, 24 of 24 gate simulations, IR drop and ``levels`` passed. Every
own check passed on T28 and L14 but the clock arrival window: scan flush
(20 chains, 18,082 flops at the top), the reset simulation, flat timing,
utilization (51.89%), channels (60.48 um), TM2.bR (0 markers), the notch
check on the assembled GDS, and IR drop added per rail (VDD 0.432%, VSS
0.399%). The clock-path slew is not limited by any SDC.
