Area trial: a third attempt at *A*
==================================

*A*, the placed standard cells and macros of the chip, spares included, may not pass
1,844,156 um², a core of 1,848 um at 54% on the frozen 2,560 um die
(``doc/units/flow.rst``, Budget). Release 3.0 placed 1,842,251 um². The nine mends of
release 3.1 brought it to 1,845,818 um², the upstream USB port's halt notes of 3.2 to
1,853,716 um² and its held OUT of 3.3 to 1,856,142 um² (``runs/release_3_3.rst``,
Area), 11,986 um² (0.65%) over. Two attempts were made on 3.1: area recovery from
0.3 ns of slack instead of 0.4 ns (1,845,263 um², 555 um² less) and the router's
slack-for-area option (no gain). This trial is the third. It changes no target, and
the release's RTL and flow stay as they are: the trial builds the chip in a folder of its
own, from a patched copy of the RTL where a step says so, and only as far as placement,
where ``make spares`` measures *A*.

Where the area is
-----------------

The placed chip of the run of record of release 3.3 (commit 269465b), by cell kind,
from its ``place.def`` and the kit's LEF:

==============================================  ======  ==========
Kind                                            Cells   Area (um²)
==============================================  ======  ==========
Scan flops                                      5,371   340,670
Logic gates                                     14,055  143,746
Inverters                                       5,141   28,506
Spares (44 clusters)                            1,100   15,967
Buffers of placement's repairs                  2,572   20,346
Tie cells                                       238     1,727
Other buffers and delay cells                   510     3,801
Total                                           28,987  554,764
==============================================  ======  ==========

Of the repairs' buffers, 943 buffers and inverters (6,430 um²) form the tree of the
scan enable, which drives 5,447 SCE pins, and 1,049 (8,303 um²) the trees of the five
reset nets (5,418 pins). Under the kit's fanout limit of 8, a tree of eight loads a
buffer needs 780 buffers for the scan enable and 778 for the resets. repair_design
grows them along the wire, 16 levels deep for the scan enable and 20 for the core
datapath reset.

The synthesized chip at the default effort has 3,071,451 um² of cells, pads and
macros included. The same RTL at other settings of the mapping:

==============================================  ==========
Mapping                                         Area (um²)
==============================================  ==========
Default effort (release flow)                   3,071,451
Default effort, area first                      3,071,451
High effort                                     3,067,253
Highest effort (keeps the high build)           3,067,253
High effort, area first                         3,067,463
High effort, best of four draws                 3,067,596
High effort, every clock at 30 ns               3,067,429
==============================================  ==========

The logic maps no smaller under a 30 ns clock than under its own, so its area does
not come from timing: the mapping is at its floor for this RTL. The four draws are
rated on period and area together, and kept a larger netlist.

Steps
-----

Each step ran synthesis (where it changed), the floorplan, global placement and
placement of the chip in a scratch folder on 2026-12-25, with the codec block's views
of the run of record. *A* is that of ``tests/check_spares.py --frozen-die``; the WNS is
the placement repair's last figure, which keeps slack in hand.

===  =================================================  ==========  ==========  =========
#    Change                                             *A* (um²)   Over (um²)  WNS (ns)
===  =================================================  ==========  ==========  =========
0    Release 3.3, run of record                         1,856,142   11,986      +0.585
1    High effort mapping                                1,849,318   5,162       +0.609
2    1, with trees of eight built for the scan enable   1,849,685   5,529       +0.635
     and the five resets ahead of repair_design
3    2, with the trees held through timing repair       1,852,172   8,016       +0.635
4    1, with the scan enable's tree alone, held         1,848,861   4,705       +0.635
     (``make area-trial``)
5    4, with area recovered from 0.3 ns of slack        1,848,776   4,620       +0.643
===  =================================================  ==========  ==========  =========

* Step 1 took 651 cells and 4,199 um² out of the synthesized netlist, and 6,824 um²
  out of the placed one, since fewer paths needed repair at placement.
* Step 2 built each tree by splitting the loads in halves by place, along the longer
  side each time, into groups of at most eight, with one buffer at each group's
  centre. Timing repair, which sizes every cell together before routing, replaced 128
  of the scan enable's 780 buffers with 276 inverters, and repair_design added about
  150 buffers to the core datapath reset's tree alone, so nothing was gained.
* Step 3 held both kinds of tree from timing repair. repair_design then put more than
  250 further buffers on the core datapath reset's tree alone: the router gives nets
  into reset pins sharper edges (RSZ-9970), which a tree of eight loads a buffer does
  not have. The reset nets keep repair_design's trees.
