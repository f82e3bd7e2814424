Codec partition, first whole sign-off
=====================================

The whole sign-off ran once on the routed and filled codec block
(``build/fmx_fec/final.def`` and ``final.gds``, second layout run), with eight jobs,
in 9 minutes. It passed 28 checks, DRC and LVS among them, and failed two:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 17 s
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   PASS  lvs          10 of 10 items passed, 284 s
   PASS  drc          3 of 3 items passed, 544 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for fmx_fec: run once with --record, and commit it
   SIGNOFF FAIL fmx_fec (not signed off): 28 passed; failed: structure, record; not applicable: frozen, rebuilt, levels, faults

``test_mode`` is a port that the interface of the block fixes, and no logic inside
reads it: the block has no synchronizer or reset bypass, and its clock gates take
``scan_en``. Whether the RTL uses it or sign-off lists it as allowed is for the
codec's RTL, so the item stands in ``signoff/pending``.

The record had no row yet. A run of the checks that give the main figures with
``--record`` wrote them to ``runs/signoff.csv``, with the same values as the whole
run, so the item will pass once that file is committed.

Figures
-------

====================================  =====================================================
Figure                                Value
====================================  =====================================================
Setup slack, slow / typical / fast    +1.757 / +3.313 / +3.847 ns
Hold slack, slow / typical / fast     +0.354 / +0.235 / +0.140 ns
Clock latency, slow                   1.216 ns (limit 3.5 ns)
Clock skew                            0.082 ns (limit 0.7 ns), port registers 0.044 ns
Clock slew at the registers           53 ps
Cell area, utilisation                225,265 um², 56.4% with the RAM
Cells placed                          14,350
Wire                                  618 mm, 108,159 vias, no router violation
Power at the workload                 18.0 mW, 6.4 mW of it in the RAM
Static IR drop                        0.03% (limit 1%), fed at the 14 TopMetal1 pins
Bench                                 85 cycles a codeword
====================================  =====================================================

The flow's own routed timing (+1.647 ns, +0.142 ns) was within 0.11 ns of sign-off
on setup and 2 ps on hold. Shift mode has over 20 ns of setup slack and the same
hold.

The GDS is now written without time stamps, so that the same layout always gives
the same file. On the rewritten file, whose shapes are unchanged, drc, lvs and
routing passed again.

Not checked
-----------

Density is not judged at this level, and Activ and GatPoly are not filled. The RAM
is a black box to DRC and LVS. The IR drop is fed at the block's own pins, so the
chip's grid above them is not counted. The chip has not yet been placed with these
views.

Whole run on the frozen RTL
===========================

After the port removal, the new fill and the views written one corner a session,
the whole sign-off ran again on the block's final layout (commit bfac033), with
eight jobs, in 10 minutes. Every check passed:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 63 s
   PASS  lvs          10 of 10 items passed, 388 s
   PASS  mutants      2 of 2 items passed, 419 s
   PASS  drc          3 of 3 items passed, 588 s
   SIGNOFF PASS fmx_fec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: setup_slack_ns=1.4969 hold_slack_ns=0.12094 power_mw=17.867 cell_area_um2=2.2492e+05

The run was made with ``--record``, and the figures equal those in
``runs/signoff.csv``. The project's own checks on this run (``make targets
LEVEL=fmx_fec``) passed: 58 items, each bad input failing as expected. The DRC
leaves the 256x32 SRAM as a black box and does not judge density at this level.
