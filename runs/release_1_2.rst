Release 1.2 run
===============

Release 1.2 is built from commit 0a00cdf. The run below was made in one
clean clone of that commit from start to end, beside the locked limits, with
``build`` pointing at an empty folder, on a 15-core machine. Nothing was
fast-forwarded during the run and nothing was built beside it in the clone.

How the run was made
--------------------

A driver script ran, one after another in the clone:

#. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, 17:25 to 19:12 (107
   minutes). The flows ran at 8 threads and the sign-offs and own checks
   beside them at 4 (``flow/signoff.sh``), but for the spare top's sign-off
   at 8.
#. ``signoff run signoff/pds_lane_eco2.toml --release --out
   build/signoff/pds_lane_eco2_release -j 4`` and ``signoff run
   signoff/pds_top_eco2.toml --release --out
   build/signoff/pds_top_eco2_release -j 8``, side by side, 19:12 to 19:22.
#. ``make handoff THREADS=8``, 19:22 to 19:23.

A first clone of commit 0f3bb9c had started the same run four minutes
earlier. It was stopped before its lane flow ended, because a look at run
S1's views found that the comparison of the timing views left out the
output pins' capacitance (design review row R32). Commit 0a00cdf changes
only ``compare_liberty.py``, ``arc_causes.py``, their make rules and one
test case against 0f3bb9c; the run was then started again from an empty
folder in a new clone.

Release 1.0 and 1.1 rebuilt
---------------------------

