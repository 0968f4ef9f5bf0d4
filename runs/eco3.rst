Release 1.3 jumpers: trial run J1
=================================

J1 ran the jumper stage on release 1.2's top as the build folder held it
after trial run S1, which the release 1.2 run rebuilt byte for byte
(``runs/release_1_2.sha256`` passes on it). It ran at d391696, whose stage
scripts under ``flow/eco3`` and ``signoff/pds_top_eco3.toml`` are unchanged
since, with 8 threads for the router's search and 4 for each deck.

Earlier edits
-------------

Two earlier versions of the edit were tried in a scratch folder, and both
failed in the router's search:

- The first opened an incremental global route, made the edits in that
  session and then ran the detailed router. The global router took the
  edited nets as changed and routed them again, the detailed router rebuilt
  their wires from the new guides, and it stopped on a connectivity error on
  eight of them. The edits now run without a global route, and the router
  searches the edited database in a session of its own whose database is
  not kept.
- The second wrote each jumper's vias inside the net's path. The database
  read them correctly, but the detailed router took the Metal4 after the
  second via as Metal5 and reported 398 markers, 366 of them shorts with
  every Metal5 track that the run crossed. Each via and each Metal5 piece is
  now a path of its own, as the router writes its own vias, and the router
  then reported none.

J1
--

``make eco3`` took 2.3 minutes after the stricter check's list of release
1.2's top (5 minutes at 4 threads). ``make signoff-top-eco3`` took 27
minutes at 8 threads, 1,620 s of it in the kit's DRC deck.
``make own-checks-eco3`` followed at 8 threads in 25 minutes. Its path
comparison stopped at once there, because the variable holding the
session read the sign-off folder before the Makefile set it. It was fixed
at f7cefe7 and run again alone (``make check-eco3-paths
check-eco3-paths-cases``), and passed.

=====================================  ========================================
Item                                   Result
=====================================  ========================================
Nets named by the stricter check       19, each found in the database
Nets with a top Metal4 run             17; ``rd_data[174]`` and
                                       ``rd_data[396]`` have none
Jumpers                                17, stubs of 0.84 to 4.20 um
Router's markers                       0, and its DEF has the same shapes
Cells added, removed, moved, resized   0, 0, 0, 0 of 206,551
Nets with other wires than release     17, the edited ones
1.2's
Netlist                                ``final.v`` equal to release 1.2's
Stage timing, every mode and corner    equal to release 1.2's to 1 ps
GDS against release 1.2                only Metal4, Via4 and Metal5 differ,
                                       inside the 17 windows
                                       (``make check-eco3-layers``, 8 s)
Stricter deck, repaired nets           every one under 200, largest 171.9
                                       (``net5918``)
Stricter deck, whole top               fails on the 2 nets without a run,
                                       215.9 and 213.4
=====================================  ========================================

Sign-off of ``pds_top_eco3`` passed 29 checks, among them DRC, LVS,
routing, antenna, equivalence and the ``[frozen]`` table (every held layer
and the base layers unchanged, ``nets_rerouted`` 17, every cell count 0).
It failed on ``levels`` and ``record`` alone, as S1 did: the spare lane's
report in this build folder is S1's, which failed on its own missing
record, and ``runs/signoff.csv`` has no row for ``pds_top_eco3`` until a
run with ``--record``. The mutants stay open as in release 1.2. Setup and
hold read +0.413 and +0.092 ns, as release 1.2's, and power 101.698 mW, 1 nW
under release 1.2's.

The per-net ratios before and after are in ``doc/plan.rst`` (Release 1.3),
from ``make eco3-ratios``, which ran the deck on both tops and on the lane
alone side by side in 10 minutes at 2 threads each.

The own checks of release 1.2 gave the same results on the 1.3 top as on
release 1.2's: scan flush through all 20 chains, the reset simulation, flat
timing, utilization (52.31%), channels, TopMetal2 spacing, the notch, IR
drop (VDD 0.439%, VSS 0.397%) and the spare check pass, and clock arrival
fails at 0.848 ns against 0.3 ns. The clock slew check reads NOT LIMITED,
as before. The stricter antenna check fails on the two nets without a run.
The checks of release 1.3 pass:

=====================================  ========================================
Check                                  J1
=====================================  ========================================
``check-eco3-timing``                  every mode and corner within 1 ps of
                                       release 1.2 (0.000 ns at the shown
                                       digit)
``check-eco3-paths``                   204 paths through the 17 nets, largest
                                       loss 1.5 ps (``net10300`` and
                                       ``net9298`` setup)
``check-eco3-layers``                  only Metal4, Via4 and Metal5 differ,
                                       inside the 17 windows, 34 vias added
``eco3-ratios``                        every repaired net under 200
=====================================  ========================================

Each check's cases fail as they must: a report 21 ps worse, paths that
lost 20 ps, a moved Metal2 shape, a Metal4 shape outside the windows, a
missing GDS and a short table line.
