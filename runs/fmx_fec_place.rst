Codec partition, first placements
=================================

``fmx_fec`` went from RTL to a legal placement with scan chains in a few seconds
a stage. The block was synthesized at the slow corner, floorplanned at 54%, its
flops swapped for scan flops, the power grid built, placed globally, stitched into
four chains by place, repaired and legalised. Timing is at the slow corner with 5%
derates, 3% setup uncertainty and ideal clocks, since no tree is built yet.

The RTL changed between the two runs below, and each stage reran because its
inputs' checksums did, with nothing done by hand.

==================================  ====================  ====================
Figure                              First run             Second run
==================================  ====================  ====================
Cells after synthesis               12,935                13,003
Registers                           1,455                 1,544
Die                                 773.8 x 778.7 um      783.4 x 782.5 um
Cells placed (after scan, repair)   13,914                14,271
Standard-cell area                  214,117 um²           224,345 um²
Utilization with the RAM            55.2%                 55.3%
Chains                              4 of 363 to 364       4 of 386
Worst setup slack, func             +0.747 ns             +2.031 ns
Worst setup slack, shift            +6.107 ns             +20.015 ns
Worst hold slack                    -0.445 ns             -0.396 ns
==================================  ====================  ====================

The latest path of the second run is the delay RAM's read:

.. code-block:: text

   u_delay_ram.u_sram/B_DOUT[23]       5.537    5.537 ^
   max_cap2340/X (sg13g2_buf_2)        0.251    5.789 ^
   u_delay_ram.b_rdata[23]/D           0.016    5.804 ^
   data required time                           7.835
   slack (MET)                                  2.031

In the first run it was a path from ``enc_out_ready`` to ``enc_in_ready``, which
crosses the block from port to port without a register (+1.047 ns after the
constraints were corrected). Both are inside the target of 5% of the period.

Every hold miss is at the RAM's inputs (``B_ADDR``, ``A_DIN``), whose hold is
about 1 ns at the slow corner. These are left to the hold repair after the clock
tree, which also moves the RAM's clock pin against its flops.

The first early sign-off run failed the constraints: the setup uncertainty of 3%
of 8.474 ns came to 0.254 ns, below the 0.255 ns limit, the ports had no
``set_driving_cell``, and the block's budgets had no ``[[timing.port]]`` entries.
The uncertainty is now rounded up to the picosecond, the inputs are driven by
``sg13g2_buf_4``, and the block's configuration states its budgets. The early run
then passed (lock, sdc, constrained, exceptions).

Not run: clock tree, routing, extraction, and any check at the typical and fast
corners.
