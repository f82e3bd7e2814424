Issoudun-FMX interface
======================

Issoudun-FMX has 80 signal pads and 16 supply pads. One part serves either end of the link, and software chooses the
role over an SPI slave after reset. Until software enables them, every bidirectional pad is an input.

Pads
----

Each signal pad is one kit cell behind a wrapper, placed as instance ``u_pad_<port>`` for a scalar port and
``u_pad_<port>_<bit>`` for a bus bit. The columns for the two roles give the direction while ``test_mode`` is 0. An
output in the table drives only while its enable condition holds, and is an input otherwise. The reset column gives
the pad while ``rst_n`` is low and after its release, until software writes a register.

.. list-table::
   :header-rows: 1
   :widths: 14 16 18 18 14 10 10

   * - Port
     - Pad cell
     - Transmit (``CTRL.role`` 0)
     - Receive (``CTRL.role`` 1)
     - ``test_mode`` 1
     - Reset
     - Timing
   * - ``core_clk``
     - ``sg13g2_IOPadIn``
     - Input
     - Input
     - Input, scan clock
     - Input
     - Clock
   * - ``line_ref_clk``
     - ``sg13g2_IOPadIn``
     - Input
     - Input
     - Input
     - Input
     - Clock
   * - ``vcxo_clk``
     - ``sg13g2_IOPadIn``
     - Input
     - Input
     - Input
     - Input
     - Clock
   * - ``rst_n``
     - ``sg13g2_IOPadIn``
     - Input
     - Input
     - Input, resets every domain
     - Input
     - Asynchronous
   * - ``test_mode``
     - ``sg13g2_IOPadIn``
     - Input, held at 0
     - Input, held at 0
     - Input
     - Input
     - Static
   * - ``scan_en``
     - ``sg13g2_IOPadIn``
     - Input, held at 0
     - Input, held at 0
     - Input
     - Input
     - Scan
   * - ``pix_data[23:16]``
     - ``sg13g2_IOPadInOut16mA``
     - Input
     - Output if ``OE.pix``
     - Input
     - Input
     - Pixel
   * - ``pix_data[15:0]``
     - ``sg13g2_IOPadInOut16mA``
     - Input
     - Output if ``OE.pix``
     - Input, scan in of chains 15 to 0
     - Input
     - Pixel, scan
   * - ``pix_hs``, ``pix_vs``, ``pix_de``
     - ``sg13g2_IOPadInOut16mA``
     - Input
     - Output if ``OE.pix``
     - Input
     - Input
     - Pixel
   * - ``pix_clk``
     - ``sg13g2_IOPadInOut16mA``
     - Input, pixel clock
     - Output if ``OE.pix`` and ``CTRL.pix_src``, forwarded pixel clock
     - Input
     - Input
     - Clock
   * - ``vcxo_ctrl``
     - ``sg13g2_IOPadOut16mA``
     - Output
     - Output
     - Output
     - Low
     - Asynchronous
   * - ``i2s_sck``, ``i2s_ws``, ``i2s_sd[3:0]``
     - ``sg13g2_IOPadInOut16mA``
     - Input
     - Output if ``OE.i2s``
     - Input
     - Input
     - Asynchronous
   * - ``usb_dp``, ``usb_dm``
     - ``sg13g2_IOPadInOut16mA``
     - Output while the USB unit drives the bus and ``OE.usb`` is 1
     - As transmit
     - Input
     - Input
     - Asynchronous
   * - ``usb_oe_n``
     - ``sg13g2_IOPadOut16mA``
     - Output, low while ``usb_dp`` and ``usb_dm`` drive and high otherwise
     - As transmit
     - High
     - High
     - Asynchronous
   * - ``usb_rcv``
     - ``sg13g2_IOPadIn``
     - Input
     - Input
     - Input
     - Input
     - Asynchronous
   * - ``gpio[2:0]``
     - ``sg13g2_IOPadInOut16mA``
     - Output where ``GPIO_DIR`` is 1
     - As transmit
     - Input
     - Input
     - Asynchronous
   * - ``fiber_data[23:16]``
     - ``sg13g2_IOPadInOut30mA``
     - Output if ``OE.fiber`` and the wide domain runs
     - Input
     - Input
     - Input
     - Fiber
   * - ``fiber_data[15:0]``
     - ``sg13g2_IOPadInOut30mA``
     - Output if ``OE.fiber`` and the wide domain runs
     - Input
     - Output, scan out of chains 15 to 0
     - Input
     - Fiber, scan
   * - ``fiber_clk``
     - ``sg13g2_IOPadInOut30mA``
     - Output if ``OE.fiber`` and the wide domain runs, forwarded line clock
     - Input, received wide clock
     - Input
     - Input
     - Clock
   * - ``ret_data[1:0]``
     - ``sg13g2_IOPadInOut30mA``
     - Input
     - Output if ``OE.ret`` and the return domain runs
     - Input
     - Input
     - Fiber
   * - ``ret_clk``
     - ``sg13g2_IOPadInOut30mA``
     - Input, received return clock
     - Output if ``OE.ret`` and the return domain runs, forwarded line clock
     - Input
     - Input
     - Clock
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - ``sg13g2_IOPadIn``
     - Input
     - Input
     - Input
     - Input
     - SPI
   * - ``spi_miso``
     - ``sg13g2_IOPadOut16mA``
     - Output
     - Output
     - Output
     - Low
     - SPI

