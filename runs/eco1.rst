Release 1.1 ECO: runs E2 and E3
===============================

Both runs start from T31's final database, as a clean ``make signoff`` of
release 1.0 rebuilds it, with L19's views. The patched synthesis gives 11,736
cells against the release's 11,664. ``flow/eco1/cone.py`` finds two new
registers (``u_axi_slave.write_error`` and ``u_axi_slave.read_error``) and two
changed outputs (``axi_bresp[1]`` and ``axi_rresp[1]``), and 41 gates in
their cones, cut at 14 nets: the twelve address bits, ``write_strobe`` and
``read_pending``. Eight of the gates are ABC buffers and are dropped, so 33
are copied.

E2: nets left unrouted
----------------------

E2 placed the cones and the two port buffers in a session of their own and
routed them in the next one, which connected each changed net's pins again
after ``global_route -start_incremental``. The router reported no marker
and no antenna, and the flow's timing read the two new outputs short of hold
by up to 0.78 ns in the functional mode, so six delay cells went in. Sign-off
then failed routing, parasitics and LVS on the same 41 nets::

    fail opens: 41 of 26934 signal nets open: eco1_net_0 (eco1_cell_1/B on
    Metal1 at 51.333 1196.165 um does not reach eco1_cell_0/Y), ...

Every net that the patch had made, and every net of the delay cells, had no
wire in the DEF. The incremental router routes only the nets that change
while its session is open, and reconnected pins on a net made in an earlier
session did not count as a change. Making the nets again in the routing
session stopped OpenROAD with ``[CRITICAL ORD-2008] unknown master term
type``. The fix was to open the incremental route before the edits, in the
session that makes them, as the release's own ECO stage does:
``flow/eco1/route.tcl`` now holds two procedures that ``patch.tcl`` and
``hold.tcl`` call around their edits. E2's sign-off also passed equivalence,
structure, crossings, placement, frozen, electrical, slack, clocks and IR
before it was stopped.

E3
--

E3 ran the changed scripts from the release database (6 threads):

=====================================  ==========================
Step                                   Result
=====================================  ==========================
Patch and route                        37 cells, 2 tie cells out,
                                       54 nets, 0 markers,
                                       0 antenna nets
Clock leaf                             ``clknet_4_2__leaf_net182_regs``,
                                       6 sinks before, 8 after
Scan chain                             in front of
                                       ``u_axi_slave.address[2]``
Hold, round 1                          2 x ``dlygate4sd3_1`` in front of
                                       each new output's buffer
Hold, round 2                          nothing short of 0.09 ns
Cells added, removed, resized          41, 2, 0
Nets routed again                      58
=====================================  ==========================

The new outputs needed 0.430 and 0.424 ns more hold at the fast corner in
the functional mode, where the AXI outputs are timed against the forwarded
``axi_aclk``, and ended at +0.137 and +0.146 ns in the flow's timing of the
final database.

Sign-off of E3 (``signoff run signoff/pds_top_eco1.toml``, 8 threads, beside
another flow run) passed 30 checks, DRC among them (kit deck clean,
2,776 s), with the mutants open as in release 1.0 and ``record`` failing for
want of a row in ``runs/signoff.csv``, which only a run with ``--record``
writes::

    PASS  frozen       7 of 7 items passed, 190 s
            note: placement: frozen.except allows 2 changes
            note: clock_tree: frozen.except allows 2 changes
    PASS  lvs          10 of 10 items passed, 743 s
    PASS  drc          3 of 3 items passed, 2776 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF FAIL pds_top_eco1 (not signed off): 30 passed; failed: record;
    open: mutants; not applicable: rebuilt, faults

Its ``[frozen]`` figures: 41 cells added, 2 removed, 0 resized, 0 moved,
71 nets routed again (sign-off counts every net whose wires changed; the
flow's report counts the 58 it routed). Sign-off's timing against T31's, by
``tests/eco1/timing_against_release.py``:

==================  ==================  ==================
Mode and corner     T31 setup / hold    E3 setup / hold
==================  ==================  ==================
func slow           +0.416 / +0.277     +0.416 / +0.277
func typ            +1.997 / +0.175     +1.997 / +0.177
func fast           +2.729 / +0.091     +2.729 / +0.092
scan slow           +8.916 / +0.277     +8.916 / +0.277
scan typ            +9.186 / +0.191     +9.186 / +0.191
scan fast           +9.386 / +0.101     +9.386 / +0.101
==================  ==================  ==================

On E3's netlist, with L19's, the scan flush passed through all 20 chains
(18,084 flops; chain 16 has 505, two more than in T31) and the reset
simulation passed its four checks.
