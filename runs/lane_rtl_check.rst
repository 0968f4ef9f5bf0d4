Lane RTL comparison
===================

The sign-off run of L11 failed the lane's ``rtl`` check, which compares the
final netlist with the RTL register by register::

    FAIL  rtl          5 of 6 items passed, 771 s
      fail registers: 2950 of 4014 registers' next states differ from the RTL:
      u_reader.candidate_slot_q, u_banks.g_bank[0].capture_q[0], ...

Equivalence with the synthesized netlist passed, so the difference lay
between the RTL and synthesis. The check's ``points.txt`` listed registers
that exist only in the RTL (``u_reader.position_q`` bits 1, 3 and 5,
``u_stage.held_q`` bits 7 and 15, ``u_banks.track_valid_q``,
``u_reader.issued_last_q``) and named ``u_reader.candidate_slot_q`` as the
one register that differs. Every other register was unmatched.

Cause
-----

Yosys merges flip-flops whose inputs and resets are equal (``opt_merge``),
and the check pairs neither flop with the merged register:

- Each window slot's high position bit is the same function of the window
  base as another slot's low bit, with ``STAGE_LINES`` at 3.
- In ``held_q``, the valid bit and the word-number bit of each line's odd
  entry are both cleared on ``start`` and set by every odd word.
- The first stage of ``track_valid_q`` takes ``read_valid``, as the reader's
  ``issued_last_q`` does.

``candidate_slot_q`` depends on the position bits, so it was the first
register whose next state the check could not match.

Fix
---

The three RTL registers are listed under ``[[retimed]]`` in
``signoff/pds_lane.toml``, so that the logic they feed is compared by the
check's random runs. Each trial ran ``signoff run signoff/pds_lane.toml
--only rtl`` on the L11 netlist:

==================================================  ==========================
Registers listed                                    Result
==================================================  ==========================
none                                                2,950 differ, 771 s
``position_q``                                      2,938 differ
``position_q``, ``held_q``                          360 differ
``position_q``, ``held_q``, ``track_valid_q``       pass, 22 s
==================================================  ==========================

The full sign-off run L12 of the rebuilt lane passes ``rtl`` in 488 s, with
the note that the comparison holds ``scan_en`` and ``test_mode`` at 0.
