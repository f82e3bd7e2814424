First sign-off of the routed chip
=================================

One whole sign-off run was made on the routed, filled chip with its bond pads and
seal ring, and on the codec block's final layout and views. The flow's figures
are in the chip's routing record. Sign-off times each mode and corner on its own
extraction and agrees with the flow's timing but on the forwarded clocks and on
the scan data pins, which the layout's constraints cut in the function modes.

=============  ======  ==================================================================
Check          Result  Figure or cause
=============  ======  ==================================================================
structure      pass    7 of 7, with the three lockup latches and clock-pad loops listed
antenna        pass
equiv          pass    7 of 7
bench          pass    19 of 19
grid, ir       pass
crossings      pass    31 of 31
placement      pass
parasitics     pass
clocks         pass    35 of 35
constrained,   pass
sdc,
exceptions
corners        pass
power          pass
macros         pass
rtl            pass
slack          fail    91 of 96, see below
electrical     fail    the 16 mA pads' pins carry 10.29 pF against their tables' 10 pF
routing        fail    80 port nets have their bond pad and pad pin on TopMetal2
gatesim        fail    ``test=pads`` expects 0 on ``fiber_data[11:0]`` in test mode, where
                       the flow has stitched the scan outputs
mutants        error   the transmit test fails before any mutant on the RTL as Yosys reads
                       it, in ``fmx_vid_in``
lvs            error   22 of 23: nothing showed that the codec block is clean, since its
                       own DRC and LVS ran outside ``build/signoff``
=============  ======  ==================================================================

The configuration now names the report of the block's own DRC and LVS run, on the
same GDS file. An LVS run of the chip with it passes all 22 items, with the SRAMs
and pads as black boxes.

The slack check passes every hold item, the forwarded outputs' hold at the fast
corner included, and fails five setup items:

.. code-block:: text

   fail setup/tx/slow_1p08V_125C: -1.005 ns (at least 0), pix_data[3] to u_core.u_ilv_ram.b_rdata[0]$_DFF_PN0_/SCD; 9 of 11092 endpoints miss
   fail output_setup/tx/slow_1p08V_125C: -4.3439 ns (at least 0), u_core.u_wide_tx.fiber_data[0]$_DFF_PN0_/Q to fiber_data[0]; 26 of 67 endpoints miss
   fail output_setup/rx/slow_1p08V_125C: -4.5427 ns (at least 0), u_core.u_ret_tx.shift[55]$_DFF_PN0_/Q to ret_data[1]; 29 of 67 endpoints miss

The output items fail because the timer gives a forwarded clock no latency
through its bidirectional pad on the setup side, and warns of it
(``STA-1062 generated clock clk_fiber_fwd source pin fiber_clk missing paths from
master clock clk_line``). The capture edge then stands at 0 ns while the data pays
the tree, the chain and its own pad. The hold side sees the pad, and the flow's own
check, which takes the late latency from there, reads the tx outputs met and
``ret_data[1]`` 0.058 ns short. A forwarded clock that the timer can trace, or a
source latency set per corner in the constraints, must come before these items
can pass.

The setup item of tx is a scan data pin. Shift needs hold cells between
``pix_data[15:0]`` and the chain heads, and with scan enable held at 0 those paths
carry nothing in tx. The layout's constraints already cut them, and the function
modes' constraints must do the same.

DRC
---

The deck had not finished by the end of this work. The parts that had finished
show the metal fill at fault. The fill is placed tile by tile, 200 um a tile, and
where two tiles meet their squares come closer than 0.42 um, merge past 5 um or
leave slivers under 1 um:

==============================  =======
Rules                           Markers
==============================  =======
M2Fil.b to M5Fil.b              574
M2Fil.a1 to M5Fil.a1            556
M2Fil.a2 to M5Fil.a2            35
M1Fil.h, M2Fil.h (800 um)       21
M1.j, M2.j, AFil.g, GFil.g      4
==============================  =======

