Run of record
=============

The run of record is one ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 3c91524, with ``build``
linked to an empty folder. It built both levels from RTL to GDS, the ECO stage included, ran the sign-off command on
the codec block and then on the chip, and ran the project's own target checks, the scan shift check and the
four-state check. It took 42 minutes (02:03 to 02:45 UTC on 2026-12-22) on 15 cores. The figures of the README, the integration notes and the target
checks' chip section come from this run alone. Its rows in ``runs/runs.csv`` are ``fmx_fec_record`` and
``fmx_chip_record``, and ``--record`` wrote its main figures to ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS fmx_fec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN fmx_chip (not signed off): 27 passed; open: routing, electrical, sdc; not applicable: frozen, rebuilt, faults, record
   6 passed, failed: none

The chip's open items are the 12 pad-load rows and the two ``tool:`` rows of ``signoff/pending``, each in every mode
or corner where it applies:

.. code-block:: text

   OPEN  electrical   25 of 37 items passed
           fail capacitance/tx/slow_1p08V_125C: 39 pins over; worst u_pad_gpio_0.g_drive16.u_cell/pad 1.029e+04 fF (at most 1e+04)
   OPEN  routing      5 of 6 items passed
           fail top_layer: 80 nets above Metal5: core_clk on TopMetal2 at 360.000 2455.000 um, fiber_clk on TopMetal2 at 1880.000 105.000 um ...
   OPEN  sdc          45 of 47 items passed
           fail output_delay/tx: fiber_data[0], fiber_data[10], fiber_data[11] and 21 more: [-5.81, -0.3103] ns against the pin edge at slow_1p08V_125C
           fail output_delay/rx: pix_data[0], pix_data[10], pix_data[11] and 24 more: [-6.004, 0.9965] ns ...; ret_data[0], ret_data[1]: [-5.864, -0.3641] ns

The stand-ins for the two ``tool:`` rows passed in the same run:

.. code-block:: text

   layers: 0 signal nets routed above Metal5                                  (build/fmx_chip/final.def)
   layers: 1 nets above Metal5, a failure is expected here                    (tests/cases/signal_layer_bad.def)
   pass output_setup/tx/slow_1p08V_125C: 0.195 ns (at least 0), u_core.u_wide_tx.fiber_data[0]$_DFF_PN0_/Q to fiber_data[0]
   pass output_hold/rx/fast_1p32V_m40C: 0.027376 ns (at least 0), u_core.u_vid_out.pix_data_o[1]$_DFF_PN0_/Q to pix_data[1]

Before and after
----------------

The last whole sign-off of the chip before this one was ``fmx_chip_signoff_3``, on the layout of commit 25f1980 with
the configuration of commit 94537b3 (``runs/fmx_chip_signoff.rst``). Since then the codec block's scan inputs are
gated with ``test_mode`` in ``fmx_core`` (commit 0a8d2d4), the flow has an ECO stage between route and final
(f5908d5), synthesis and layout read the standard-cell Liberty that sign-off reads, and the route stage's delay
chains are timed with the fast corner's capacitance (393cd28).

==========================================  ==========================  ==========================
Figure                                      ``fmx_chip_signoff_3``      Run of record
==========================================  ==========================  ==========================
Chip verdict                                SIGNOFF OPEN, 26 passed     SIGNOFF OPEN, 27 passed
Open rows                                   12 pad load, 2 ``tool:``,   12 pad load, 2 ``tool:``
                                            1 flat timing
Chip setup, worst                           +0.096 ns (tx, slow)        +0.195 ns (tx, slow)
Chip hold, worst                            +0.038 ns (tx, fast)        +0.027 ns (rx, fast)
Flat setup, tx, slow                        -0.047 ns                   +0.195 ns
Codec block setup and hold                  +1.497 ns, +0.121 ns        +1.834 ns, +0.144 ns
Synthesized cells, chip and block           24,142 and 12,400           24,144 and 12,464
Cell area of the chip                       573,802 um²                 574,261 um²
Wire length of the chip                     1,555,050 um                1,553,533 um
Hold cells, share of both levels            2.77%                       2.55%
IR drop, chip                               0.36%                       0.34%
Power, chip, typical                        231.0 mW                    231.6 mW
==========================================  ==========================  ==========================

The chip's setup gained 0.1 ns at ``fiber_data[0]``. The PDK's standard-cell Liberty, which the flow read before,
made the forwarded outputs' delay chains longer than sign-off needed (run ``fmx_chip_eco_trial_1``). The worst hold
fell by 0.011 ns to +0.027 ns on ``pix_data[1]`` in rx at the fast corner, where the chains aim only just past zero.

ECO stage
---------

The codec block needed no change. At the chip, the ECO stage added one buffer and routed two nets again:

.. code-block:: text

   eco: 3 changes in 1 sessions, 0 violations left
   eco: 140 items not repairable here, listed at the end

   Cells added
     fanout9375 sg13g2_buf_4 at 1277.76 880.74 um, nets net3779 net9376

The net of ``rebuffer3779``, which the route stage's setup repair had left with 9 loads against the fanout limit of 8,
was split. The 140 items that the stage leaves are the pad pins to their ports, whose board load is judged by
sign-off against the pads' own tables (the open pad-load rows).

First attempt
-------------

The first run of record, at commit 4dc1e13, built the same layout, byte for byte in its DEF, and passed every step
but the chip's sign-off, which failed one check:

.. code-block:: text

   FAIL  crossings    32 of 33 items passed, 99 s
           fail other/pix_data: pix_data, u_core.u_vid_out.pix_data_o, u_core.u_fec.scan_in: matches no crossing that an earlier entry has not taken

The configuration still listed the path from ``pix_data[15:12]`` into the codec block's scan inputs as a crossing in
the function modes. The gate on ``test_mode`` removed that path, so the entry was taken out (commit 3c91524), and the
run was made again from an empty folder.

Not run or not judged
---------------------

* ``signoff run --release`` is not part of ``make signoff``. It was run afterwards at both levels, and
  ``runs/release_1_0.rst`` gives its outcome.
* The mutants check passed at both levels with survivors, which it lists as notes: 4, 10, 15, 25 and 90 in the
  codec block and 3, 9, 17, 22, 97 and 99 in the chip. ``doc/units/verification_fec.rst`` and
  ``doc/units/verification_chip.rst`` give the reason why no legal input at the ports shows each of them.
* Sign-off's antenna check and the kit's own antenna deck count a driver that only a higher metal joins, so they
  can miss nets that cross the codec block's edge. A stricter copy of the kit's antenna deck, made at run time
  with protection diodes counted only where their area exceeds 0.16 um², was run by hand with KLayout on the chip's
  GDS of this layout (byte-equal in both attempts) and found no antenna violation. That run is not part of
  ``make signoff``.
* Sign-off's routing check judges the technology LEF's rules, and its DRC check runs the kit's decks with their
  extra rules. Nothing else was run on the GDS.