The pixel, I2S and GPIO enables follow the register in the core cycle after the write. The fiber and return-link
enables are synchronized into the domain that drives the pins, so they follow three edges of that domain's clock after
the write and stay off while the domain is in reset. ``usb_dp`` and ``usb_dm`` drive while the USB unit sends a
packet and while it holds a line state on the bus. The transmit end holds SE0 while no device is attached at the far
end and drives K for 2 to 3 ms to pass on a remote wakeup. The receive end drives SE0 for a bus reset and K for a
resume.

``test_mode`` overrides every enable at once. Chain ``k`` enters at ``pix_data[k]`` and leaves at ``fiber_data[k]``.
Chains 12 to 15 pass through the codec partition. In the RTL, ``fiber_data[11:0]`` carry 0 in ``test_mode``, and scan
insertion connects chains 0 to 11 to them.

The supply pads are placed as follows.

.. list-table::
   :header-rows: 1

   * - Side
     - Instances
   * - West
     - ``u_pad_vdd_w``, ``u_pad_vss_w``, ``u_pad_iovdd_w``
   * - North
     - ``u_pad_vdd_n``, ``u_pad_vss_n``, ``u_pad_iovss_n``
   * - East
     - ``u_pad_vdd_e``, ``u_pad_vss_e``, ``u_pad_iovdd_e``
   * - South
     - ``u_pad_vdd_s``, ``u_pad_vss_s``, ``u_pad_iovdd_s0``, ``u_pad_iovdd_s1``, ``u_pad_iovss_s0``,
       ``u_pad_iovss_s1``, ``u_pad_iovss_s2``

Timing classes
--------------

The clocks are mutually asynchronous. The figures below are those the board must meet at the pins.

.. list-table::
   :header-rows: 1

   * - Class
     - Reference
     - Figures
   * - Clock
     - Own pin
     - ``core_clk`` 118 MHz (8.474 ns), ``line_ref_clk``, ``fiber_clk`` and ``ret_clk`` 100 MHz, ``pix_clk`` and
       ``vcxo_clk`` 74.25 MHz (13.468 ns)
   * - Pixel, transmit
     - ``pix_clk`` at the pin
     - Input valid from 5.4 ns after the rising edge to 1.0 ns after the next
   * - Pixel, receive
     - Forwarded ``pix_clk`` at the pin
     - The board's flops need 6.0 ns setup and 1.0 ns hold, with at most 10 pF on each output
   * - Fiber, input
     - ``fiber_clk`` (receive) or ``ret_clk`` (transmit) at the pin
     - Input valid from 4.5 ns after the rising edge to 1.0 ns after the next
   * - Fiber, output
     - Forwarded ``fiber_clk`` (transmit) or ``ret_clk`` (receive) at the pin
     - The board's flops need 4.5 ns setup and 1.0 ns hold, with 8 pF on each output
   * - Asynchronous
     - No clock
     - Synchronized on chip in two flops of the domain that uses the pin, 10 pF at most on an output
   * - SPI
     - ``spi_sclk``
     - See `SPI frames`_
   * - Scan
     - ``core_clk`` in ``test_mode``, 25 MHz
     - Inputs valid from 8.0 ns after a rising edge to 1.0 ns after the next. The tester samples outputs with 8.0 ns
       setup and 1.0 ns hold

