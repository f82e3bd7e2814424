Integrating Issoudun-FMX
========================

Issoudun-FMX sits between an HDMI receiver or transmitter, an I2S codec, a full-speed USB transceiver and a fiber
serializer, and is controlled by a host processor over SPI. The same board design can serve both ends of the link,
because every bidirectional pin is an input until software enables it. The pins, registers and timing are given in
:doc:`interface`.

Package
-------

The die is assembled in the 100-pin LQFP of the previous part. Its 96 pads, 24 on each side, are bonded to 96 of the
pins. Pin 1 is at the north end of the west side, and the pins count anticlockwise as seen from above.

.. list-table::
   :header-rows: 1

   * - Side
     - Pins
     - Counted
     - Bonded
     - Not bonded
   * - West
     - 1 to 25
     - North to south
     - 1 to 24
     - 25
   * - South
     - 26 to 50
     - West to east
     - 26 to 49
     - 50
   * - East
     - 51 to 75
     - South to north
     - 51 to 74
     - 75
   * - North
     - 76 to 100
     - East to west
     - 76 to 99
     - 100

The 24 pads of each side are bonded in their order on the die to the first 24 pins of that side. Pin 1 therefore
carries ``pix_data[20]``, the northmost pad of the west side, and pin 99 carries ``core_clk``, the westmost pad of the
north side. Pins 25, 50, 75 and 100 have no bond wire. Take the pin of each pad from :doc:`pad_list`, which is
generated with one row per pad.

Supplies
~~~~~~~~

The core supply (VDD, VSS) is nominally 1.2 V and the I/O supply (IOVDD, IOVSS) 3.3 V. Sign-off times the chip from
1.08 V and 3.0 V at 125 °C to 1.32 V and 3.6 V at -40 °C. Each supply has four pad pairs, 16 pads in all, placed as
follows.

.. list-table::
   :header-rows: 1

   * - Side
     - Core supply
     - I/O supply
   * - West
     - ``u_pad_vdd_w``, ``u_pad_vss_w``
     - ``u_pad_iovdd_w``
   * - North
     - ``u_pad_vdd_n``, ``u_pad_vss_n``
     - ``u_pad_iovss_n``
   * - East
     - ``u_pad_vdd_e``, ``u_pad_vss_e``
     - ``u_pad_iovdd_e``
   * - South
     - ``u_pad_vdd_s``, ``u_pad_vss_s``
     - ``u_pad_iovdd_s0``, ``u_pad_iovdd_s1``, ``u_pad_iovss_s0``, ``u_pad_iovss_s1``, ``u_pad_iovss_s2``

Each side's core pair stands near the middle of the side, where the core ring is fed. Connect every supply pin,
because the power grid and its IR-drop budget assume all 16.

Sign-off's power check gives the chip 231.6 mW at the typical corner, reported as "231.6 mW on the run
test=workload, mode tx, corner typ_1p20V_25C". The switching activity is that of the chip testbench's sustained
receive workload at nominal clocks (``+test=workload``), averaged over the whole run of 424 us. In that run the chip
locks to a stream with up to 8 symbol errors a codeword and drives the pixel, I2S and return-link outputs. The
session uses the clocks of mode tx, whose periods equal the workload's, and puts the specification's loads of 8 pF and
10 pF on the pins. The activity comes from a simulation without cell delays, so glitch power is not counted.

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
   * - Pads, with their board loads
     - 169.9
   * - Registers
     - 25.3
   * - Macros (five SRAMs, and the codec block at the 18.00 mW of its own sign-off run)
     - 24.2
   * - Clock tree
     - 11.4
   * - Combinational logic
     - 0.9
   * - Total
     - 231.6

These figures are from the run of record, the chip's sign-off run at commit 3c91524 (``fmx_chip_record`` in
``runs/runs.csv``, described in ``runs/run_of_record.rst``). They are the ``power`` check and ``figures`` of its
``report.json`` in the run's folder (``build/signoff/fmx_chip/`` after ``make signoff``). The codec block's power is
that of its own run of record (``fmx_fec_record``). The parts are rounded separately, so they add up to 231.7 mW.

Board
-----

Connect each group of pins to its partner as follows.

