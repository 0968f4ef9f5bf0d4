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