``make check-rebuilt`` passed: ``final.odb`` and ``final.gds`` of L19, T31
and E4 equal the release 1.1 run's digests (``runs/release_1_1.sha256``),
and ``make check-rebuilt-cases`` saw it fail on a list with one digest
changed. Their sign-off gave the verdicts of release 1.1::

    SIGNOFF PASS pds_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN pds_top (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
    SIGNOFF OPEN pds_top_eco1 (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record

The spare lane and the spare top came out byte for byte as in run S1 and
run P1 (``final.odb``, ``final.gds``, ``final.def`` of both, and the three
timing views of the lane, compared with ``cmp`` against S1's build).

The spare stage
---------------

The lane's report (``build/pds_lane_eco2/reports/eco2.rpt``)::

    groups: 16
    cells added: 352
      sg13g2_a21oi_1         16
      sg13g2_and2_1          16
      sg13g2_antennanp       32
      sg13g2_buf_4           16
      sg13g2_dlygate4sd3_1   32
      sg13g2_inv_2           32
      sg13g2_mux2_1          16
      sg13g2_nand2_1         16
      sg13g2_nor2_1          16
      sg13g2_o21ai_1         16
      sg13g2_or2_1           16
      sg13g2_sdfrbpq_1       32
      sg13g2_tiehi           16
      sg13g2_tielo           64
      sg13g2_xor2_1          16
    cells removed: 0
    cells resized: 0
    nets routed by the stage: 80
    nets added: 80
    nets removed: 0
    start nets with other wires: 124

The top's report has the same masters at 24 a group count (528 cells), 0
removed, 0 resized, 120 nets routed by the stage and added, and 75 start
nets with other wires. Both routes left 0 markers and 0 nets over the
antenna ratio. Nine of the lane's groups stand in two rows within 7 um of
their grid point, and seven are spread over more rows, up to 158.88 um from
it; in the top, 5 of 24 are spread, up to 102.02 um.

The stage's ``nets routed by the stage`` counts the tie nets that it made
and routed itself. ``start nets with other wires`` counts the nets of L19 or
E4 whose wires the incremental route moved. Sign-off's ``nets_rerouted``
counts every net whose wires differ from the start's: 204 in the lane (80
new and 124 moved) and 195 in the top (120 new and 75 moved).

The lane's abstract equals L19's byte for byte. ``make eco2-liberty``
compared the timing views with L19's arc by arc, each output arc also at
equal external load with each view's own pin capacitance::

    build/pds_lane_eco2/views/pds_lane_slow.lib: 530 arcs, 29 moved by more than 1 ps; 2 pins with capacitance moved by 1 fF or more
    build/pds_lane_eco2/views/pds_lane_typ.lib: 530 arcs, 25 moved by more than 1 ps; 2 pins with capacitance moved by 1 fF or more
    build/pds_lane_eco2/views/pds_lane_fast.lib: 530 arcs, 15 moved by more than 1 ps; 2 pins with capacitance moved by 1 fF or more

The largest moves at the slow corner::

    rd_data[30] from core_clk, rising_edge: 79.8 ps (tables 1.3 ps, pin 127.9 -> 140.6 fF)
    rd_data[23] from core_clk, rising_edge: 24.4 ps (tables 1.6 ps, pin 85.3 -> 89.2 fF)
    il_data[41] from core_clk, setup_rising: 14.0 ps
    rd_data[13] from core_clk, rising_edge: 11.6 ps

An arc's figure is the largest move of any of its tables; ``rd_data[30]``'s
79.8 ps is its rise transition, and its delay moves 56.5 ps at the views'
20 fF load. ``make eco2-arc-causes`` timed each moved arc's worst path in
both lanes and found a changed net on every one (29 of 29, 25 of 25, 15 of
15). Both pins whose capacitance moved gained it next to
``spare_lane_g09_tiehi_net``, the tie net of the spread group g09::

    pin rd_data[30] (output) 127.9 -> 140.6 fF in the view: coupling: net rd_data[30] gained 12.73 fF (127.89 -> 140.62 fF), +12.27 fF next to spare_lane_g09_tiehi_net (a spare stage net)
    pin rd_data[23] (output) 85.3 -> 89.2 fF in the view: coupling: net rd_data[23] gained 3.91 fF (85.31 -> 89.22 fF), +6.28 fF next to spare_lane_g09_tiehi_net (a spare stage net)

The spare top reads these views. Its own sign-off times the lanes flat, and
its setup and hold are below.

Sign-off of the spare levels
----------------------------

``make signoff`` ran both with ``--record``::

    PASS  frozen       8 of 8 items passed, 60 s
    PASS  drc          3 of 3 items passed, 882 s
    PASS  lvs          10 of 10 items passed, 263 s
    PASS  mutants      2 of 2 items passed, 1001 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS pds_lane_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

    PASS  frozen       8 of 8 items passed, 127 s
    PASS  lvs          10 of 10 items passed, 493 s
    OPEN  mutants      1 of 2 items passed, 638 s
    PASS  drc          3 of 3 items passed, 1627 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF OPEN pds_top_eco2 (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record

Every other check of both passed, listed in ``build/logs/signoff/``. The
mutants of the spare top are 25 of 30 (20 of 20 in control logic), the five
survivors of releases 1.0 and 1.1, under the pending row
``pds_top_eco2:mutants:all``.

The ``[frozen]`` figures and goals:

===================  =======  ============  =======  ============
Figure               Lane     Lane goal     Top      Top goal
===================  =======  ============  =======  ============
``cells_added``      320      at most 320   480      at most 480
``cells_removed``    0        at most 0     0        at most 0
``cells_resized``    0        at most 0     0        at most 0
``cells_moved``      0        at most 0     0        at most 0
``nets_rerouted``    204                    195
===================  =======  ============  =======  ============

Sign-off counts the spare cells without the antenna diodes (320 and 480 of
352 and 528). The frozen ports, netlist, pins, pin order, outline, placement
and clock tree were unchanged, with only ``spare_*`` excepted.

The release runs::

    SIGNOFF PASS pds_lane_eco2: 31 passed; not applicable: rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 442 s
    PASS  lvs          10 of 10 items passed, 469 s
    FAIL  mutants      1 of 2 items passed, 594 s
    SIGNOFF FAIL pds_top_eco2 (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, faults

Timing against release 1.1
--------------------------

``make check-eco2-timing`` compares each spare level's sign-off report with
its start's report of the same run (L19 and E4), in every mode and corner,
within 10 ps, and passed for both. ``make check-eco2-timing-cases`` saw it
fail on a worse report. Setup / hold WNS in ns:

==================  ===================  ===================  ===================  ===================
Mode and corner     L19                  spare lane           E4                   spare top
==================  ===================  ===================  ===================  ===================
func slow           +0.339 / +0.378      +0.339 / +0.377      +0.416 / +0.277      +0.413 / +0.275
func typ            +1.183 / +0.200      +1.183 / +0.200      +1.997 / +0.177      +1.995 / +0.177
func fast           +1.654 / +0.101      +1.654 / +0.101      +2.729 / +0.092      +2.729 / +0.092
scan slow           +17.862 / +0.378     +17.858 / +0.377     +8.916 / +0.277      +8.916 / +0.275
scan typ            +18.589 / +0.200     +18.586 / +0.200     +9.186 / +0.191      +9.186 / +0.191
scan fast           +19.007 / +0.101     +19.006 / +0.101     +9.386 / +0.101      +9.386 / +0.107
==================  ===================  ===================  ===================  ===================

The largest loss is 4 ps in the lane (scan slow setup) and 3 ps in the top
(func slow and typ setup).

Own checks
----------

``make own-checks-eco2`` on the spare lane and the spare top::

    flush: 32 spare flops set aside, their clock held by a tie cell: 32 in pds_lane
    flush: PASS, pds_lane: 4 chains, 4018 scan flops flushed
    flush: 176 spare flops set aside, their clock held by a tie cell: 48 in pds_top, 32 in u_lane0, 32 in u_lane1, 32 in u_lane2, 32 in u_lane3
    flush: PASS, pds_top: 20 chains, 18084 scan flops flushed
    reset_sim: PASS, 4 checks
    flat: func  slow    0.226      0.000      0.242     0.000     33
    flat: func  fast    2.597      0.000      0.092     0.000     33
    flat: scan  slow    8.916      0.000      0.242     0.000     31
    flat: scan  fast    9.386      0.000      0.105     0.000     30
    flat: PASS
    clock-arrival: FAIL slow corner window 0.848 ns is over 0.3 ns
    check-utilization: placed lane 52.04%
    check-utilization: 352 spare cells of 5109 um2, placed lane with spares 52.31%
    check-utilization: PASS, 52.31% (target 52.0%, held to 51.5 to 52.5%)
    check-channels: PASS, widest plain channel 60.48 um (limit 90 um)
    check-tm2: PASS, 0 TM2.bR markers over 133 wide parts (rule 5 um beside lines over 5 um wide)
    check-notch: PASS, the boundary is the L and no shape reaches into the notch
    check-clock-slew: NOT LIMITED, no SDC of either level sets set_max_transition -clock_path
    check-ir: PASS, VDD 0.439%, VSS 0.397% (limit 3% per rail)
    check-spares: PASS, lane: 16 complete groups, share 1.82%, largest reach 296.22 um (limit 300 um)
    check-spares: PASS, top: 24 complete groups, share 1.96%, largest reach 1425.60 um (limit 1430 um)
    timing: PASS, no mode or corner loses more than 0.010 ns

The cases ran in the same step and each failed its bad input: the spare
check on a lane with one group's cell removed and on one with a spare input
on a signal net, the scan flush and flat timing on a spare-named flop whose
clock is not tied. Release 1.0's and 1.1's own checks gave their earlier
figures (clock arrival 0.850 ns in both). ``make signoff`` ended on the
clock arrival window alone, in each release::

    make: signoff failed: own-checks-eco1 own-checks-eco2 own-checks

The stricter antenna check (``make check-antenna-strict``, design review row
R33) came after commit 0a00cdf and is not part of this run. It was run
afterwards at commit ea2e94b on this run's spare top, and on T31 and E4 of
the build of run S1, which are byte for byte this run's: each has the same
19 nets over the ratio of 200 (11 over 220, the largest 320.8), and the
spare lane alone passes it (below, "After the run").

Power
-----

At the typical corner with the workload's activity (sign-off's ``power``):

===============  ==========  ==========
Part (mW)        Lane        Top
===============  ==========  ==========
``power_mw``     21.214      101.698
internal         15.481      11.653
switching        5.723       5.184
leakage          0.009       0.007
clock            6.517       8.490
macros           0.186       84.854
===============  ==========  ==========

The top counts each lane as a macro with the 21.21 mW of the lane's own
workload run, so 84.854 mW of the top's figure are the four lanes and the
rest, 16.84 mW, is the top's own logic and clock. The lane's macros are its
four SRAMs. Release 1.1's figures from the same run were 21.211 mW (L19)
and 101.687 mW (E4): the spares add 2.4 uW to the lane and 11.7 uW to the
top, 9.6 uW of it in the four spare lanes.

Hand-off
--------

``make handoff`` (38 s) collected release 1.2: 51 files, 205.5 MB, with the
spare top's GDS, netlists, SPEF and SDC, the spare lane's views and both
spare maps. The tables matched the databases and the notch check passed::

    handoff: doc/pin_order.rst and doc/lane_budgets.rst match the final databases
    handoff: notch check passed
    handoff: wrote build/handoff/MANIFEST.tsv, 51 files, 205.5 MB

``runs/signoff.csv`` gained the rows of ``pds_lane_eco2`` and
``pds_top_eco2``. The rows of releases 1.0 and 1.1 came out unchanged.

Times
-----

=========================================  ===========
Step                                       Time
=========================================  ===========
``make signoff``                           107 min
release runs, side by side                 10 min
``make handoff``                           38 s
in all                                     118 min
=========================================  ===========

After the run
-------------

At commit ea2e94b, ``make check-antenna-strict THREADS=4`` read this run's
spare top (``TM2_GDS``, ``CHANNELS_ODB`` and ``SLEW_LANE_ODB`` pointed at its
build, the output in a folder of its own), and ``make
check-antenna-strict-lane`` this run's spare lane, side by side, each in
about ten minutes::

    check-antenna-strict: FAIL, 19 nets over the cumulative metal ratio of 200 (11 over 220), largest 320.8; listed in .../top/over.tsv
    check-antenna-strict: PASS, no net over the cumulative metal ratio of 200

The same check on T31 and E4 in run S1's build, which are byte for byte this
run's, named the same 19 cells. Every one of the 19 nets breaks the ratio
first at Metal4; no net breaks it at Metal1 to Metal3. The named cells
(``named.tsv``), largest ratios first, with the driving lane pin of each
top buffer added in parentheses from the database::

    320.8  wire13858          sg13g2_buf_2          A=rd_data\[27\]   (u_lane0 rd_data[27])
    286.6  u_lane3/hold11451  sg13g2_dlygate4sd3_1  A=scan_in[3]
    269.0  wire13841          sg13g2_buf_4          A=rd_data\[147\]  (u_lane1 rd_data[19])
    264.0  u_lane3/hold11644  sg13g2_dlygate4sd3_1  A=cfg_addr[6]
    254.1  wire13902          sg13g2_buf_4          A=rd_data\[408\]  (u_lane3 rd_data[24])

Twelve of the 19 are top wire buffers on a lane output (``wire*``, put in by
the top's repair after the diodes at the gates that lanes drive, so the
diode stands beyond the buffer), and seven are the hold delay cell at a
lane input inside ``u_lane3`` and ``u_lane2``, where the lane has no diode.
Sign-off's ``antenna`` check and the kit's deck pass the same GDS. The
check stays in the own checks of every release and fails there, with design
review row R33 and the pending row ``antenna_strict``.

The hand-off of the run carries the integration guide of 0a00cdf, which
still calls the release run to be made and has no power figures. ``make
handoff THREADS=4`` at commit 542327d, over a copy of this run's build
(``cp -a``) in a clean clone, took 42 s and gathered the same 51 files
(205.5 MB): ``diff -r`` against the run's hand-off differs only in
``doc/integration.rst`` and the manifest's line for it. The spare maps and
the scaled SPEF files were written again in that copy, with the same
content.