.. list-table::
   :header-rows: 1

   * - Pins
     - Transmit end
     - Receive end
   * - ``pix_*``
     - Outputs of the HDMI receiver, with its pixel clock on ``pix_clk``
     - Inputs of the HDMI transmitter, clocked by ``pix_clk``
   * - ``vcxo_clk``, ``vcxo_ctrl``
     - May be left unconnected, with ``vcxo_clk`` tied low
     - The VCXO output on ``vcxo_clk``, and ``vcxo_ctrl`` through the loop filter to its control input
   * - ``i2s_*``
     - Outputs of the audio source, which is the I2S clock master
     - Inputs of the audio sink, with the chip as clock master
   * - ``fiber_*``
     - Parallel inputs of the serializer and its transmit clock
     - Parallel outputs of the deserializer and its recovered clock
   * - ``ret_*``
     - Outputs of the return-link receiver and its recovered clock
     - Inputs of the return-link transmitter
   * - ``line_ref_clk``
     - The serializer's 100 MHz reference
     - The serializer's 100 MHz reference
   * - ``usb_*``
     - A full-speed transceiver on the host side
     - A full-speed transceiver on the device side
   * - ``spi_*``, ``rst_n``
     - The host processor
     - The host processor

Hold ``test_mode`` and ``scan_en`` low on a board. No input pad has a pull resistor, so drive or pull every pin that
the board's role leaves as an input, the unused ``vcxo_clk`` and the USB pins of an unpopulated transceiver included.
Pull ``usb_oe_n`` high on the board as well, so that the transceiver does not drive before the chip is powered.

The USB bus needs a 1.5 kohm pull-up from D+ to 3.3 V at the transmit end, which faces the host, and 15 kohm
pull-downs on D+ and D- at the receive end, which faces the device. No pin switches the pull-up, so until ``OE.usb``
is set the host sees a device that does not answer. Keep ``core_clk`` within 100 ppm of 118 MHz and high for 48% to
52% of each period, with edges of about 1 ns, because the USB bit rate, frame period and edge spacing are taken from
both of its edges (:doc:`units/usb_gpio`, Bus interface).

The pixel, fiber and return-link outputs are timed against a forwarded clock at the chip's pins, so route each
forwarded clock with its data group and match their lengths. The same holds for the received clocks and their inputs.

Board loads
~~~~~~~~~~~

The specification loads the fiber and return-link pins (``fiber_data``, ``fiber_clk``, ``ret_data``, ``ret_clk``)
with 8 pF and every other output with 10 pF, the pixel outputs included. Sign-off times the outputs at these loads.

Each pad cell's delay tables end at a given load. In the kit's Liberty files
(``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_*.lib``) the pad pins of the three bidirectional cells,
``sg13g2_IOPadInOut4mA``, ``sg13g2_IOPadInOut16mA`` and ``sg13g2_IOPadInOut30mA``, all have the load index
``index_2 ("1, 2, 3, 4, 7, 10")`` in pF, so no bidirectional cell of the kit is characterized beyond 10 pF. The
output-only ``sg13g2_IOPadOut16mA`` reaches 15 pF, which covers ``spi_miso``, ``vcxo_ctrl`` and ``usb_oe_n``. The 28
fiber and return-link pins use the 30 mA cell and see 8 pF and up to 0.37 pF of pad, inside its tables.

The 39 pins on the 16 mA bidirectional cell are the io16 pads of ``flow/pads.py``:

* ``pix_data[23:0]``, ``pix_hs``, ``pix_vs``, ``pix_de`` and ``pix_clk`` (28 pins)
* ``i2s_sck``, ``i2s_ws`` and ``i2s_sd[3:0]`` (6 pins)
* ``usb_dp`` and ``usb_dm`` (2 pins)
* ``gpio[2:0]`` (3 pins)

Each of them sees the 10 pF board load, the pad pin's capacitance and about 0.02 pF of bond pad and wire, 10.29 pF
in all. The pad pin's capacitance is 0.2716 pF in the slow Liberty (``sg13g2_io_slow_1p08V_3p0V_125C.lib``), 0.2651 pF
in the typical and 0.2602 pF in the fast one. The delays of these pins at the specification's load therefore rest on
values extrapolated past the tables. Sign-off's electrical check reports all 39 pins in all modes and corners, at
10.29 pF at the slow corner and 10.28 pF at the others, against the tables' 10 pF. These rows stay open in
``signoff/pending``.

