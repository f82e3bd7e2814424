Codec partition, placement to GDS
=================================

``fmx_fec`` went from its legal placement through the tree, global and detailed
routing, fill and metal fill to ``build/fmx_fec/final.gds``, and its views were
written from the routed database. Four new stages (``cts``, ``grt``, ``route``,
``final``) each save a database and a DEF and rerun only on changed inputs. Every
stage took seconds, metal fill about 45 s. The flow ran twice. The second run adds
a buffer at each port, which the first sign-off check asked for.

Figures
-------

Worst slack of function mode, in ns. Setup is the slow corner's, hold the worse
of the two corners. Estimates until ``route``, extracted wires from then on:

==============  ================  ================  ======================================
Stage           First run         Second run        What the stage did
==============  ================  ================  ======================================
``place``       +1.552 / -0.516   +1.632 / -0.516   legal placement; 127 port buffers in
                                                    the second run
``cts``         +1.760 / +0.101   +1.552 / +0.100   tree, repair at two corners
``grt``         +2.221 / +0.101   +2.219 / +0.101   global route, repair, antennas
``route``       +1.535 / +0.144   +1.647 / +0.142   detailed route, repair on extracted
                                                    wires, routing again
==============  ================  ================  ======================================

The RTL changed after the earlier placements (+2.031 ns in the last of them).

==================================  ====================================================
Figure (second run)                 Value
==================================  ====================================================
Die                                 773.76 x 778.68 um
Cells after synthesis               12,451
Standard-cell area                  225,265 um², 56.7% of the core with the RAM
Tree                                1 clock, 4 gates, latency 1.32 to 1.38 ns, skew
                                    59 ps (estimate, slow corner)
Hold buffers                        250, 2,210 um² (0.98% of the cell area)
Input diodes                        66
Global route                        no overflow, 23.5% of the held-back capacity used
Router violations                   0 after the last detailed route
Antenna violations                  0
Fill cells                          23,533
==================================  ====================================================

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2           39938         15352           38.44%             0 /  0 /  0
   Metal3           77377         25214           32.59%             0 /  0 /  0
   Total           356408         83595           23.45%             0 /  0 /  0
   timing: func slow worst setup slack 1.647 ns, total 0.000 ns, worst hold slack 0.337 ns
   timing: func fast worst setup slack 3.775 ns, total 0.000 ns, worst hold slack 0.142 ns

The global route had no overflow and met timing, so detailed routing followed. It
closed in three iterations.

Routed timing without wires
---------------------------

The first routed timing read hold at -0.094 ns (slow) and -0.028 ns (fast) at the
delay RAM's inputs, against +0.19 ns at global route. The router had warned that
the timer saw no wires: its ``extract_parasitics`` keeps the result to itself until
``write_spef`` and ``read_spef`` bring it to the timer. The routed design was thus
timed, and repaired once, with bare pins. With the SPEF read back, the same layout
read +0.220 ns (slow) and +0.099 ns (fast), within 0.03 ns of the global-route
estimate. The ``route`` stage and the timing reports now write and read the SPEF,
and the repair on extracted wires found three endpoints under the 0.1 ns margin.
Setup read about 0.6 ns worse extracted than estimated at global route.

Port buffers
------------

The first checks of sign-off on the routed block passed placement, grid, antenna,
routing, macros, clocks and slack (setup +1.571 ns, hold +0.144 ns), and failed
one electrical item:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 90 s
           fail port_buffers: 57 ports meet logic with no buffer or pad between: dec_enable, dec_in_first, ...

``place`` now puts a buffer on each port of a level without pads (``BUFFER_PORTS``),
which added 62 input and 65 output buffers. Electrical then passed, with setup at
+1.757 ns and hold at +0.140 ns by sign-off's own timing.

Metal fill
----------

The kit's fill script fills only inside a seal ring, which a block has not, so
``flow/fill.py`` fills in tiles of 200 um. Its first version placed each square
as a cell instance and then flattened them one by one into the top cell, which
took 17 minutes. Placing them in one holder cell, flattening that once and moving
its shapes took 45 s. A keep-out of 1 um left Metal2 at 21%, and 0.6 um with
larger squares 26%. No fill shape is closer than 0.42 um to metal or other fill.

Not checked here
----------------

Activ and GatPoly are not filled in the block, and the block's own sign-off does
not judge density. The chip has not been placed with the routed block's views yet.
