Chip routing
============

The chip was routed from the trees of the sixth run of the tree stage. It routes on Metal2 to Metal5 with the layer
adjustments of ``flow/config.mk``, and every net of the final layout is routed
without a violation of the router's rules or an antenna break.

.. image:: fmx_chip_routed.png

Global route
------------

Before global routing the stage puts 130 diodes at the codec block's edges, one
beside each input pin of the block and one beside each gate that an output of the
block drives, as ``flow/fmx_chip/route.tcl`` does. Cutting routing capacity at
the mouths of the RAM channels, over the layer adjustments, was tried first:

===========================================  ==========================  =========================
Capacity held back at the four mouths         Overflow                    Where
===========================================  ==========================  =========================
Metal2 80%, Metal3 70%, Metal4/5 40%         121 tracks on 65 edges      mouth of ``u_vid_ram``'s
                                                                          channel, Metal3 and Metal5
Metal2 70%, Metal3 55%, Metal4/5 20%         202 tracks on 76 edges      both west channel mouths
None                                         0                           
===========================================  ==========================  =========================

Every read-data wire of the west RAMs leaves its channel through the mouth, so any
cut there overflows. The mouths are kept free of cells by the soft placement
blockages of the floorplan alone. The tightest area of the final global route
reaches 90% of what detailed routing can fill, and no part of the die goes over.

.. code-block:: text

   [INFO GRT-9011] Tightest area (1008.0, 1828.8) (1036.8, 1857.6) um: 90% of what detailed routing can fill; 0.0% of the die is above 100%.
   [INFO GRT-0012] Found 12 antenna violations.
   [INFO GRT-0015] Inserted 12 diodes.

Detailed route
--------------

Detailed routing started from 260 violations and ended with none, and the
repair on the extracted wires, with 73 hold cells, routed clean again. The
extraction read the forwarded outputs' hold at the fast corner down to -0.181 ns
(``fiber_data[23]``) and -0.032 ns (``ret_data[0]``), since the chains had been
sized on placement estimates. ``flow/fmx_chip/route_chains.tcl`` therefore times
the extracted layout at the fast corner, one mode a session, puts delay cells
before each pad whose hold slack is under 0.02 ns, moves only the new cells, and
routes the changed nets again.

=========================  ===================  =====================  ==================
Forwarded outputs          Before the ECO       ECO to 0.1 ns          ECO to 0.02 ns
=========================  ===================  =====================  ==================
tx, setup at slow          +0.223 ns            -0.376 ns              +0.146 ns
tx, hold at fast           -0.181 ns            +0.083 ns              +0.057 ns
rx, setup at slow          +0.539 ns            -0.060 ns              -0.058 ns
rx, hold at fast           -0.032 ns            +0.105 ns              +0.040 ns
Cells added (tx, rx)                            22, 13                 18, 6
=========================  ===================  =====================  ==================

A margin of 0.1 ns put a cell on outputs that met hold by less, and each such cell
cost 0.6 ns of setup at the slow corner. ``ret_data[1]`` stays 0.058 ns short of
setup at the slow corner with the margin of 0.02 ns.

Timing of the routed chip
-------------------------

On the extracted wires every mode meets setup and hold at both corners. The ports
of the forwarded clocks and the scan data pins in the function modes are left out
here, as in repair, and the forwarded outputs are in the table above.

=========  ================  ================  ================  ================
Mode       Setup, slow       Hold, slow        Setup, fast       Hold, fast
=========  ================  ================  ================  ================
tx         +0.015 ns         +0.354 ns         +1.794 ns         +0.131 ns
rx         +0.598 ns         +0.354 ns         +3.638 ns         +0.131 ns
shift      +9.434 ns         +0.039 ns         +10.630 ns        +0.096 ns
capture    +9.434 ns         +0.039 ns         +10.630 ns        +0.095 ns
=========  ================  ================  ================  ================

Insertion from the clock pad and skew within each domain at the slow corner, late
arrivals with the 5% derate, RAM clock pins included. The lead is the largest lead
of a RAM's clock pin over the mean of its read-data registers:

=======  ==================  ==================  ===========  =============
Domain   Insertion, tx/rx    Insertion, shift    Skew         RAM lead
=======  ==================  ==================  ===========  =============
core     2.096 ns            2.096 ns            0.134 ns     0.076 ns
wide     1.705 ns            2.579 ns            0.083 ns     0.047 ns
ret      1.469 ns            2.374 ns            0.056 ns     none
pixel    1.955 ns            2.310 ns            0.119 ns     0.050 ns
=======  ==================  ==================  ===========  =============

The codec block's clock pin is reached at 0.953 ns, ahead of the core registers
by about the block's own latency of 1.2 ns. The block's registers are not in the
core domain's skew above.

Not checked
-----------

The figures are the router's timer on its own extraction. The antenna check is
the router's own, which does not see through the codec block's abstract.
