Release 1.5 run
===============

Release 1.5 is built from commit 0bcbfbf. The run below was made in one
clean clone of that commit, beside the locked limits, with ``build``
pointing at an empty folder, on a 15-core machine. Nothing was built beside
it in the clone. Beside it on the same machine ran, in the working build,
the sign-off, own checks and hand-off of trial run R5 and one CI run, so its
times are longer than an idle machine's; the flows' results do not depend on
them, since every thread count is pinned.

A first clone, of de4639f, was stopped six minutes in, during the lane's
global route: its tree's route marker cases stood in a folder of
``tests/cases``, which the hash of the ECO copies' originals cannot read, so
``make r15-src`` would have stopped. Commit 0bcbfbf made them flat files and
the run started again from an empty folder.

How the run was made
--------------------

A driver script ran, one after another in the clone:

#. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, from 12:28.
   The flows ran at 8 threads and the sign-offs and own checks beside them
   at 4 (``flow/signoff.sh``), but for the sign-off of the 1.5 top at 8.
#. ``signoff run signoff/pds_top_r15.toml --release --out
   build/signoff/pds_top_r15_release -j 8``, started by hand at 15:33
   beside the own checks (the driver was stopped before its own call).
#. After ``make signoff`` ended (189 minutes in all), the clone was moved to
   commit 0671b80, which adds the flat timing filter for the asynchronous
   AXI reset input and the hand-off documents measured on R5, and ran
   ``make flat-timing`` with release 1.5's own-check settings and ``make
   handoff THREADS=8`` over the same build.

The steps of ``make signoff`` took these times:

=====================  ======================  =======
Step                   Starts after            Minutes
=====================  ======================  =======
lane                   start                   21
signoff-lane           lane                    19
eco2-lane              lane                    5
rebuilt                eco2-lane               0
signoff-lane-eco2      eco2-lane               18
r15-top                eco2-lane               101
signoff-top-r15        r15-top                 37
own-checks-r15         every step above        about 25
=====================  ======================  =======

Lanes rebuilt
-------------

``make check-rebuilt-lanes`` passed: L19's ``final.odb`` and ``final.gds``
and the spare lane's database, GDS, abstract and three timing views equal
the digests of the release 1.1 and 1.2 runs, and ``make
check-rebuilt-cases`` saw the check fail on a list with one digest changed.
Both lanes' sign-offs::

    SIGNOFF PASS pds_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS pds_lane_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

The 1.5 top
-----------

The 1.5 top came out byte for byte as in trial run R5: ``final.odb``,
``final.gds``, ``final.def`` and ``final.v`` have R5's SHA-256 digests
(``runs/release_1_5.sha256``, written by ``sha256sum`` in the run's build
folder), and so does ``7_route.odb``. The route stage's own session again
reported one marker, and ``route_check.tcl``'s new session found 0::

    route: 1 markers left in this session, for route_check.tcl to judge
    route_check: 0 routing markers in a new session

Its sign-off::

    SIGNOFF OPEN pds_top_r15 (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

The ``record`` check renews ``runs/signoff.csv`` in a run with
``--record``, so it is not judged there; the rows of ``pds_lane``,
``pds_lane_eco2`` and ``pds_top_r15`` that the run wrote are committed.

Own checks
----------

``make signoff`` ended ``make: signoff failed: own-checks-r15``, with three
own checks failed: ``flat-timing``, ``check-clock-arrival`` and
``check-antenna-strict``. The flat timing check of 0bcbfbf stopped on
``axi_aresetn`` and the first stage of its synchronizer, which
release 1.5's constraints leave without an input delay; at 0671b80, with
``FLAT_ASYNC_INPUTS`` and ``FLAT_ASYNC_STAGES``, it passed on the release
build: func slow setup +0.089 ns, hold +0.186 ns, func fast hold +0.096 ns.
The clock arrival window is 0.641 ns against 0.3 ns, and the stricter
antenna deck finds 15 nets over 200 (10 over 220, the largest 322.8); both
are not met. Every other own check passed.

Release verdict and hand-off
----------------------------

::

    SIGNOFF FAIL pds_top_r15 (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

``make handoff`` at 0671b80 collected 53 files (223.4 MB) into
``build/handoff``; ``doc/pin_order.rst`` and ``doc/lane_budgets.rst``
matched the final databases, the guide's clock entry table matched the
hand-off's measurement, and the notch check passed.
