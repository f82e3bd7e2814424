Pad ring trial
==============

The trial builds the ring alone, as ``make ring-trial`` and ``make ring-drc`` do:
96 pads from the pad list, four corner cells, the I/O fillers that the list
asks for, a 70 um bond pad outside each pad and the PDK's seal ring, on a die of
2,560 um. The PDK's KLayout deck then runs over the whole ring with four parts.

Which supply pads need fillers
------------------------------

Before the ring, every pairing of a supply pad with another supply pad or a
signal pad was placed side by side, pads unturned, and checked with the same
deck. Only these pairs broke rules, on contacts (Cnt.b) and TopVia2 (TV2.b) that
meet across the edge between them:

==================  =========================================================
Left pad            Right pads that clash
==================  =========================================================
``IOPadIOVdd``      ``IOPadVdd``, ``IOPadVss``, ``IOPadIOVdd``, ``IOPadIOVss``,
                    ``IOPadIn``
``IOPadVdd``        ``IOPadVdd``, ``IOPadIOVdd``
==================  =========================================================

Every other pair, and IOVDD followed by a bidirectional or output pad, abuts
cleanly. The ring places the pad cells so that their left-to-right order is the
row order on every side, so ``flow/pads.py`` applies the rule to its lists as
written. The sides' pad order of the architecture (section Pads) was kept, and
each supply pad was set where it serves (the core pair near the middle of each
side, the I/O supplies among the fiber and SPI pads) without such a pair. No
filler is needed, and the pad-limited side is 2,560 um rather than the 2,640 um
that the architecture expected.

Result
------

The deck ran for 17 minutes on the 2,560 um ring and found no fault at any pad
abutment. What it reported:

=======================================  ========  ==========================================
Rules                                    Markers   Cause
=======================================  ========  ==========================================
``Pad.fR_M3`` to ``Pad.fR_TM2``          504       the PDK's pad cell under the PDK's bond pad
``Pad.d1R``                              4         the same, a recommended spacing
``metal1_pin_Offgrid``                   336       Metal1 pin shapes inside the PDK's pad cells
Density (``AFil``, ``GFil``, ``Mn.j``,   198       a ring with no core and no fill
``MnFil.h``, ``TMn.c``)
=======================================  ========  ==========================================

A single ``IOPadIn`` with one bond pad, on its own, gives the same ``Pad.fR``
marker on each metal, so those markers belong to the PDK's cells. The ring itself
adds no shape on Metal1, so the off-grid pins are the cells' too. Density is met
once the core and the fill are in place, which this trial leaves out.

What was not checked
--------------------

The trial has no core ring or straps; the chip's power grid is judged with the
routed chip. The antenna deck and LVS were not run on the ring.

The chip's core-limited side, from its latest synthesized netlist, is 2,548 um.
The die is pad-limited by 12 um, so the RTL can grow by about 1% of its cell area
before the core, not the pads, sets the side.
