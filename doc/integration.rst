Integrating Issoudun-FMX
========================

Issoudun-FMX sits between an HDMI receiver or transmitter, an I2S codec, a full-speed USB transceiver and a fiber
serializer, and is controlled by a host processor over SPI. The same board design can serve both ends of the link,
because every bidirectional pin is an input until software enables it. The pins, registers and timing are given in
:doc:`interface`.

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
is set the host sees a device that does not answer. Keep ``core_clk`` within 500 ppm of 118 MHz, because the USB bit
rate and frame period are taken from it and full speed allows the 1 ms frame a tolerance of 0.05%.

Keep each output load within the figures of :doc:`interface`: 8 pF on the fiber and return-link pins, and 10 pF on
every other output, the pixel outputs included. The pixel and fiber outputs are timed against the forwarded clock at
the chip's pins, so route each forwarded clock with its data group and match their lengths.

The core supply and the I/O supply have four pad pairs each. Three of the 16 pads are placed on each of the west,
north and east sides and seven on the south side. Connect every one of them, because the power grid and its IR-drop
budget assume all 16.

Power-up
--------

Keep ``rst_n`` low while the supplies ramp and until the clocks run, and for at least the time given in
:doc:`interface`. While ``rst_n`` is low, every bidirectional pad is an input, ``usb_oe_n`` is high and ``spi_miso``
and ``vcxo_ctrl`` are low. The register file leaves reset two core cycles after ``rst_n`` rises, and every datapath
domain stays in reset because ``CTRL.run`` is 0.

Then program the chip in this order:

1. Read ``ID`` and check that it holds 0x464D5801.
2. Write ``CTRL`` with the role and the pixel source and with ``run`` at 0: 0x0 for transmit, 0x6 for receive.
3. In receive, write ``LOOP`` if the reset value does not suit your VCXO. The reset value sets the fill setpoint to 512
   pixel clocks and the gains for a VCXO that pulls ±100 ppm. For another VCXO, scale the gains and recompute the usable
   setpoint range as :doc:`units/video_audio` derives them. Write ``AUDIO`` if its reset value does not suit the codec.
4. Write ``GPIO_DIR`` for the pins that are to drive.
5. Write ``CTRL`` again with ``run`` at 1 (0x1 for transmit, 0x7 for receive).
6. Write ``OE`` with the groups that the role drives: 0x02 (fiber) and 0x10 (USB) in transmit, 0x0D (pixel, return,
   I2S) and 0x10 in receive.
7. In receive, poll ``STATUS`` until ``locked`` is 1.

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

With ``test_mode`` high, ``core_clk`` clocks every domain and ``rst_n`` resets every domain directly. The scan chains
enter at ``pix_data[15:0]`` and leave at ``fiber_data[15:0]``, and every other bidirectional pin is an input whatever
the registers hold. The tester must therefore drive ``pix_data[15:0]``, and must not drive ``fiber_data[15:0]``.
``scan_en`` selects shift, which runs at 25 MHz.