Every marker of the first three lines lies on a tile line (x = 1,200 um, y = 1,400
um and others). Keeping each tile's squares half the fill spacing inside the tile
should clear them, and was not tried. Metal1 and Metal2 also fall short of the density in some windows
and over the die, and Activ and GatPoly are not filled at all. The bond pads' exit
markers (Pad.fR) are the ones the kit's bond pad always gives against its I/O cell.

Not checked
-----------

This run does not include the ``[[mutants.keep]]`` entry for ``fmx_vid_in``, which
was added to the configuration afterwards. Two parts of the DRC deck's extra
rules, and the checks that follow DRC, had not reported by then. The front-end and
well rules had reported no marker.

Second run, on the frozen RTL
=============================

The layout was rebuilt from the frozen RTL with the forwarded clocks defined on
their pad cells' pins (commit a9a5db0), and the whole sign-off ran again. It was
stopped in its DRC after every other check had reported, because the fill and the
bond pad were being rebuilt. Every setup and hold item passed, the forwarded
outputs included, and so did LVS with the codec block's own report, mutants and
gate-level simulation. The rows that ``signoff/pending`` still held for them were
removed. These items failed:

.. code-block:: text

   FAIL  crossings    28 of 31 items passed, 196 s
           fail unlisted/tx: 24 crossings with no [[crossing]] entry: fiber_data[9] (asynchronous) to u_core.u_wide_rx.captured[9] (clk_line)
           fail unlisted/rx: 2 crossings with no [[crossing]] entry: ret_data[1] (asynchronous) to u_core.u_ret_rx.captured[1] (clk_line)
           fail synchroniser/u_core.u_ilv.u_underrun_cross.request: ... stage 1 of 2 (u_core.u_wide_rx.u_miss_cross.u_request_sync.stage1_q)
                must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_3_4, ...stage2_q
   FAIL  sdc          45 of 47 items passed, 674 s
           fail output_delay/tx: fiber_data[0], fiber_data[10], fiber_data[11] and 21 more: [-5.727, -0.2269] ns against the pin edge
           fail output_delay/rx: pix_data[0] ... and 24 more: [-6.276, 0.7244] ns; ret_data[0], ret_data[1]: [-5.706, -0.2061] ns

The idle side's receivers (the wide port in transmit, the return link in receive)
are bounded as asynchronous inputs since this layout, and sample only the chip's
own outputs while the role holds them inactive. Both crossings are now listed
with that reason. The scan stitch had left the wide domain of one chain from a
synchronizer's first stage into a lockup latch. It now swaps such a flop with a
flop of the same domain that has one of its own behind it (commit c4ed6ed).

The ``sdc`` items are a limit of the tool for this design. Sign-off counts a
forwarded clock's data from the pin only when the generated clock stands on its
output port, while its timer finds no path from the master clock to a
bidirectional port (STA-1062). On the pad cell's pin the clock carries its pad,
and slack passes, but the budget check then counts the outputs from the
registers' mean clock arrival. Both items stand in ``signoff/pending`` as
``tool:`` rows, and slack's own output items stand in for them.

The DRC decks that had finished showed only the fill and the bond pads:

==========================  =======  ===================================================
Rules                       Markers  Cause
==========================  =======  ===================================================
MxFil.a1, .a2, .b           1,119    fill squares of two tiles at the tile lines
M1Fil.h, M2Fil.h            21       Metal1 and Metal2 windows under 25%
M1.j, M2.j, AFil.g, GFil.g  4        global density under the minimum
Pad.fR on Metal3 to TM2     504      3 um of I/O cell metal beyond the pad opening,
                                     against 7 um recommended
==========================  =======  ===================================================

The front-end, well and four of the extra parts of the deck had no marker. The
last extra part had not finished. The fill now goes on one grid over the whole
free region inside the seal ring, with Activ and GatPoly fill (commit b64305c),
and the bond pad's metals run 7 um past its opening towards the I/O cell (commit
bfac033).

Last run, on the final layout
=============================

