Clean rebuilds
==============

L15 and T29: the signed-off flow from a clean checkout
-------------------------------------------------------

L14 and T28 were built stage by stage, each stage rerun in a checkout of the
merged work over a copy of an earlier build. L15 and T29 rebuilt both levels
with one command in a clean clone of commit 5e2fb46, with an empty build
folder and 8 threads::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record

The run took 128 minutes: the lane to GDS in 18, its sign-off in 13, the top
to GDS in 60 (detailed route 24, the ECO 29), the top's sign-off in 34 (its
DRC alone 2,046 s) and the own checks in 4. Both levels came out byte for
byte as before. ``final.odb`` and ``final.gds`` of the lane equal L14's, those
of the top equal T28's, and ``--record`` wrote the same 29 figures to
``signoff.csv``. The command's verdicts were::

    SIGNOFF PASS pds_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN pds_top (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults, record

The ``lock`` check reads ``not applicable`` because the clone had no locked
limits beside it. The own checks ended as on T28 and L14::

    flush: PASS, pds_lane: 4 chains, 4018 scan flops flushed
    flush: PASS, pds_top: 20 chains, 18082 scan flops flushed
    reset_sim: PASS, 4 checks
    flat: func  slow    0.157      0.000      0.237     0.000     36
    flat: func  fast    2.485      0.000      0.026     0.000     35
    flat: PASS
    clock-arrival: FAIL slow corner window 1.061 ns is over 0.3 ns
    check-utilization: PASS, 51.89% (target 52.0%, held to 51.5 to 52.5%)
    check-channels: PASS, widest plain channel 60.48 um (limit 90 um)
    check-clock-slew: NOT LIMITED, no SDC of either level sets set_max_transition -clock_path
    check-ir: PASS, VDD 0.432%, VSS 0.399% (limit 3% per rail)
    make: own checks failed: check-clock-arrival

The TopMetal2 and notch checks passed as well. ``make handoff`` on the same
build then collected 49 files (200.2 MB), found ``doc/pin_order.rst`` and
``doc/lane_budgets.rst`` equal to the tables written from the final
databases, and passed the notch check on the assembled GDS. It read the
top's clock insertion delay at its registers as 4.755 ns (slow), 3.016 ns
(typical) and 2.075 ns (fast) on average.

L16: the lane's balanced tree, first try
-----------------------------------------

L16 began a second clean rebuild, of commit a8d1732, with the lane's tree balance
(trial LT9 in ``lane_tree.rst``) and the top's trials B3 and B5
(``top_balanced_tree.rst``). The lane routed with setup +0.438 ns and hold
+0.097 ns, and its views read the registers' clock arrival after the pin,
on the routed and extracted lane alone, as 2.071 to 2.400 ns at the slow
corner (0.329 ns), against 1.983 to 2.450 ns (0.467 ns) for L14 read the
same way. Its sign-off failed::

    FAIL  parasitics   0 of 3 items passed, 114 s
            fail slow_1p08V_125C: 24 of 18993 loaded nets have no or partial parasitics (unrouted or open?): clkbal_42, clkbal_7, clkbal_10, clkbal_15, clkbal_16 and 19 more
    SIGNOFF FAIL pds_lane (not signed off): 20 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics

The balance had named each delay buffer's output net as the buffer itself
(``clkbal_N``), and a netlist cannot hold an instance and a net of one name.
The top's final stage already stopped on such a clash, since run T15, and
the lane's did not. The balance now names the net ``clkbal_N_net``, and the
final stage of both levels stops on any clash through one shared procedure.
Run on L16's routed database, the lane's final stage now stops::

    Error: final.tcl, 11 final: 60 instances share a net's name, such as clkbal_55 clkbal_60 clkbal_44 clkbal_52 clkbal_48

The run was stopped during the top's tree stage and started again as L17.

L17 and T30: the balanced trees from a clean checkout
------------------------------------------------------

L17 and T30 rebuilt both levels in a clean clone of commit 6373179, with the
lane's tree balance (LT9), the top's tree of B3 balanced on the lane's
registers' mean as the lane's views now measure it, and the core reset
synchronizer moved among the core registers (B5). The command was the same,
with 8 threads, and took 116 minutes: the lane to GDS in 19, its sign-off in
14, the top to GDS in 49 (detailed route 20, the ECO 18), the top's sign-off
in 31 and the own checks in 5::

    SIGNOFF PASS pds_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN pds_top (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults, record

The lane's setup margin fell from +0.223 to +0.017 ns, on the path that the
tree trials had already shown close to repair's margin
(``u_reader.line_q[3]`` to ``u_stage...even_q[11]``, func, slow). The
flow's own figure after routing was +0.438 ns, against +0.440 ns in L14.
Sign-off's report of the path in both runs shows that the clocks did not
cause the loss. The launch clock came 0.033 ns later than in L14 and the
capture clock 0.063 ns later, which helps setup, while the data path grew
from 7.440 to 7.676 ns. Why the repair after the tree and the routing left
that path 0.236 ns slower was not traced.

================================  ===============  ===============
Figure                            L14, T28         L17, T30
================================  ===============  ===============
Lane setup / hold WNS             +0.223 / +0.112  +0.017 / +0.099
Top setup / hold WNS              +0.157 / +0.097  +0.174 / +0.092
Flat timing, func slow setup      +0.157           +0.050
Flat timing, hold (fast)          +0.026           +0.092
Top hold delay cells, all stages  321              233
Lane registers' spread, flat      0.425            0.341
Top registers, slow               4.588 to 5.155   4.315 to 4.917
Clock arrival window, slow        1.061            0.709
Clock arrival window, fast        0.452            0.394
Top IR drop VDD / VSS (added)     0.432 / 0.399%   0.432 / 0.396%
================================  ===============  ===============

The top's hold delay cells are the global-route stage's 35 and the ECO's
160 and 38. Every other own check passed as on T29. The flat check's slow
corner now reads::

    clock-arrival:   window 0.709 ns over every register, from 4.208 (top axi_clk) to 4.917 (top core_clk)
    clock-arrival:   with each lane at its mean: 0.709 ns; widest spread inside one lane 0.341 ns

The latest registers are the four lockup latches that end the top's chains
16 to 19 (4.89 to 4.92 ns at their falling edge), then the interleave
network's ``return_data`` registers (4.81 ns). The earliest are the
register file's ``g_origin`` registers behind the AXI clock gate (4.21 ns).
The lanes lie between, 4.34 to 4.74 ns.

``signoff run --release`` on the same databases gave::

    SIGNOFF PASS pds_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF FAIL pds_top (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, rebuilt, faults

A release run reads the kit's extra DRC rules only below 10,000 cells, and
the top holds its mutants to the design's own bench, where they are still
25 of 30. ``make handoff`` then collected the 49 files, once
``doc/lane_budgets.rst`` was written again from L17 (the reach of
``core_rst_n`` changed with the synchronizer's move). It read the top's
clock insertion delay at its registers as 4.633 ns (slow), 2.902 ns
(typical) and 1.971 ns (fast) on average.
