Spare cells, run S1
===================

Run S1 is the first full run of the release 1.2 spare stage (``make eco2``)
on the databases of the release 1.1 run: lane L19 and top E4, both byte for
byte as released (their digests are in ``runs/release_1_1.sha256``). The
stage's scripts that build the databases and views are those of commit
3095601, unchanged since; the comparison of the views changed in commit
0a00cdf (below). S1 is a trial
of the stage, its checks and the sign-off configurations ahead of the
release 1.2 run. That run, from a clean clone of commit 0a00cdf, built
the spare lane and the spare top byte for byte as S1 (``runs/release_1_2.rst``).

First attempt
-------------

The first build tied only the pins that the cell library marks as signal
pins. The flops' clock pins are of the clock type, so all 80 were left
open. Sign-off's structure check failed on them as undriven
(``spare_lane_g00_dff0.CLK`` and 31 more in the lane, 48 in the top), and so
did the spare check, the scan flush and flat timing. ``tie.tcl`` now ties
clock pins too, and S1 is the build after that fix.

Stage report
------------

The lane::

    spares: 16 grid points at a pitch of 214.44 by 347.76 um
    place: 352 spare cells in 16 groups, 7 of them spread over more rows
    tie: 80 tie nets in 16 groups
    route: 0 routing markers left
    route: 0 nets over the antenna ratio before pass 1
    final: 16 groups, 352 cells added, 0 removed, 0 resized, 80 nets routed
    rerouted: 80 nets added, 0 removed, 124 start nets with other wires

The top::

    spares: 24 grid points at a pitch of 340 by 340 um
    place: 528 spare cells in 24 groups, 5 of them spread over more rows
    tie: 120 tie nets in 24 groups
    route: 0 routing markers left
    route: 0 nets over the antenna ratio before pass 1
    final: 24 groups, 528 cells added, 0 removed, 0 resized, 120 nets routed
    rerouted: 120 nets added, 0 removed, 75 start nets with other wires

Cells added by master, per group and in all:

========================  =========  ====  ===
Master                    Per group  Lane  Top
========================  =========  ====  ===
``sg13g2_sdfrbpq_1``      2          32    48
``sg13g2_nand2_1`` and    1 each     16    24
seven more gates
``sg13g2_inv_2``          2          32    48
``sg13g2_buf_4``          1          16    24
``sg13g2_dlygate4sd3_1``  2          32    48
``sg13g2_antennanp``      2          32    48
``sg13g2_tielo``          4          64    96
``sg13g2_tiehi``          1          16    24
========================  =========  ====  ===

The stage counts rerouted nets in two ways, as sign-off does. "Nets routed"
counts the tie nets that the stage made and routed. ``rerouted.py`` compares
the DEFs and counts, beside those, the start nets whose wires the router
moved when the new cells' pins took their tracks. Sign-off's
``nets_rerouted`` is the sum of both (lane 80 + 124 = 204).

Groups in the dense part of a level could not find two rows with a free
span of 44.16 um within 30 um of their point and were placed cell by cell.
Their cells lie up to this far from the point:

=====  ===========================================================
Level  Groups spread over more rows, farthest cell from the point
=====  ===========================================================
lane   g01 31.6 um, g03 36.4, g05 103.4, g07 64.8, g09 158.9,
       g11 100.7, g13 34.2
top    g03 61.7 um, g04 49.2, g05 13.4, g09 49.5, g13 102.0
=====  ===========================================================

All seven in the lane are in the upper half of the logic band, where the
logic fills 65 to 95% of the rows. The lower row of lane groups stands where
the band is nearly empty.

Lane views
----------

The abstract of the spare lane equals L19's byte for byte. The timing views
were compared with L19's arc by arc (``make eco2-liberty``): of 530 arcs,
29 moved by more than 1 ps at the slow corner, 25 at the typical and 13 at
the fast, by 14.0 ps at most (``il_data[41]`` setup and hold at the slow
corner). ``make eco2-arc-causes`` timed each moved arc's worst path in both
lanes on the views' own parasitics. Every moved arc at each corner has a
changed net on its path, for example::

    il_data[41] setup_rising: 14.0 ps in the view, path arrival 9.6337 -> 9.6450, +11.2 ps
      data: coupling: net net81 gained 2.23 fF (76.56 -> 78.80 fF), +3.94 fF next to spare_lane_g09_tielo0_net
    rd_data[13] rising_edge: 11.6 ps in the view, path arrival 3.4255 -> 3.4376, +12.1 ps
      data: coupling: net net227 gained 1.77 fF (30.46 -> 32.22 fF), +2.86 fF next to spare_lane_g09_tielo0_net
    scan_in[1] setup_rising: 6.1 ps in the view, +4.9 ps
      clock: net clknet_3_5_0_core_clk_regs rerouted, 121.75 -> 120.75 fF

