Lane clock tree balance
=======================

The flat arrival check counts every register of the top and its four lanes
at the slow corner, and the window must stay within 0.3 ns. On L14 the
lane's own registers already spread 0.310 ns at the tree stage, and 0.400 ns
on the global routes, so the lane alone filled the window. Trials LT1 to LT9
worked on L14's placement, with 4 threads, to bring the lane's spread to
0.2 ns or less at the tree stage and on the global routes. Figures are in ns
at the slow corner unless a corner is named. Arrivals are the flow's
(``::clock_arrival``, each register at its active edge, midway between early
and late), so the lane's tree report and the new global-route report
(``6_groute_arrivals.rpt``) count the same 4,161 pins.

Cause
-----

A dump of every register's clock path on L14's tree showed four causes.

The tree builder builds one tree per gated clock, files the 99 clock gates
as sinks of the root's tree, and pads the shallow trees up to the deepest
with chains of ``sg13g2_buf_16`` delay buffers (66 in all, about 0.1 ns
each). The ungated registers sit behind 13 of them. One buffer more or less
than the right count moves a whole group by 0.1 ns:

==============================================  =========  ==========
Registers behind                                Pins       Mean, tree
==============================================  =========  ==========
``u_banks.g_bank[*].u_capture_gate``            260        2.409
``u_banks.u_port_gate``                         130        2.441
``u_write.g_slice[*].u_gate``                   136        2.469
``u_config.g_entry[*].u_gate``                  448        2.472
no gate                                         533        2.484
``u_stage.g_slot[*].g_line[*].g_class[*]``      1,572      2.528
``u_stage.g_running_line[*]``, odd gates        523        2.557
==============================================  =========  ==========

Within the groups, eleven ungated registers hang straight on level-4 branch
buffers, without a leaf. Ten of them come at 2.339 to 2.364 ns, ahead of
every register on a leaf of that tree (2.465 ns and later), and
``u_reader.il_data_q[107]`` is the earliest register. The 143
scan lockup latches are clocked on ``GATE_N`` and timed at the falling edge,
which the 21 buffers of the ungated path deliver up to 0.13 ns after the
rising edge at the same leaf (``scan_lockup_0_0`` at 2.650 ns, the latest).

The global routes time the tree apart from the placed estimate. Stage by
stage the two differ by up to 0.02 ns, and on the long wires of the gates'
tree by up to 0.05 ns (``clkbuf_leaf_24_core_clk``, 749 um, feeds a capture
gate). Summed along the paths, the capture groups come 0.07 ns earlier and
the ungated registers 0.06 ns later than in the placed view, and the spread
grows from 0.310 to 0.400 ns.

Fix
---

``flow/lane/clock_balance.tcl`` hangs parts of the built tree on other nets
of the same gated clock, so that no move crosses a gate. The parts are
branch buffers, gates, leaf buffers and single registers, each with the
registers below it. Each step takes the parts whose registers lie more than
a threshold off the target, the furthest first, and hangs each on the net
whose driver's arrival brings them nearest, within 300 or 400 um (single
registers within 150 um on global routes) and with fewer than 8 loads. A dummy load of the builder gives its place to a moved
pin. An early gate or leaf that no net suits gets a delay buffer. The
target is the registers' mean as built less 0.015 ns, because the moved
pins load the nets that they land on. A move is taken back if its
registers come no nearer, or if it lies above a register that the step
pushed outside the range of the step before.

The tree stage runs the balance twice. It runs first on the placed wires
right after the tree, and the tree report is read after it. It runs again
on global routes made as the global-route stage makes them, before the
stage's own repair. You will see both runs in ``5_cts.log`` as lines that
begin with ``cts: balance``::

    cts: balance, as built: mean 2.525 ns, min 2.361, max 2.671, spread 0.310, 1% to 99% 0.232
    cts: balance, registers, 348 of 348 moves kept: mean 2.530 ns, min 2.452, max 2.606, spread 0.154, 1% to 99% 0.126
    cts: balance, balanced: mean 2.527 ns, min 2.452, max 2.604, spread 0.152, 1% to 99% 0.116

Note that repair on global routes stops (``EST-0104 inconsistent
parasitics state``) on a net whose connections were changed in the same
session on global-route parasitics, even after a fresh full route. A
connection change or a new cell was enough in a test session. Repair on the
placed wires after the same change ran. The second balance therefore runs
in the tree stage ahead of its repair on placed wires, and the global-route
stage starts from the saved database.

Trials
------

LT1 balanced gates, leaf buffers and single registers within 200 to 300 um
on the placed wires, then again in the global-route stage. The tree read
0.236 ns, and the global-route stage stopped at its repair (``EST-0104``).

LT2 allowed 300 and 400 um. The tree read 0.210 ns, and the global-route
stage stopped again, with and without a second full route and without the
cells that the balance adds.

LT3 and LT4 tried the tree builder's own options, on the tree stage only and
without the balance. ``-macro_clustering_max_diameter 200`` keeps the gates'
leaf wires short and cut the mean insertion delay to 2.256 ns, but the
spread stayed at 0.327 ns and the SRAMs' advance fell to 1.388 ns, so it
was dropped. ``-balance_levels`` built L14's tree again (0.310).

LT5 moved the furthest parts first, let moved pins replace dummy loads,
added the branch buffers and moved the second balance into the tree stage,
after its repair. It added 41 delay buffers and replaced 27 of the 345
dummy loads. The tree read 0.152 ns and the global routes 0.213 ns, but the
tree stage's final report then read hold -0.030 ns at the fast corner.