Keep the whole load beyond the die on each of the 39 pins at or below 9.71 pF, which is 10 pF less the 0.29 pF of
pad, bond pad and wire. Their timing then rests on the tables alone. The limit matters where these pins drive, which is
the pixel and I2S pins at the receive end and the USB and GPIO pins at both ends.

The Liberty's ``max_capacitance`` on these pad pins (2.19 pF for the 16 mA cell at the slow corner) lies below any
board load. Sign-off holds the 80 signal pins that face the board to their tables' range instead, and does not judge
their slew.

Timing at the pins
------------------

The synchronous interfaces are timed at the chip's pins. Inputs are timed against the received clock at its pin.
Outputs are timed against a forwarded clock, a copy of the domain's clock that leaves on a pad of its own beside the
data. Each forwarded clock is defined on its pad cell's pad pin, so its timing includes the delay of the clock pad. The
asynchronous pins (SPI, I2S, USB, GPIO, ``rst_n`` and ``vcxo_ctrl``) are synchronized on chip in two flops and need no
board timing beyond the SPI limits of :doc:`interface`. On chip they are bounded to one core period (8.474 ns).

The slack of the three forwarded-output rows is that of the release 3.0 run of record (commit 5535a89), timed flat
from its sign-off netlists and parasitics, whose worst output in each mode equals sign-off's own
(``runs/release_3_0.rst``, Layout). The other rows are still those of the release 1.0 run of record, read from its
timing reports and the ``slack`` items of its ``report.json``, and were not read again for 3.0. Each slack is given with the worst pin and the corner (slow, typ or fast) at
which it was found. Sign-off's ``output_setup`` and ``output_hold`` items cover all output pins, and the table gives
the forwarded outputs apart from the pins that the role leaves idle. Times are in ns.

The last column gives the time at which the data changes at the pin after the forwarded clock's rising edge at its
pin, derived from the slack. The latest change is the period less the setup uncertainty, the board's setup time and
the setup slack. The earliest is the board's hold time plus the 0.05 ns hold uncertainty and the hold slack. Setup is
tightest at the slow corner and hold at the fast one, so each window combines the two corners. The budget windows are
those of the specification's budgets.

.. list-table::
   :header-rows: 1
   :widths: 20 9 25 15 15 16

   * - Interface
     - Mode
     - Budget at the pins
     - Setup slack
     - Hold slack
     - Data change after the forwarded edge
   * - Pixel inputs (``pix_data[23:0]``, ``pix_hs``, ``pix_vs``, ``pix_de``) against ``pix_clk``
     - tx
     - Valid from 5.4 ns after the rising edge to 1.0 ns after the next
     - +5.568 (``pix_data[15]``, slow)
     - +0.835 (``pix_data[1]``, slow)
     -
   * - Pixel outputs against ``clk_pix_fwd`` on ``pix_clk``
     - rx
     - The board's flops need 6.0 ns setup and 1.0 ns hold, 10 pF
     - +2.307 (``pix_data[17]``, slow)
     - +0.046 (``pix_data[20]``, fast)
     - 1.10 to 4.76, budget 1.05 to 7.07
   * - Fiber inputs (``fiber_data[23:0]``) against ``fiber_clk``
     - rx
     - Valid from 4.5 ns after the rising edge to 1.0 ns after the next
     - +2.014 (``fiber_data[6]``, slow)
     - +1.285 (``fiber_data[23]``, fast)
     -
   * - Fiber outputs against ``clk_fiber_fwd`` on ``fiber_clk``
     - tx
     - The board's flops need 4.5 ns setup and 1.0 ns hold, 8 pF
     - +0.231 (``fiber_data[10]``, slow)
     - +0.045 (``fiber_data[23]``, fast)
     - 1.10 to 4.97, budget 1.05 to 5.2
   * - Return-link inputs (``ret_data[1:0]``) against ``ret_clk``
     - tx
     - Valid from 4.5 ns after the rising edge to 1.0 ns after the next
     - +2.902 (``ret_data[1]``, slow)
     - +1.153 (``ret_data[0]``, fast)
     -
   * - Return-link outputs against ``clk_ret_fwd`` on ``ret_clk``
     - rx
     - The board's flops need 4.5 ns setup and 1.0 ns hold, 8 pF
     - +0.518 (``ret_data[0]``, slow)
     - +0.103 (``ret_data[0]``, fast)
     - 1.15 to 4.68, budget 1.05 to 5.2
   * - Asynchronous pins
     - tx, rx
     - Bounded on chip to one core period
     - +1.230 (``usb_oe_n``, slow)
     - Not timed
     -
   * - Pins that the role leaves idle (the pixel outputs in tx, for example)
     - tx, rx
     - Bounded on chip to one core period
     - +0.403 (``ret_data[0]`` in tx, slow)
     - Not timed
     -
   * - Scan inputs (``pix_data[15:0]``) against ``core_clk``
     - shift, capture
     - Valid from 8.0 ns after the rising edge to 1.0 ns after the next
     - +11.186 (``pix_data[11]``, fast)
     - +0.366 (``pix_data[1]``, slow)
     -
   * - Scan outputs (``fiber_data[15:0]``)
     - shift, capture
     - The tester samples with 8.0 ns setup and 1.0 ns hold
     - +19.389 (``fiber_data[1]``, slow)
     - +2.304 (``fiber_data[5]``, fast)
     -
   * - Other pins at the tester
     - shift, capture
     - As the scan pins
     - +22.343 (``rst_n``, slow)
     - +0.274 (``gpio[2]``, slow)
     -

