Target checks
=============

Issoudun-FMX is signed off one level at a time, first the codec block ``fmx_fec`` and then the chip
``fmx_chip``. The sign-off command leaves four of the targets unjudged: the clock report with insertion delay,
skew and the spread at the SRAMs, the area of the hold buffers, DC current density in the supply grid, and timing
across both levels at once. The project checks these with its own scripts in ``tests/targets/``. They read the
files of a finished sign-off run under ``build/signoff/<level>/`` and run no layout step of their own.

=======================================  ==========================================================
Target                                   Limit
=======================================  ==========================================================
Insertion delay                          3.5 ns from the clock pad, or the block's clock port
Skew in each domain                      0.7 ns, SRAM clock pins included
Hold buffers                             under 8% of the standard-cell area
DC current                               the technology LEF's ``DCCURRENTDENSITY`` on every layer
Flat setup and hold                      no negative slack in any mode at the slow and fast corners
=======================================  ==========================================================

Every script prints its steps as it goes, writes its tables under ``build/targets/<level>/`` and ends with a
line such as ``N passed, 0 failed``. It exits with 1 when any check fails, and also when an input is
missing or cannot be read. Each run also feeds the script one bad input of its own, which must fail. That
expected failure is counted as a passed check named ``bad input rejected``.

Inputs and timing sessions
--------------------------

The timing scripts start one session for each mode and corner, four at a time. Each session links the level's
netlist from the sign-off run (``layout/final.v``), reads the run's extracted SPEF of the corner
(``parasitics/slow_1p08V_125C.spef``, ``typ_1p20V_25C.spef`` or ``fast_1p32V_m40C.spef``), and then reads the
constraints of the mode as ``signoff/<level>.toml`` lists them, with ``clock_tree_built`` set and every clock
propagated. The modes are ``func`` and ``shift`` for the block, and ``tx``, ``rx``, ``shift`` and ``capture`` for
the chip. At the chip, the block's netlist is linked in place of its abstract and its own SPEF is read under
``u_core.u_fec``.

The standard cells are timed with the open flow's copy of the PDK's Liberty (revision 0.1.3), which sign-off and
the flow's own stages read too, so the scripts' slacks equal sign-off's to the picosecond.

Clock report
------------

``tests/targets/clock_report.py`` measures when the clock edge reaches every register clock pin and every SRAM
clock pin, from the clock's source port. At the chip the clocks are defined on the pads' outer pins, so the
figure includes the input pad. Each arrival is taken midway between the early and late arrival, which leaves out
the 5% derates of the constraints. A falling-edge register is measured from the clock's fall.

A function mode names each sink's domain by the clock that reaches it:

===========  ===============  ===============
Domain       ``tx``           ``rx``
===========  ===============  ===============
core         ``clk_core``     ``clk_core``
wide         ``clk_line``     ``clk_rxf``
ret          ``clk_rxf``      ``clk_line``
pix          ``clk_pix``      ``clk_pix``
===========  ===============  ===============

