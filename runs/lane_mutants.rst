Lane mutants and the design bench
=================================

The lane's mutant check draws 30 mutants over all modules and 20 in control
logic, and at a release only the design's own bench counts, against a bar of
26 of 30 and 14 of 20. The lane had the top-level testbench as its design
bench (with the lane at ``dut.u_lane0``) and the lane testbench as an extra
bench. With the top-level testbench alone the lane caught 24 of 30, under
the bar.

The lane testbench was first brought to the amended Line control rule and
made to check every output in every cycle where the interface specification
fixes it (see the lane testbench section of the testbench guide). Each
configuration was then measured with ``signoff run signoff/pds_lane.toml
--only mutants`` at 4 threads, in a copy of the work tree of its own:

- A, the top-level testbench as the design bench and the lane testbench as
  the extra bench.
- B, the lane testbench as the design bench and the top-level testbench,
  with its twelve runs, as the extra bench.

Results
-------

The draw is the same in every run (mutants 0 and 10 set aside and redrawn,
104 proved equivalent).

==================  ============  =============  ============  =============
Configuration       All, alone    All, both      Control,      Control, both
                                  benches        alone         benches
==================  ============  =============  ============  =============
A, old lane bench   24 of 30      27 of 30       19 of 20      19 of 20
B, old lane bench   24 of 30      27 of 30       16 of 20      19 of 20
A, new lane bench   24 of 30      27 of 30       19 of 20      20 of 20
B, new lane bench   27 of 30      27 of 30       20 of 20      20 of 20
==================  ============  =============  ============  =============

B with the new lane testbench gives the most catches by the design bench
alone, so the lane testbench is now the lane's design bench. Sign-off
printed::

   note: all: 90.0% by the design's own bench alone, which is what binds at a release
   note: control: 100.0% by the design's own bench alone, which is what binds at a release

The old lane testbench missed six mutants that the top-level testbench
caught, because it let underruns pass, applied every reset with the clock
running and never wrote offsets during a pass. It also missed mutant 90,
which no bench caught. The new one catches all seven:

======  ===============================================  ========================================
Mutant  Change                                           First error in the lane testbench
======  ===============================================  ========================================
5       ``u_resample.underrun_v_q`` never reset          ``st_underrun`` 1 in cycle 1 with no line
                                                         running, in a run with ``+capture=1``
26      ``~run_index_q`` stuck at 1                      ``st_underrun`` in column index 63
31      bit 2 of ``held_q[line][word_after[0]]``         ``st_underrun`` in column index 127
        stuck at 0
90      slot select stuck at 1 in the logic of           ``st_staged[0]`` fell for line 61 at a
        ``slot_past_q``                                  change of ``ln_next``
99      ``start_q`` inverted in the logic of             wrong ``dw_code`` in column 639 after an
        ``run_dx_q``                                     offset write inside that line
100     bit 1 of the ``held_q`` update stuck at 0        ``st_underrun`` in column index 31
102     ``offset_hit_q`` stuck at 0                      ``st_staged[0]`` set for line 54 with no
                                                         read since the offset write
======  ===============================================  ========================================

Survivors
---------

Three mutants survive both benches in every configuration, and no test that
the specification allows can reach them:

- 3 and 18, ``u_stage.g_running_line[1].g_running_class[0].odd_q`` and
  ``u_stage.g_running_line[0].g_running_class[0].odd_q`` never reset. An
  odd running word is read only in a column whose word ``held_q`` marks as
  written since the line started, and ``held_q`` is reset. In any other
  column the lane flags an underrun and drives ``dw_code`` to 0, so the
  value that the register keeps through a reset never reaches an output.
- 13, ``u_banks.rd_dx`` never reset. The register loads the reset pipeline's
  value at the first clock edge after the reset, before ``rd_valid`` can
  rise, and the specification fixes no value of ``rd_dx`` while ``rd_valid``
  is 0.

Line control rule
-----------------

Each of the eight runs of the lane testbench makes 52 to 66 starts exactly
256 cycles after the one before, 7 to 16 of them onto a line of another pass
or with other offsets, and 42 to 52 configuration writes during lines. The
lane RTL passes every run, with ``dw_valid`` 1 and the columns correct across
every join. As a check of the check, a copy of the RTL in which the
resampler takes ``line_fy`` one stage early failed each of four runs at the
last columns of a line followed by one with another ``fy``.

After the RTL change
--------------------

The change to predicted line triggers (merged at 298069f) leaves the lane's
RTL as it was and changes only the top's. The lane testbench gives the same
eight results, and the draw is the same mutant for mutant. The top-level
testbench of this branch, with its case files, fails all twelve runs on the
new top, for example::

   ERROR at 6060.5 cycles: pass 0 line 0 of stripe 1 (slot 516) did not start within 12 cycles

so sign-off refuses the mutant check while it stands as the extra bench. The
figures below were therefore measured in copies of the work tree, one with
the extra bench taken out and two with the top-level testbench, cases and
run list of the branch that rewrites them for the new triggers (at c1f7587):

===============================  ============  ==========  ============  =============
Configuration                    All, alone    All, both   Control,      Control, both
                                                           alone
===============================  ============  ==========  ============  =============
B, lane testbench alone          27 of 30      not run     20 of 20      not run
B, with the rewritten top bench  27 of 30      27 of 30    20 of 20      20 of 20
A, with the rewritten top bench  24 of 30      27 of 30    19 of 20      20 of 20
===============================  ============  ==========  ============  =============

The survivors are the same three lost resets. The choice of B stands.

Other checks
------------

With B, coverage reached 100% of the lane's lines and branches by the design
bench alone. Gate simulation of the lane testbench passed all 32 runs (8 runs
from three random starts and from all ones) on a synthesized netlist. The
final netlist was not built, so gate simulation on it is unchecked. With the
lane testbench as the design bench, the lane's power activity no longer comes
from the top-level workload, and the power and IR drop checks were not rerun.
The lane testbench prints no figures, so the lane's ``bench_`` figures in the
sign-off record are no longer measured.