Each forwarded clock reaches its pin with the duty cycle that the pads give it. The input pad of the source clock
is much slower to fall than to rise at the 1 ns input transition that the SDC assumes for the board's clocks (1.351
against 0.162 ns at the slow corner), so the high phase at the forwarded pin is longer than half the period. The
figures below come from the hand-off views of release 3.0 with each mode's SDC, read by
``tests/gatesim/forwarded_duty.py`` (OpenSTA, each edge timed from the source pin to the forwarded pin), run on
2026-12-23. The data windows above are timed from the rising edge alone, so a board that samples on the rising
edge is not affected. A board part with a minimum low time or a duty-cycle limit on its clock input must accept
these figures, and a faster edge on the source clock reduces them.

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 18 18

   * - Forwarded clock (mode), from
     - Period
     - High time, slow
     - High time, typ
     - High time, fast
   * - ``fiber_clk`` (tx), from ``line_ref_clk``
     - 10.0 ns
     - 6.10 ns (61.0%)
     - 5.76 ns (57.6%)
     - 5.58 ns (55.8%)
   * - ``ret_clk`` (rx), from ``line_ref_clk``
     - 10.0 ns
     - 6.10 ns (61.0%)
     - 5.76 ns (57.6%)
     - 5.59 ns (55.8%)
   * - ``pix_clk`` (rx), from ``vcxo_clk``
     - 13.468 ns
     - 7.80 ns (57.9%)
     - 7.49 ns (55.6%)
     - 7.34 ns (54.5%)

The same skew shortens the low phase of ``core_clk`` inside the chip, which static timing of the falling-edge flops
includes.

Power-up
--------

Keep ``rst_n`` low while the supplies ramp and until the clocks run, and for at least the time given in
:doc:`interface`. While ``rst_n`` is low, every bidirectional pad is an input, ``usb_oe_n`` is high and ``spi_miso``
and ``vcxo_ctrl`` are low. The register file leaves reset two core cycles after ``rst_n`` rises, and every datapath
domain stays in reset because ``CTRL.run`` is 0.

Then program the chip in this order:

1. Read ``ID`` and check that it holds 0x464D5808 (0x464D5801 on release 1.0, 0x464D5802 on release 1.1,
   0x464D5803 on release 2.0, 0x464D5804 on release 2.1, 0x464D5805 on release 3.0, 0x464D5806 on release 3.1
   and 0x464D5807 on release 3.2).
2. Write ``CTRL`` with the role and the pixel source and with ``run`` at 0, which is 0x0 for transmit and 0x6 for
   receive.
3. In receive, write ``LOOP`` if the reset value does not suit your VCXO. The reset value sets the fill setpoint to 512
   pixel clocks and the gains for a VCXO that pulls ±100 ppm. For another VCXO, scale the gains and recompute the usable
   setpoint range as :doc:`units/video_audio` derives them. Write ``AUDIO`` if its reset value does not suit the codec.
4. Write ``GPIO_DIR`` for the pins that are to drive.
5. Write ``CTRL`` again with ``run`` at 1 (0x1 for transmit, 0x7 for receive).
6. Write ``OE`` with the groups that the role drives. In transmit these are fiber and USB (0x12). In receive they are
   pixel, return link, I2S and USB (0x1D).