The causes are coupling to new tie nets, mostly those of the spread group
g09, and start nets that the router moved. The full list is
``build/pds_lane_eco2/reports/eco2_liberty_causes.rpt``. The same timing of
the whole lane showed ``rd_data[30]`` 59.5 ps slower at the slow corner
(its port net gained 12.73 fF, mostly next to ``spare_lane_g09_tiehi_net``)
while its view arc moved only 1.3 ps.

That gap was traced after S1, and the comparison of S1's views was wrong.
An output arc of the view is a table over the total load on the pin, and
the view gives the lane's port net as the pin's capacitance: 127.9 fF in
L19's slow view and 140.6 fF in the spare lane's. OpenSTA adds that
capacitance to the load at the top (a session on L19's slow view alone,
with 20 fF on the port, timed the arc at 0.1479 pF and 3.89 ns). S1's
comparison compared the tables at equal index only, where the pin's own
capacitance is left out. At the views' 20 fF load the arc moves 56.5 ps
(rise) between the two views, against the 59.5 ps of the whole lane.
``compare_liberty.py`` of commit 0a00cdf now also compares each output arc
at equal external load, each view with its own pin capacitance, and lists
every pin whose capacitance moved by 1 fF or more. Run on S1's views, it
lists 29 arcs at the slow corner, 25 at the typical and 15 at the fast, and
two pins at each corner, ``rd_data[30]`` (127.9 to 140.6 fF at slow) and
``rd_data[23]`` (85.3 to 89.2 fF). The largest move is now ``rd_data[30]``:
79.8 ps at slow (its rise transition; 56.5 ps of delay), 46.0 ps at typical
and 26.0 ps at fast. ``rd_data[23]`` moves 24.4 ps at slow. Both port nets
gained their capacitance next to ``spare_lane_g09_tiehi_net``, the tie net
of the spread group g09, and ``make eco2-arc-causes`` names that net for
every moved arc and pin. The top's flat timing, which times every lane flat
with its own parasitics, passed on S1 (below).

Sign-off
--------

``signoff run signoff/pds_lane_eco2.toml`` (4 threads, without ``--record``)::

    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       8 of 8 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed, 1396 s
    PASS  mutants      2 of 2 items passed
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for pds_lane_eco2: run once with --record, and commit it
    SIGNOFF FAIL pds_lane_eco2 (not signed off): 30 passed; failed: record

Every check passed but ``record``, which needs the row that the release run
writes with ``--record``. Setup +0.339 ns and hold +0.101 ns, as L19, and no
mode or corner worse than L19's by more than 4 ps (``make
check-eco2-timing``). The ``[frozen]`` figures: ``cells_added`` 320,
``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0,
``nets_rerouted`` 204. Sign-off's ``cells_added`` leaves the 32 antenna
diodes out of the 352 spare cells. E4's count of 41 included its two
registers, so the 32 left out are the diodes. The goals now allow 320 in the
lane and 480 in the top. Power at the typical corner on the workload is
21.214 mW (L19 21.211 mW).

``make signoff`` then ran on the same build folder with 8 and 4 threads
(``flow/signoff.sh``, without ``--record``). Every flow step was up to date
and did nothing, the ECO and spare stages too, and the byte-for-byte check of
L19, T31 and E4 against ``runs/release_1_1.sha256`` passed. The five
sign-offs and the own checks of the three releases took 72 minutes, the
lanes' sign-offs side by side and then the three tops':

==================  =====================================================  ========
Step                Verdict                                                Time
==================  =====================================================  ========
signoff-lane        SIGNOFF PASS pds_lane, 30 passed                       24 min
signoff-lane-eco2   SIGNOFF FAIL pds_lane_eco2, 30 passed, failed: record  24 min
signoff-top         SIGNOFF OPEN pds_top, 30 passed, open: mutants         43 min
signoff-eco1        SIGNOFF OPEN pds_top_eco1, 31 passed, open: mutants    41 min
signoff-top-eco2    SIGNOFF FAIL pds_top_eco2, 29 passed, failed: levels,  40 min
                    record, open: mutants
==================  =====================================================  ========

At the spare top every check passed but three. ``record`` lacks the row
that ``--record`` writes. ``levels`` fails because the spare lane's report
says FAIL, on its own ``record`` alone. ``mutants`` is open as for release
1.1, 25 of 30 caught and 20 of 20 in control logic, with the same five
survivors (pending row ``pds_top_eco2:mutants:all``). The kit's DRC deck
passed in 2,430 s and LVS in 782 s, with the spare lane's GDS inside. The
``[frozen]`` figures: ``cells_added`` 480 (528 less 48 diodes),
``cells_removed`` 0, ``cells_resized`` 0, ``cells_moved`` 0,
``nets_rerouted`` 195 (120 + 75).

Timing against release 1.1 in the same run (``make check-eco2-timing``):