* Step 4 is step 1 with the scan enable's tree alone, held through timing repair. The
  tree has 780 buffers in four levels, 5,661 um² against 6,430. ``make area-trial``
  builds it in ``build/fmx_chip_area_trial`` (``flow/scan_enable_tree.tcl``) and
  gave the same figure again from an empty folder, and from a copy of the RTL, on the
  files of commits 7a13d75 and c3199a8. The stage's utilization is 54.7%.
* Step 5 repeats the first attempt of 3.1 on step 4: 85 um² less.

Registers that serve no function
--------------------------------

Without ``set_keep_registers`` the mapping drops 108 register bits of release 3.3 and
lists them (``-removed``): 50 that nothing reads, 43 that keep their reset value in every
state, and 15 that equal another bit. Four of the last are the two stages of two
synchronizers that copy others, which stay. The other 104 serve no function, which the
requirements do not allow. Three patches in ``flow/area_trial/`` remove 92 of them in
the RTL; the 12 left (the I2S pop count's low bits, the video plan's capacity bits, and
three USB registers that equal registers of other modules) need changes across module
borders. ``make area-trial AREA_TRIAL_PATCHES="..."`` applies them in order
to a copy of the RTL and places that; steps 6 to 8 below came again so, each to the
same figure, with the files of commit c3199a8.

On a copy of the RTL with all three patches (16:50 to 18:05 UTC), sign-off's chip bench
(``signoff run signoff/fmx_chip.toml --only bench``, 20 of 20 items), the USB unit
testbench (353 passed), the link unit tests (25 passed), the top-level tests (7
passed), the wide receiver's sweep (10 passed, its broken copy failing as it must) and
the video tests (24 passed) passed. The USB unit testbench's lint first failed on the
third patch, whose command kind of the new command kept an unused fourth bit; the patch
now narrows it too, and step 8 gives the same figure with it. No equivalence check,
mutant draw or sign-off of the layout has run on the patched RTL.

* ``1_unused_registers.patch``: the SRAM wrappers register only the read bits that
  their user reads (24 of 32 for the video, audio and interleaver RAMs, 25 for the two
  egress RAMs; the codec block's instance keeps all 32, and its netlist is byte for byte
  that of the run of record); the multiplexer's queue has two entries, since a word is
  made only while the second is free and the third was never written; the SPI slave
  keeps 28 data bits, as no register holds bits 31 to 28; the I2S rate trim keeps 11
  bits, as the fill error (-255 to 511) never carries into the bits above.
* ``2_video_twins.patch``: the video output's sync registers, which always equal the
  sync outputs, and the packer's read enable, which equals the first stage of its read
  pipe.
* ``3_usb_constants.patch``: the top bit of the upstream port's command kinds (2 to 5),
  of the downstream port's device code sent last (0 to 2), and the receiver's phase,
  whose step and wrap are even.

===  =================================================  ==========  ==========  =========
#    Change, on step 4                                  Mapped      *A* (um²)   Over
                                                        (um²)                   (um²)
===  =================================================  ==========  ==========  =========
4    None                                               3,067,253   1,848,861   4,705
6    Patch 1 (85 bits)                                  3,064,747   1,844,986   830
7    Patches 1 and 2 (88 bits)                          3,068,261   1,849,026   4,870
8    Patches 1, 2 and 3 (92 bits)                       3,065,011   1,845,644   1,488
===  =================================================  ==========  ==========  =========

Step 7 removes three more registers than step 6 and maps 3,514 um² larger. The mapping
draws its cells anew on any change of the text, and its result moves by some 2% of the
logic either way: here by more than the registers that each step removes. A margin of a
few hundred um² under the bound would not hold over the next change of the RTL.

Result
------

*A* stays over the frozen die's bound after three attempts. The best figure is
1,844,986 um² (step 6), 830 um² or 0.05% over, from high-effort mapping, the scan
enable's tree and the first patch; with the release RTL, 1,848,861 um² (step 4),
4,705 um² over. Against these stand 1,856,142 um² on the
release layout. In step 4's placement 62% of the cell area is scan flops, which full
scan and the kit's flops (each with a reset pin) fix, the logic is at the mapping's
floor, the spares are the architecture's 44 clusters, and the repairs' buffers are
19,900 um². Since release 3.0, which met the bound with 1,905 um² to spare, the mends
of 3.1 added 3,567 um² and the upstream port's halt notes and held OUT 10,324 um². The
die does not grow.

The release stays 3.3, laid out with the release flow: no step brings *A* within the
bound with a margin that the mapping's variation leaves standing, so no new layout was
made for it. The registers of the three patches serve no function in release 3.3, and
a later base of the chip can take the patches (after its testbenches and sign-off) with
the trial's flow settings.