SPI frames
----------

The SPI slave works in mode 0. A frame starts when ``spi_cs_n`` falls. The master then sends 8 command bits
``{rw, addr[6:0]}`` (``rw`` 1 reads) and 32 data bits, MSB first. The chip samples ``spi_mosi`` on rising ``spi_sclk``
edges. In a read frame the chip changes ``spi_miso`` after falling edges. Bit 31 appears after the falling edge that
follows the eighth rising edge, and bit 0 after the 39th. The master samples ``spi_miso`` on the rising edges 9 to
40. In write frames, before the data phase and between frames ``spi_miso`` is low.

Every pin of the slave is oversampled by the core clock through a two-flop synchronizer, so the chip sees an SCLK
edge 2 to 3 core cycles after the pin. These limits follow from that.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Limit
   * - SCLK frequency
     - 10 MHz at most
   * - SCLK high time and low time
     - 40 ns at least
   * - ``spi_cs_n`` falling to the first rising SCLK edge
     - 50 ns at least
   * - The 40th rising SCLK edge to ``spi_cs_n`` rising
     - 50 ns at least
   * - ``spi_cs_n`` high between frames
     - 100 ns at least
   * - Falling SCLK edge to ``spi_miso`` valid
     - 35 ns at most (3 core cycles and the pad delays)

A write takes effect when the chip sees the 40th rising edge, about 4 core cycles after the pin. A read takes its
value when the chip sees the eighth rising edge. A frame in which ``spi_cs_n`` rises before the 40th rising edge is
ignored. Only one register is accessed a frame, and bits after the 40th are ignored until ``spi_cs_n`` rises. After
``rst_n`` the slave waits for ``spi_cs_n`` to be high, so a frame whose ``spi_cs_n`` fell 20 ns or more before
``rst_n`` rose is ignored until ``spi_cs_n`` rises. A frame whose ``spi_cs_n`` falls 10 ns or more after ``rst_n``
rises is taken.

Registers
---------

Registers are 32 bits wide at word addresses. Bits not listed read 0 and ignore writes. Addresses not listed read 0
and ignore writes, and so do the read-only registers. Only ``rst_n`` resets the registers.

