Release 1.4 run
===============

Release 1.4 is built from commit b9ec57b. The run below was made in one
clean clone of that commit from start to end, beside the locked limits, with
``build`` pointing at an empty folder, on a 15-core machine. Nothing was
fast-forwarded during the run and nothing was built beside it in the clone.
Every document that the hand-off carries (the Integration guide and the
Interface specification, with the pin order and the lane's budget table that
``make handoff`` compares) was committed before the run.

How the run was made
--------------------

A driver script ran, one after another in the clone:

#. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, 05:26 to 08:17
   (170 minutes). The flows ran at 8 threads and the sign-offs and own
   checks beside them at 4 (``flow/signoff.sh``), but for the sign-offs of
   the repaired top and the 1.4 top at 8.
#. ``signoff run signoff/pds_top_eco4.toml --release --out
   build/signoff/pds_top_eco4_release -j 8``, 08:17 to
   08:27.
#. ``make handoff THREADS=8``, 08:27 to 08:28.

The steps of ``make signoff`` took these times:

=====================  ======================  =======
Step                   Starts after            Minutes
=====================  ======================  =======
lane                   start                   19
eco2-lane              lane                    5
signoff-lane           lane                    16
signoff-lane-eco2      eco2-lane               16
top                    lane                    43
signoff-top            top                     30
eco1                   top                     6
signoff-eco1           eco1                    31
eco2-top               eco1, eco2-lane         3
rebuilt                eco2-top                0
signoff-top-eco2       eco2-top                32
eco3                   eco2-top                13
signoff-top-eco3       eco3                    29
eco4                   eco3                    8
signoff-top-eco4       eco4, signoff-top-eco3  26
own-checks, -eco1,     every step above        14, 14,
-eco2, -eco3, -eco4                            15, 27, 16
check-eco4-antenna     own-checks-eco3, -eco4  0
=====================  ======================  =======

The halt stage ran at 4 threads beside the repaired top's sign-off at 8, and
the 1.4 top's sign-off at 8 followed the repaired top's.

``own-checks-eco3`` spent most of its 27 minutes on the stricter antenna
check of the repaired top and the jumper checks, and
``check-eco4-antenna`` compares the two tops' lists once both exist.

Releases 1.0 to 1.3 rebuilt
---------------------------

