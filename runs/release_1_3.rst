Release 1.3 run
===============

Release 1.3 is built from commit 110bede. The run below was made in one
clean clone of that commit from start to end, beside the locked limits, with
``build`` pointing at an empty folder, on a 15-core machine. Nothing was
fast-forwarded during the run and nothing was built beside it in the clone.
Every document that the hand-off carries was committed before the run.

How the run was made
--------------------

A driver script ran, one after another in the clone:

#. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, 21:57 to 00:26 (148
   minutes). The
   flows ran at 8 threads and the sign-offs and own checks beside them at 4
   (``flow/signoff.sh``), but for the repaired top's sign-off at 8.
#. ``signoff run signoff/pds_top_eco3.toml --release --out
   build/signoff/pds_top_eco3_release -j 8``, 00:26 to
   00:37.
#. ``make handoff THREADS=8``, 00:37 to 00:38.

The steps of ``make signoff`` took these times:

=====================  ======================  =======
Step                   Starts after            Minutes
=====================  ======================  =======
lane                   start                   20
eco2-lane              lane                    6
signoff-lane           lane                    16
signoff-lane-eco2      eco2-lane               17
top                    lane                    46
signoff-top            top                     30
eco1                   top                     6
signoff-eco1           eco1                    33
eco2-top               eco1, eco2-lane         3
rebuilt                eco2-top                0
signoff-top-eco2       eco2-top                31
eco3                   eco2-top                14
signoff-top-eco3       eco3                    28
own-checks, -eco1,     every step above        14, 14,
-eco2, -eco3                                   15, 27
=====================  ======================  =======

``eco3`` spent most of its 14 minutes on the stricter check of release
1.2's top, which gives it the list of nets.

Releases 1.0 to 1.2 rebuilt
---------------------------

``make check-rebuilt`` passed: ``final.odb`` and ``final.gds`` of L19, T31,
E4, the spare lane and the spare top, and the spare lane's abstract and
three timing views, equal the digests of the release 1.1 and 1.2 runs
(``runs/release_1_1.sha256``, ``runs/release_1_2.sha256``), and ``make
check-rebuilt-cases`` saw it fail on a list with one digest changed. Their
sign-off gave the verdicts of releases 1.0 to 1.2::

    SIGNOFF PASS pds_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS pds_lane_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN pds_top (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
    SIGNOFF OPEN pds_top_eco1 (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record
    SIGNOFF OPEN pds_top_eco2 (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record

The jumper stage
----------------

The repaired top came out byte for byte as in trial run J1 (``final.odb``,
``final.gds``, ``final.def``, ``final.v`` and the jumper table, compared
with ``cmp`` against J1's build; the stage's SPEF files differ only in the
date line). Its report (``build/pds_top_eco3/reports/eco3.rpt``)::

    cells compared: 206551
    cells added: 0
    cells removed: 0
    cells moved: 0
    cells resized: 0
    nets edited by the stage: 17
    nets added: 0
    nets removed: 0
    start nets with other wires: 17
    func fast: setup 2.729 ns, tns 0.000 ns, hold 0.092 ns, tns 0.000 ns
    func slow: setup 0.413 ns, tns 0.000 ns, hold 0.275 ns, tns 0.000 ns
    func typ: setup 1.995 ns, tns 0.000 ns, hold 0.177 ns, tns 0.000 ns
    scan fast: setup 9.386 ns, tns 0.000 ns, hold 0.107 ns, tns 0.000 ns
    scan slow: setup 8.916 ns, tns 0.000 ns, hold 0.275 ns, tns 0.000 ns
    scan typ: setup 9.186 ns, tns 0.000 ns, hold 0.191 ns, tns 0.000 ns

The router's search of the edited database left 0 markers. The 19 nets of
the stricter check, their runs, jumpers and ratios before and after are
those of ``doc/plan.rst`` (Release 1.3).

Sign-off of the repaired top
----------------------------

::

    SIGNOFF OPEN pds_top_eco3 (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record

Every check passed but the mutants, which ``signoff/pending`` lists for
``pds_top_eco3``: 25 of 30 caught and 20 of 20 in control logic, the same
five survivors as in releases 1.0 to 1.2. The ``[frozen]`` table passed on
all 18 items, the held layers Metal1 to Via3 and TopVia1 to TopMetal2
among them, with 0 cells added, removed, moved or resized and 17 nets
rerouted, all within the goals. DRC took 1,731 s. Setup and hold read
+0.413 and +0.092 ns, and power 101.698 mW, as release 1.2's in the same
run. ``--record`` wrote ``pds_top_eco3``'s rows into ``runs/signoff.csv``,
and the rows of the other five levels came out unchanged.

``signoff run --release`` on the repaired top ended::

    SIGNOFF FAIL pds_top_eco3 (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, faults

The release bars hold the mutants as failed rather than open, as for the
tops of releases 1.0 to 1.2. Every other check passed, DRC among them in
479 s.

Own checks
----------

``make signoff`` ends with exit status 2, because the own checks of every
release fail on the clock arrival window (0.850 ns in releases 1.0 and 1.1,
0.848 ns in releases 1.2 and 1.3, against 0.3 ns) and on the stricter
antenna check, both listed in ``signoff/pending``. The stricter check finds
the 19 nets on the tops of releases 1.0 to 1.2 and the 2 nets without a
Metal4 run on the top of release 1.3 (``rd_data[174]`` at 215.9,
``rd_data[396]`` at 213.4). Every other own check passes, on the
repaired top as on release 1.2's:

=====================================  ========================================
Check                                  Release 1.3 run
=====================================  ========================================
Scan flush                             lane 4 chains, 4,018 flops; top 20
                                       chains, 18,084 flops, with the spare
                                       flops set aside by name
Reset simulation                       4 checks
Flat timing                            func slow setup +0.226 ns, hold
                                       +0.242 ns; func fast hold +0.092 ns
Utilization, channels, TM2, notch      52.31%; 60.48 um; 0 markers; the L
IR drop, both levels added             VDD 0.439%, VSS 0.397%
Spares                                 lane bar 346.98 um, every cell within
                                       296.22 um; top bar 367.33 um, 346
                                       listed cells, every other within
                                       367.32 um
``check-eco3-timing``                  0.000 ns lost in every mode and corner
``check-eco3-paths``                   204 paths, largest loss 1.5 ps
``check-eco3-layers``                  only Metal4, Via4 and Metal5 differ,
                                       inside the 17 windows, 34 vias added
``eco3-ratios``                        every repaired net under 200, the
                                       table equal to J1's
=====================================  ========================================

Each check's cases failed as they must. The clock slew check reads NOT
LIMITED, since no SDC sets a clock-path transition limit.

Hand-off
--------

``make handoff`` gathered 52 files (205.5 MB) into ``build/handoff``:
release 1.2's 51 with the repaired top's GDS, netlists and SPEF in place of
the spare top's, and the table of repaired nets with each jumper's box
(``reports/antenna_jumpers.tsv``). The pin order and the lane's budget
table came out equal to the committed ones, and the notch check passed on
the handed-off GDS. The integration guide in the hand-off is the one of
110bede, which this tree still holds.

Known weakness
--------------

The stricter check of release 1.2's top, whose list of nets the jumper
stage reads, writes into ``build/pds_top_eco2/antenna_strict``, and the own
checks of release 1.2 run the same check into the same folder. In this run
they ran after the stage and wrote the same list again, but a jumper stage
started while they run would find the list missing and make it again. The
next release gives the stage's list a folder of its own.