In ``shift`` and ``capture``, ``clk_scan`` reaches every domain through its multiplexer, and each sink keeps the
domain that it has in ``tx``. In every mode and at every corner the script reports, per clock and domain, the
earliest and latest arrival, which is the insertion delay, and their difference, which is the skew. Sinks that
follow the falling edge (the USB transmitter's two ``negedge_q`` flops) form a group of their own in their domain,
since skew is measured between sinks of one edge.

For each port of each SRAM it also finds the flops of that port. These are the registers that drive the port's
inputs through logic, and the registers that its read data (``*_DOUT``) reaches. The spread is the arrival at
each of these flops minus the arrival at the port's clock pin. A positive spread means that the SRAM clock pin
leads its flops. Both SRAM pins and flops belong to the domain, so the spread is held to the skew limit.

The report is written as ``clock_report.txt`` and as ``clock_report.rst``, a snippet with the same tables for
the documents. Run it on a level whose sign-off run has finished::

   python3 tests/targets/clock_report.py --level fmx_fec

Before the chip is routed, you can estimate its trees from a placed layout with ``--def``. The session then
reads the DEF in OpenROAD, estimates the wires with the flow's own values (``flow/rc.tcl``) and sees the codec
block as its Liberty view. The block's clock pin stands for the block's earliest and latest sink, each delayed by
the block's own tree from its last clock report, so run the block's report first::

   python3 tests/targets/clock_report.py --level fmx_chip --def build/fmx_chip/cts.def

The bad input is ``tests/cases/clock_skewed.v``. In it one flop and the read-data flop of an SRAM hang behind
eight delay cells, so insertion, skew and spread must all fail.

Hold-buffer area
----------------

``tests/targets/hold_area.py`` reads the components of a DEF and the sizes of their masters from the PDK's LEFs.
The standard-cell area counts every core cell except fill and decap cells, as sign-off does. A cell counts as a
hold buffer when its name is ``hold`` and a number, which is how the repair names the buffers that it inserts for
hold, or when its master is one of the delay cells (``sg13g2_dlygate*``). Synthesis maps no logic to the delay
cells, so each of them was put in by repair, except those that the RTL instances by name (the delay chains of the
USB output pairs). The script reads those from the level's synthesized netlist (``build/LEVEL/synth.v``, or
``--netlist``) and leaves them out. This also counts a buffer that the hold repair later resized into a delay cell.
The bad input places three hold buffers and a delay cell that its netlist does not hold among 20 NAND gates, and
must fail with the delay cell counted.

As a check of that rule the script compares the layout with the level's ``globalplace.def``, from before any
repair. Every cell that it counts must be new since then, or have been resized into a delay cell. Note that
repair of setup at placement already inserts a few hold buffers, so placement is not the boundary.

By default the script reads the sign-off run's layout. For the chip, add the block's layout so that the total
covers both levels::

   python3 tests/targets/hold_area.py --level fmx_fec
   python3 tests/targets/hold_area.py --level fmx_chip --block build/signoff/fmx_fec/layout/final.def

Without a sign-off run the script reads the level's latest stage, and ``--def`` names any layout. The bad input
is a small DEF that the script writes, in which 4 of 24 cells are hold buffers.

Current density
---------------

The ``ir`` check of sign-off solves the static drop of each supply net and writes ``ir/NET.current.csv``, the
current in amperes of every wire segment and via of the grid, and ``ir/NET.voltage.csv``, the voltage at every
supply pin. ``tests/targets/current_density.py`` compares each segment of these tables with the limit of its
layer in the technology LEF:

=============================  =========================  =============================
Layers                         Limit                      Applies to
=============================  =========================  =============================
Metal1                         1 mA per um of width       wire
Metal2 to Metal5               2 mA per um                wire
TopMetal1, TopMetal2           15 and 16 mA per um        wire
Via1 to Via4                   0.4 mA per cut             via
TopVia1, TopVia2               1.4 and 10 mA per cut      via
=============================  =========================  =============================

The width of a wire segment is that of the widest supply shape that holds it, taken across the segment. The
shapes are the special wires of the DEF, the level's supply pins, and the supply pins of every placed cell, SRAM
and pad. A segment that joins two overlapping shapes gets the narrower of the two. A via segment is divided
among the cuts of the nearest via on its cut layer. The grid solver puts the upper node of a via on that layer's
own node grid, up to a few microns from the via, so the via is looked for near either end of the segment. A
segment with no shape or via of its own is judged at the layer's least width or at one cut, and the script says
how many there were.

The worst ratio of current to limit is reported for each net, layer and kind of connection. A connection to a
supply pad is reported as ``pad``, a connection to the level's own supply pins as ``pin``, and the rest as
``grid``. Any ratio above 1.0 fails. The bad input is the first net's own table with every current multiplied by
100::

   python3 tests/targets/current_density.py --level fmx_fec