7. In receive, poll ``STATUS`` until ``locked`` is 1. From release 1.1, read ``CNT_LOCK_LOSS`` now and then to count
   the cuts in the video, which ``STATUS.locked`` can miss between two reads. From release 2.1, a link monitor can
   watch ``STATUS.lock_lost`` instead and clear it by writing ``STATUS`` with bit 2 at 1, which leaves the counter to
   a statistics task.

Write ``CTRL`` twice, as in steps 2 and 5, rather than once. The role selects the clocks of the wide, return and pixel
domains, and a multiplexer that switches in the same cycle as the reset request lifts can give the domain's reset
synchronizer a short pulse as its first edge. Enabling the outputs after ``run`` avoids driving reset values onto the
board, although doing it earlier is harmless. In receive, ``CTRL.pix_src`` must be 1, because the ``pix_clk`` pad
forwards the pixel clock only from ``vcxo_clk``.

Each domain needs its clock to leave reset. In transmit these are ``line_ref_clk`` (wide), ``ret_clk`` (return) and
``pix_clk`` (pixel). In receive they are ``fiber_clk`` (wide), ``line_ref_clk`` (return) and ``vcxo_clk`` (pixel).
A domain whose clock is missing stays in reset, and its buffers read empty to the core, so the rest of the chip keeps
running.

Changing the role
-----------------

The role can change only while ``run`` is 0. A write of ``CTRL`` while ``run`` is 1 keeps the old role, so follow these
steps:

1. Write ``OE`` with 0, so that no pad drives against the board's new drivers.
2. Write ``CTRL`` with ``run`` at 0 and the old role. Every datapath domain enters reset at once.
3. Write ``CTRL`` with the new role and pixel source and ``run`` at 0.
4. Write ``CTRL`` with ``run`` at 1, then ``OE`` for the new role.

The counters keep their values across a role change, so read them once to clear them before you count in the new
role.

Resetting one domain
--------------------

You can restart one domain without stopping the others by writing its ``RESET`` bit to 1 and then to 0. The registers
and the other domains keep running, and the link recovers by itself as described in :doc:`interface`. This is the
usual step after a clock of that domain was interrupted.

Test mode
---------

The chip has full scan with 16 chains. Chain ``k`` enters at ``pix_data[k]`` and leaves at ``fiber_data[k]``. Chains
0 to 11 are stitched in the chip, and chains 12 to 15 run through the four chains of the codec block. Their lengths and
shift cycles are listed in :doc:`units/scan_check`. Use the shift cycles that the scan check prints, because a
falling-edge flop at the head of a chain adds no cycle and placement decides which chain holds one.

.. list-table::
   :header-rows: 1

   * - Pins
     - Shift
     - Capture
   * - ``test_mode``
     - 1
     - 1
   * - ``scan_en``
     - 1
     - 0
   * - ``core_clk``
     - Scan clock, 25 MHz
     - Scan clock
   * - ``rst_n``
     - Resets all domains directly
     - Resets all domains directly
   * - ``pix_data[15:0]``
     - Scan inputs, driven by the tester
     - Driven by the tester
   * - ``fiber_data[15:0]``
     - Scan outputs, driven by the chip
     - Driven by the chip
   * - ``pix_clk``, ``fiber_clk``, ``ret_clk``
     - Held at 0 by the tester
     - Held at 0 by the tester
   * - Other pins
     - Input, driven or pulled by the tester
     - Input, driven or pulled by the tester

With ``test_mode`` high, ``core_clk`` clocks all domains through their clock multiplexers, and ``rst_n`` passes straight
through the domains' reset synchronizers. Every bidirectional pin other than ``fiber_data[15:0]`` is an input whatever
the registers hold, so shifting never turns a pad around. The tester must therefore drive ``pix_data[15:0]``, and must
not drive ``fiber_data[15:0]``. Register writes are stored, but ``OE``, ``GPIO_DIR``, ``CTRL.run`` and ``RESET`` have
no effect until ``test_mode`` is 0 again.

To shift, hold ``test_mode`` and ``scan_en`` at 1, reset through ``rst_n`` and clock ``core_clk`` at 25 MHz. For a
capture, set ``scan_en`` to 0 with ``test_mode`` still at 1. The scan clock then reaches all domains, and the paths
between domains are timed as synchronous paths of that clock, hold included. Drive the inputs valid from 8.0 ns after
a rising edge of ``core_clk`` to 1.0 ns after the next, and sample the outputs with 8.0 ns setup and 1.0 ns hold. The
measured slack is given in `Timing at the pins`_.

