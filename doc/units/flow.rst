Physical design
===============

Issoudun-FMX is laid out in two levels. The codec partition ``fmx_fec`` is
hardened on its own and placed in the chip as a block. The chip ``fmx_chip``
holds the pad ring, five SRAMs, the codec block and the rest of the logic. Both
levels go through the same stages under make, each stage saving its database
and a DEF under ``build/<level>/``:

=================  ==========================================================
Make target        What the stage does
=================  ==========================================================
``synth``          synthesis at the slow corner, with the level's function-mode
                   constraints
``floorplan``      die and core, pad ring, macros, pins, scan flops, power grid
``globalplace``    launch flops of the forwarded outputs fixed, global
                   placement, spare clusters, scan chains stitched by place
``place``          port buffers of a block, repair of slew, load and fanout,
                   setup repair, legal placement
``cts``            clock trunks and trees, setup and hold repair at the slow and
                   fast corners in every mode, delay chains of forwarded outputs
``grt``            diodes at a hardened block's edges, revision taps, global
                   routing, repair on its wires, antenna repair
``route``          detailed routing, revision jumpers, repair on extracted wires,
                   routing again, antenna mending on held nets, delay chains
                   lengthened on the extracted wires
``eco``            every mode judged at every corner as sign-off times it,
                   repair of what misses and routing of the touched nets
``final``          fill cells on the ECO's database, the final database, DEF
                   and netlist, and the layout with metal fill, bond pads and
                   seal ring
``timing``         timing of every mode after the stage given by ``STAGE``
``views``          LEF and one Liberty view per corner of a hardened block
=================  ==========================================================

Run a stage with ``make <target> LEVEL=fmx_fec`` or ``LEVEL=fmx_chip``. A stage
reruns only when the checksum of its inputs changes: its scripts, constraints,
settings and the output of the stage before. Touching a file changes nothing.
The settings of every stage stand in ``flow/config.mk`` and in each level's
``flow/<level>/config.mk``. The codec block's runs use four threads and the
chip's eight, unless you set ``THREADS``. ``make timing STAGE=route`` times the routed level at the slow and
fast corners, and ``STAGE=place`` (the default) the placed level at the slow corner.
The tools behind the targets are listed in ``tools/README.rst``, the only part of
the project that names them.

Codec partition floorplan
-------------------------

The block is square, sized from the synthesized netlist. ``flow/floorplan.py``
adds up the cell area with every flop counted as the scan flop that replaces it,
adds the delay RAM, and divides by the utilization of 54%. The core is at least
as wide as the RAM with its 10 um halo. A margin of 10 um, rounded to the site
grid, lies between core and die.

The delay RAM ``u_delay_ram`` sits on the south edge of the core, centred, in
orientation MX, so that its pins face north into the decoder's logic. The pins
face the block's neighbours in the chip:

=========  ==================================================================
Edge       Pins
=========  ==================================================================
West       ``clk``, ``rst_n``, ``scan_en``, ``enc_enable``,
           ``dec_enable``, ``dec_flush``, ``scan_in``, ``enc_in_*``,
           ``dec_out_*`` (from the multiplexer, to the demultiplexer)
North      ``enc_out_*``, ``dec_in_*`` (to and from the interleaver above)
East       ``scan_out`` (towards the fiber pads)
=========  ==================================================================

Signal pins are on Metal3 (west and east) and Metal4 (north). Signals route on
Metal2 to Metal5. The supply pins are the block's TopMetal1 straps.

Chip floorplan
--------------

The die is square. Its side is the larger of the pad-limited side and the side of
a core at 54% utilization, and it is frozen with the RTL in
``flow/fmx_chip/config.mk``. The core starts 36 um inside the inner edge of the pad
ring, which leaves room for the core supply ring. A band of 100 um of standard
cells runs along every edge of the core for the port registers, the clock
multiplexers and the pad logic. Macros stay out of the band, keep 80 um channels
between each other, and are never turned: a RAM turned by a quarter would have its
Metal4 supply pins parallel to the Metal5 straps that must cross them.

=============  ========================================================================
Region         Contents
=============  ========================================================================
Northwest      ``u_vid_ram``, ``u_egress_ram0``, ``u_egress_ram1`` in a column along the
               west band, from the top, pins facing south into their channels
North centre   ``u_aud_ram`` along the north band, east of the column, pins facing south
Southeast      the ``fmx_fec`` block in the corner of the bands, with ``u_ilv_ram``
               above it, pins facing south into the channel between them
Centre         multiplexer, demultiplexer and the core clock's root
Bands          port registers, clock multiplexers, pad logic
=============  ========================================================================

The macros are placed by ``flow/place_macros.tcl``, which finds each one by its
master and instance name. Soft blockages of 40 um cover the open ends of the
channels, where the placer would otherwise crowd the way in for the routes.

Pad ring
--------

The ring has 24 pads a side at the PDK's pitch of 80 um, corner cells, a 70 um
bond pad outside each pad cell and the seal ring 70 um from the die edge. The
pad list is ``flow/pads.py``. It gives each side in row order (west to east, south
to north), which is also the left-to-right order of the pad cells as the ring
orients them, and writes the CSV that the router places from.

=======  ===============================================================================
Side     Pads in row order
=======  ===============================================================================
West     ``pix_data[0:4]``, IOVDD, ``pix_data[5:9]``, VDD, VSS, ``pix_data[10:20]``
North    ``core_clk`` at the northwest corner, ``pix_data[21:23]``, ``pix_hs``, ``pix_vs``,
         ``pix_de``, ``pix_clk``, IOVSS, ``vcxo_clk``, ``vcxo_ctrl``, VDD, VSS, ``i2s_sck``,
         ``i2s_ws``, ``i2s_sd[0:3]``, ``usb_dp``, ``usb_dm``, ``usb_oe_n``, ``usb_rcv``,
         ``gpio[0]``
East     ``fiber_data[20:10]``, VSS, VDD, ``fiber_data[9:5]``, IOVDD, ``fiber_data[4:0]``
South    ``gpio[2:1]``, IOVSS, ``scan_en``, ``test_mode``, ``rst_n``, IOVDD, ``spi_miso``,
         ``spi_mosi``, ``spi_cs_n``, ``spi_sclk``, VSS, VDD, ``ret_clk``, ``ret_data[1:0]``,
         IOVSS, ``line_ref_clk``, IOVDD, ``fiber_clk``, ``fiber_data[23]``, IOVSS,
         ``fiber_data[22:21]``
=======  ===============================================================================

Each side's core VDD and VSS pair stands near its middle, where the core ring is
fed. The fiber pads, which switch the largest currents, have an IOVDD or IOVSS pad
among them.

Some of the PDK's supply pads break its rules where they abut another pad. A
check of every pair showed which: an IOVDD pad followed (to its right) by a supply
pad or an input pad, and a core VDD pad followed by a VDD or IOVDD pad. Every
other pair abuts cleanly. ``pads.py`` puts a 10 um I/O filler between such a pair
and counts the fillers of the busiest side into the die. The order above has no
such pair, so no filler is needed. In run ``ring_trial_2560`` the trial ring on a
2,560 um die passed the PDK's deck at every abutment. What else it reported comes
from the PDK's own pad cells and bond pad, or from the density rules, which a ring
without core and fill cannot meet.