Note that at the block the solver feeds each net over all of its TopMetal1 pins. The pins are then ideal sources
and carry no current of their own in the table, and the block's feed shows in the TopVia1 cuts below them. The
TopMetal1 straps of the block carry current only in the chip's own run.

Flat timing
-----------

``tests/targets/flat_timing.py`` times every level together. It links the chip's netlist with the block's
netlist, reads the chip's SPEF and the block's SPEF with ``-path u_core.u_fec``, and reports the worst setup and
hold slack in every mode at both corners. Every path into, out of and inside the block is then timed with the
block's own gates and wires, which the chip's sign-off, working from the block's Liberty view, does not do.

The script also counts the nets that have loads but no parasitics, by level. A net that crosses the block's
boundary gets the parasitics of one level only, since each SPEF holds its own part of the net. These nets are
counted apart as ``boundary`` and are not judged. The port buffers of both levels keep the missing part short.
The net from a pad cell's ``pad`` pin to its port is left out too: the bond pad's own metal joins them, and the
board's load is set on the port.
Any other net without parasitics fails the check, because the timer would time it with no wire at all. The bad
input is the last SPEF cut after 100 nets, which must leave nets without parasitics::

   python3 tests/targets/flat_timing.py --level fmx_chip

The figures matter only once the chip is routed. Until then the script was tested on the block alone, where it
reads the same netlist and SPEF as sign-off. To check the link of both levels before routing, you can give the
chip's placed netlist and leave out its parasitics. The block's nets are then judged and timing is reported but
not judged, so the run fails::

   python3 tests/targets/flat_timing.py --level fmx_chip --netlist build/fmx_chip/place.v --unrouted

Strict antenna check
--------------------

The router's antenna check sees the codec block only through its abstract, which has no antenna values, and the
kit's antenna deck counts a gate as protected once any diode reaches its net, also a diode that only a higher metal
joins. Neither can show a rule break on a net that crosses the block's edge. ``make antenna-strict`` checks the
merged chip layout (``build/fmx_chip/final.gds``) with a stricter copy of the kit's deck, which
``tests/layers/antenna_strict.py`` writes into ``build/antenna_strict`` at run time and prints line by line. In that
copy a layer's ratio reads 0 only when the net, as joined up to that layer, already holds more than 0.16 um2 of
diode, and every other gate is held to the limit for gates without a diode. The script first checks that the
``fmx_fec`` cell holds the block's transistors, not an empty abstract. Every marker fails the run, as do a missing
report, a KLayout error and a time-out.

The bad case runs first: ``tests/cases/make_antenna_bad.py`` builds a small layout at test time with a 500 um Metal2
wire on an inverter's input, once bare and once with a diode joined only through Metal3, and the run must fail on
``Ant.b_Metal2``. The chip's run takes about an hour on two threads, so ``make antenna-strict`` stands outside
``make signoff``. ``runs/release_3_0.rst`` gives its result.

Results on the codec block
--------------------------

The scripts ran on the codec block's sign-off run in the run of record (commit 3c91524,
``runs/run_of_record.rst``). The clock report shows the same figures in ``func`` and ``shift``, over 1,549 clock
pins, 2 of them SRAM pins:

========  ==========  ============  ============  ========  ==========
Mode      Corner      Earliest, ns  Latest, ns    Skew, ns  Result
========  ==========  ============  ============  ========  ==========
func      slow        1.166         1.314         0.149     passed
func      typical     0.726         0.820         0.093     passed
func      fast        0.476         0.537         0.061     passed
shift     slow        1.166         1.314         0.149     passed
shift     typical     0.726         0.820         0.093     passed
shift     fast        0.476         0.537         0.061     passed
========  ==========  ============  ============  ========  ==========

The delay RAM's clock pins are the earliest sinks, and lead the flops of their ports:

==================  ===========  ==========  ======================  ======================
Pin                 Input flops  Read flops  Spread at slow, ns      Spread at fast, ns
==================  ===========  ==========  ======================  ======================
``u_sram/A_CLK``    33           0           +0.053 to +0.093        +0.021 to +0.037
``u_sram/B_CLK``    9            24          +0.075 to +0.105        +0.033 to +0.044
==================  ===========  ==========  ======================  ======================

==========================================  =========================================================
Check                                       Result
==========================================  =========================================================
Hold buffers                                165 cells, 1,446 of 224,888 um², 0.64%
Current density, worst ratio                0.095 (VDD, Metal1, in a cell's own supply pin)
Current density, straps and vias            0.0113 (VSS, Metal4 SRAM pin), 0.0114 (VSS, TopVia1 at the
                                            pins), 0.0103 (VSS, Metal5), 0.0090 (VDD, Via1 to Via4)
Flat setup, slow and fast                   +1.834 and +3.772 ns (``func``), +20.126 and +21.742 ns
                                            (``shift``)
Flat hold, slow and fast                    +0.338 and +0.144 ns in both modes
==========================================  =========================================================

Every check passed, and every bad input failed as expected:

========================  =======================================  ===============================
Script                    Bad input                                Result
========================  =======================================  ===============================
``clock_report.py``       ``clock_skewed.v``                       insertion 4.580 ns, skew and
                                                                   spread 4.469 ns
``hold_area.py``          4 hold buffers among 20 NAND gates       16.67%
``current_density.py``    ``VDD`` table with currents times 100    worst ratio 9.52
``flat_timing.py``        block SPEF cut after 100 nets            14,189 nets without parasitics
========================  =======================================  ===============================

The flat slacks equal sign-off's own. The straps and vias stay two orders of magnitude below their limits and the
cells' own pins one order, because the block draws 18 mW.

State of the chip
-----------------

The scripts ran on both levels of the run of record (commit 3c91524, ``runs/run_of_record.rst``), each on its own
sign-off run, with the codec block's final netlist and SPEF beside the chip's:

==========================================  =========================================================
Figure                                      Value
==========================================  =========================================================
Insertion, every mode and corner            chip 2.59 ns at most (test modes, slow), 2.15 ns in tx
                                            and rx; the two falling-edge flops of ``u_usb.u_tx`` at
                                            3.15 ns, in a group of their own; codec block 1.31 ns
Skew                                        chip 0.301 ns (core, slow), 0.104 ns or less in the other
                                            domains; codec block 0.149 ns
SRAM pins against their flops               -0.045 to +0.122 ns (chip), +0.021 to +0.105 ns (codec
                                            block)
Hold cells                                  1,537 with 20,410 um², 2.55% of the cell area of both
                                            levels (3.30% at the top, 0.64% in the block)
Current density                             worst ratio 0.40 at the chip (VSS, Metal1 cell pins),
                                            0.063 or less in the pad connections; 0.095 in the block
Flat setup, slow                            tx +0.195 ns, rx +0.384 ns, shift and capture +7.994 ns
Flat hold, fast                             tx +0.046 ns, rx +0.027 ns, shift and capture +0.128 ns
==========================================  =========================================================

Every figure is within its limit, and every bad input failed as expected. The thinnest figure is the hold of the
pixel outputs at the fast corner in rx (+0.027 ns on ``pix_data[1]``), which the delay chains of the forwarded
outputs set.

In run ``fmx_chip_signoff_3``, before the codec block's scan inputs were gated with ``test_mode`` (commit 0a8d2d4),
flat timing read -0.047 ns in tx on ``pix_data[12]`` into the block's first chain flop. That path crosses from
``clk_pix`` to the core, and the chip's sign-off, which sees the block through its Liberty view, does not reach it.
With the gate, case analysis holds those inputs constant in the function modes.

On the files of run ``fmx_chip_signoff_2`` the clock report first read 3.72 and 3.76 ns in the test modes. Those
were data arrivals. The role register drives each domain multiplexer's select, which the test modes leave free,
and reaches the domain's clock pins through it. The report now takes clock-propagated arrivals only.