LT6 ran the second balance before the tree stage's repair, with cells added
on the global routes too (59 delay buffers, 66 dummy loads replaced). The
global routes read 0.212 ns, and a second run of the same files gave the
same figures. Its balance had reached 0.190 ns after one pass, and lost it
to steps taken back. A step taken back does not return to its arrivals on
global routes, because the changed nets are routed anew (0.250 ns before a
branch step, 0.263 ns after it, 0.273 ns once taken back).

LT7 ran one pass on the global routes and took no whole step back there.
Its balance ended at 0.202 ns, but the global-route stage read 0.247 ns,
and setup repair stopped at +0.180 ns. The worst path there is the
asynchronous ``core_rst_n`` input, which took a hold delay cell of 0.674 ns,
against a register 0.29 ns earlier than the port's reference register. LT7
was dropped.

LT8 hung single registers within 150 um instead of 300 um in both balances,
because a register hung far from its driver rides on one long leaf wire, and
long tree wires are where the placed estimate and the routes disagree most.
The tree read 0.218 ns, and the global routes 0.201 ns.

LT9 keeps 300 um on the placed wires and 150 um on the global routes. The
tree read 0.152 ns and the global routes 0.203 ns. The flow keeps LT9. Its
balances added 60 delay buffers and replaced 60 dummy loads.

Results
-------

LT1 to LT4 were read at the tree stage only:

=============================  ======  ======  ======  ======  ======
Figure                         L14     LT1     LT2     LT3     LT4
=============================  ======  ======  ======  ======  ======
Tree spread, slow              0.310   0.236   0.210   0.327   0.310
Tree spread, fast              0.209   0.161   0.145   0.202   0.209
Tree mean insertion, slow      2.525   2.527   2.534   2.256   2.525
Tree mean insertion, fast      1.211   1.202   1.212   1.086   1.211
SRAM advance, tree, slow       1.636   1.637   1.644   1.388   1.636
=============================  ======  ======  ======  ======  ======

LT5 to LT9 ran through the global-route stage:

=================================  ======  ======  ======  ======  ======  ======
Figure                             L14     LT5     LT6     LT7     LT8     LT9
=================================  ======  ======  ======  ======  ======  ======
Tree spread, slow                  0.310   0.152   0.152   0.152   0.218   0.152
Tree spread, fast                  0.209   0.122   0.122   0.122   0.165   0.122
Tree mean insertion, slow          2.525   2.527   2.527   2.527   2.526   2.527
Tree mean insertion, fast          1.211   1.203   1.203   1.203   1.209   1.203
SRAM advance, tree, slow           1.636   1.638   1.638   1.638   1.637   1.638
Tree stage final spread, slow      0.311   0.283   0.261   0.269   0.254   0.275
Tree stage final spread, fast      0.205   0.231   0.217   0.217   0.222   0.223
Global route spread, slow          0.400   0.213   0.212   0.247   0.201   0.203
Global route 1% to 99%, slow       0.291   0.168   0.169   0.162   0.158   0.169
Global route spread, fast          0.179   0.123   0.120   0.167   0.120   0.113
Global route mean, slow            2.548   2.558   2.527   2.552   2.508   2.555
Global route mean, fast            1.183   1.180   1.142   1.178   1.135   1.175
SRAM advance, global route, slow   1.779   1.800   1.801   1.799   1.805   1.798
Setup WNS slow, before repair      -0.348  -0.213  -0.312  -0.174  -0.239  -0.296
Setup WNS slow, after repair       +0.495  +0.458  +0.423  +0.180  +0.445  +0.399
Hold WNS fast, before repair       -0.062  -0.041  -0.074  -0.058  -0.072  -0.072
Hold WNS fast, after repair        +0.133  +0.120  +0.139  +0.097  +0.124  +0.136
Hold delay cells                   319     372     333     258     320     314
Overflow                           0       0       0       0       0       0
=================================  ======  ======  ======  ======  ======  ======

The SRAM advance is the least of the four SRAM clock pins' on the
registers' mean. L14's global-route figures come from its tree run again
through the global-route stage with the new report, which repeated L14's
log. The tree stage's final report is read on placed wires after repair, so
from LT5 on it also carries the second balance, which aims at the global
routes.
Hold delay cells are the global-route stage's ``sg13g2_dlygate4sd3_1``
(each run also added 11 ``sg13g2_buf_4``, and L14 one ``sg13g2_buf_1``).

Not settled
-----------

- No trial reached 0.2 ns on the global routes. LT8 came within 0.001 ns
  and LT9 within 0.003 ns.
- Setup WNS after repair is lower than L14's in every trial, although it is
  better before repair. In LT9 it is 0.096 ns lower (+0.399 ns), 0.001 ns
  short of repair's 0.4 ns margin. The worst path is L14's own
  (``u_reader.line_q[3]`` to ``...g_running_class[1].even_q[54]``, and
  ``even_q[60]`` in L14 and LT6). Its launch clock is within 0.01 ns of L14's
  and its capture clock 0.04 ns later, which helps setup, so the loss lies
  in the data path that setup repair leaves near its margin.
- The spread of one global-route database repeated within 0.001 ns in a
  fresh session (LT6, 0.213 ns against the stage's 0.212 ns), but its mean
  came 0.04 ns later. Means on global routes therefore compare only loosely.
- The tree stage's final report, on placed wires, reads a wider spread than
  its tree report (0.275 ns against 0.152 ns in LT9), because the second
  balance aims at the global routes. The tree stage now takes about 6
  minutes.
- The trials were not routed in detail or signed off. Runs L17 and T30
  (``clean_rebuild.rst``) built and signed off the flow that keeps LT9.