The codec block's scan inputs are gated by ``test_mode``, so they are held at 0 outside test mode. In transmit and
receive no pixel pin reaches the block's core-clock flops.

Hand-off views
--------------

``make handoff`` writes the views of each level under ``build/handoff/LEVEL/``, where ``LEVEL`` is ``fmx_fec`` or
``fmx_chip``. It takes each level as its last layout and sign-off run left it, and does not start the flow. A view
that differs by corner or mode has it in its file name, as in ``LEVEL_CORNER.lib`` with ``CORNER`` one of slow, typ
and fast, and ``LEVEL_MODE.sdc``.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - View
     - Contents
     - Made from
   * - GDS
     - The whole layout with its fill. For the chip, the pad ring, bond pads and seal ring, merged with the GDS of
       the SRAMs and the codec block
     - The final layout, streamed with the layout of each cell (``flow/merge_gds.py``) and filled (``flow/fill.py``)
   * - LEF
     - Abstract with the pins, the supply pins and the blocked routing layers
     - The final database
   * - Liberty, slow, typ and fast
     - For the codec block, the timing models that the chip's sign-off reads. For the chip, an interface model of its
       pins in each role (tx and rx)
     - The extracted layout, one corner a session, so that each model has the delays of its corner. The block's
       models must match those that the chip's sign-off run read
   * - Netlists
     - Two netlists, one without the physical-only cells and one with them and the supply connections. The
       physical-only cells are the fill cells and antenna diodes, and at the chip also the corner cells and bond pads
     - The final database
   * - SPEF, one a corner
     - Parasitics of the routed wires
     - Extraction with sign-off's rules, the capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one
       (``flow/extract.tcl``)
   * - SDC, one a mode
     - ``tx``, ``rx``, ``shift`` and ``capture`` for the chip, ``func`` and ``shift`` for the codec block, written out
       in full
     - The mode's constraints in ``constraints/``, read as sign-off reads them
   * - Pad list
     - One row per pad, with its pin (:doc:`pad_list`)
     - The placed pad ring and the package numbering above
   * - Clock report
     - Insertion delay and skew of each domain of both levels, the SRAM clock pins included (:doc:`clock_report`)
     - ``tests/targets/clock_report.py`` on each level's sign-off run, which must be of the same layout

Open items
----------

The chip is not signed off. Its run of record ends in SIGNOFF OPEN, with three checks open (electrical, routing and
sdc), and the chip is signed off only when a whole sign-off run of it passes. The open rows are listed in
``signoff/pending`` and below. The routing and sdc rows are limits of the sign-off command, and the stand-ins in the
table were checked in their place. The project's own timing of the chip with both levels flat, which missed in tx
before the codec block's scan inputs were gated with ``test_mode``, now passes in every mode at the slow and fast
corners.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Row
     - Finding
     - Stand-in or remedy
   * - ``fmx_chip:electrical:capacitance``, all modes and corners
     - The 39 bidirectional 16 mA pins carry 10.29 pF (10.28 pF at typ and fast) against their tables' 10 pF
     - A board load of 9.71 pF or less keeps them inside their tables (`Board loads`_)
   * - ``fmx_chip:routing:top_layer``, a limit of the sign-off command
     - The check counts the pad cells' and bond pads' pad pins on TopMetal2 as signal shapes, on 80 port nets,
       though no signal wire is routed there
     - ``tests/layers/check_signal_layers.py`` finds no signal net routed above Metal5 in the final layout
   * - ``fmx_chip:sdc:output_delay/tx`` and ``/rx``, a limit of the sign-off command
     - The port-budget check counts a forwarded clock's data from the pin only when the clock stands on its output
       port, but on a bidirectional port the timer finds no path from the master clock (STA-1062). With the clocks
       on the pad pins, the check counts from the registers' mean clock arrival instead
     - Sign-off's ``output_setup`` and ``output_hold`` items against the clocks on the pad pins, which pass
       (`Timing at the pins`_)

One fault of the return link's crossings is open (:doc:`design_review`, row 40). In the transmit role, each core
datapath reset while ``ret_clk`` is stopped can deliver the last return-link message once more, so two resets in one
stop deliver it three times. It matters to software that writes ``RESET.core_dp`` more than once while the return
clock is stopped. No software workaround has been checked for it.