.. list-table::
   :header-rows: 1
   :widths: 8 20 12 14 46

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x464D5803 in release 2.0, 0x464D5804 in release 2.1, 0x464D5805 in release 3.0, 0x464D5806 in release 3.1,
       0x464D5807 in release 3.2, 0x464D5808 from release 3.3
     - [7:0] revision: 0x01 in release 1.0, 0x02 in release 1.1, 0x03 in release 2.0, 0x04 in release 2.1, 0x05 in
       release 3.0, 0x06 in release 3.1, 0x07 in release 3.2, 0x08 from
       release 3.3.
       [31:8] read 0x464D58
   * - 0x01
     - ``CTRL``
     - RW
     - 0
     - [0] ``run``, [1] ``role``, [2] ``pix_src``
   * - 0x02
     - ``OE``
     - RW
     - 0
     - [0] ``pix``, [1] ``fiber``, [2] ``ret``, [3] ``i2s``, [4] ``usb``
   * - 0x03
     - ``GPIO_DIR``
     - RW
     - 0
     - [2:0] direction of ``gpio[2:0]``, 1 = output
   * - 0x04
     - ``RESET``
     - RW
     - 0
     - [0] ``pix``, [1] ``wide``, [2] ``ret``, [3] ``core_dp``
   * - 0x05
     - ``STATUS``
     - RO, and from release 2.1 [2] is write 1 to clear
     - 0 after ``rst_n``
     - [0] ``locked``, [1] ``searching``, [2] ``lock_lost`` (from release 2.1, see `Status`_)
   * - 0x06
     - ``LOOP``
     - RW
     - 0x02000810
     - [7:0] ``kp``, [15:8] ``ki``, [27:16] ``setpoint`` in pixel clocks
   * - 0x07
     - ``AUDIO``
     - RW
     - 0x00000020
     - [7:0] alignment fill setpoint in samples
   * - 0x08
     - ``FILL``
     - RO
     - 0 after ``rst_n``
     - [11:0] egress fill in pixel clocks
   * - 0x10
     - ``CNT_CORRECTED``
     - RO, clear on read
     - 0
     - [15:0] symbols corrected
   * - 0x11
     - ``CNT_UNCORRECTABLE``
     - RO, clear on read
     - 0
     - [15:0] uncorrectable codewords
   * - 0x12
     - ``CNT_HEADER_FAULT``
     - RO, clear on read
     - 0
     - [15:0] decoded codewords with an invalid header, a missing marker (codeword 0) or a wrong tail
   * - 0x13
     - ``CNT_MARKER_MISS``
     - RO, clear on read
     - 0
     - [15:0] missed markers
   * - 0x14
     - ``CNT_RET_CRC``
     - RO, clear on read
     - 0
     - [15:0] return frames dropped because their sync word or CRC failed at the aligned position
   * - 0x15
     - ``CNT_EGRESS``
     - RO, clear on read
     - 0
     - [15:0] egress underflows, [31:16] egress overflows
   * - 0x16
     - ``CNT_INGRESS``
     - RO, clear on read
     - 0
     - [15:0] video entries lost at ingress, replaced because DE changed faster than the format carries or dropped
       because the 512-token buffer was full
   * - 0x17
     - ``CNT_USB_DROP``
     - RO, clear on read
     - 0
     - [15:0] USB packets lost for good (:doc:`units/usb_gpio`)
   * - 0x18
     - ``CNT_LINE_UNDERRUN``
     - RO, clear on read
     - 0
     - [15:0] gaps in the transmit line, each a run of idle words sent because the interleaver's word was not
       written in time
   * - 0x19
     - ``CNT_LOCK_LOSS``
     - RO, clear on read
     - 0
     - [15:0] losses of lock of the receiver (from release 1.1, see `Loss of lock`_)

The control fields act as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Effect
   * - ``CTRL.run``
     - 0 holds the core datapath, wide, return and pixel domains in reset. 1 releases each domain whose ``RESET``
       bit is 0, two edges of its own clock after the write.
   * - ``CTRL.role``
     - 0 transmit, 1 receive. Selects the clocks of the wide and return domains, the pad directions and the units'
       behaviour. Written only by a write with ``run`` at 0 while ``run`` is 0.
   * - ``CTRL.pix_src``
     - 0 takes the pixel clock from ``pix_clk``, 1 from ``vcxo_clk``. Use 0 in transmit and 1 in receive. Written
       only by a write with ``run`` at 0 while ``run`` is 0. The ``pix_clk`` pad is driven only while this bit is 1, since the pad would otherwise
       feed its own clock multiplexer.
   * - ``OE`` bits
     - Enable the outputs of their group in the role that drives it, as in `Pads`_.
   * - ``GPIO_DIR``
     - Drives each ``gpio`` pin set to 1 with the GPIO state received from the far end.
   * - ``RESET`` bits
     - Hold one domain in reset while 1, as if ``run`` were 0 for that domain alone.
   * - ``LOOP``
     - Gains and fill setpoint of the pixel-clock loop (receive). Use a setpoint from 320 to 750 pixel clocks.
       Other values are stored and read back as written, but the egress buffer can then underflow or overflow.
       The range holds for a VCXO that pulls ±100 ppm with the reset gains, as derived in
       :doc:`units/video_audio`.
   * - ``AUDIO``
     - Fill setpoint of the audio alignment buffer (receive).

Counters
~~~~~~~~

Every counter is 16 bits wide and saturates at 0xFFFF. ``CNT_CORRECTED`` adds the number of symbols that the
decoder corrected in each codeword (0 to 8), and the others count one for each event. ``CNT_EGRESS`` holds two
counters, which a read of it clears together.

A read frame takes the counter's value in the core cycle in which the chip sees the eighth rising SCLK edge, and that
value is shifted out. When the chip sees the 40th rising edge of the same frame, it subtracts the value that was shifted
out, rather than writing 0. A count that arrives in the capture cycle, during the frame or in the cycle of the
subtraction therefore stays in the counter for the next read. A read frame cut short by ``spi_cs_n`` leaves the
counter as it was. Counts that arrive while a counter stands at 0xFFFF are lost.

