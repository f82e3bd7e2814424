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