Two more layouts followed. The third whole run, on the layout of commit bfac033,
was stopped once flat timing had shown a miss that a different scan stitch would
clear: a head flop in the pixel domain before each of the codec block's scan
inputs. That layout's run then failed equivalence, because the heads rewired four
inputs of the hardened block:

.. code-block:: text

   FAIL  equiv        6 of 7 items passed, 435 s
           fail macros: 4 of 1621 macro inputs differ from the synthesised netlist: u_core.u_fec/scan_in[0], ...

The heads were taken back (commit 25f1980), which gives the bfac033 layout again,
figure for figure, and the whole sign-off ran on it with ``--record``:

.. code-block:: text

   PASS  equiv        7 of 7 items passed, 119 s
   PASS  crossings    33 of 33 items passed, 210 s
   OPEN  electrical   25 of 37 items passed, 230 s
   PASS  slack        96 of 96 items passed, 237 s
   OPEN  routing      5 of 6 items passed, 452 s
   PASS  clocks       35 of 35 items passed, 523 s
   OPEN  sdc          45 of 47 items passed, 569 s
   PASS  gatesim      24 of 24 items passed, 668 s
   PASS  ir           2 of 2 items passed, 728 s
   ERROR lvs          22 of 23 items passed, 1348 s
           error inside/fmx_fec: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   PASS  mutants      2 of 2 items passed, 1621 s
   FAIL  drc          3 of 21 items passed, 4484 s
           fail pending/rule/M5Fil.b: nothing fails under the pending row fmx_chip:drc:rule/M5Fil.b: remove the row
           ... and 17 more rows of the earlier fill, density and Activ and GatPoly fill
   FAIL  levels       0 of 1 items passed, 0 s
           fail fmx_fec: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL fmx_chip (not signed off): 23 passed; failed: drc, lvs, levels; open: routing, electrical, sdc

Every deck of the DRC (front and back end, wells, density and the six extra parts)
reported no marker on the whole chip. Its 18 failing items are the pending rows of
the earlier fill, which the run read before they were removed. The extra part with
the front-end rules took 64 minutes on one thread.

The LVS error came from the configuration, which still named the report of the
block's earlier DRC and LVS run, made before its new fill. It now names the block's
own whole sign-off run on the same GDS, and ``--only lvs`` and ``--only levels``
then passed:

.. code-block:: text

   PASS  lvs          22 of 22 items passed, 1004 s
   PASS  levels       1 of 1 items passed, 6 s

Slack at sign-off, in ns:

==============  ===============  ===============  ====================================
Mode            Setup, slow      Hold, fast       Forwarded outputs (setup slow,
                                                  hold fast)
==============  ===============  ===============  ====================================
tx              +0.096           +0.126           +0.316, +0.038
rx              +0.628           +0.126           +0.386, +0.064
shift, capture  +11.691          +0.114           (hold at slow +0.075)
==============  ===============  ===============  ====================================

The global densities of the kit's deck were Activ 37.90%, GatPoly 17.27%, Metal1
51.66%, Metal2 53.28%, Metal3 to Metal5 50.2 to 51.9%, TopMetal1 40.98% and
TopMetal2 32.90%, with no window marker. Static drop was 0.30% on VDD and 0.25% on
VSS.

What stays open is in ``signoff/pending``: the 39 bidirectional pads' load beyond
their tables, the two ``tool:`` rows (top layer, forwarded clocks' port budgets),
and the project's own flat timing miss.

With the configuration fixed and the stale rows gone (commit 94537b3), the whole
run was made once more on the same layout:

.. code-block:: text

   PASS  lvs          22 of 22 items passed, 1176 s
   PASS  mutants      2 of 2 items passed, 1533 s
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF OPEN fmx_chip (not signed off): 26 passed; open: routing, electrical, sdc; not applicable: frozen, rebuilt, goals, faults, record

It took 48 minutes with eight jobs. Power at the workload read 231 mW and the
static drop 0.36%.