Loss of lock
~~~~~~~~~~~~

From release 1.1, ``CNT_LOCK_LOSS`` counts each time the receiver's marker search leaves LOCKED for SEARCH. In release
1.0 a loss that recovered between two reads of ``STATUS`` could not be seen, and ``CNT_MARKER_MISS`` and
``CNT_UNCORRECTABLE`` also count isolated errors that never lose lock, so software could not count the cuts in its
video. From release 2.1 every loss that the counter counts also sets ``STATUS.lock_lost`` (`Status`_). Lock is lost
for three causes, and each counts one:

- the fourth missed marker in a row
- a rising ``lock_fail``, which the demultiplexer raises after four uncorrectable codewords in a row while locked
- a line overrun, which the interleaver raises when the receive core clock falls behind the line clock

The wide domain takes the transition, holds it for two wide cycles and passes it to the core domain with the same
request and acknowledge handshake as the other counters' events. The count reaches the counter 45 to 54 ns after the
transition at the nominal clocks, about six core cycles. A count that meets a read follows the rule of every counter: a loss
counted in the capture cycle, during the frame or in the cycle of the subtraction stays in the counter for the next
read.

These do not count:

- a reset of the wide domain (``rst_n``, ``CTRL.run`` at 0, ``RESET.wide``), which puts the search back to SEARCH
  without a transition
- a reset of the core datapath (``CTRL.run`` at 0, ``RESET.core_dp``), which takes LOCKED back to HOLD. The
  interleaver's line side sees the reset two wide cycles before it sees the core's read position return to its
  start, so an overrun that the restart could raise comes after the search has left LOCKED. From release 3.0 the
  search also leaves LOCKED for HOLD when the line side sees the core side leave the session by its run flag, and
  the line side sees a core datapath reset that passed entirely while ``fiber_clk`` was stopped as soon as the clock
  returns. Leaving for HOLD takes precedence over an overrun in the same cycles. As a guard against a
  synchronizer that resolves a cycle late, a loss is still dropped if the wide domain sees the core datapath reset
  within two wide cycles of it. No test reaches this guard
- ``CTRL.run`` going to 0, which resets both

The core side of the handshake is reset by ``rst_n`` alone, like the register file. A ``RESET.core_dp`` that asserts
while a loss is crossing therefore does not reset the crossing, and the loss is counted once. A reset of the wide
domain within about ten cycles after a loss can drop that loss but never counts it twice.

If ``fiber_clk`` stops while the receiver is LOCKED, the wide domain has no clock and the search freezes. ``STATUS.locked``
stays 1, ``CNT_LOCK_LOSS`` does not count the cut and ``STATUS.lock_lost`` is not set. A core datapath reset in the
stop changes this from release 3.0, as `Status`_ describes. If the stop falls in the middle of a block, the core
side reads at most the block's first codeword past the stopped writer and reads the rest of the block after the clock
returns. That codeword counts once in ``CNT_UNCORRECTABLE`` if it can't be corrected, and it is not delivered. Lock
is kept whatever word of the block the stop falls on. Software can watch the egress
instead: ``FILL`` falls towards 0 as the egress buffer drains, and ``CNT_EGRESS[15:0]`` counts an underflow once the
buffer is empty.

Status
~~~~~~

``STATUS.searching`` is 1 while the receiver hunts for the superframe marker, and ``STATUS.locked`` is 1 from the
confirmation of lock until lock is lost. Both are 0 in transmit and while the receiving domains are in reset.
``FILL`` reads the egress buffer's fill in pixel clocks, as the pixel-clock loop sees it. Status values cross into the
core domain through synchronizers, so a read shows them a few cycles late.

From release 3.0, ``STATUS.locked`` reads 0 from the first core cycle of a core datapath reset (``RESET.core_dp``,
``CTRL.run`` at 0) until the search locks in a session that began after that reset, whatever ``fiber_clk`` does in
between. The core takes the search's status as locked only after it has sampled it at 0 at least two core cycles
after the reset ends, so neither the synchronizer's reset value nor a status frozen by a stopped ``fiber_clk`` can
show lock. In releases 2.0 and 2.1, a core datapath reset that passed while ``fiber_clk`` was stopped left
``STATUS.locked`` at 1 for about 10 us after its release, while the receive path delivered nothing.

