Release 1.0
===========

The release run
---------------

Release 1.0 is built from commit 725aeec. The run cloned that commit next to
the project's own checkout, where the sign-off command finds the locked
limits, and linked ``build`` to an empty folder. It then ran, with 8
threads::

    make signoff THREADS=8 SIGNOFF_FLAGS=--record
    make handoff THREADS=8
    signoff run signoff/pds_lane.toml --release --out build/signoff/pds_lane_release -j 4
    signoff run signoff/pds_top.toml --release --out build/signoff/pds_top_release -j 8

The two release runs ran side by side on the databases of the first command.
``make signoff`` took 126 minutes: the lane to GDS in 21 (detailed route
10), its views in 1, its sign-off in 13, the top to GDS in 53 (detailed
route 19, the ECO 22), the top's sign-off in 34 (its DRC alone 2,068 s)
and the own checks in 4. The lane is run L19 and the top run T31.

Verdicts
--------

::

    SIGNOFF PASS pds_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN pds_top (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS pds_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL pds_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

The first two lines are ``make signoff``'s, the last two the release runs'.
The whole sequence took 139 minutes.

The ``lock`` check passed at both levels (2 of 2 items), so the limits in
``signoff/`` are the locked ones. The top's only open item is its mutants::

    OPEN  mutants      1 of 2 items passed, 748 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 1 set aside)

=====================  =================  =================
Figure                 L19                T31
=====================  =================  =================
Setup WNS, slow        +0.339 ns          +0.416 ns
Hold WNS, fast         +0.101 ns          +0.091 ns
Hold WNS, slow         +0.378 ns          +0.277 ns
Setup WNS, scan        +17.862 ns         +8.917 ns
DRC (kit deck)         clean, 772 s       clean, 2,068 s
Static IR drop         VSS 0.044%,        VSS 0.353%,
                       VDD 0.043%         VDD 0.396%
Clock slew at typical  65.8 ps            54.1 ps
Mutants                27 of 30, 20 of    25 of 30, 20 of
                       20 in control      20 in control
=====================  =================  =================

Setup and hold are met in both modes at every corner at both levels, and
the flow's own figures after routing equal sign-off's within 1 ps
(``routed_timing.rst``). The lane's ECO stage sized one cell on its worst
setup path (+0.221 to +0.339 ns) and routed its two nets again with no
marker. ``--record`` wrote the figures of both levels to ``signoff.csv``.

Own checks
----------

::

    flush: PASS, pds_lane: 4 chains, 4018 scan flops flushed
    flush: PASS, pds_top: 20 chains, 18082 scan flops flushed
    reset_sim: PASS, 4 checks
    flat: func  slow    0.227      0.000      0.244     0.000     45
    flat: func  fast    2.598      0.000      0.091     0.000     49
    flat: scan  slow    8.916      0.000      0.244     0.000     46
    flat: scan  fast    9.386      0.000      0.101     0.000     44
    flat: PASS
    clock-arrival: FAIL slow corner window 0.850 ns is over 0.3 ns
    check-utilization: PASS, 52.04% (target 52.0%, held to 51.5 to 52.5%)
    check-channels: PASS, widest plain channel 60.48 um (limit 90 um)
    check-tm2: PASS, 0 TM2.bR markers over 133 wide parts (rule 5 um beside lines over 5 um wide)
    check-notch: PASS, the boundary is the L and no shape reaches into the notch
    check-clock-slew: NOT LIMITED, no SDC of either level sets set_max_transition -clock_path
    check-ir: PASS, VDD 0.439%, VSS 0.397% (limit 3% per rail)
    make: own checks failed: check-clock-arrival

The clock arrival window is wider than T30's 0.709 ns. Slow-corner
arrivals by group, in nanoseconds::

    registers           count     min    mean     max     pin
    sram                   16   2.759   2.798   2.855       -
    top axi_clk           288   4.271   4.335   4.493       -
    top core_clk         1727   4.515   4.827   5.121       -
    top stage_clk          42   1.238   1.279   1.292       -
    u_lane0              4161   4.522   4.677   4.858   2.361
    u_lane1              4161   4.494   4.649   4.829   2.332
    u_lane2              4161   4.527   4.682   4.862   2.357
    u_lane3              4161   4.588   4.742   4.923   2.426

The latest are the four lockup latches that end the top's chains
(``scan_lockup_16_1`` to ``scan_lockup_19_1``, 5.07 to 5.12 ns at their
falling edge) and the interleave network's ``return_data`` registers (up to
5.01 ns). The earliest are the AXI clock's registers behind its gate
(4.271 ns). With every stage timed at the corner's wire capacitance, the
top's core registers came 0.19 ns later than in T30 (mean 4.827 against
4.633 ns), and the AXI registers 0.09 ns later. Each lane's own spread is
0.336 ns at most. No further tree trial was made.

Hand-off
--------

``make handoff`` at commit 725aeec copied 39 files, measured the top's clock
insertion delay at each corner (mean at the top's registers 4.827 ns slow,
3.017 ns typical, 2.043 ns fast) and then stopped, because the lane budget
table that it writes from the final databases differed from the committed
one::

    handoff: FAIL, doc/lane_budgets.rst differs from the final databases, run make handoff-tables and commit it

The lane's own reach from its ports to its registers had moved by up to
149 um (``st_*`` 607 to 458 um), and the top's columns were unchanged. The
table was committed again (commit 565c4c8), which changes no input of any
build stage. ``make handoff`` then ran in the same checkout, brought to
commit d68a991, over the same build, in 40 seconds::

    handoff: doc/pin_order.rst and doc/lane_budgets.rst match the final databases
    handoff: notch check passed
    handoff: wrote build/handoff/MANIFEST.tsv, 49 files, 204.0 MB

A repeat at commit 28c54c1
--------------------------

Commit 28c54c1 differs from 725aeec only in documents, run records and the
regenerated lane budget table. A second clean clone of it, beside the
locked limits and with an empty build folder, ran the same sequence with 8
threads. Up to the top's sign-off, every stage repeated the release run:
``final.odb`` and ``final.gds`` of both levels, the lane's views and the
top's routed and ECO databases are byte for byte L19's and T31's, and the
lane's sign-off ended ``SIGNOFF PASS pds_lane: 29 passed``. The top's clock
tree stage alone differed, in one arrival at the fast corner (``u_lane1``'s
registers at 1.912 ns against 1.913 ns), and the global route stage's
database was identical again. The repeat was stopped during the top's sign-off
(24 checks passed by then, its DRC not ended) for lack of time, so its top
verdict, own checks and hand-off were not read. The cause
of the tree stage's difference was not traced.

Not done
--------

No ``make signoff`` at 565c4c8 or later ran to its end, so the hand-off
that passed did not come from the same clean checkout as a finished
sign-off. The clock slew check of the own checks reads NOT
LIMITED, because neither level's SDC sets a clock-path transition limit, and
sign-off's own clock slew check (150 ps at the typical corner) passed at
both levels.
