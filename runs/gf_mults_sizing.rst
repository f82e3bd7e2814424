Sizing the solver
=================

The plan sizes the chip at about 32,000 cells and lets ``GF_MULTS``, the count of general GF(2^8) multipliers in the
key-equation solver, move the size within 4 to 17. Each level was synthesized at the slow corner with the flow's own
script and constraints (every register kept under its name), ``fmx_fec`` at three values of ``GF_MULTS`` and the chip
once with ``fmx_fec`` as a box.

.. list-table::
   :header-rows: 1

   * - ``GF_MULTS``
     - ``fmx_fec`` cells
     - Registers
     - Area (um²)
     - Chip cells outside ``fmx_fec``
     - Total
     - Solver cycles of 85
   * - 4
     - 12,451
     - 1,547
     - 283,775
     - 24,037
     - 36,488
     - 78
   * - 8
     - 13,003
     - 1,544
     - 289,674
     - 24,037
     - 37,040
     - 52
   * - 17
     - 14,259
     - 1,542
     - 302,652
     - 24,037
     - 38,296
     - 50

Synthesis reported for the chip::

    Note: 24038 cells, 5338 of them registers, area 2831756.9
    (fmx_fec counted as 1 cell of 320531.8 um²)

and for ``fmx_fec`` at 4::

    Note: 12451 cells, 1547 of them registers, area 283775.2; the clock of 8.47 ns is met with 0.10 ns to spare

``GF_MULTS`` is set to 4, the value nearest 32,000 cells. The design is still about 4,500 cells (14%) above the
estimate at the low end of the range. The parameter moves only about 1,800 cells over its whole range, so the excess
comes from the rest of the chip, mainly the USB unit with its 64-byte packet buffers (about 6,900 cells in trial
synthesis) and the register-based crossings. No function was cut and nothing was added to reach a size. At 4 the solver
needs 78 cycles, which leaves 7 of the 85-cycle slot.

The figures come from synthesis of the RTL as of the commit that sets ``GF_MULTS`` to 4, before scan and layout.