From release 2.1, ``STATUS.lock_lost`` shows that lock was lost at least once since software last cleared it. Because
``CNT_LOCK_LOSS`` clears on read, a statistics task and a link monitor that both read the counter would each miss the
losses that the other had read. The monitor can poll ``lock_lost`` instead and clear it after each loss that it
handles, and leave the counter to the statistics task. The flag is a register of the core domain and follows these
rules:

- Every loss that reaches ``CNT_LOCK_LOSS`` sets the flag in the same core cycle as the count, also one that the
  counter drops because it stands at 0xFFFF. The events that `Loss of lock`_ lists as not counted do not set it.
- A write to ``STATUS`` with bit 2 at 1 clears the flag. A write with bit 2 at 0 leaves it as it is. Bits 1:0 ignore
  writes.
- Only ``rst_n`` resets the flag, to 0. ``RESET.core_dp``, ``RESET.wide`` and ``CTRL.run`` at 0 neither set nor clear
  it, and neither does a read of ``STATUS`` or ``CNT_LOCK_LOSS``.

In release 2.0, ``STATUS[2]`` reads 0 and a write to ``STATUS`` is ignored. The flag's outcomes when a loss meets a read
or a write, and in the first core cycle after reset, are given in `Requests that meet`_.

Resets
------

``rst_n`` is asynchronous and resets the whole chip at once. Each domain leaves reset through its own synchronizer,
two edges of its own clock after the last of its reset conditions ends. A domain whose clock is stopped stays in
reset.

The clocks of the wide, return and pixel domains can stop and start again at any time, also around a reset of the
core datapath. A domain keeps its state while its clock is stopped. When the clock returns, every buffer and link
between that domain and the core datapath restarts by itself, with no register access, and the far receiver locks
again. The outcome for each buffer and the bound within which each session restarts are given in
:doc:`specification` (Stopped clocks).

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Domain
     - Held in reset by
     - Contents
   * - Core
     - ``rst_n``
     - SPI slave, register file and the core side of the counters' event crossings
   * - Core datapath
     - ``rst_n``, ``CTRL.run`` 0, ``RESET.core_dp``
     - Multiplexer, demultiplexer, codec partition, video packer and unpacker, I2S, USB and GPIO units, and the core
       side of every buffer that crosses into another domain
   * - Wide
     - ``rst_n``, ``CTRL.run`` 0, ``RESET.wide``
     - Wide port transmitter and receiver, line side of the interleaver
   * - Return
     - ``rst_n``, ``CTRL.run`` 0, ``RESET.ret``
     - Return-link framer (receive) and receiver (transmit)
   * - Pixel
     - ``rst_n``, ``CTRL.run`` 0, ``RESET.pix``
     - Video capture, video output, pixel-clock loop

In ``test_mode`` only ``rst_n`` resets the domains, and the synchronizers pass it straight through. ``CTRL.run`` and
``RESET`` have no effect on resets then.

A reset of one domain alone leaves every register as it is, including the counters. It empties every buffer that
crosses between that domain and another, on both sides. The far side learns of the reset through its own
synchronizer and reads the buffer as empty until both sides are out of reset, so no port accepts a transfer while the
logic behind it is in reset. The table gives what you see.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Domain reset alone
     - Transmit
     - Receive
   * - Core datapath
     - The multiplexer restarts at superframe 0, and the packer and the I2S unit restart with it. The wide port sends
       the idle word 0x555555 until a new superframe can be read. If ``line_ref_clk`` was stopped through the reset,
       up to six words of the old superframe leave first, the one on the pins when the clock stopped included. The
       return receiver keeps its alignment, and frames that arrive during the reset are not delivered.
     - The marker search keeps its position, and the demultiplexer confirms lock again before it delivers video,
       audio and USB messages, so ``STATUS.locked`` is 0 until then. The pixel-clock loop holds its integral, and
       the I2S pins are low during the reset. The return framer keeps sending frames with the last GPIO state.
   * - Wide
     - ``fiber_data`` and ``fiber_clk`` are released. After the reset the line carries 0x555555 until the
       interleaver writer has restarted at the next superframe, and then whole superframes. The far receiver loses
       lock and locks again at the new marker position.
     - The marker search starts again and the decoder is flushed. Lock is confirmed again after three markers and
       one good superframe.
   * - Return
     - The return receiver hunts for frame alignment again. USB messages and GPIO states from the far end stop
       until two good frames arrive.
     - ``ret_data`` and ``ret_clk`` are released. The framer then restarts, so the far receiver drops up to four
       frames and hunts again. A USB message that the return domain had already taken is lost.
   * - Pixel
     - Video capture restarts with the first entry after the release. Tokens that the multiplexer had already
       planned are sent as zero words.
     - ``pix_data``, ``pix_hs``, ``pix_vs``, ``pix_de`` and ``vcxo_ctrl`` are low and ``FILL`` reads 0. Words that
       arrive are dropped without being counted. Output restarts when the egress fill reaches the ``LOOP``
       setpoint.