The pad-limited side follows:

.. math::

   2\,(70 + 70 + 180) + 24 \times 80 + 10\,n_\mathrm{fillers} = 2560\ \mathrm{um}
   \quad (n_\mathrm{fillers} = 0)

``make ring-trial`` builds this ring alone (pads, corners, fillers, bond pads and the
PDK's seal ring) and ``make ring-drc`` runs the PDK's DRC deck on it. The record of
run ``ring_trial_2560`` is ``runs/ring_trial.rst``.

Die side
--------

The core-limited side is :math:`2\,(320 + 36) + \sqrt{A / 0.54}`, where *A* is
the area of the cells and of all macros. At the RTL freeze it was taken from the
chip's legal placement of the frozen RTL (commit b737cfd), with the scan flops, port
buffers and repair buffers. The table gives the freeze's figures, which
:doc:`../specification` records under "Die size and RTL freeze":

==================================  ===============
Part of *A*                         Area
==================================  ===============
Placed cells outside the block      0.536 mm²
Codec block (773.8 x 774.9 um)      0.600 mm²
Four 512x32 RAMs                    0.603 mm²
256x32 audio RAM                    0.096 mm²
Total                               1.834 mm²
==================================  ===============

That gives a core-limited side of 2,555 um, so the die is pad-limited at
2,560 um, by 5 um. ``floorplan.py`` recomputes the core-limited side from each
synthesized netlist and stops the flow if it passes the frozen side. In the run of
record (commit 3c91524, ``runs/run_of_record.rst``) the chip's floorplan stage
passed this check, and the codec block came out at 773.8 x 778.7 um (0.603 mm²).

Power grid
----------

The chip's core supply enters at the eight core supply pads, one VDD and one VSS
on each side. A core ring of 10 um straps on TopMetal1 and TopMetal2 runs in the
36 um between pad ring and core and is joined to those pads. Over the core a mesh
of TopMetal1 straps (vertical, 4 um, 60 um pitch) and TopMetal2 straps
(horizontal, 6 um, 60 um pitch) reaches down by stacked vias to the Metal1 rails
of the rows. The I/O supplies stay in the pad ring.

The SRAMs have their supply pins on Metal4, upright. Horizontal Metal5 straps of
2 um at a 12 um pitch cross every one of them and are tied up to the TopMetal1
straps above.

The codec block has the same Metal1 rails, TopMetal1 straps of 4 um at a 60 um
pitch as its supply pins, and the same Metal5 straps over its RAM. In the chip,
the TopMetal2 mesh crosses the block and is tied down to its TopMetal1 pins every
60 um. The IR-drop limit of 3% a rail is split: 1% for the block and 2% for the
chip above it.

Clocking plan
-------------

``clk_core`` enters at ``core_clk`` beside the northwest corner. A trunk of
``sg13g2_buf_16`` carries it east in the north band and south in the channel east
of the RAM column to a root at the centre of the core domain's clock pins. In the
run of record the tree stage counted 3,920 of them and put the root at 1,511 um and
1,572 um. The tree is built from there, and it also feeds the
codec block's ``clk`` pin on its west edge. A second trunk of the same buffers,
tapped at the pad ahead of the core trunk, runs beside it and carries the scan
clock past the pixel multiplexer to the wide and return multiplexers in the south
band. The trunks have a buffer every 800 um, because over that length the wire
adds little to a buffer's own delay, and fewer stages keep insertion down. The
router chooses their layers. Each of the wide, return and pixel domains has its
root at a ``sg13g2_buf_16`` placed beside its ``fmx_clk_mux``, which drives the
domain's tree. The multiplexer alone is too weak for the wire to the tree.

The four clock gates of the codec block are the ``fmx_clk_gate`` instances of the
RTL, and the chip has no others. Synthesis infers none. Their enable setup and
hold are timed in every mode.

The ``cts`` stage builds each tree with the router's own builder. The kit's
Liberty limits fanout to 8 on clock nets too, so no tree buffer drives more than 8
sinks (``CTS_CLUSTER_SIZE``). Without a bound the builder spends skew on data
paths, which the port budgets and the SRAM clock pins cannot afford, so
``CTS_MAX_SKEW`` holds it to 0.15 ns. The builder balances the branches behind the
clock gates against the rest. At the chip, ``flow/fmx_chip/cts.tcl`` lays the
trunks first and then names the nets that get a tree. These are the core root,
the three domain roots and any net behind a clock gate on them. The builder then
keeps the trunks as laid and does not balance the multiplexers as core sinks. It
takes the codec block's own latency into account and clocks the block's pin that
much ahead of the core registers. In the run of record the block's own insertion
was 1.17 to 1.31 ns at the slow corner.

Once the tree is built the stage sets ``clock_tree_built`` and reads the
constraints again, so that the port budgets count from the registers' mean
arrival, and then repairs setup and hold with the slow and fast corners loaded
together. The hold margin of 0.1 ns (``HOLD_SLACK_MARGIN``) covers the SRAM inputs,
whose hold time in the SRAMs' slow Liberty reaches about 1 ns. The chip's
constraints leave every clock ideal, so ``constraints/fmx_chip_layout.sdc``
propagates them once the tree is built.

The chip is repaired in the first mode, tx, and then by ``flow/repair_mode.tcl``
in rx, shift and capture and once more in tx, one mode a session. Each session
repairs hold and then setup, and marks its hold cells ``dont_touch``, because
setup repair in a later mode would take them out as useless buffers. Shift needs
the most, on the scan-in paths, since the tester drives ``pix_data[15:0]`` 1.0 ns
after ``clk_scan`` at the pin and the chain heads see that clock through the trunk,
a multiplexer and a tree. Those hold cells stay on paths of ``clk_pix`` in the
function modes, because every chain starts on a pixel-domain flop (see Scan).
``make timing`` also writes the insertion
and skew of each domain, with the SRAM clock pins, and the lead of each SRAM's
clock pin over its read-data registers (``flow/fmx_chip/clock_report.tcl``).

Forwarded clocks
----------------

Each forwarded clock (``fiber_clk`` in tx, ``pix_clk`` and ``ret_clk`` in rx) leaves
through a pad of the same kind as its data. Before the tree every clock is ideal,
so the forwarded edge would leave its port at time 0 while the data pays a whole
pad. ``make timing LEVEL=fmx_chip`` therefore also runs ``flow/forwarded.tcl``,
which gives each forwarded clock the delay of its own pad, derated by 5%, and times
its outputs at the slow and fast corners, one corner a session. The data must
change between 1.05 and 5.2 ns after the forwarded edge on the fiber and return
ports, and between 1.05 and 7.06 ns on the video port. At placement, in runs
``fmx_chip_place_4_forwarded_tx`` and ``fmx_chip_place_4_forwarded_rx``
(``runs/fmx_chip_forwarded.rst``), every output met the late bound at both corners
and missed the early bound at the fast corner by up to 1.34 ns.

A chain of delay cells after each output register closes that miss. The tree
stage first feeds each forwarded pad from its domain's root buffer, ahead of the
tree, as the budgets assume. On a leaf of the tree the pad needed longer chains
(run 2 in ``runs/fmx_chip_tree.rst``), and a chain also lies on the pad's idle side
in the other role, which is bounded by one core period.
``flow/fmx_chip/delay_chains.tcl`` then sizes a chain per output in a session with
the fast corner alone, from the output's hold slack plus 0.1 ns, in long delay
cells (``sg13g2_dlygate4sd3_1``, about 0.27 ns at the fast corner and 0.6 ns at the
slow one in run 6 of the same record) up to one cell short of the slack and in
short ones (``sg13g2_dlygate4sd1_1``) after that, marks the cells ``dont_touch``,
and checks the late bound in a session with the slow corner.
Every cell that hold needs costs about twice as much setup, so the short cells keep
the chains close to what hold needs. After detailed routing,
``flow/fmx_chip/route_chains.tcl`` adds short cells where the extracted wires leave
an output under 0.02 ns of hold. Repair with both corners loaded is not used here,
because a generated clock's latency would mix them.

Each forwarded clock is defined on its pad cell's ``pad`` pin, where it leaves the
chip. On the port itself, which is bidirectional, the timer finds no path from the
master clock (STA-1062) and gives the clock no latency, which read -4.3 to -4.5 ns
in the first whole sign-off, run ``fmx_chip_signoff_1``
(``runs/fmx_chip_signoff.rst``). On the pad pin sign-off's timer traces it on both
sides. The router's own timer still gives it the latency only on the hold side, so
the flow's checks take the late latency from a hold path, less the board's 1.0 ns
and the hold uncertainty of 0.05 ns, and the early latency from it by the derates.
The layout's constraints leave the ports of the forwarded clocks out of repair.

The extracted wires of the routed chip are faster than the placement estimates.
In run ``fmx_chip_route_2_forwarded_tx`` (``runs/fmx_chip_routing.rst``) they left
hold at the fast corner short by up to 0.18 ns. The ``route`` stage therefore times
the extracted layout at the fast corner once more and lengthens each chain whose
output is under 0.02 ns (``flow/fmx_chip/route_chains.tcl``), and ``make timing``
checks the outputs at both corners (``flow/fmx_chip/forwarded_check.tcl``).

On the routed layout the check times each output twice, on the extracted wires as
they are and with their capacitance scaled to the corner as sign-off scales it
(1.12 at the slow corner, 0.88 at the fast one). The scaled figure is the one that
counts. ``make timing`` collects the worst of both for each mode and corner in
``build/<level>/reports/<stage>_forwarded_summary.txt``, and each output's own
figures stand in ``reports/<stage>_<mode>_<corner>_forwarded.txt``. On the trial
layout of release 3.0 (``build/lay3``, see `Launch flops`_) the slow corner read:

=======  =====================  ===============  =============
Mode     Scaled to the corner   As extracted     Sign-off
=======  =====================  ===============  =============
tx       +0.358 ns              +0.411 ns        +0.436 ns
rx       +0.434 ns              +0.473 ns        +0.511 ns
=======  =====================  ===============  =============

The scaled figure reads about 0.08 ns under sign-off in both modes, so the check
errs on the safe side.

In the run of record of release 1.0 (``make signoff SIGNOFF_FLAGS=--record`` on
commit 3c91524, ``runs/run_of_record.rst``) every forwarded output came out of
detailed routing under 0.02 ns of hold, so the route stage lengthened every chain.
Sign-off then timed the outputs as below. The delay cells are those that the tree
and route stages added in each mode, 375 in the final layout.

=========  =======  ===============================  ===============================  ===========================
Mode       Outputs  Setup, slow                      Hold, fast                       Delay cells (tree, route)
=========  =======  ===============================  ===============================  ===========================
tx         24       +0.195 ns (``fiber_data[0]``)    +0.046 ns (``fiber_data[22]``)   129, 48
rx         29       +0.384 ns (``ret_data[0]``)      +0.027 ns (``pix_data[1]``)      129, 69
=========  =======  ===============================  ===============================  ===========================

Every forwarded output meets its window at the slow, typical and fast corners.
``ret_data[1]``, which missed setup by 0.058 ns in run
``fmx_chip_route_4_forwarded_rx``, has +0.437 ns at the slow corner.

Launch flops
~~~~~~~~~~~~

The wire from a forwarded output's launch flop to its pad grows from the fast corner
to the slow one faster than the delay chain and the clock tree do, because the flop's
output is weak, and a long one eats the window at the slow corner. In the run of
record of release 2.0 (``runs/release_2_0.rst``) ``ret_data[0]`` was left with
+0.065 ns of setup there. The flow therefore fixes the launch flops in front of their
pads before global placement.

Each forwarded mode of the level (``FORWARD_MODES_<level>``, tx and rx at the chip)
first finds its launch flops by a timing query (``flow/fmx_chip/launch_flops.tcl``).
It takes every output that a forwarded clock times and traces it back from the
``c2p`` pin of the output's pad. The query stops if an output starts at more than one
register or at a cell that is not a flop, and it writes the flops to
``reports/launch_flops_<mode>.txt``. At the chip it finds 53 flops: 24 for
``fiber_data`` in tx, and 27 for the video port and 2 for ``ret_data`` in rx.

``flow/fix_launch_flops.tcl`` then fixes each flop (FIRM) 10 um inside the core, in
the port band in front of its pad's ``c2p`` pin. Where an earlier flop already stands,
the flop moves along the edge one site or row at a time, up to 20 either way. The step
stops if one flop launches two outputs or finds no room. Global placement then gathers
each flop's fan-in around it. The spares, which are placed next, treat the fixed flops
as obstacles and take no clock from them, and the scan stitch comes last.

The figures below come from a trial layout of an early state of the release 3.0 RTL
(``build/lay3``), timed by sign-off. They are trial figures, not those of the run of
record, which ``runs/release_3_0.rst`` gives.

==========================================  =====================  ==================
Figure                                      2.0, run of record     3.0, trial
==========================================  =====================  ==================
Launch flop to its pad's ``c2p`` pin        not fixed              57 to 78 um
Setup, slow, ``ret_data[0]``                +0.065 ns              +0.511 ns
Setup, slow, ``fiber_data``                 +0.216 ns              +0.436 ns
Setup, slow, video port                     +2.140 ns              +2.254 ns
Hold of the forwarded outputs, fast         +0.040 ns              +0.040 ns
Delay cells in the chains                   373                    408
==========================================  =====================  ==================

Scan
----

After the floorplan every flop is replaced by a scan flop of the same name and
drive (``flow/scan_swap.tcl``), with its scan enable on the ``scan_en`` net. After
global placement ``flow/scan_stitch.tcl`` shares the flops out by place: the
codec block's four chains take bands of equal count from south to north, matched
to the height of their ``scan_in`` pins, and each snakes through 40 um columns
from west to east. A chain never ends on the first stage of a synchronizer. The
chip's 16 chains enter at ``pix_data[15:0]`` and leave at ``fiber_data[15:0]``. A
chain that passes from one domain's tree to another's goes through a lockup latch
(``sg13g2_dllrq_1``), except behind a falling-edge flop, whose output changes half
a cycle ahead. Chains 12 to 15 pass through the codec block. The other twelve
start on a flop of the pixel domain, set aside for them (``scan_head_root`` in
``flow/fmx_chip/scan.tcl``), since their scan-in pins are video inputs timed
against ``pix_clk`` in transmit. The chain that holds the two falling-edge flops
of the USB transmitter starts on them instead: they need no hold delay behind the
pin.

Spare cells
-----------

Both levels carry clusters of spare cells, so that a later metal-only change finds
gates, flops, a delay cell and a diode near the logic it mends. A fix inside the
hardened codec block can only use the block's own spares. ``flow/spares.tcl`` puts
them in after global placement and before the chains are stitched, so that the
spare flops join the chains. Every spare cell and net is named ``spare_*``, a cell
as ``spare_<region>_<n>_<index>_<cell>``.

==============================  ======  ==========================================
Cell                            Count   Use
==============================  ======  ==========================================
``sg13g2_sdfrbp_1``             2       scan flop with asynchronous reset
NAND2, NOR2, inverter           2 each  gates of the 1.1 change
AOI21, AOI22, MUX2, XOR2        2 each  decodes, counters and compares
``sg13g2_buf_4``                1       drive for a long new wire
``sg13g2_dlygate4sd3_1``        1       hold delay on a crossing in the test modes
``sg13g2_antennanp``            1       antenna repair, which metal alone can't add
``sg13g2_tielo``                5       input ties, at most 8 inputs each
``sg13g2_tiehi``                1       a constant for the fix
==============================  ======  ==========================================

A cluster is 25 cells, 362.88 um² by the kit's LEF, laid out on three rows
(32.6 x 11.3 um). The mix is ``SPARE_MIX`` in ``flow/config.mk``.

Regions and counts
~~~~~~~~~~~~~~~~~~

``flow/floorplan.py`` plans the clusters from the settings in each level's
``config.mk`` and writes the list into the floorplan figures. ``flow/spares.tcl``
places exactly that list and stops if it can't, and writes what it placed to
``$BUILD/spares_plan.csv``.

=============  =====================================================================  ========  =====
Level          Region                                                                 Setting   Count
=============  =====================================================================  ========  =====
Chip           SRAM channels, one per ``SPARE_PITCH`` of length, at most two each     2         7
Chip           Centre line of each port band, at most 300 um apart round the ring     300 um    24
Chip           Units, found by their cells: ``u_regs`` 2, ``u_spi`` 1, ``u_usb*`` 2,  list      9
               ``u_gpio`` 1, ``u_wide_rx`` 1, ``u_wide_tx`` 1, ``u_ilv`` 1
Chip           Rest of the logic, each where the cells are farthest from any cluster  4         4
Codec block    Along the SRAM's pin edge, above its halo                              2         2
Codec block    Logic, spread as on the chip                                           10        10
=============  =====================================================================  ========  =====

The four chip channels are the gaps of about ``CHANNEL`` between two facing macros.
A channel cluster keeps 40 um clear of each end, where the soft blockage of a mouth
lies. Each cluster snaps to rows and sites, stays two sites clear of the next, and
keeps off macros with their halos and every blockage. The placer's rows already end
inside the core ring.

The two tie cells of each revision bit (``u_revision``) are found by name and set
down next to the load of the one in use, fixed and held. They abut, and the east one
is mirrored, so that both outputs face the seam between them (see `Revision bits`_).
While the netlist has none, the script says so and goes on. It stops if a bit lacks
one of its pair or if no free row lies within 150 um of the load.

Connections
~~~~~~~~~~~

A cluster ties 38 inputs low: every gate input and the D pin of each flop. No tie
cell may drive more than 8 inputs, the kit's fanout limit, which the shared ties of
the logic keep as well. Each input therefore goes to the nearest of the cluster's
five tie-low cells that still has room, taken from the west. Their nets are
``spare_<cluster>_lo`` and ``spare_<cluster>_lo_1`` to ``_lo_4``. The step counts
the inputs of the mix and stops if ``SPARE_MIX`` holds fewer tie-low cells than they
need. Outputs, the diode's pin and the tie-high cell's output stay open. A spare
flop takes its clock from its nearest flop, traced back through buffers and clock
gates to the ungated net, and its reset from the nearest flop on that clock whose
reset comes from logic. The tree stage then makes it a leaf. Its scan enable is the
level's, and the stitcher puts it into the chains of its domain like any other flop,
but never at a chain's head, since placement puts a buffer behind each scan-in pin
and can't reconnect a held pin. The chip's stitch still needs its 13 lockup latches.

Protection
~~~~~~~~~~

The spare cells are placed fixed and, once stitched, marked ``dont_touch`` with
their nets. The flag lives in the database that every later stage reads, so repair,
hold fixing and the tree neither use, size nor move them. The tree stage frees the
spare flops only while it moves their clock pins onto leaves, and holds them again
before repair. Fill goes around them as around any fixed cell.

``tests/check_spares.py``, which ``tests/check_floorplan.py`` calls, compares a
layout with the plan and with the globally placed layout of the same build: every
planned cluster present with the mix, every spare cell fixed, of its master and in
its place, and every spare net with the pins it had. It faults any tie cell of the
layout, in a cluster or not, that drives more than 8 inputs. It also bounds the
spares' share of the standard-cell area. The lower bound, 1.5%, is half of the 3%
that the plan was sized from, and catches a plan that has lost whole regions. The
upper bound is what the frozen outline leaves over the netlist: 5.9% on the chip,
from the die's margin at 54%, and 3.3% on the codec block, from its 55% limit.
``make ci-floorplan-spares`` runs it on the placed codec block and on a copy without
the cluster at the SRAM, which must fail. ``make spares`` runs it on both levels,
placed and final, and twice with ``--expect-fail``: on a copy without a port band's
cluster (``--drop``), and with ``--fault CLUSTER``, which moves one input of that
cluster onto its first tie-low cell in a copy of the final layout, so that the cell
drives 9.

Budget
~~~~~~

The die is frozen at 2,560 um, so *A*, the placed standard cells and all macros,
may not pass 1,844,156 um², a core of 1,848 um at 54%. At the freeze *A* was
1.834 mm², and the 1.1 counter took about 5,300 um² of the rest. ``floorplan.py``
counts the spares in *A*, prints *A* with and without them and the core-limited
side, and stops if the side passes 2,560 um. It counts the synthesized netlist,
which lies about 20,000 um² under the placed one, so ``tests/check_spares.py
--frozen-die`` measures *A* again on the placed chip, as the freeze did, and fails
over the bound. The codec block's outline is frozen at 773.76 x 778.68 um
(``OUTLINE``), so its spares don't change *A*, and its floorplan stops if cells,
spares and SRAM fill more than 55% of its core.

In release 2.0 the chip's 44 clusters took 14,689 um². Measured on the placed layout
of the 2.0 netlist before any recovery, they passed the bound by about 12,700 um².
Two steps recovered the area, each on the evidence of a report:

* Placement's repair gave every constant pin a tie cell of its own, 1,279 of them
  (RSZ-9912 in ``place.log``), 1,200 on the SRAMs' test, byte-mask and unused data
  pins. ``flow/share_ties.tcl`` lets up to eight neighbouring pins within 30 um
  share one again, within the kit's fanout limit, and holds the shared nets from
  later repairs. It removes 1,077 of 1,292 tie cells on the chip, about 7,800 um².
* Synthesis without ``set_keep_registers`` dropped 141 registers that are constant
  or copy another register. 116 of them were plain duplicates in the RTL (the return
  receiver's aux windows, the demultiplexer's stream registers, the interleaver's
  constant write-data byte and three in the I2S unit) and were removed there, about
  7,300 um² of scan flops. The synchronizer stages and the USB registers that are
  constant only by reachability stay.

The figures are from the run of record of release 2.0 (commit 37a0978).

==============================================  ==============
Figure, chip, 2.0 netlist                       Area
==============================================  ==============
*A*, synthesized netlist, without spares        1,807,155 um²
*A*, synthesized netlist, with spares           1,821,845 um²
*A*, placed, with spares and shared ties        1,841,943 um²
Bound of the frozen die                         1,844,156 um²
==============================================  ==============

In release 3.0 the four more tie-low cells of each cluster add 29.03 um² a cluster by
the kit's LEF, 1,277 um² over the chip's 44 clusters, which now take 15,967 um². *A*
must still stay within 1,844,156 um². ``runs/release_3_0.rst`` gives *A* of the 3.0
chip and what each change of release 3.0 added to it.

From release 3.1 on, *A* passes the bound: 1,856,142 um² on the placed 3.3 chip.
``make area-trial`` builds the chip as far as placement in ``build/fmx_chip_area_trial``
with two changes that the release flow does not make: the logic mapped at high effort,
and the scan enable's tree built by ``flow/scan_enable_tree.tcl`` ahead of
repair_design (groups of at most eight loads by place, one buffer at each group's
centre) and held through timing repair. It places 1,848,861 um², still 4,705 um²
over, and fails on that. With ``AREA_TRIAL_PATCHES`` it first applies patches of
``flow/area_trial/`` to a copy of the RTL, which remove register bits that serve no
function; the best of them places 1,844,986 um², 830 um² over. ``runs/area_trial.rst``
gives the steps and what each gained.

Reach
~~~~~

The reach is the distance from a standard cell to the nearest cluster's centre,
measured on the final layouts of the run of record of release 2.0 (commit 37a0978,
``runs/release_2_0.rst``).

===========  =============  ======  ===========  ===============
Level        Region         Cells   Worst (um)   95% within (um)
===========  =============  ======  ===========  ===============
Chip         Band           3,633   199          142
Chip         Channel        3,249   191          147
Chip         Logic          22,817  305          225
Codec block  SRAM pin edge  630     172          149
Codec block  Logic          13,400  253          144
===========  =============  ======  ===========  ===============

Port budgets of the codec block
-------------------------------

Every port of the block connects to core registers of the chip. Each side of the
boundary gets 40% of the period, counted from the mean clock arrival at the
registers, and the wire between the two gets the remaining 20%:

=====================  =================  =================
Figure                 Function           Shift
=====================  =================  =================
Input delay, max       3.39 ns            16.0 ns
Input delay, min       0.1 ns             0.1 ns
Output delay, max      3.39 ns            16.0 ns
Output delay, min      0.0 ns             0.0 ns
Driver                 ``sg13g2_buf_4``   ``sg13g2_buf_4``
Load                   20 fF              20 fF
=====================  =================  =================

The block's timing views are written without the driver, since the chip times
its own.

Constraints
-----------

The constraints are in ``constraints/``, one file for each level and mode that
sources the level's common file:

===============  =======================  ====================================================
Level            Modes                    Clocks
===============  =======================  ====================================================
``fmx_fec``      ``func``, ``shift``      ``clk_core`` or ``clk_scan`` on ``clk``
``fmx_chip``     ``tx``, ``rx``,          ``clk_core``, ``clk_line``, ``clk_rxf``, ``clk_pix``
                 ``shift``, ``capture``   and the forwarded ``clk_fiber_fwd`` (tx),
                                          ``clk_pix_fwd`` and ``clk_ret_fwd`` (rx);
                                          ``clk_scan`` alone in shift and capture
===============  =======================  ====================================================

Setup uncertainty is 3% of each period, rounded up to the picosecond, and hold
uncertainty 50 ps. Derates of 5% apply early and late to cells and nets. The
function modes hold ``test_mode`` and ``scan_en`` at 0, and the role and
pixel-source bits where they select the domain clocks, at the clock multiplexers.
The rest of the logic keeps both roles, so that each bidirectional pad is timed in
both directions:

================  ==========================================  ==========================================
Port              Transmit                                    Receive
================  ==========================================  ==========================================
Video pins        in: 5.4/1.0 ns at ``pix_clk``;              out: 6.0/-1.0 ns at ``clk_pix_fwd``;
                  out: bounded by one core period             in: bounded by one core period
Wide port         out: 4.5/-1.0 ns at ``clk_fiber_fwd``;      in: 4.5/1.0 ns at ``clk_rxf``;
                  in: bounded by one core period              out: bounded by one core period
Return link       in: 4.5/1.0 ns at ``clk_rxf``;              out: 4.5/-1.0 ns at ``clk_ret_fwd``;
                  out: bounded by one core period             in: bounded by one core period
Forwarded clocks  ``fiber_clk`` bounded by one core period    ``pix_clk``, ``ret_clk`` bounded by one
                  both ways                                   core period both ways
SPI, I2S, USB,    bounded by one core period both ways        bounded by one core period both ways
GPIO, reset
================  ==========================================  ==========================================

Every pair of function clocks is bounded by one core period with its hold check
removed: the core meets each domain through synchronizers and Gray pointers, and
the scan chains pass between any two through lockup latches. Output enables,
which are static while a port runs, are bounded to the pads' enable pins.

The two test modes hold ``test_mode`` at 1, and the tester drives and samples every
pin against ``clk_scan`` at 8.0 and 1.0 ns and holds the three clock pins at 0
(``fmx_chip_test.sdc``). Shift holds ``scan_en`` at 1. Capture holds it at 0, and
since ``clk_scan`` then clocks every domain through its multiplexer, a register of
one domain that feeds a register of another is a plain synchronous path there.
Capture reads none of the function modes' exceptions between domains, so those
paths keep their hold check, which depends on how far apart the domains' trees
start. The tree stage of the chip must repair hold in capture too. The codec block
has a single clock, so its function mode already times every path that capture
would, and it has no capture mode.

``constraints/fmx_chip_layout.sdc`` adds what the layout stages alone need. The
router times a change of an output enable through the pad to the port, which
sign-off does not, so those paths are cut and repair does not chase them. Once the
tree is built it propagates every clock and cuts the ports of the forwarded clocks,
which the tree stage times by itself.

The flow reads the standard cells' Liberty that sign-off times with: the copies in the
OpenROAD flow scripts' IHP SG13G2 platform folder (``STDCELL_LIB_DIR`` in
``flow/config.mk``), for synthesis and every layout stage. The pads' and SRAMs'
Liberty comes from the PDK, as in sign-off. The PDK's own standard-cell Liberty
differs from the platform's copies in pin capacitance ranges, footprints and delay
tables. While the flow read it, the ECO stage's judge read the codec block's
setup at +1.152 ns on the routed database of run ``fmx_fec_signoff_3``, 0.35 ns
below sign-off's +1.497 ns. The delay chains of the forwarded outputs were also
lengthened for hold that sign-off found met. In run ``fmx_chip_eco_trial_1`` this
cost ``pix_vs`` its one-period bound in tx (-0.061 ns at sign-off's slow corner).
With the same Liberty, run ``fmx_chip_eco_trial_2`` met it (see ``runs/runs.csv``).

Routing and fill
----------------

The ``grt`` stage first puts a diode (``sg13g2_antennanp``) on each input of a
hardened block, next to its pin. The level above sees the block through an
abstract without antenna values, so its long wires into the block are never checked
against the gates inside. The chip in turn puts a diode just outside each input pin
of the codec block and beside each gate that one of the block's outputs drives
(``flow/fmx_chip/route.tcl``). Global routing then holds back part of each layer's
capacity, because pin access crowds the lower layers and detailed routing slows
down where the global route filled them:

==========  ============
Layer       Held back
==========  ============
Metal2      65%
Metal3      50%
Metal4      15%
Metal5      15%
==========  ============

The stage repairs setup and hold on the global routes, and antennas with diodes at
a margin of 10%. Detailed routing does not mend what the global route shows, so the
stage stops when the global route overflows or setup still misses by more than
0.25 ns (``ROUTE_SETUP_LIMIT``, 3% of the core period). Judge a change of floorplan
or settings at this stage, where a run takes seconds. At the chip, holding back
more capacity at the mouths of the RAM channels overflowed them in runs
``fmx_chip_grt_1`` and ``fmx_chip_grt_2``, since every read-data wire of the west
RAMs leaves through them, so the mouths are kept free of cells by the floorplan's
soft blockages alone.

The ``route`` stage routes in detail, extracts the wires with the open flow's
extraction rules for IHP, which sign-off also uses, and repairs setup and hold once
more on the extracted wires before it routes the changes. On the codec block, in
runs ``fmx_fec_grt_2`` and ``fmx_fec_route_3`` (``runs/fmx_fec_layout.rst``), the
global-route estimates read setup about 0.6 ns better than the extraction and hold
within 0.03 ns of it, and the last repair found three endpoints under the hold
margin. In the run of record the same repair on the codec block found no hold
violation and added 110 hold buffers at 104 endpoints that met hold too narrowly
for the router.

After the last detailed route, ``flow/route.tcl`` checks the antenna rules once more.
What still breaks them on held nets is mended first with bridges, by the router's
antenna repair, and then with a diode beside the first gate that still breaks the
rules. A spare's net or a revision bit's net never takes a diode, because the spare's
pins must stay as its cluster was built and the bit's wire must end on its jumper
(see `Revision bits`_).

The ``final`` stage reads the database of the ``eco`` stage and fills the rows with fill cells alone, since the kit's decap
cells break its Metal1 spacing rule beside some cells, and writes the database, the
DEF and the netlist. The DEF is then streamed with the cells' and macros' own
layouts (``flow/merge_gds.py``), and ``flow/fill.py`` adds device and metal fill. The
fill lies on one grid from the die origin, and each pass fills only what the one
before left, so fill keeps its spacing to other fill by construction. Metal fill stays
1 um off the macros and the die edge. Device fill stays 1.2 um off the macros, since
the SRAMs draw NWell up to their outline and GatPoly fill must keep 1.1 um from NWell
(the kit's rule GFil.e). Each layer keeps its own space:

=================  ==============================  ==================================================
Layer              Space kept                      Fill, pass by pass
=================  ==============================  ==================================================
Activ, GatPoly     1.2 um from every macro and     Activ bars of 4.5 by 3.76 um under GatPoly bars in
                   every cell with device layers   every other column, then Activ squares of 4.5 um
                                                   at a 5 um pitch and of 2.0 um at a 2.5 um pitch
Metal1             0.5 um from metal and fill      squares of 4.5 um at a 5 um pitch, then bars of
                                                   3.0 by 2.2 um between the rails of each row
Metal2             0.5 um                          squares of 4.5, 2.0 and 1.0 um at pitches of 5,
                                                   2.5 and 1.5 um
Metal3 to Metal5   0.6 um                          squares of 3.8 um at a 5 um pitch, then of 1.2 um
                                                   at a 1.8 um pitch
TopMetal1          3.05 um                         squares of 5 um at an 8.05 um pitch
=================  ==============================  ==================================================

At the chip the stream also takes the codec block's own layout, the bond pads and
the PDK's seal ring at the die origin. Fill keeps off the codec block, which has
its own, and fills the rest of the die up to 5 um inside the seal ring.

In the run of record of release 3.4 the fill covered these shares of each level's
die, by the fill areas that ``fill.py`` logged:

=================  ===========  ===========
Layer              Codec block  Chip
=================  ===========  ===========
Activ              3.9%         8.1%
Metal1             13.6%        25.8%
Metal2             21.6%        40.3%
Metal3             14.0%        18.7%
Metal4             22.3%        20.0%
Metal5             27.4%        21.9%
TopMetal1          15.7%        9.7%
=================  ===========  ===========

In the run of record of release 3.4 the chip's sign-off ran the kit's DRC deck with
its density rules, with the kit's pads, corners and SRAMs and the codec block as black
boxes, and found no violation. The codec block's own sign-off does not judge density.

Sign-off leaves the kit's extra rules (``sg13g2_maximal``) out of a release run of a
level with over 10,000 cells, which both levels have. ``make kit-drc LEVEL=...`` runs
the kit's own DRC runner (``run_drc.py``) with its main and extra rules on the whole
``final.gds`` of a level, the chip with its density rules and the codec block
without the global density rules, which hold for the chip that the block is part of.
Each pad, corner and SRAM of the kit that the level places is first written alone
from the kit's layout (``flow/kit_cells.py``) and run through the same runner without
density rules. ``flow/kit_drc_report.py`` writes ``kit_drc.rst`` beside the run. A
marker that a kit cell gives alone, found again at the same place moved by an
instance of the cell, is the cell's own as the kit delivers it: the report lists
those apart, cell by cell, and does not count them. Any other marker fails, and so
does a run, the level's or a cell's, that did not finish, a rule table that did not
complete, extra or density rules that did not run, or results that are not the
runner's one merged database; the runner's own exit is not taken as the verdict. Its case runs first
(``make kit-drc-case``, also part of CI): ``tests/cases/make_fill_bad.py`` draws an
NWell box and a stack of device fill as ``fill.py`` draws it, with the GatPoly bar
1.0 um from the well, which must fail on GFil.e, and 1.2 um from it, which must pass.
``make kit-drc`` is not part of ``make signoff``. Its runs on the layouts of release
3.4 are in ``runs/release_3_4.rst`` (Kit DRC).

Revision bits
-------------

The revision in ``ID`` is held by eight bits, each a pair of tie cells in
``u_revision`` of which one drives the bit. A later metal-only change swaps a bit in
Metal1 alone, and the flow prepares that swap in three steps:

==============================================  ==============================================================
Step                                            What it does
==============================================  ==============================================================
Spares (``flow/spares.tcl``)                    places each pair abutted, the east cell mirrored, so that both
                                                outputs face the seam between them
``grt`` (``flow/revision_taps.tcl``)            before global routing, ends each bit's net on a Metal1 pin at
                                                the seam, the tap, in place of the output of the cell in use
``route`` (``flow/revision_taps.tcl``)          after the first detailed route, replaces the pin by a Metal1
                                                jumper from the router's Via1 at the tap to the output in use
==============================================  ==============================================================

The tap lies on a Metal1 track at the seam, and both jumpers, the one laid and the one
that a swap would lay, run along the seam to a track across their own output. Each
is checked to keep the Metal1 spacing from every shape of both cells but its own
output, so the place of the other jumper stays clear. The route stage writes each
bit's net, cells, tap and the two jumpers to ``reports/revision_taps.txt`` and stops
if a bit has no wire to its tap or no place for its jumpers.

``make revision-trial LEVEL=fmx_chip``, which ``make signoff`` runs as
``revision-trial-chip``, swaps all eight bits on a copy of ``final.def``.
``flow/revision_trial.py`` moves each bit's net and jumper to the other cell, and
checks net by net that only the 16 revision nets (the eight bits' own and the eight
nets of the unused tie cells) differ and that nothing outside the nets does. The copy is
streamed to GDS with the final metal fill kept (``flow/eco_fill.py``), and
``flow/mask_diff.py`` compares its masks with those of ``final.gds`` and allows Metal1
and Via1 alone. The trial first builds a copy whose swaps also move each tap's via by
one track, with a Metal2 wire to it (``--move-via``), and it must fail on Metal2.

On the trial layout of release 3.0 (``build/lay3``) the swap changed the 16 nets in
48 lines of the DEF, the masks differed in Metal1 alone (16 shapes added and 16
removed), and no fill shape was removed.

ECO stage
---------

The ``eco`` stage sits between ``route`` and ``final`` and mends on the routed
database what sign-off would still find. It starts from a copy of ``route.odb`` and
judges every mode of the level (``MODES``) at the slow, typical and fast corners,
one mode and one corner a session, because with several corners loaded a generated
clock's latency mixes them. Each session reads the mode's own constraints without
``constraints/<level>_layout.sdc`` and propagates every clock, as sign-off does, and
extracts the wires with ``RCX_RULES``, the rules file that sign-off reads, and the
via resistance of the technology LEF. The rules are nominal, so the session scales
every capacitance in the SPEF by 1.12 at the slow corner and by 0.88 at the fast
one, through the file's capacitance unit. The router gives a forwarded clock its
latency through the pad only on the hold side (STA-1062), so setup at the
forwarded outputs is timed with the late latency taken from the hold side and the
early one from the 5% derates.

A session counts the ends that miss setup or hold, the pins over their slew,
capacitance or fanout limit and the nets that have no wire. Where something can be
repaired, the session then adds the layout's constraints, which cut the pads'
output enables and the forwarded clocks, and repairs slew, capacitance and fanout
with ``repair_design``, setup to ``SETUP_SLACK_MARGIN`` and hold to
``HOLD_SLACK_MARGIN``. It legalises the new and resized cells with every other
cell locked, removes the wires of each net whose pins or cells changed, and routes
those nets again on an incremental global route. When every session of a round
has run, every mode and corner is judged again. The stage stops when nothing is
left to repair, or after ``ECO_ROUNDS`` (3) rounds.

The stage never changes the items below. It lists what misses on them as not
repairable here, with the worst figure and the modes and corners where it misses.

===================================  ============================================
Item                                 Reason
===================================  ============================================
Pad pins to ports                    board load of 8 to 10 pF, beyond the pads'
                                     Liberty limits, and judged by sign-off
                                     against the pads' own tables
Forwarded outputs                    set by their delay chains and pads
Pad cells, the codec block, SRAMs    fixed cells
Delay chains (``forward_delay*``)    sized by the chain steps
Antenna diodes                       placed for the antenna rules
Clock-network cells                  the trees as built, with the forwarded
                                     clocks' own buffers
===================================  ============================================

``build/<level>/reports/eco_changes.rpt`` lists each cell added (master, place and
nets), resized, moved or removed, and each net routed again, then the worst setup
and hold slack and the counts of slew, capacitance and fanout violations of every
mode and corner before and after the stage. When the stage changes nothing, its
first line says so. The stage always writes ``eco.odb`` and ``eco.def``, and it
ends with the line ``eco: N violations left``. Read that line before you hand the
layout to sign-off, because make does not stop on it.

Changes on the routed database are made in three places:

================================================  ===========================================
Step                                              Changes
================================================  ===========================================
``route`` (``flow/route.tcl``)                    detailed routing, setup and hold repair on
                                                  the extracted wires with the slow and fast
                                                  corners loaded together, routing of the
                                                  changes
``route`` (``flow/fmx_chip/route_chains.tcl``)    short delay cells on the forwarded outputs
                                                  that are under 0.02 ns of hold at the fast
                                                  corner, one mode a session
``eco`` (``flow/eco.tcl``)                        repair of whatever sign-off's view of each
                                                  mode and corner still finds, the forwarded
                                                  outputs aside
================================================  ===========================================

The route chains stay in the ``route`` stage. They follow their own rule, a hold
target per output on the extracted wires at the fast corner, and they finish the
chains that the tree stage sized, so the ECO stage can keep to one rule: it never
changes a forwarded output. A forwarded output that misses at the ECO's judge is
fixed in the chain steps.

The ECO's judge reads the Liberty, the extraction rules and the corner scaling that
sign-off reads, so that what it leaves is what sign-off finds, the forwarded outputs
aside (see the table above).

In the run of record (``runs/run_of_record.rst``) the codec block needed no change. At the chip, the route
stage's setup repair had left ``rebuffer3779`` driving 9 loads against the fanout limit of 8 in every mode and
corner. The stage split its net with one buffer (``fanout9375``, ``sg13g2_buf_4``), routed the two nets again with
no routing violation, and found nothing left on its second judge. Its report lists 140 items as not repairable
here. They are the pad pins to their ports, whose board load sign-off judges against the pads' own tables.

In tx and rx the ECO's judge read less slack than sign-off. Sign-off's worst figures in these modes are all at
forwarded outputs, where the judge takes the forwarded clocks' latency from the hold side. In shift and capture, which have
no forwarded clock, the two agree within 0.015 ns.

==================  ===============  ========================================
Mode and check      ECO's judge      Sign-off
==================  ===============  ========================================
tx, setup, slow     +0.145 ns        +0.195 ns (``fiber_data[0]``)
rx, setup, slow     +0.273 ns        +0.384 ns (``ret_data[0]``)
tx, hold, fast      +0.016 ns        +0.046 ns (``fiber_data[22]``)
rx, hold, fast      +0.012 ns        +0.027 ns (``pix_data[1]``)
==================  ===============  ========================================

Before that, the stage was tried on the routed databases of run ``fmx_chip_signoff_3``, which needed
no change, and on copies of them with faults put in. Two setup paths of the chip
got delay cells in place of buffers, the delay cells on two hold paths were taken
out, and one buffer was taken out so that its driver had 14 loads:

=================  =================  =================  ==============  =======
Chip, tx           Setup, slow        Hold, slow         Fanout over 8   Time
=================  =================  =================  ==============  =======
Routed             +0.063 ns          +0.372 ns          0               30 s
Faults put in      -0.309 ns          -0.151 ns          1
After the stage    +0.063 ns          +0.218 ns          0               86 s
=================  =================  =================  ==============  =======

One repair session made the 24 changes (six cells added, two resized, 16 nets
routed again) with no routing violation or antenna break, and the second judge
found nothing left to repair. On the codec block's routed database of the same
sign-off, a clean run took 10 s, and with four hold cells taken out the stage added
one cell, resized three and took 33 s.

Metal-only change (release 2.1)
-------------------------------

Release 2.1 added ``STATUS.lock_lost`` and revision 0x04 to the released 2.0 chip with its spare cells, so that
wafers held before Metal1 could take it. Its make rules (``flow/eco2.mk``), its patches and its sign-off configuration
have left main. ``make release-views RELEASE=2.1`` rebuilds 2.0 and 2.1 from commit 3233436 and compares the views
with their records (``runs/release_rebuild.rst``). The scripts that a later metal-only change can use again stay in
``flow/``:

====================================  ==================================================================================
Script                                What it does
====================================  ==================================================================================
``eco_def.py``                        Reads the DEF and LEF for the other scripts
``eco_assign.py``                     Counts a patch's cell types against the free spares near it, assigns each gate to
                                      the nearest free spare, and writes the assignment table and the changed nets
``eco_connect.tcl``                   Makes the connections on the released database, and stops if a cell was added,
                                      removed, moved or resized
``eco_route.py``, ``eco_route.tcl``   Routes the changed nets alone in a scratch layout and splices their wires into the
                                      released DEF
``eco_check.tcl``                     Checks the spliced layout: wiring, the router's rule check around the change, and
                                      antennas
``eco_paths.tcl``                     Times every path through the change in one mode at one corner
``eco_fill.py``                       Keeps the released metal fill, and removes a fill shape only where a new wire or
                                      pin comes closer than the fill's space
``mask_diff.py``                      Compares two layouts mask by mask, and fails if a base or supply layer, or a mask
                                      outside the allowed list, differs
``add_shape.py``                      Writes a copy of a layout with one rectangle added, the bad input of
                                      ``mask_diff.py``
====================================  ==================================================================================

``eco_assign.py`` takes a spare as free only while every input is on ``spare_<cluster>_lo``. Since release 3.0 a
cluster ties its inputs to five nets, so a later change must first teach it the nets ``_lo_1`` to ``_lo_4``. Until
then it counts a spare with an input on one of them as used. This is an open item.

The 2.1 patch was not a netlist comparison of the two RTL versions, which would have copied the whole read
multiplexer and address decode. It held only what the flag adds: the register's next state, the write decode of
``STATUS`` and an OR at the D pin of read data bit 2, which was exact because that bit reads 0 in 2.0. The swap of the
revision's tie cells was the only change of ``ID``.

The assignment took the clusters whose centre lay within the logic reach of 305 um of the patch. A spare was free
while every input was on its cluster's tie-low cell and its output was open. Gates were first placed one by one at the
free spare nearest their neighbours, then swapped while the estimated wire length fell. The flop was the free spare
flop nearest the patch whose clock traced back to the same root as the register file's.

A net that gained a load kept its 2.0 wires if they reached above Metal3, and got a branch that tapped its own Metal2
or Metal3 wire at the point nearest the new loads. Every other changed net was routed anew in the scratch layout, in
which every other net was held as rectangles and vias and the router could use Metal1 to Metal3 alone. The splice
wrote the routed nets into the 2.0 DEF, so every other line of the DEF stayed as released. The check that counted
was the one on the spliced layout, which found no open, no rule violation around the change and no antenna break.
The released metal fill was kept, and ``mask_diff.py`` failed on a base layer or a supply layer (TopVia1 to
TopMetal2). It was seen to fail once on a copy of the released GDS with one Activ shape added.

In the release 2.1 run of record at commit 3233436 the change took four minutes from the base check to the final
layout. The assignment used 16 gates and a flop in three clusters, the splice changed 38 nets, and the final
layout's masks differ from 2.0's in Metal1 to Metal3, Via1 and Via2 alone. Every path through the change met setup
by 4.177 ns and hold by 0.232 ns at worst (``runs/eco_lock_lost.rst``).

Views of the codec block
------------------------

``make views LEVEL=fmx_fec`` writes the block's LEF from its final database and a
Liberty view for each corner from its extracted wires, one corner a session. With
several corners loaded, every view would get the slow corner's clock-to-output,
which would hide hold misses at the chip. The views are timed with propagated
clocks and without the drivers of the level above.

What has been run
-----------------

The run of record of release 1.0 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 3c91524 with an
empty build folder (``runs/run_of_record.rst``, rows ``fmx_fec_record`` and ``fmx_chip_record`` of ``runs/runs.csv``).
It took both levels through every stage above, the ECO stage included, signed them off and ran the target checks. Its
figures:

=====================================  =============================  ========================================
Figure                                 Codec block                    Chip
=====================================  =============================  ========================================
Sign-off verdict                       SIGNOFF PASS, 29 passed        SIGNOFF OPEN, 27 passed
Worst setup, slow corner               +1.834 ns (func)               +0.195 ns (tx, ``fiber_data[0]``)
Worst hold, fast corner                +0.144 ns (func and shift)     +0.027 ns (rx, ``pix_data[1]``)
Router violations, DRC, LVS            0, 0 violations, passed        0, 0 violations, passed
Standard-cell area                     224,888 um²                    574,261 um²
Hold cells, delay chains included      0.64% of the cell area         3.30% of the cell area
Insertion, slow corner                 1.31 ns from the clock port    2.59 ns from the clock pad (wide domain,
                                                                      shift and capture), 3.15 ns for the two
                                                                      falling-edge flops
Skew within a domain, slow corner      0.149 ns                       0.301 ns (core)
IR drop                                0.04%                          0.34%
Power, typical corner                  18.0 mW                        231.6 mW
=====================================  =============================  ========================================

The chip stays open on the 12 pad-load rows and the two ``tool:`` rows of ``signoff/pending``, which
``runs/run_of_record.rst`` lists. Every forwarded output meets its window (see Forwarded clocks), and the ECO
stage left no violation at either level. CI runs the codec block's flow to its legal placement on every landing.
The runs that led here, from the first placements to the first whole sign-off of the chip, are the earlier rows
of ``runs/runs.csv`` and the records in ``runs/``.

The figures above are those of release 1.0. The run of record of release 3.0, with its figures for the forwarded
outputs and *A*, is ``runs/release_3_0.rst``.