==================  ==================  ==================  ==================  ==================
Mode and corner     L19 setup / hold    spare lane          E4 setup / hold     spare top
==================  ==================  ==================  ==================  ==================
func slow           +0.339 / +0.378     +0.339 / +0.377     +0.416 / +0.277     +0.413 / +0.275
func typ            +1.183 / +0.200     +1.183 / +0.200     +1.997 / +0.177     +1.995 / +0.177
func fast           +1.654 / +0.101     +1.654 / +0.101     +2.729 / +0.092     +2.729 / +0.092
scan slow           +17.862 / +0.378    +17.858 / +0.377    +8.916 / +0.277     +8.916 / +0.275
scan typ            +18.589 / +0.200    +18.586 / +0.200    +9.186 / +0.191     +9.186 / +0.191
scan fast           +19.007 / +0.101    +19.006 / +0.101    +9.386 / +0.101     +9.386 / +0.107
==================  ==================  ==================  ==================  ==================

No mode or corner loses more than 4 ps. The check fails a copy of the lane
report with 21 ps less hold (``make check-eco2-timing-cases``).

Own checks
----------

On the spare lane and top (``make own-checks-eco2``):

=============================  ====================================================
Check                          S1
=============================  ====================================================
Spares (``check-spares``)      PASS: lane 16 complete groups, 1.82%, largest distance
                               296.22 um (limit 300); top 24 groups, 1.96%,
                               1,425.60 um (limit 1,430)
Spare cases                    the check fails a lane without ``g00``'s ``nand2``
                               and one with ``g01``'s ``and2/A`` on a signal net,
                               and passes the lane
Scan flush                     PASS: lane 4 chains, 4,018 flops, 32 spare flops set
                               aside; top 20 chains, 18,084 flops, 176 set aside
                               (48 in the top, 32 in each lane)
Scan flush spare case          fails with ``spare_lane_g00_dff0`` on the design's
                               clock
Reset simulation               PASS, 4 checks
Flat timing                    PASS: func slow setup +0.226 ns, hold +0.242 ns;
                               func fast hold +0.092 ns; scan fast hold +0.106 ns
Flat timing spare case         fails in all four sessions with
                               ``spare_lane_g00_dff0/CLK`` open
Clock arrival                  FAIL, 0.848 ns against 0.3 ns (0.850 ns in 1.0
                               and 1.1), listed
Utilization                    PASS: placed lane 52.04%, with the spares 52.31%
Channels                       PASS, 60.48 um
TopMetal2 (TM2.bR)             PASS, 0 markers over 133 wide parts
Notch                          PASS
Clock slew                     NOT LIMITED, as in 1.1
IR, both levels added          PASS: VDD 0.439%, VSS 0.397%
Timing against release 1.1     PASS, see above
=============================  ====================================================

The own checks of releases 1.0 and 1.1 in the same run gave the same
results as in the release 1.1 run, with the scan flush and flat timing
setting aside no spare flop.

``make handoff`` for release 1.2 over the same build collected 51 files
(205.5 MB): the spare top's GDS, netlists, SPEF and SDC, the spare lane's
views and both spare maps (``spares/pds_lane_spares.tsv``, 352 cells, and
``spares/pds_top_spares.tsv``, 528 cells). The pin order and lane budget
tables matched the committed ones, and the notch check passed. It noted
that both spare levels' sign-offs ended FAIL, on their records.

Clean run P1
------------

A clean clone of f9786ac then ran ``make signoff THREADS=8`` (``SIDE_THREADS``
4, without ``--record``) on an empty build folder beside the locked limits,
as a rehearsal of the release 1.2 run. It rebuilt L19, T31 and E4 byte for
byte (``check-rebuilt`` passed against ``runs/release_1_1.sha256``), and its
spare lane and spare top came out byte for byte as S1's (``final.odb`` and
``final.gds`` of both). It took 121 minutes in all:

==================  ===============================================  ========
Step                Outcome                                          Time
==================  ===============================================  ========
lane                L19                                              23 min
eco2-lane           beside the top's flow                            6 min
signoff-lane        SIGNOFF PASS pds_lane, 30 passed                 18 min
signoff-lane-eco2   SIGNOFF FAIL on record alone, 30 passed          19 min
top                 T31                                              52 min
eco1                E4                                               6 min
eco2-top            spare top                                        3 min
signoff-top         SIGNOFF OPEN pds_top, 30 passed                  33 min
signoff-eco1        SIGNOFF OPEN pds_top_eco1, 31 passed             34 min
signoff-top-eco2    SIGNOFF FAIL on levels and record, open:         30 min
                    mutants; 29 passed; DRC 1,809 s, LVS 544 s
own checks          every one passes in each release but clock       3 min
                    arrival (0.850, 0.850 and 0.848 ns)
==================  ===============================================  ========

Only the missing records, which ``--record`` writes, stand between this run
and the release run's expected verdicts.

What is left
------------

The release 1.2 run from a clean checkout, with ``--record``, the
``--release`` runs of both spare levels and ``make handoff`` for release
1.2. Until the records are written, both spare levels end SIGNOFF FAIL on
``record``, and the top on ``levels`` through the lane's. The release run
differs from P1 only by ``--record`` and by being made at the release
commit.