A reset must last at least three periods of the slower of the two clocks on each side of a buffer, so that the far
side sees it. A ``RESET`` bit written over SPI always meets this, and ``rst_n`` must be held low for at least 100 ns
with the clocks running.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one register or resource.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A counter is read in the cycle in which it counts
     - The value read excludes that count, and the count stays in the counter after the read.
   * - A counter counts in the cycle in which a read of it completes
     - The count stays in the counter after the read.
   * - A read frame of a counter is cut short
     - The counter keeps every count.
   * - From release 2.1, a loss of lock is counted in the cycle of a write to ``STATUS`` with bit 2 at 1
     - ``STATUS.lock_lost`` is 1 after the write, so the loss is not cleared. ``CNT_LOCK_LOSS`` counts it as in any
       other cycle.
   * - From release 2.1, ``STATUS`` is read in the cycle in which a loss sets ``lock_lost``
     - The value read holds ``lock_lost`` as it was before the loss. The flag is 1 from the next cycle, so the next
       read returns it.
   * - From release 2.1, ``STATUS`` is read, or written with bit 2 at 1, in the first core cycle after the core
       domain leaves the reset of ``rst_n``
     - ``lock_lost`` is 0 from the reset. The read returns bit 2 at 0, and the write clears nothing. A loss counted in
       that cycle leaves the flag at 1 after it. Only the register file's own ports can meet this cycle, because the
       SPI slave leaves reset with it and needs a whole frame.
   * - ``CTRL`` is written while ``run`` is 1
     - ``run`` takes the written value. ``role`` and ``pix_src`` keep their values, whatever the write holds. A write
       of 0 to ``run`` with a new role therefore stops the chip in the old role.
   * - ``CTRL`` is written while ``run`` is 0
     - With ``run`` at 0 in the write, all three fields take the written values. A write that sets ``run`` to 1 keeps
       ``role`` and ``pix_src``, so that no clock multiplexer switches in the cycle in which the domains' resets
       release. Write the role and pixel source with ``run`` at 0 first, as in :doc:`integration`.
   * - ``RESET`` is written while ``run`` is 0
     - The bits are stored. They hold their domains in reset once ``run`` is 1.
   * - A ``RESET`` bit is cleared while ``run`` is 1
     - That domain leaves reset two edges of its clock later, with its buffers empty.
   * - ``OE`` or ``GPIO_DIR`` is written, or the role changes, while outputs are enabled
     - The pixel, I2S and GPIO pads follow in the next core cycle, and drive the reset values of their units while
       those are in reset. The fiber and return-link pads follow once their domain runs, as in `Pads`_.
   * - A register is written while ``test_mode`` is 1
     - The write is stored, but ``OE``, ``GPIO_DIR``, ``CTRL.run`` and ``RESET`` have no effect until ``test_mode``
       is 0.
   * - ``rst_n`` falls during a frame
     - The frame is lost and every register returns to its reset value.
   * - A write to a read-only or unmapped address
     - The frame completes and the write is ignored.
   * - The USB unit offers a message, or a message arrives from the far end
     - Only the path of the current role is connected. In transmit the multiplexer sends and the return receiver
       delivers, and in receive the return framer sends and the demultiplexer delivers.