``make check-rebuilt`` passed: ``final.odb`` and ``final.gds`` of L19, T31,
E4, the spare lane, the spare top and the repaired top, and the spare lane's
abstract and three timing views, equal the digests of the release 1.1, 1.2
and 1.3 runs (``runs/release_1_1.sha256``, ``runs/release_1_2.sha256``,
``runs/release_1_3.sha256``), and ``make check-rebuilt-cases`` saw it fail
on a list with one digest changed. The repaired top's two digests, first
checked in this run, are those of the release 1.3 run's build. The sign-off
of releases 1.0 to 1.3 gave their verdicts again::

    SIGNOFF PASS pds_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS pds_lane_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN pds_top (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
    SIGNOFF OPEN pds_top_eco1 (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record
    SIGNOFF OPEN pds_top_eco2 (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record
    SIGNOFF OPEN pds_top_eco3 (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record

The halt stage
--------------

The 1.4 top came out byte for byte as in trial run H8: ``final.odb``,
``final.def``, ``final.gds`` and ``final.v`` have H8's SHA-256 digests
(``6a1ea57b``, ``b3d90eb9``, ``0699c994`` and ``f841c966`` at the start),
and so do the stage's leaf survey, spare table, router reports, antenna
report and timing report. The stage took 8 minutes at 4 threads. Its report
(``build/pds_top_eco4/reports/eco4.rpt``) lists the spares used::

    g04 inv0 spare_top_g04_inv0 drives halt_00
    g05 inv1 spare_top_g05_inv1 drives halt_01
    g04 and2 spare_top_g04_and2 drives halt_02
    g04 a21oi spare_top_g04_a21oi drives read_bit1_low_halt
    g03 mux2 spare_top_g03_mux2 drives halt_enable_next
    g09 nor2 spare_top_g09_nor2 drives halt_03
    g05 nor2 spare_top_g05_nor2 drives halt_04
    g09 nand2 spare_top_g09_nand2 drives halt_05
    g05 o21ai spare_top_g05_o21ai drives halt_06
    g05 nand2 spare_top_g05_nand2 drives flight_start_n_halted
    g03 dff0 spare_top_g03_dff0 drives halt_enable

and goes on::

    cells compared: 206551
    cells added: 0
    cells removed: 0
    cells moved: 0
    cells resized: 0
    nets edited by the stage: 36
    nets added: 11
    nets removed: 0
    start nets with other wires: 25
    drc: 0 routing markers, in build/pds_top_eco4/reports/eco4_drc.rpt
    func fast: setup 2.728 ns, tns 0.000 ns, hold 0.092 ns, tns 0.000 ns
    func slow: setup 0.413 ns, tns 0.000 ns, hold 0.273 ns, tns 0.000 ns
    func typ: setup 1.993 ns, tns 0.000 ns, hold 0.177 ns, tns 0.000 ns
    scan fast: setup 9.386 ns, tns 0.000 ns, hold 0.106 ns, tns 0.000 ns
    scan slow: setup 8.917 ns, tns 0.000 ns, hold 0.273 ns, tns 0.000 ns
    scan typ: setup 9.187 ns, tns 0.000 ns, hold 0.191 ns, tns 0.000 ns

The 36 nets are the 11 new ones, the 15 of release 1.3 that gain or lose a
pin and the 10 tie nets that lose one, and the report names each. The leaf
survey chose ``clknet_4_10__leaf_net182_regs`` with ``spare_top_g03_dff0``
(its six sinks 2.55 ps later at the slow corner and 1.61 ps at the fast),
as in the table of the Design plan (Release 1.4). The stage's antenna check
found no net over the router's ratio.

Sign-off of the 1.4 top
-----------------------

::

    SIGNOFF OPEN pds_top_eco4 (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record

Every check passed but the mutants, which ``signoff/pending`` lists for
``pds_top_eco4``: 25 of 30 caught and 20 of 20 in control logic by the
release 1.4 bench. The draw is release 1.3's with one mutant in the halt
term (``u_regfile.halt_enable`` stuck at 1 in ``u_tracker.halted``) in
place of one in a lane reader, and that one is caught; the five survivors
are those of releases 1.0 to 1.3. The ``[frozen]`` table against the
repaired top passed, with ``spare_top_g03_dff0`` as the one clock tree
change that its ``except`` allows, and the goals passed with 0 cells
added, removed, moved or resized and ``nets_rerouted`` 36. Equivalence with
the patched RTL's synthesis, the RTL comparison, LVS, DRC (1,590 s), the 24
gate simulations and the bench's 12 runs (12.2 s of simulation) passed.
``--record`` wrote ``pds_top_eco4``'s rows into ``runs/signoff.csv``, and
the rows of the other six levels came out unchanged.

=====================================  ===================  ===================
Figure                                 Release 1.3 (same    Release 1.4
                                       run)
=====================================  ===================  ===================
Setup WNS, func slow                   +0.413 ns            +0.413 ns
Hold WNS, func fast                    +0.092 ns            +0.092 ns
Hold WNS, func slow                    +0.275 ns            +0.273 ns
Power, typical corner, workload        101.698 mW           101.705 mW
Of which switching / clock             5.184 / 8.490 mW     5.188 / 8.494 mW
Wire length                            3,029,495 um         3,033,813 um
Vias                                   201,690              201,897
=====================================  ===================  ===================

``signoff run --release`` on the 1.4 top ended::

    SIGNOFF FAIL pds_top_eco4 (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, faults

The release bars hold the mutants as failed rather than open, as for the
tops of releases 1.0 to 1.3. Every other check passed, DRC among them in
471 s.

Own checks
----------

``make signoff`` ends with exit status 2, because the own checks of every
release fail on the clock arrival window and on the stricter antenna check,
both listed in ``signoff/pending``. The clock arrival window is 0.850 ns in
releases 1.0 and 1.1, 0.848 ns in releases 1.2 and 1.3 and 0.854 ns in
release 1.4, against 0.3 ns. The stricter check finds the 19 nets on the
tops of releases 1.0 to 1.2 and the same 2 nets on the tops of releases 1.3
and 1.4 (``rd_data[174]`` at 215.9, ``rd_data[396]`` at 213.4). Every other
own check of release 1.3 gives its release 1.3 result on the 1.4 top, and
the checks of release 1.4 pass:

=====================================  ========================================
Check                                  Release 1.4 top, release 1.4 run
=====================================  ========================================
Scan flush                             lane 4 chains, 4,018 flops; top 20
                                       chains, 18,085 flops (18,084 in
                                       release 1.3), the AXI chain 504 flops
                                       with the new register
Reset simulation                       4 checks
Flat timing                            func slow setup +0.225 ns, hold
                                       +0.240 ns; func fast hold +0.092 ns
                                       (release 1.3: +0.226, +0.242, +0.092)
Utilization, channels, TM2, notch      52.31%; 60.48 um; 0 markers; the L
IR drop, both levels added             VDD 0.439%, VSS 0.397%
Spares                                 top: 11 used in 4 groups, 517 free,
                                       20 whole groups, reach to the whole
                                       groups up to 1,874.19 um; bars and
                                       listed cells as in release 1.3
``check-eco4-timing``                  at most 2 ps lost in any mode and
                                       corner (func and scan slow hold)
``check-eco4-paths``                   11 nets at 6 modes and corners, worst
                                       setup +3.352 ns, hold +0.331 ns
``check-eco4-layers``                  only Metal1 to Metal5 and Via1 to Via4
                                       differ, inside 1,748
                                       windows of the 36 nets; base and grid
                                       layers equal
``check-eco4-antenna``                 the 2 nets of release 1.3 and no other
=====================================  ========================================

Each check's cases failed as they must. The clock slew check reads NOT
LIMITED, since no SDC sets a clock-path transition limit.

Hand-off
--------

``make handoff`` gathered 54 files (205.7 MB) into ``build/handoff``:
release 1.3's 52 with the 1.4 top's GDS, netlists and SPEF in place of the
repaired top's, the table of the spares used (``reports/halt_spares.tsv``)
and the Interface specification. The top's spare map names the net that
each used spare drives. The pin order and the lane's budget table came out
equal to the committed ones, and the notch check passed on the handed-off
GDS. The Integration guide and the Interface specification in the hand-off
are those of b9ec57b.

The clock insertion delays that the hand-off measured differ from the
Integration guide's table, which was measured on E4, by up to 5 ps: at the
slow corner the latest of the top's ``core_clk`` registers is 5.126 ns
(5.121 in the table), their mean 4.829 ns (4.827), and ``axi_clk`` has 291
registers (290) with a mean of 4.336 ns (4.335). The guide says that the
figures hold for release 1.4, and asks for them to be taken from the
hand-off of the build that is integrated.

Layout picture
--------------

``runs/pds_top_eco4_route.png``, drawn by ``flow/top_picture.py`` from the
release run's ``final.def`` with its spare table, is byte for byte the
committed picture drawn from H8's.

Known weakness
--------------

After the run, in the same clone, the picture's make rule was started with
``-B``, which rebuilds every prerequisite. It was stopped by a time-out
after 15 minutes, in the lane's detailed route, but by then it had rewritten
the lane's synthesis and its databases from the floorplan to global routing
at 4 threads, the synthesis of the top and of release 1.1, release 1.1's
patched sources and the logs of those stages. The lane's routed and final
databases, every level's final database, the sign-off folders and the
hand-off were written before and are untouched, and every figure above comes
from them or from the logs of ``make signoff``, which the rule did not
touch. The lane's stage logs from synthesis to detailed routing of this run
are lost, so its lane flow is recorded by ``build/logs/signoff/lane.log``,
the later stages' logs and the digests. The picture was then drawn by the
rule's own command alone.
