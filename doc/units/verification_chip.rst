Chip verification
=================

The chip is checked by the self-checking testbench ``tb/fmx_chip_tb.sv``, which was written from the specification and
:doc:`../interface` and not from the RTL. It instantiates ``fmx_chip`` once as ``dut`` and reaches it only through its
pins. Around it stand models of the board: the HDMI receiver or transmitter, the audio codec, the serializer and its
return link, a USB transceiver with a host or a device behind it, the VCXO and the host processor on SPI. Each run
selects its role and traffic with a plusarg, prints its progress and ends with ``BENCH PASS`` or ``BENCH FAIL``. A
watchdog ends a run that hangs.

Board models
------------

Every bidirectional pin has a board pull-up (``usb_dm`` a pull-down), and the models drive a pin only in the role in
which the chip takes it as an input. A monitor compares every pin that the bench drives with the level seen on the net
at each core clock, so a chip output that drives against the board is reported in every run.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Module
     - Function
   * - ``fmx_tb_spi_master``
     - SPI mode 0 at 10 MHz, one register a frame, with frames cut short on request
   * - ``fmx_tb_video_source``
     - Pixel clock and entries with 1080p30 or 720p60 line timing (or a short line), shortened to a few lines a
       frame, and the list of entries sent
   * - ``fmx_tb_video_sink``
     - Compares a stream of entries with an expected list, sampled at the pins on the falling edge of the forwarded
       ``pix_clk`` or fed from the line checker
   * - ``fmx_tb_i2s_source``, ``fmx_tb_i2s_sink``
     - Four Philips I2S lanes at 48 kHz with 24-bit samples in 32-bit slots, and a receiver that rebuilds the
       eight-channel frames
   * - ``fmx_tb_fiber_far_end``
     - Sends a line stream from a case file or builds superframes of its own with blanking runs, the GPIO state and
       USB messages, and checks the transmit line
   * - ``fmx_tb_ret_far_end``
     - Sends return frames with chosen CRC errors and bit slips, and receives and checks the chip's frames
   * - ``fmx_tb_usb_model``
     - Full-speed packets with NRZI coding, bit stuffing, CRC5 and CRC16, as the host on the transmit chip's bus and
       as the device on the receive chip's bus, with handshakes that carry eight trailing bytes on request
   * - ``fmx_tb_vcxo``
     - 74.25 MHz clock pulled by ±100 ppm from ``vcxo_ctrl`` through a 2 us filter

The USB cable is modelled as a transceiver. While ``usb_oe_n`` is low the chip drives the cable. Otherwise the
transceiver drives ``usb_dp`` and ``usb_dm`` with the cable's state and ``usb_rcv`` with its differential level. The
model and the chip must never drive the cable at once.

Stimulus and expected results
-----------------------------

``model/gen_chip_cases.py`` writes three receive cases with the reference model in ``model/fmxmodel``. The module
``chipcases.py`` builds the video entries, packs them into tokens at the times at which a transmitter can send them
(one entry every 13.468 ns against one line word every 10 ns), adds audio frames, the GPIO state and USB messages,
and lets the model build, scramble, encode and interleave the superframes. Symbol errors are then added to the encoded
codewords. An uncorrectable pattern is kept only when the model's decoder reports it. Each file is read with
``$readmemh`` and begins with a comment that says it is generated.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Contents
   * - ``chip_workload.hex``
     - 58 superframes. A frame of 1080p30 lines and one of 720p60 lines, each with three vertical blanking lines and
       three active lines, then part of a third frame that is not checked. 0 to 8 symbol errors in every codeword of
       superframes 8 to 51 (1,596 in all), audio from superframe 6 and a USB state message every 15 superframes
   * - ``chip_lock.hex``
     - 46 superframes of short lines. Three missed markers from superframe 10, four from 16, three uncorrectable
       codewords in superframe 26, four in 31, and in superframe 41 an invalid header in codeword 5 and the next
       superframe's count in the tail of codeword 6. A flat field of the marker's colour covers the search after the
       second loss of lock
   * - ``chip_resets.hex``
     - 76 superframes of short lines without errors, for the reset and VCXO runs

Every file holds a header of 32 words (counts, expected counters and event superframes), then the line words, the
expected entries ``{de, vs, hs, rgb}``, the audio samples in channel order, the GPIO state of each superframe and the
USB messages. The first pixel of each active line carries a unique key (0xC3 and the line number), and the lines
cycle through full white, all 256 run-word patterns in the low byte, the marker's colour and hashed values.

.. list-table::
   :header-rows: 1

   * - Seed
     - Value
     - Use
   * - ``SEED_CHIP_WORKLOAD``
     - 20261230
     - Error positions and values of the workload
   * - ``SEED_CHIP_LOCK``
     - 20261231
     - Uncorrectable patterns of the lock case
   * - ``SEED_CHIP_RESETS``
     - 20261232
     - Reset case (no errors drawn)

The transmit runs and the ingress run need no file. The bench generates their video, audio and GPIO and checks the line against what it
sent. The USB device and VCXO runs build their superframes in the far-end model, with its own RS encoder and
scrambler. The USB device run needs the link for longer than a case file lasts, and the VCXO run needs runs of
blanking placed in chosen codewords.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - What it checks
     - Covers
   * - ``workload``
     - Receive role at the nominal clocks with ``chip_workload.hex``. Every pixel clock at the pins equals the
       expected entry from entry 0 to entry 23,099, with no egress underflow or overflow. Audio plays from frame 0 in
       order, the GPIO outputs step through every superframe's value, the return link sends good frames back to back
       with the USB state every 128 us, and ``CNT_CORRECTED`` equals the symbols added. ``FILL`` is sampled
       throughout. The run gives the activity for power and prints ``FIGURE cycles``.
     - Review rows 2, 3 and 13, payload throughput
   * - ``transmit``
     - Transmit role with 1080p30 lines. The line carries idle words and then a marker every 680 words. Every
       codeword has zero syndromes, a valid header, the right tail and idle words equal to 0, and the superframe count
       steps by one. The video tokens, rebuilt into entries, equal the entries sent from the first one captured. Audio
       words form whole frames in order, and the GPIO samples follow the pins.
     - Review row 2, encoder and interleaver
   * - ``registers``
     - Reset value and every field of each register with three patterns, including every counter up to
       ``CNT_LINE_UNDERRUN``, read-only and unmapped addresses, frames cut after 20 and 39 bits, a ``CTRL`` write
       while ``run`` is 1, a read right after ``rst_n``. Thirty corrupted return frames are counted while
       ``CNT_RET_CRC`` is read over and over, and the reads must add up to 30. A read cut short keeps the count.
     - Register map, clear on read
   * - ``pads``
     - No bidirectional pad drives while ``rst_n`` is low, after it, in either role with ``OE`` at 0, or with the
       other role's enables. Each ``OE`` bit and ``GPIO_DIR`` turns on exactly its own pads. In ``test_mode`` only
       ``fiber_data[15:0]`` drive. Their values are not checked, because the chains that scan insertion connects
       drive them in the netlists. ``rst_n`` turns every pad off at once.
     - Review row 5
   * - ``retlink``
     - Transmit role. Three failed frames are dropped and counted and their GPIO value never appears, and four start a
       new hunt, with ``CNT_RET_CRC`` at 3 and 4. After a one-bit slip the first slipped value reaches the pins no
       sooner than six frames later, ``CNT_RET_CRC`` then reads 4 and stays at 0 once the new offset is taken. 24
       frames with varied aux words pass at each offset without a count. Receive role: every frame is good, back to
       back, and carries the GPIO inputs.
     - Return link
   * - ``usb_host``
     - Transmit role with the host model. The port holds SE0 until the far end reports Attached. IN is NAKed until the
       forwarded IN command's DATA1 result returns, then 64 bytes arrive with the right PID and CRC, and the next IN
       after the host's ACK is NAKed. SETUP and a 64-byte OUT are acknowledged and forwarded byte for byte, and so is
       an OUT whose data packet starts 16 bit times after the token. A result cut short by the next header counts once
       in ``CNT_USB_DROP``. Every answer to an IN or OUT starts 2.5 to 3 bit times after the host's EOP. When the far
       end reports Detached, the port holds SE0 within 20 us and keeps it, and its state messages report Down in a new
       session. The port must not release SE0 sooner than 2 ms after ``run``. The far end's return clock starts
       shortly before that time, since the port needs only the core clock until then, and the host polls IN every
       5 us.
     - Review rows 1 and 14
   * - ``usb_device``
     - Receive role with the device model. After Attached, an IN command gives a NAK result, the next one a DATA1
       result with the device's 64 bytes and an ACK to the device. SETUP and 64-byte OUT commands reach the device
       byte for byte and return ACK results with the command's session, sequence bit, address and endpoint. An ACK
       with trailing bytes makes the port send the OUT again, three of them give a no-answer result and one count in
       ``CNT_USB_DROP``. A device unplugged while the bus is suspended is reported Detached, and the port never drives
       the bus. Attached must not be reported sooner than 4 ms after ``run``. The line reference, which clocks the
       return link, starts shortly before that time, and the run polls for Attached every 1 us.
     - Review rows 1 and 14
   * - ``lock``
     - Lock holds through three missed markers and three uncorrectable codewords without a video gap from the
       misses, falls at the fourth of each, and returns no sooner than three markers and one superframe later, with
       the second search in a flat field of the marker's colour. Counters are checked event by event:
       ``CNT_MARKER_MISS`` 3 and 4, ``CNT_UNCORRECTABLE`` 3 and 4, ``CNT_HEADER_FAULT`` 2 (the header and the tail),
       and ``CNT_EGRESS`` one underflow for each loss of lock. Video and audio resume after each gap.
     - Review row 4
   * - ``resets_tx``
     - Transmit role. ``RESET.pix``, ``RESET.ret``, ``RESET.wide``, ``RESET.core_dp`` and ``rst_n`` one after the
       other in mid-traffic. The line regains its framing, the rebuilt video follows the pins again, audio resumes,
       and a return reset leaves the line and video untouched. No GPIO state arrives while the return receiver is in
       reset, and the outputs follow the far end again after it. Then the core clock runs at 12 ns for 40 us, and
       ``CNT_LINE_UNDERRUN`` must equal the number of gaps of idle words in the line. Last, ``RESET.core_dp`` is
       held for 2 us, ``line_ref_clk`` stops and the reset is released, and the clock returns 10 us later. The line
       video, the superframes and audio must come back as after the other resets.
     - Review row 6, first access after each reset, stopped line reference
   * - ``resets_rx``
     - Receive role, the same five resets. The pixel reset holds ``pix_de`` and ``vcxo_ctrl`` low and ``FILL`` at 0,
       and keeps lock. The wide and core datapath resets and ``rst_n`` relock the link. The return reset releases
       ``ret_data`` and ``ret_clk`` and leaves video untouched. After each, video follows the stream again for 1,000
       entries, return frames and GPIO resume, and audio plays again after ``rst_n``.
     - Review row 6, first access after each reset
   * - ``vcxo``
     - Latency from an egress write to ``vcxo_ctrl``, 6 to 10.6 pixel clocks, and from the stop of the output after
       ``RESET.core_dp``, at most 8 (see below). While the output waits for its setpoint, at the start and after a
       ``RESET.pix`` that follows a large integral, the duty is exactly half and the pin changes on every pixel
       clock.
     - VCXO loop budget
   * - ``ingress``
     - Transmit role with ``RESET.wide`` set before ``run``, so that the multiplexer stalls. Video of short lines fills
       the 512-token ingress buffer, and ``CNT_INGRESS`` must count every later token, within the few that the
       pixel pipeline, the packer's four word slots and the multiplexer's queue hold.
     - Ingress buffer limit

Traffic never pauses in the reset runs, so the first cycle after each reset always carries a pixel, a line word, an
I2S bit or a return bit. After ``rst_n`` the next SPI frame starts in the core cycle in which ``rst_n`` rises.

The chip bench is at the sign-off limit of twelve runs, so the stopped line reference is the last step of
``resets_tx``. You can start that step alone with ``+test=line_stop``, which begins like ``resets_tx`` and skips the
other resets. Releases 1.0 and 1.1 fail it. There the writer filled its whole first block while the reader had no
clock, its count wrapped before the reader could follow, and the line carried idle words until the next reset.

Session restarts
----------------

The restarts of the specification's section on stopped clocks run in a second bench, listed under
``[[extra_bench]]`` in ``signoff/fmx_chip.toml``. It is the same top, ``fmx_chip_tb``, with the same files and eleven
other plusargs: the six restart runs below, each in all four orders, ``restart_tx_line_ref_twice``,
``restart_tx_line_ref_start`` and ``restart_tx_pix_twice`` (see `Two core datapath resets in one stop`_ and the
sections after it), the long USB run ``usb_resume`` (`Host resume`_) and ``usb_halt`` (`Held OUTs`_). Sign-off runs
it for coverage and mutants, but its bench check and a release run only the twelve runs of the chip bench.

Each run stops one far clock around a 2 us ``RESET.core_dp``, once in each of the orders below. The clock stays
stopped for 10 us. The bench stops ``pix_clk`` in transmit by stopping the video source, and the VCXO clock, which
the chip forwards on ``pix_clk``, in receive.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Order
     - Sequence
   * - 0
     - Clock stops, reset asserted 2 us later, clock returns during the reset, reset released 2 us later
   * - 1
     - Clock stops, reset asserted and released, clock returns 10 us after the release
   * - 2
     - Reset asserted, clock stops 2 us later, clock returns during the reset, reset released 2 us later
   * - 3
     - Reset asserted, clock stops 2 us later, reset released, clock returns 10 us after the release

Each run times the restart of its own session and compares it with that session's bound in the specification
(Stopped clocks), which the bench computes from the run's clock periods and prints once as ``restart bound``. The
time counts from the later of the 40th rising SCLK edge of the write that releases the reset and the first edge of
the returning clock at its pin, as in the specification, and ends with the event in the last column.

.. list-table::
   :header-rows: 1
   :widths: 20 12 22 46

   * - Run
     - Clock
     - Session under test
     - Timed event
   * - ``restart_tx_line_ref``
     - ``line_ref_clk``
     - Transmit interleaver
     - The new superframe's marker on ``fiber_data``
   * - ``restart_tx_ret``
     - ``ret_clk``
     - Return receiver and its mailboxes
     - A new GPIO value on the ``gpio`` pins. The far end steps its value at the restart, so that every frame it
       starts later carries it
   * - ``restart_tx_pix``
     - ``pix_clk``
     - Video ingress
     - The first video word on ``fiber_data``. The far end parses each superframe at its next marker, and the time of
       a word is counted back from there
   * - ``restart_rx_fiber``
     - ``fiber_clk``
     - Receive interleaver
     - ``STATUS.locked`` set, as read over SPI
   * - ``restart_rx_line_ref``
     - ``line_ref_clk``
     - Return framer and its mailboxes
     - The first whole return frame at the far end
   * - ``restart_rx_pix``
     - VCXO
     - Egress buffer
     - The first active pixel at the pins, after the three pixel clocks that the pixel side still sends from before
       the reset

The lock can only be read, so ``restart_rx_fiber`` polls ``STATUS`` back to back, with its reads placed so that one of
them takes the register exactly at the bound. The chip takes ``STATUS`` within five core cycles of the eighth rising
SCLK edge, 16 half periods into a frame of 84. The time of the lock is that of the first read that shows it, and it
therefore steps by one frame (4.2 us). The first read comes within 5 us of the restart, before the link can lock again,
so a lock that it shows is left over from before the reset and fails the run. In orders 1 and 3 the run also reads
``STATUS`` once while ``fiber_clk`` is still stopped, 5.20 us after the release of ``RESET.core_dp``, and
``STATUS.locked`` must read 0 there.

``restart_rx_fiber`` also checks that the restart decodes nothing but whole codewords of the stream, which the resets
case sends without errors. After the restart of every order ``CNT_CORRECTED``, ``CNT_UNCORRECTABLE``,
``CNT_HEADER_FAULT``, ``CNT_MARKER_MISS`` and ``CNT_LOCK_LOSS`` must read 0, and the video at the pins must show
exactly one gap. A block that the reader began before the clock stopped is read to its end, words that were never
written included, so ``CNT_UNCORRECTABLE`` is cleared by a read once the reset has taken effect.

The egress bound leaves out the blanking ahead of the next active pixel, so ``restart_rx_pix`` adds the most that the
resets case holds, three blanking lines of 416 pixel clocks and the 96 of one line.

Each order prints its time in microseconds as a figure line, or ``none`` when the event has not come within 60 us:

.. code-block:: text

   FIGURE restart_rx_fiber_order1_us 19.02

A time above the bound, or none, fails the run. The transmit runs start like ``resets_tx``. After each restart the new
superframe's marker must appear on ``fiber_data``, the far-end model must frame a whole superframe, and a new GPIO value
from the return link must reach the pins. Then the rebuilt line video must follow the pins for 1,000 entries and 16
audio samples must arrive in order. The receive runs start like ``resets_rx`` with ``chip_resets.hex``. After each
restart the link must lock again, a return frame must arrive, the video at the pins must follow the stream for 1,000
entries, and ten return frames and a GPIO step must follow. The returns outside the run's own session come after a core
datapath reset alone, and must come within 60 us, about twice what that reset takes.

You can select the orders of a run with ``+orders=``, as digits 0 to 3 in the order in which they run
(``+orders=023``). Without it a run takes all four. An empty list or another character fails the run at its start.
Each order starts from the state that the orders before it leave, so a run of fewer orders can time its later orders
differently. On release 2.0, for example, order 1 of ``restart_rx_fiber`` run alone showed a lock at its first read.

Order 1 of ``restart_rx_fiber`` fails on release 2.0, because the receive reader of ``fmx_ilv`` leaves WAIT on a
reset value of the run-flag synchronizer and reads a block of the session before the reset. After the restart
``CNT_UNCORRECTABLE`` reads 4 and ``CNT_LOCK_LOSS`` 1, and the run reports:

.. code-block:: text

   STATUS reads 00000001 5.20 us after the release of RESET.core_dp with fiber_clk stopped, expected locked at 0
   lock: back after 35.82 us, limit 19.02 us

Releases 2.0 and 2.1 kept the order out of sign-off, since the mutant check needs every run to pass on the design
without a mutant. Release 3.0 mends the session rules (:doc:`session_model`), and sign-off's extra bench runs all four
orders.

``make restart-bounds`` runs the six runs in all four orders with the simulator, four at a time and each on one
processor, with the files, top and timescale of the extra bench and the RTL of ``designs/fmx_chip.json``. It prints
each run's figures as it ends and writes a table with the run, order, figure, bound, error count, verdict and log of
every order to ``build/restart_bounds/restart_bounds.rst`` and ``restart_bounds.csv``. It fails when a figure is above
its bound or missing, or when a run fails or gives no verdict. ``make signoff`` runs it as one of its steps.

Two core datapath resets in one stop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``restart_tx_line_ref_twice`` follows the model's transmit deadlock of release 2.0 (:doc:`session_model`). It makes
eight tries, with ``line_ref_clk`` stopped 2, 3, 4, 5, 6, 8, 10 and 12 edges after the release of ``RESET.wide``.
In each try the clock then gives one edge, ``RESET.core_dp`` is written and released with one more edge inside it,
the clock gives three edges, a second ``RESET.core_dp`` is written and released with the clock stopped, and the clock
returns. The new superframe's marker must appear within 2.74 us, the bound of ``restart_tx_line_ref``, and the far
end must frame a superframe. After the last try the run checks the whole transmit restart, as the other transmit
runs do.

On release 2.0 the session deadlocks from the try of 5 edges on, and no later try restarts (``first marker: not back
within 60.0 us``). On release 3.0 every try restarts in 2.38 us. The run simulates 428 us in 7.1 s.

Line reference stopped as the transmit session starts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``restart_tx_line_ref_start`` stops ``line_ref_clk`` after the reader has joined the new session and before it has
read a word. It makes three tries, with the clock stopped 8, 40 and 150 edges after the chip takes the write that
releases ``RESET.core_dp``. The reader joins within the first few edges and reads its first word only when the writer
has written 257 words, about 200 edges later. The clock stays stopped for 5 us, so that the writer fills its first
block and must wait at word 339 for a read of the session. The restart counts from the clock's return, and the new
superframe's marker must appear within 2.74 us. After the last try the run checks the whole transmit restart, and
the far end checks every superframe throughout.

The run answers mutant 101 of sign-off's control draw, the condition ``core_index == 9'd339`` of the transmit
writer's ready rule in ``fmx_ilv`` stuck at 0, which the other runs leave alive. With it the writer wraps its count
while the stopped reader has taken a count of 0, and either the reader misses the wrap and the session deadlocks, or
word 0 of the block, the marker, is overwritten before it is read:

.. code-block:: text

   line_ref_clk stopped 8 edges after the release, first marker: not back within 60.0 us
   line_ref_clk stopped 40 edges after the release, first marker: back after 6.88 us, limit 2.74 us

On release 3.0 every try restarts in 0.09 us. The run simulates 156 us in about 8 s.

Two core datapath resets around a pixel clock stop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``restart_tx_pix_twice`` follows the model's video ingress fault of release 2.0 (:doc:`session_model`). Each try
releases a first ``RESET.core_dp`` with ``pix_clk`` running and stops the video source 8, 9 or 10 pixel clocks after
the chip takes that write, near column 160 of an active line. One of the three tries stops it within the two pixel
clocks after the pixel side has seen the core come up, while its report still shows the core down. A second
``RESET.core_dp`` is then written and released inside the stop, and ``pix_clk`` returns 60 ns after the chip takes
the release. That is after the core side's first sample of the frozen report and before a core side that took it
would come up, so the pixel side still writes one entry before it sees the reset.

After each try the line video must follow the pins again, and every entry on the line since the gap must continue
back from the newest in the order in which the source sent it. Pixels ahead of the first blanking after a gap carry
the far end's syncs from before the gap, so only their colour is compared. The first video word must also come within
6.55 us, and after the last try the run checks the whole transmit restart.

On release 2.0 the try of 9 clocks fails. The core comes up on the frozen report, takes the one entry and three
entries that its session never wrote, and the line carries them ahead of the new stream:

.. code-block:: text

   pix_clk stopped 9 edges after the first release, two resets: 4 entries on the line after the gap that the source
   did not send in that order

On release 3.0 every try shows only the source's own entries and restarts in 2.32 us. The run simulates 197 us in
about 10 s.

The model's egress fault has no chip run, because the chip cannot reach it. Its trace needs the core side to write
an entry as it comes up after the reset. In the chip every ``RESET.core_dp`` also restarts the receive interleaver,
so the egress buffer gets nothing until the link locks again, at least about 19 us later. A receive version of the
run above on release 2.0 shows the core side coming up on the frozen report with the buffer empty, and the restart
passes in 25.7 us.

The trace is run instead in the video unit bench, ``tests/video/link_tb.sv``, as ``egress_stop``, with
``ingress_stop`` as its ingress counterpart (both in ``tests/video/run.py``). ``egress_stop`` drives
``fmx_vid_unpack`` and ``fmx_vid_out`` alone and offers the writer an item every core cycle, so the core side writes
as soon as it comes up. It makes 16 tries. Each try restarts the core side with ``vcxo_clk`` running, stops
``vcxo_clk`` 1, 2, 3 or 4 pixel clocks after ``core_up`` rises, and asserts ``rst_core_n`` for 8 core cycles inside
the stop. The clock returns 0, 1, 2 or 6 core cycles after the release, half a core cycle off the core edges, and
egress reads must resume within 3 us. ``ingress_stop`` makes the same tries with ``pix_clk`` on ``fmx_vid_in`` and
``fmx_vid_pack``.

Two checks watch the ports of the egress pair in every run of the bench, and the first also watches the ingress pair:

- The core side may raise ``core_up``, write an entry or hand over a written total (in ingress, read an entry) only
  on a report made after its latest reset. The bench counts a report when ``core_down_seen`` rises after the reset,
  or when it reads 1 after four pixel clocks that sampled ``core_up`` low since the reset. The report must be at
  least three core cycles old.
- No entry may be written again before the pixel side has read it. Pending entries are dropped when the core side
  comes up and at the end of a pixel reset.

===============================  ==========================================  ===========
Run                              Release 2.0                                 Release 3.0
===============================  ==========================================  ===========
``egress_stop``                  11 of 16 tries fail, core side up on the    passes
                                 old report
``ingress_stop``                 11 of 16 tries fail, core side up on the    passes
                                 old report
``egress_stop`` with 2 entries   3 of 16 tries overwrite an unread entry     passes
===============================  ==========================================  ===========

On release 2.0 a try fails when ``vcxo_clk`` stops 1 or 2 pixel clocks after ``core_up`` rises, and when it stops
after 3 and returns 1 core cycle or more after the release. A stop after 4 never fails, because the report already
reads 0. Each failing try reports:

.. code-block:: text

   ERROR [2.4 us] egress core side up on a report from before its reset
   ERROR [2.4 us] egress entry 0 written before a report made after the reset

The overwrite is not reached with the RTL's 1,024 entries. The old read pointer stays in the writer's synchronizer for
only a few core cycles, and the writer needs 1,024 writes before it reaches an unread entry again. With both units cut
to the model's two entries (one address bit, a copy outside ``rtl/``), release 2.0 overwrites entry 0 or 1 in the
tries that stop after 3 pixel clocks and return 1, 2 or 6 core cycles after the release, and release 3.0 passes. To
run the bench on release 2.0, you add ``rst_core_n`` as an unused input to copies of ``fmx_vid_in`` and
``fmx_vid_out``. Each run simulates 68 us in about 0.1 s.

Host resume
~~~~~~~~~~~

``usb_resume`` runs the downstream port in the receive role with a device attached. The far end reports Suspend, and
then Resuming for 23 ms, 3 ms more than the port's own minimum of ``RESUME_MS`` (:doc:`usb_gpio`, Port states).
The K on the device's bus must start within 100 us and hold for as long as Resuming is reported. Once the
far end reports that the bus runs again, the K must end within 300 us with 1.25 to 1.45 us of SE0 followed by J, and
the port must release the bus. The run takes 28 ms of simulated time, about 100 s on one core, so it stands in the
second bench. On a copy of the RTL whose port ends the resume after ``RESUME_MS`` whatever the far end reports
(mutant 3 of the default draw, below), the K ends after 20.740 ms and the run fails.

Held OUTs
~~~~~~~~~

``usb_halt`` runs the upstream port in the transmit role with the host model on its bus. The bench acts as the far
port and answers every OUT command to endpoints 1 to 5 of address 4 with STALL and every other OUT command with ACK.
The host first sends 2 bytes of DATA0 to each of these five endpoints. Each OUT must be acknowledged and sent as a
command. The port notes the first four halts, and the fifth finds no free note, so from then on the port must hold
every OUT to an endpoint without a note (:doc:`usb_gpio`, Upstream port). All later traffic goes to address 4.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Host sends
     - The run expects
   * - OUT with DATA0 to endpoint 5, which has no note
     - NAK and one command. The retry is answered STALL.
   * - OUT to endpoint 1, which has a note
     - STALL and no command
   * - OUT with 3 bytes of DATA1 to endpoint 6, which is not halted, while no command is in flight
     - NAK and one command with the host's data and toggle. The retry is answered ACK.
   * - IN to endpoint 1
     - NAK and an IN command. The far port keeps its DATA1 result back for 80 us.
   * - Zero-length OUT with DATA0 to endpoint 7 while that IN command is in flight
     - NAK. No command may leave before the IN result, and one must follow within 60 us of it. The retry is answered
       ACK.
   * - IN to endpoint 1
     - The 64 bytes that the far port kept back, as DATA1

A retry is the same OUT with the same data PID, sent 30 us after its command has reached the far port, so the
device's answer has come back. No further OUT command to the endpoint may follow a retry or a STALL from a note within
30 us. The third and fifth rows hold an OUT that goes straight into flight and one that waits behind a command in
flight, so a port that keeps the answer in only one of these cases fails. Every answer must also start 2.5 to 3.0 bit
times after the host's EOP, as in ``usb_host``. The run takes 3.7 ms of simulated time, of which 3 ms are the
attach, in about 8 s. It stands in the second bench because the chip bench is at its limit of twelve runs.

Three mutants of the held-OUT logic survived the control draw of the 3.3 run of record, numbers 93, 101 and 111, and
the run fails on a copy of the RTL with each of them:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Errors of the run
   * - 93, the port never holds an OUT
     - ``held OUT to endpoint 5 answered ACK, expected NAK``, and 6 more
   * - 101, no answer kept for a held OUT that goes straight into flight
     - ``retry of the held OUT to endpoint 5 answered NAK, expected STALL``, and no OUT to endpoints 6 and 7 is sent
   * - 111, no answer kept for a held OUT that waits behind a command in flight
     - ``retry of the held OUT to endpoint 7 answered NAK, expected ACK``, its only error

Interleaver stress bench
~~~~~~~~~~~~~~~~~~~~~~~~

``tests/link/ilv_stress_tb.sv`` puts ``fmx_ilv`` alone under random disturbances: the wide clock stops and starts and
the resets of both sides come at random times, 120 events a case. It checks that reads resume within 60 us of every
disturbance and that no reader takes a word written before its own clear. ``tests/link/run.sh``, which CI runs,
runs four named cases, given as role, core half period in ns and seed:

================  ========================  ================
Case              Release 2.0               Release 3.0, 3.1
================  ========================  ================
``tx:2.2:11``     fails, transmit stall     passes
``tx:4.237:12``   fails, transmit stall     passes
``rx:2.2:12``     fails, stale read         passes
``rx:4.237:11``   fails, stale read         passes
================  ========================  ================

The transmit cases stop with ``no reads within 60 us after disturbance``, and the receive cases with ``receive reader
read ... written before its clear``.

Fault runs
~~~~~~~~~~

Fifteen runs reproduce, at the pins, faults of earlier releases: ten that release 3.0 carries, three that release 3.1
carries and two that release 3.2 carries. Eight are chip bench runs selected with ``+test``, and seven are runs of the
USB unit bench (:doc:`usb_gpio`, Unit tests). ``make fault-cases`` runs all fifteen on the project's RTL, where each
must pass, and then each on the RTL of the release that carries its fault, taken from git, where it must fail.
Each chip run takes 6 to 32 s on one processor.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Run
     - Input and check
     - Seen on the release with the fault (3.0 unless named)
   * - ``ret_gpio_reset``
     - Receive, locked, ``gpio`` pins at 111 as inputs. ``RESET.core_dp`` is set and cleared 28 times, each reset
       lasting 5 to 8 us and starting in another clock of the 280 ns return frame. Every frame that the far end
       receives must carry GPIO 111
     - 28 of 3,151 frames carry GPIO 000
   * - ``count_once_ret_crc``
     - Transmit, return link aligned. 46 rounds each spoil one return frame and set ``RESET.core_dp`` with its 40th
       SCLK edge from 150 ns before to 150 ns after the count, then in 0.5 ns steps of the core clock's phase across
       a 10 ns ``ret_clk`` period. ``CNT_RET_CRC`` must read 1 after each round
     - 4 rounds read 2
   * - ``count_once_marker_miss``
     - Receive, locked. The same sweep with one corrupted marker a round, read in ``CNT_MARKER_MISS``
     - 3 rounds read 2
   * - ``spi_reset_frame``
     - 16 writes of 0x1F to ``OE`` whose ``spi_cs_n`` fell 5 to 65 ns before an ``rst_n`` pulse of 100 to 200 ns, and
       8 frames of 56 bits to ``AUDIO`` cut by ``rst_n`` between SCLK edges 8 and 9. Every register that a frame could
       reach must keep its reset value
     - ``OE`` reads 0x1F, ``LOOP`` takes the frame shifted by nine bits
   * - ``rx_shifted_codewords``
     - Receive, locked. The far end sends 1, 3, 4, 6 and 8 idle words before a superframe. No pixel, sample, GPIO
       value or USB message that the far end did not send may reach the pins, and video must come back
     - 60 to 333 pixels that the far end never sent, in each try
   * - ``fiber_stop_late``
     - Receive, locked. ``fiber_clk`` stops, low and high, after word 334 to 339 of a block for 8 to 18 us, the far
       end's data stopping with it. ``STATUS.locked`` must stay 1, ``lock_lost`` clear and ``CNT_LOCK_LOSS`` at 0
     - Lock lost and counted after words 334 to 337
   * - ``fiber_stop_mid``
     - The same checks for stops after words 303 to 333
     - Lock lost and counted in 14 of 14 tries
   * - ``i2s_24bit_slots``
     - Transmit, four lanes of 24-bit samples in 24-bit slots, 12 frames at 48 kHz and 12 at 96 kHz. Every frame must
       reach the line in order
     - No audio frame on the line
   * - ``out_stall`` (USB unit bench)
     - An OUT whose result is STALL, then the next OUT to that endpoint must get STALL and send no command
     - ACK, and a new OUT command
   * - ``setup_meets_in`` (USB unit bench)
     - A SETUP taken while an IN result to the same endpoint is on its way must go out next, and the result must end
       the IN command
     - The IN command repeats, the SETUP never leaves
   * - ``out_stall_queue`` (USB unit bench)
     - As ``out_stall``, with an IN command in flight and a zero-length OUT queued behind it between the STALL and
       the next OUT
     - 3.1: ACK, and a new OUT command
   * - ``out_stall_other_setup`` (USB unit bench)
     - As ``out_stall``, with a SETUP to another device between the STALL and the next OUT
     - 3.1: ACK, and a new OUT command
   * - ``out_stall_two`` (USB unit bench)
     - Two endpoints of one device stalled in turn. The next OUT to each must get STALL until a SET_CONFIGURATION to
       the device
     - 3.1: ACK to both, and new OUT commands
   * - ``out_stall_fifth`` (USB unit bench)
     - Endpoints 1 to 5 of one device stalled in turn, so that the fifth halt finds the four notes in use. The next
       OUT to endpoint 5 must get NAK, be sent, and its retry STALL; every later OUT to the five must end in STALL
     - 3.2: ACK to endpoint 5, and a new OUT command
   * - ``out_stall_two_devices`` (USB unit bench)
     - Endpoints 1 to 3 of address 4 and 1 and 2 of address 5 stalled in turn, then three rounds of OUTs to all five,
       each retried while NAKed. Every OUT must end in STALL, none acknowledged
     - 3.2: 15 of 15 OUTs acknowledged, no STALL to the host

The USB edge timing at the pins is a fault of the layout as much as of the RTL, so it is checked on sign-off's timing
by ``make targets-usb`` (:doc:`usb_gpio`, Bus interface), not by a bench run.

How the checks work
-------------------

Video is compared entry by entry. A checker aligns at the first line start whose key is in its list and then walks
back through the entries it has already seen. In the workload and transmit runs those earlier entries must match back
to the first entry sent or captured. Runs that expect gaps may search again after a mismatch, and must then follow the
stream for a set number of entries.

The transmit line checker deinterleaves each superframe, computes the sixteen syndromes of every codeword in GF(2^8)
with its own tables, descrambles the data words with its own LFSR and parses the headers. It shares no code with the
model or the RTL.

A pad counts as driven when it leaves its pull level with the bench off, or leaves the level at which the bench holds
it. The bench samples each pad 40 times over 150 ns, so a clock or a toggling output is seen too.

The VCXO latency is measured at the pins along two paths. In both, ``ki`` is 0 so that the integral stays 0, and
``kp`` is 255, so that the duty stands at a rail whenever the fill is 17 or more pixel clocks from the setpoint.

The write path starts at an egress write. The far end builds every superframe with one run of 64 blanking entries in
codeword 0, directly ahead of the aux word with the GPIO state, and 442 entries in codeword 4. The GPIO state changes
every superframe. The demultiplexer delivers the aux word in the core cycle after the run word, and ``fmx_gpio``
registers it, so the GPIO pin changes one core cycle after ``fmx_vid_unpack`` takes the run item. The bench takes that
core edge as the time of the write. With the setpoint at 300 and one entry a superframe above the pixel rate, the fill
just before codeword 0 creeps up through the band in which the step of 64 moves the duty from the low rail to the high
one. The bench times the rising edge of ``vcxo_ctrl`` that follows each write. It uses only steps in which the pin
was low for 4 pixel clocks before the write and stays high for 6 after, so that a single pulse of the modulator is
never taken for the step. :doc:`video_audio` gives 6 to 10.6 pixel clocks (10 *T*\ :sub:`pix` + *T*\ :sub:`core`)
for this path, and the run requires at least five timed steps.

The reset path follows in the same run. The run first times a register write from the 40th SCLK edge to the pixel
pads turning on (26 ns, since an output enable has no register after the ``OE`` flop). It then writes ``kp`` 255 and
setpoint 0 without restarting the output. The duty then stands at its top rail and ``vcxo_ctrl`` stays high. A write
of ``RESET.core_dp`` empties the egress buffer, the stopped output sets the proportional term to 0 and the duty falls
to exactly half. The step is taken at the 40th SCLK edge of that write plus the measured write delay, and the run
counts the rising ``vcxo_clk`` edges up to the first edge of ``vcxo_ctrl``. The count includes the pixel domain's
synchronizer of the reset and one clock of modulator phase, and must not exceed 8.

For the slip of the return link, the far end adds one bit after a frame and sends a new GPIO value from the next
frame on. The receiver keeps its old position until the fourth failed frame. It then finds that frame again one bit
later, as the first of the two good frames at the new offset, so the new value reaches the pins with the sixth frame
after the slip and ``CNT_RET_CRC`` reads exactly 4 at that moment. :doc:`../interface` states only that four failed
frames in a row start a new hunt. The run follows the reference model (``model/fmxmodel/retlink.py``), in which a
frame that fails its sync word counts as a dropped frame and frames seen during the hunt are never counted.

The host model times each answer of the upstream port from the end of its own EOP to the first K of the answer's
SYNC. The port takes the end of the EOP at its next sample, 0.7 to 0.8 bit times late, and then leaves one bit time
undriven and drives one J bit before the SYNC. :doc:`usb_gpio` gives about 3 bit times for this, and the run requires
2.5 to 3 bit times for each answer to an IN or OUT. USB lets a full-speed device give up on the next packet only when
none has started 16 bit times after the end of the last EOP, so the late OUT starts its data packet exactly that
late.

After the detach the run watches the port for 150 us. The first Down message can still carry the old session,
because the port opens its new session in the cycle in which it goes down, and the message takes the field of that
cycle. The periodic message 128 us later carries the new one. The run therefore requires at least two Down messages,
no other state after the first, and one session from the second on, which must differ from the session of the
running port. It also allows no more than one Down message for each 128 us after the first.

For the underrun check, ``resets_tx`` runs the core clock at 12 ns for 40 us, slower than the transmit path needs.
Once the interleaver's writer has used up its lead of one block, the reader finds each block short at its start and
sends a run of idle words. The bench counts these gaps at the pins, and ``CNT_LINE_UNDERRUN`` must equal their
number, because the interleaver counts one underrun for each gap, however long.

Running the bench
-----------------

Run the design and bench checks from the project's root:

.. code-block:: sh

   signoff run signoff/fmx_chip.toml --only design,bench --out build/chipbench/so

Each run's log is ``build/chipbench/so/bench/run.test=NAME.log``. Coverage and mutants are run as described under
`Coverage and mutants`_. To build the bench yourself, give Verilator
``--binary --timing --timescale 1ns/1ps`` with the kit's cell, pad and SRAM models, the RTL and the bench files of
``designs/fmx_chip.json``, and start it from the root with ``+test=NAME +period_ns=8.474``. Regenerate the cases with
``python3 model/gen_chip_cases.py``.

Results
-------

Sign-off advises 40 s of wall time for the twelve runs together. They took 31.3 s in sign-off's bench (run of
2026-12-23 14:06 UTC, ``signoff run signoff/fmx_chip.toml --only bench``, machine load about 4), against 41 to 47 s
before the bench's waits were made event-driven. Most of the time went into the simulator's scheduling, since a
level-sensitive ``wait`` is evaluated again at every time step, and the stopped clock generators and models were each
woken twice a step. The stop waits of the models, the line reference and six of the bench's waits now loop on
``@`` of the signals they wait for, and the USB model's packet receiver wakes on a bus change or at the next mid-bit
sample instead of every nanosecond. No check or stimulus changed, and every figure that the runs print is the same.
``usb_device`` (9.4 s) and ``usb_host`` (4.5 s) still take the longest, since each waits out a timer of the port
(4 ms debounce, 2 ms down) at the core clock. ``runs/release_3_0.rst`` gives the times of the run of record.

The figures below are those of the twelve runs as first written, on release 1.0, before the lock-loss, lock-lost and
stopped-line checks lengthened ``registers``, ``lock``, ``resets_rx`` and ``resets_tx``. Together the runs simulated
11.7 ms then.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Run
     - Simulated
     - Figures
   * - ``workload``
     - 424 us
     - 23,100 entries at 74.25 M entries/s, up to 505 video words in one superframe, ``FILL`` 451 to 553 pixel clocks
       with the setpoint at 512, 104 audio samples, 54 GPIO steps, 1,423 return frames, 1,596 corrected symbols,
       38,164 core cycles
   * - ``transmit``
     - 177 us
     - 23 superframes, 184 codewords, 11,398 entries, 48 audio samples, up to 542 of 623 payload words of video in
       one superframe
   * - ``registers``
     - 468 us
     - 30 dropped frames counted over several reads
   * - ``pads``
     - 87 us
     - 25 fiber pads in transmit, 38 pads in receive, 16 in ``test_mode``
   * - ``retlink``
     - 135 us
     - Slipped value on the pins 1.76 us after the slip, 108 frames received, 73 compared with the pins
   * - ``usb_host``
     - 3.44 ms
     - SE0 released 3.00 ms after ``run``, 64 bytes of data after 1 NAK, 5 answers after 2.70 to 2.80 bit times, SE0
       0.6 us after the detach, 2 Down messages in 150 us, in session 1 and then 2
   * - ``usb_device``
     - 5.49 ms
     - Attached 5.00 ms after ``run``, lock 46 us after the line starts, 6 OUT transactions on the device's bus for
       4 OUT commands
   * - ``lock``
     - 336 us
     - Lock lost in superframes 21 and 33 and regained in 26 and 39, as read from ``STATUS``
   * - ``resets_tx``
     - 447 us
     - 37 superframes, 5 video gaps, 583 idle words in 10 gaps with the slow core, ``CNT_LINE_UNDERRUN`` 10. Line
       video back 14 us after ``line_ref_clk`` returns
   * - ``resets_rx``
     - 438 us
     - Video back 14 to 17 us after each reset, 4 gaps, 1,339 return frames
   * - ``vcxo``
     - 290 us
     - 10 egress writes reach ``vcxo_ctrl`` after 6.29 to 9.96 pixel clocks. After ``RESET.core_dp`` the pin
       changes on the 5th pixel clock
   * - ``ingress``
     - 51 us
     - 800 tokens sent, ``CNT_INGRESS`` 281, so 519 tokens were held

The stopped line reference added 76 us to ``resets_tx`` on release 2.0.

``make restart-bounds`` gives the figures below on release 3.0, in microseconds after the restart (run of 2026-12-23
09:09 UTC on the RTL and bench that commit d2ff9fa holds, ``build/restart_bounds/restart_bounds.rst``). All 24 restarts pass. Where
release 2.0 differed by more than 0.05 us, its figure is given in parentheses.

.. list-table::
   :header-rows: 1
   :widths: 24 10 12 18 14 14

   * - Run
     - Bound
     - Order 0
     - Order 1
     - Order 2
     - Order 3
   * - ``restart_tx_line_ref``
     - 2.74
     - 2.46
     - 2.42
     - 2.46
     - 2.38 (0.09)
   * - ``restart_tx_ret``
     - 1.88
     - 0.50
     - 1.46
     - 0.50
     - 1.46
   * - ``restart_tx_pix``
     - 6.55
     - 2.52
     - 2.51
     - 2.52
     - 5.91
   * - ``restart_rx_fiber``
     - 19.02
     - 19.02
     - 19.02 (35.82, fails)
     - 14.82 (19.02)
     - 19.02
   * - ``restart_rx_line_ref``
     - 0.30
     - 0.07
     - 0.15
     - 0.28
     - 0.12
   * - ``restart_rx_pix``
     - 50.22
     - 21.33
     - 15.16
     - 25.25
     - 15.02

Order 3 of ``restart_tx_line_ref`` now takes 2.38 us against its bound of 2.74 us, where 2.0 had its first block
ready when the clock returned, because the writer of release 3.0 writes nothing while ``line_ref_clk`` is stopped.
``make restart-bounds`` no longer runs the patched copy of release 2.1, which has left main.

On release 2.0 the Verilator build of the sign-off check gave the same verdicts, and the same figures within one line
clock. The step was seen to fail on a copy of the bench whose figure lines had another name, with the four figures of
``restart_tx_ret`` missing.

On the release 1.1 RTL, with a limit of 60 us for every return, ``resets_tx`` and ``line_stop`` fail at the stopped
line reference, and so does order 3 of ``restart_tx_line_ref``, with no marker within 60 us. ``restart_tx_pix``
fails in order 1. The other four restart runs pass there, so they do not show the fault of the egress buffer that
release 2.0 mends.

Each new check was seen to fail on a broken copy of the RTL. A core datapath reset that is released 512 core cycles
late puts the first marker of orders 0 and 2 at 6.6 us, against the bound of 2.74 us. A core datapath that never
leaves reset once ``RESET.core_dp`` has been written fails ``restart_tx_ret`` by its marker, superframe, GPIO, video
and audio checks, and the three receive runs by their lock, video and GPIO checks. With the return framer also held
in that reset, ``restart_rx_line_ref`` fails by its return frame checks as well.

Coverage and mutants
--------------------

Sign-off measures line and branch coverage over the twelve runs together and must see 90% of each. It also draws 30
mutants over all modules, of which the runs must catch 26, and 20 more in control logic, of which they must catch 14.
The figures below come from these two runs, the second with another draw of mutants::

   signoff run signoff/fmx_chip.toml --only bench,coverage,mutants -j 8 --out build/bench_mutants/so1
   signoff run signoff/fmx_chip.toml --only mutants --seed 2 -j 8 --out build/bench_mutants/so2

Only the bench changed for these figures. The RTL and the layout of release 1.0 are the same as before. Coverage does
not depend on the draw, so the second run does not measure it.

.. list-table::
   :header-rows: 1

   * - Seed
     - Lines
     - Branches
     - Mutants, all modules
     - Mutants, control logic
   * - Default
     - 94.6% (3,095 of 3,270)
     - 91.6% (1,206 of 1,317)
     - 26 of 30
     - 19 of 20
   * - 2
     - Not measured
     - Not measured
     - 27 of 30
     - 18 of 20

Most lines and branches that are not reached lie in the USB ports' suspend, resume, bus reset and error paths, which
the USB unit's testbench covers. The rest need DE changes faster than the format carries, a saturated counter or
integral, or rare session and search states of the interleaver and the marker search.

The run ``usb_host`` now catches three mutants that survived the earlier bench. The table gives each by its number in
``mutants/mutants.csv`` of the sign-off output and the check that catches it.

.. list-table::
   :header-rows: 1
   :widths: 8 8 42 42

   * - Seed
     - Mutant
     - Change
     - Caught by
   * - Default
     - 97
     - ``down_q`` inverted in ``fmx_usb_upstream``, so that the port opens a new session in every cycle while it is
       down rather than once as it goes down
     - The detach. The port sends Down messages as fast as the link takes them, each with the session of that cycle,
       where the RTL sends one Down message and the periodic one 128 us later.
   * - 2
     - 4
     - Bit 5 of the first bit's tick count inverted in ``fmx_usb_tx`` (54 becomes 22)
     - The answer window. Answers start 2.21 to 2.28 bit times after the host's EOP.
   * - 2
     - 110
     - The wait for the host's data packet after a SETUP or OUT token starts at 32 instead of 0
       (``fmx_usb_upstream``), so that the port gives up after 148 core cycles instead of 180
     - The late OUT. The port has given up before the data packet starts and does not answer.

Ten mutants survived the chip bench, five in each draw. Eight of them are equivalent, because no input sequence within
the specification makes any pin differ. One needs a long timer, and the second bench now catches it. Mutant 99 of the default draw was neither, and is now
caught, as its row explains.

.. list-table::
   :header-rows: 1
   :widths: 8 8 30 12 42

   * - Seed
     - Mutant
     - Change
     - Class
     - Reason
   * - Default
     - 3
     - ``host_code != HOST_RESUME`` stuck at 1 where ``fmx_usb_downstream`` ends its resume signalling
     - Long timer, caught by the second bench
     - The port then ends its resume after 20 to 21 ms (``RESUME_MS`` in millisecond ticks) even while the far end
       still reports Resuming. A run must hold Resuming for more than 21 ms, which would take the twelve runs of the
       chip bench past the 40 s that sign-off advises. ``usb_resume`` in the second bench does it (`Host resume`_)
       and fails on this change. Sign-off counts that bench in its normal runs, but a release run counts the chip
       bench alone, where the mutant survives. The USB unit's testbench also fails on this change in each of its
       four runs that resume.
   * - Default
     - 9
     - ``device_code`` of ``fmx_usb_upstream`` not reset
     - Equivalent
     - It is read only where the silence count or a port that is up gates it. Reset sets the silence count to its
       limit and takes the port down, and only a state message brings the count back below the limit, in the same
       cycle in which it writes ``device_code``. The value that it keeps through a reset is never read.
   * - Default
     - 17
     - ``busy`` stuck at 1 as the condition that steps ``fmx_rs_chien``, in the logic of ``step``
     - Equivalent
     - The step count then runs on after the last step. Every output that it reaches is gated by ``busy`` or used by
       Forney only while ``lanes_valid`` is high, and the next start loads the step and the terms again.
   * - Default
     - 22
     - Bit 6 of ``core_word + 1`` inverted in the receive reader of ``fmx_ilv``
     - Equivalent
     - The counter then visits its values in another order, but it still returns to 0 after exactly 85 reads and
       reaches 84 on the read before. Only those two values are compared, so the codeword flags and the drain do not
       change.
   * - Default
     - 99
     - ``core_index == 339`` stuck at 0 in the transmit writer's room test (``fmx_ilv``)
     - Caught
     - The writer then takes the first word of the next block one line word earlier than the RTL allows, which no
       check of the specification can see at the nominal clocks, and it no longer waits for the reader to join a new
       session. Release 2.0 moves that wait to a test of its own at index 338. Both faults were made by hand in a copy
       of the release 2.0 RTL, the compare with 339 stuck at 0 and the compare with 338 stuck at 0. Each fails the
       last step of ``resets_tx`` (no line video, no superframe and no audio after ``line_ref_clk`` returns) and order
       3 of ``restart_tx_line_ref`` (no marker within 60 us). The mutant run of sign-off has not been repeated on
       the 2.0 RTL, so its draw there is not known.
   * - 2
     - 8
     - ``busy`` stuck at 1 as the condition that steps ``fmx_rs_chien``, in the logic of ``locator_term``
     - Equivalent
     - As mutant 17 of the default draw. The locator terms step on, but the lane results that they reach are used
       only while ``lanes_valid`` is high.
   * - 2
     - 16
     - ``command_endpoint`` of ``fmx_usb_downstream`` not reset
     - Equivalent
     - It is read only for the token of a command and the header of its result. Reset clears ``history``, so the first
       command after it is always taken, and taking a command writes ``command_endpoint``. No result is sent before a
       command.
   * - 2
     - 20
     - ``dec_in_first`` stuck at 1 where ``fmx_rsdec`` accepts input words
     - Equivalent
     - The decoder would then take a word without a first flag while it waits for a new codeword. The interleaver
       hands over whole codewords only, and ends a session only after its reader has drained the codeword in
       progress, so such a word never comes.
   * - 2
     - 92
     - ``core_state`` of ``fmx_ilv`` not reset
     - Equivalent
     - The core clock runs through every reset, since ``rst_n`` must be held for 100 ns with the clocks running and
       each synchronizer holds the release for two edges. With the synchronizers and pipes held at 0, the state
       reaches WAIT within one cycle in transmit and IDLE within three in receive. After the release the RTL also
       passes from WAIT to IDLE in the first cycle, and the mutant differs at most by a missing ``rx_restart`` pulse,
       which would flush a decoder and demultiplexer that the same reset has just emptied. ``resets_tx`` and
       ``resets_rx`` assert ``rst_n`` and ``RESET.core_dp`` in mid-traffic and pass with it.
   * - 2
     - 101
     - Bit 7 of ``state_us + 1`` inverted in ``fmx_usb_downstream``
     - Equivalent
     - The counter then visits its values in another order, but it still reaches 128, the only value compared,
       after exactly 128 ticks, so the state messages keep their period.

The runs of record of releases 3.1 and 3.2 draw the same default mutants 3, 9, 17 and 22 as the table above, all four surviving
with the reasons given there, and a new survivor in the decoder's tail read. Sign-off replaces a mutant that its proof
shows to change no output, but a proof still open after about a minute leaves it a survivor, so equivalent mutants
of the chip's large state space stay in the count. With ``usb_resume`` in the second bench, the whole sign-off run of
commit c97f068 on the 3.2 layout catches 26 of 30 (86.7%, bar 85%), mutant 3 by ``usb_resume``, and 20 of 20 of the
control draw. A release run counts the chip bench alone and still catches 25 of 30.

On release 3.3 the run of record (commit 269465b) catches 27 of 30: mutant 17 is proved equivalent, and 9, 22 and 27
survive as above. Its control draw catches 17 of 20; the three survivors, 93, 101 and 111, are in the upstream port's
held OUT logic (`Held OUTs`_). With ``usb_halt`` in the second bench (commit 2e03ba0), ``signoff run
signoff/fmx_chip.toml --only bench,coverage,mutants`` catches 27 of 30 and 20 of 20, the three by ``usb_halt``, and
covers 95.4% of lines and 92.4% of branches. The release run of 3.3, which counts the chip bench alone, catches 26 of
30 and 16 of 20.

.. list-table::
   :header-rows: 1
   :widths: 8 8 30 12 42

   * - Seed
     - Mutant
     - Change
     - Class
     - Reason
   * - Default
     - 27
     - Bit 4 of ``read_base`` stuck at 0 in ``read_base - 176``, the tail address of ``fmx_rs_correct`` for a ring
       base of 176 or more
     - Equivalent in the chip
     - The decoder's ring pointer advances by one for each accepted word and each codeword has 85 words, so a ring
       base of 176 or more needs a codeword cut short. In the chip the interleaver hands over whole codewords only
       and raises ``rx_restart``, and with it the decoder's flush, only once its reader has drained the codeword in
       progress and its pipe is empty. The core datapath reset clears both. Every ring base is then 0, 85 or 170,
       and the branch that the mutant changes is never taken. The coverage reports of both levels list it as not
       reached, with the wrap of the read address after 254, which a base of 170 never needs either.

Lock-loss counter checks
------------------------

Release 1.1 added the checks of ``CNT_LOCK_LOSS`` to three runs, and they are part of this bench from release 2.0 on.
The far-end model builds its own superframes for these checks, so that it can leave out markers or spoil codewords
on request.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - Checks added
   * - ``lock``
     - After the case stream the counter reads 3: the loss at the fourth missed marker, the loss at the fourth failed
       codeword, and one as the stream stops. Three misses, three uncorrectable codewords and the header faults count
       nothing. Then, for each cause (four missed markers, four uncorrectable codewords, a receive core clock of 12 ns
       that overruns the line), one loss reads 1 and three losses read 3, and a second read reads 0. While the slow
       clock is held for 60 us, two more searches reach HOLD and overrun again, and the count stays 1.
   * - ``registers``
     - A loss moved one core cycle at a time across a read until it lands in the capture cycle: each read and the next
       add up to one. A loss in the cycle of the subtraction survives a cut read and a write of 0, then reads 1.
       ``RESET.core_dp`` two cycles before the count arrives and in its cycle counts exactly one loss.
       ``RESET.wide`` in the same window counts 0 or 1, never 2. The core clock is set to a fixed phase against the
       line, so that every trial crosses the same way. ``ID`` reads the release's value (see `Lock-lost flag checks`_).
   * - ``resets_rx``
     - ``rst_n``, ``RESET.wide``, ``RESET.core_dp`` at three points of the superframe and ``CTRL.run`` at 0, each held
       2 us while locked with traffic: the counter reads 0 before, in the first frame after the reset ends, and after
       lock returns. A read that starts in the core cycle in which ``rst_n`` rises reads 0.

The registers, lock and resets_rx runs simulate 1,204, 1,200 and 737 us with these checks, against 468, 336 and 438 us
without them.

Each check was seen to fail on a broken copy of the release 1.1 RTL: a counter that never counts, counts entries to
HOLD, counts a core datapath reset or the fall of ``STATUS.locked``, counts a loss twice when its crossing's core side
is on the datapath reset, clears on read, loses a count in the capture or subtraction cycle, counts a wide domain
leaving reset, counts only one of the three causes, or reads the old ``ID``. The exception is the two-cycle drop of a
loss that the core datapath reset follows: removing it changes nothing that a chip run can see, because the reset always
reaches the search first. The unit testbench of ``fmx_wide_rx`` reaches it by driving the interleaver's outputs itself,
and a copy without the drop fails there (:doc:`link`, Wide receiver testbench). The double-count check depends on the
core clock phase that the bench sets, which was chosen from the handshake's timing. If the crossing's timing changes,
the check still requires exactly one count but may no longer hit that window.

Lock-lost flag checks
---------------------

``STATUS.lock_lost`` is part of the RTL from release 3.0 on, and its checks are part of the chip bench and of
``tb/fmx_regs_tb.sv``. Every run reads ``ID`` as 0x464D5805. Release 2.1 carried the same checks as a patch to a copy
of this bench, which has left main with the rest of the 2.1 copy.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - Checks added
   * - ``lock``
     - The flag is 0 at the first lock and 1 after each loss, by every cause, and stays 1 through many reads of
       ``STATUS`` and a read of ``CNT_LOCK_LOSS``. Writes of 0 and of every bit but bit 2 leave it, and a write of
       0x4 clears it. While locked, writes of 0, 0xFFFFFFFA and 0xFFFFFFFF leave ``STATUS`` reading 0x1.
   * - ``registers``
     - A clearing write is timed into the core cycle of a count, and the flag stays 1. The same write one cycle later
       clears it. A read in the count's cycle returns bit 2 at 0, and the next read returns 1.
   * - ``resets_rx``
     - With the flag at 1, ``RESET.wide``, ``RESET.core_dp`` and ``CTRL.run`` at 0 each leave it at 1, and ``rst_n``
       clears it. The flag also follows the count when a reset meets a loss on its way.

No access over SPI can reach the first core cycle after ``rst_n``, so a testbench of ``fmx_regs`` alone
(``tb/fmx_regs_tb.sv``) drives the register file's ports there. A read in that cycle returns bit 2 at 0, a clearing
write in it clears nothing, a loss in it leaves the flag at 1, and a loss in the last cycle of reset is dropped.

The same testbench saturates the counter, which no chip run can do in reasonable time. It drives 65,535 losses on
``cnt_lock_loss``, each one core cycle long with one idle cycle after it as the crossing delivers them, and reads
nothing on the way, since a read subtracts what it returns. A write of 0x4 then clears the flag, and ``STATUS`` reads
0. One more loss, which the counter drops, sets the flag again (``STATUS`` reads 0x4), and ``CNT_LOCK_LOSS`` reads
0xFFFF rather than a wrapped 0. The testbench simulates 1.11 ms in about 0.2 s.

Each check must fail on a broken copy of the register file. The 15 patches in ``tests/cases/lock_lost_faults`` break
it one way each: the flag cleared by a read of ``STATUS`` or of the counter, by every write, by a core datapath reset,
a wide reset or ``CTRL.run`` at 0, set by a core datapath reset, kept through ``rst_n``, a clearing write that wins
over a loss, the flag set a cycle late or read a cycle early, writable bits 1:0, a first-cycle reset fault, ``ID``
left at the value of release 2.1 (fault g), and the flag set only by a loss that the counter takes, so not by one
that it drops at 0xFFFF (fault h). ``make lock-lost-faults``, which ``make signoff`` runs, applies
each patch to a copy of ``rtl/`` and ``tb/`` with ``tests/lock_lost/run_broken.py`` and runs the runs that it names.
Each fault must fail one of them with its expected message, and each named run must pass on the unbroken copy. On
release 3.0 the step gave 19 passed, the 4 unbroken runs and the 15 faults caught, in 127 s at 2 jobs (run of
2026-12-23 18:29 UTC on the RTL of commit 21b6421 with the saturation checks in ``tb/fmx_regs_tb.sv``). Fault h
fails with ``STATUS.lock_lost after a loss that CNT_LOCK_LOSS drops at 0xFFFF: register 0x05 reads 00000000,
expected 00000004``.

Not checked: a stopped ``fiber_clk`` leaves the flag clear.

Back-annotated simulation
-------------------------

``make sdf-sim-chip`` runs chip bench runs on the routed netlist of the hand-off views with the delays of a corner
annotated, as the codec block's ``make sdf-sim`` does for the block (:doc:`verification_fec`). It stands outside
``make signoff`` and reads ``fmx_chip.v``, ``fmx_chip_{slow,typ,fast}.spef`` and ``fmx_chip_{tx,rx}.sdc`` from
``build/handoff/fmx_chip`` and ``fmx_fec.v`` and its SPEF from ``build/handoff/fmx_fec``. You run ``make handoff``
first, or name another folder that holds both::

   make sdf-sim-chip SDF_CHIP_VIEWS=build/release/3.0/tree/build/handoff

For each corner and role, OpenSTA links the chip and the codec block as one design and reads the chip's SPEF and the
block's under ``u_core.u_fec``, with the corner's Liberty of the standard cells, the pads (``sg13g2_io``) and the
SRAMs. It then reads the role's SDC, which sets the board loads and the clock selects, and writes one SDF with
``tests/gatesim/write_sdf_chip.tcl``. The simulator runs ``tests/gatesim/fmx_chip_sdf_tb.sv``, which instantiates
``fmx_chip_tb`` unchanged, with the kit's cell, pad and SRAM models and their specify blocks. The slow corner takes
the greatest delays of the SDF and the fast corner the least, as for the codec block. The typical corner can be run
with ``--corner typ``.

The wrapper does three things beside the annotation:

* At the first release of ``rst_n`` it replaces an unknown last word select in the idle audio sink with the value of
  ``i2s_ws`` at that time, and says so in the log. The I2S pads drive X for about 3 ns at power-up, until the reset
  reaches their enables. ``i2s_sck`` leaves X a few ps before ``i2s_ws`` does, and the sink counts the X-to-1 change
  as a rising edge and keeps the X. It then never sees a change of word select, so no sample is ever played. In the
  RTL the pins take the pull-ups' 1 at once.
* It names every SRAM data, address, mask and enable bit that changes within the hold window after its port's
  clock edge (``SDF SRAM <instance> <bit> at <ps>``). The runner sets the window to the largest SRAM hold limit of
  the SDF, rounded up to the next ps, with ``+sram_hold_window``.
* It names every change of ``D``, ``SCD`` or ``SCE`` of the flops that the runner lists, within the flop's largest
  setup limit before a rising clock edge or its largest hold limit after it (``SDF FLOP <instance> <pin> at <ps>``),
  and every rising clock edge at which the flop's ``RESET_B`` is low (``SDF FLOP <instance> RESET at <ps>``). The
  runner writes the list (``<run>_watch.sv``) only for a second run of a bench run, described below. Each watched
  flop slows the simulator, so the first run watches none.

The runner gives every pad cell of each SDF that it writes a pulse limit of 0 on its paths
(``(PATHPULSEPERCENT (0) (0))``, after the cell's delays), and stops with a problem unless all 80 pad cells of the
netlist have one. The simulator's path delays are inertial, as Verilog's are, and reject a pulse that is shorter
than the path's delay. At the slow corner the input pad's late fall (1.30 ns against 0.17 ns rising, at the SDC's
1 ns input transition) leaves ``line_ref_clk`` a low phase of 3.82 ns at the ``c2p`` pin of ``fiber_clk``'s pad,
whose fall delay is 3.88 ns, so without the limit the forwarded clock never leaves the pin. The pad passes that
pulse with both edges delayed, a low phase of about 3.95 ns at the pin, which is what the timer reads too
(:doc:`../integration`, Timing at the pins). A limit written ahead of the cell's delays is set back by them, and the
simulator then still rejects the pulse; written after them, it holds. Standard cells and SRAMs keep inertial delays.

.. list-table::
   :header-rows: 1

   * - Run
     - Role and SDC
     - What it covers with delays
   * - ``transmit``
     - ``tx``
     - The encoder and interleaver out to ``fiber_data`` and the forwarded ``fiber_clk``, 177 us
   * - ``workload``
     - ``rx``
     - The decoder with 1,596 corrections, video, audio and the return link, 424 us

These two are among the shortest runs that carry traffic through the codec block in each direction (0.9 s and
2.1 s in sign-off's bench run of the RTL). ``pads`` is shorter but checks the pads 1 ns after ``rst_n`` falls,
sooner than the reset tree and the pad enables can act, so it fails with real delays by design of the testbench.

A run passes when all of the following hold:

* The testbench ends with ``BENCH PASS`` within 30 minutes.
* No more SDF entries are left unapplied than the SRAMs' conditional checks and the pads' enable paths. The SRAM
  models state their checks for each bus, as in the codec block. The pad models have no path from ``c2p_en`` to
  ``pad``, so the 67 enable delays of the SDF find no place.
* No judged timing check fails. The timer's log holds no warning other than those listed below.

Each row of the simulator's table of timing-check violations is sorted in this order, and only the last class is
judged:

.. list-table::
   :header-rows: 1

   * - Class
     - Rule
     - Why it is not judged
   * - Power-up
     - Before the testbench first releases ``rst_n``
     - The flops settle from their unknown state while held in reset
   * - First stage of a synchronizer
     - A flop named ``*.stage1_q*`` (``fmx_sync``, ``fmx_rst_sync`` and ``fmx_far_up``, 151 flops in the 3.2
       netlists), listed from the netlists at the start of the run
     - Its input is asynchronous to its clock by design
   * - Own line
     - ``u_core.u_wide_rx.captured`` in the transmit role
     - The wide receiver samples the chip's own line outputs back through the bidirectional pads, and the role holds
       its search, so the values are never used
   * - Scan data
     - The row's limit matches only the ``SCD`` or ``SCE`` limit of that flop in the SDF
     - The kit's flop model checks ``SCD`` also while ``scan_en`` is 0, and the chains join flops of different
       domains, through lockup latches where the domain changes
   * - Scan data, named
     - The row's limit matches the ``D`` limit and an ``SCD`` or ``SCE`` limit of that flop, and in the second run the
       wrapper saw only ``SCD`` or ``SCE`` of that flop change at the row's time
     - As for scan data. The table gives the limit in whole ps, so ``D`` and ``SCD`` of a flop often show the same
       one (0.1297 ns and 0.1303 ns are both 130 ps). A row at which the wrapper saw ``D`` change, or no pin, stays
       judged
   * - In reset
     - In the second run, the wrapper saw the flop's ``RESET_B`` low at the row's clock edge
     - The reset holds the flop's output, whatever its data pins do. ``CTRL.role`` changes only while ``CTRL.run``
       is 0, which holds the wide, return and pixel domains in reset, and the wide transmitter's output flops take
       the role into their data
   * - SRAM
     - An SRAM's setup or hold with a margin at or above the largest limit that the SDF gives an SRAM
     - As in the codec block, the SRAM models keep their own limits
   * - SRAM bit
     - An SRAM hold below that limit whose margin is at or above the SDF's hold limit of each bit that the wrapper
       saw change at the row's time. The larger limit of the two edges is taken
     - The model's 1 ns limit is not the bit's. A row with no bit named stays judged
   * - Judged
     - Every other row
     -

When a run fails on judged timing rows of scan flops alone, the runner runs it again with the wrapper watching those
flops, among them any whose row has a limit that ``D`` shares with a scan pin. The second run's log
(``<run>_watch.log``) and table then decide.

The timer's accepted warnings are the following:

* The SPEF's references to cells of the physical netlists alone (antenna diodes ``block_diode_*``, ``input_diode_*``
  and ``ANTENNA_*``, and the bond pads ``IO_BOND_*``).
* One STA-1551 warning for each ``c2p_en`` pin that the hand-off SDC limits, which the timer takes for no endpoint.
* Four STA-1551 warnings in each role, one for each of the ``A`` and ``B`` pins of
  ``u_core.u_usb.u_tx.u_pair_dp.u_xor`` and ``u_core.u_usb.u_tx.u_pair_dm.u_xor``, which the USB pairs' multicycle
  exception names. The timer tests these pins when it reads the exception and does not count a data check as an
  endpoint there, in the project's own constraints as in the hand-off SDC. The exception still acts on the data
  checks at these pins. Without it their setup check moves back half a period and fails. An SDF holds no exception,
  and it comes out the same with or without one.

``tests/cases/make_sdf_bad.py`` then writes three broken copies, and the ``transmit`` run must fail on each:

* The fast corner's SDF with the pad that drives ``fiber_data[3]`` delayed to 25 ns. The run must fail on the
  testbench's checks.
* The fast corner's SDF with ``D`` and ``SCD`` of ``u_core.u_fec/u_rsenc.parity[18]$_DFFE_PN0P_`` both at an 8 ns
  setup limit. The run must fail on judged timing rows of that flop after its second run, in which the wrapper
  names ``D`` and sees the flop out of reset.
* The slow corner's SDF without the pads' pulse limits. The run must fail on the testbench's checks, since no
  superframe leaves the chip.

Results
~~~~~~~

The run of 2026-12-23 at 21:11 UTC read the views of release 3.0 rebuilt in ``build/release/3.0`` (from commit
5535a89, at the SHA-256 of its record) with the scripts of commit a1d9fa3 and the files of this section as they stand
now. It took 3 min 44 s on four processors, the timer 15 to 17 s for each SDF. Both runs pass at the fast corner, and
neither passes at the slow one.

.. list-table::
   :header-rows: 1

   * - Corner
     - Run
     - Time
     - Rows: power-up, first stage, own line, scan, SRAM, SRAM bit
     - Judged failures
     - Result
   * - slow
     - ``transmit``
     - 47.0 s
     - 391, 516, 7,841, 101, 0, 0
     - 0
     - Failed: no superframe on the line
   * - slow
     - ``workload``
     - 148.2 s
     - 391, 2,583, 0, 92, 0, 0
     - 5
     - Failed: no return frame or USB state message
   * - fast
     - ``transmit``
     - 45.1 s
     - 33, 147, 0, 37, 334,480, 592
     - 0
     - Passed
   * - fast
     - ``workload``
     - 141.3 s
     - 33, 406, 0, 27, 1,371,972, 0
     - 0
     - Passed

Each SDF holds 422,975 entries at the slow corner (180,292 IOPATH, 117,388 INTERCONNECT, 125,295 timing checks) and
422,979 at the fast corner. All were applied except the 7,230 (slow) and 7,235 (fast) that the SRAM and pad models
can't take. The timer gave a worst slack of +0.226 ns setup and +0.273 ns hold in ``tx`` at the slow corner and
+0.047 ns hold in ``tx`` at the fast corner. The broken copy failed as it must, with nonzero syndromes in every
codeword of the first superframe. The make target stops when the slow runs fail, so the broken copy was run with the
target's own two commands.

The run of 2026-12-24 at 17:13 UTC read the hand-off views of release 3.1 from its run of record (commit b3a7f07,
at the SHA-256 of ``runs/release_3_1.rst``). No run passed. The slow corner fails as on 3.0, ``workload`` with 8
judged setup failures of ``u_core.u_vid_ram.b_rdata[0]``. At the fast corner ``transmit`` has no judged failure and
fails only on four timer warnings that the runner does not accept (STA-1551, no path can end at the XOR pins of the
USB output pairs, which release 3.1's multicycle exception names and which the flow's timer reports too), and
``workload`` fails on one setup check of ``u_core.u_vid_ram.b_rdata[0]``. The timer gave +0.146 ns setup and
+0.226 ns hold in ``tx`` at the slow corner and +0.045 ns hold at the fast corner. Both fast-corner findings were
faults of the runner. The exception still acts on the data checks at the XOR pins (+0.343 ns with it, -8.131 ns
without, at the fast corner), so its warnings are now accepted, and the row of ``b_rdata[0]`` was the ``SCD`` row of
the flop, fed by a lockup latch on the pixel clock, whose limit rounds to that of ``D`` (now the class Scan data,
named). On the same 3.1 views both fast runs then passed.

The run of 2026-12-25 at 01:20 UTC read the hand-off views of release 3.2 from its run of record (commit 758879a,
at the SHA-256 of ``runs/release_3_2.rst``) with the scripts of commit 4478db9. Both runs pass at the fast corner,
and neither passes at the slow one, for the cause above:

.. list-table::
   :header-rows: 1

   * - Corner
     - Run
     - Time
     - Rows: power-up, first stage, own line, scan, SRAM, SRAM bit
     - Judged failures
     - Result
   * - slow
     - ``transmit``
     - 96.1 s
     - 522, 511, 4,159, 112, 0, 15
     - 0
     - Failed: no superframe on the line
   * - slow
     - ``workload``
     - 263.9 s
     - 522, 1,231, 0, 139, 0, 210
     - 1 (setup of ``u_core.u_wide_tx.fiber_data[8]``, not followed further)
     - Failed: no return frame or USB state message
   * - fast
     - ``transmit``
     - 81.1 s
     - 61, 147, 0, 42, 342,002, 15
     - 0
     - Passed
   * - fast
     - ``workload``
     - 258.3 s
     - 61, 369, 0, 47, 1,364,289, 210
     - 0
     - Passed

No row needed the second run. Each SDF holds 429,044 entries at the slow corner and 429,050 at the fast corner, and
all were applied except the 7,230 and 7,235 that the SRAM and pad models can't take. The timer gave +0.189 ns setup
in ``tx`` at the slow corner and +0.045 ns hold at the fast corner, with 1,973 accepted warnings in each role. Both
broken copies failed as they must.

The run of 2026-12-25 at 11:12 UTC read the hand-off views of release 3.3 from its run of record (commit 269465b, at
the SHA-256 of ``runs/release_3_3.rst``) and gave the same outcome: ``transmit`` and ``workload`` passed at the fast
corner (126.7 s and 281.5 s, no judged failure) and failed at the slow corner with no superframe and no return frame,
``workload`` with one judged setup failure of ``u_core.u_wide_tx.fiber_data[16]``, not followed further. All entries
were applied but the 7,230 and 7,235 that the SRAM and pad models can't take. The timer gave +0.193 ns setup in
``tx`` at the slow corner and +0.045 ns hold at the fast corner, with 2,033 accepted warnings. The make stops at the
first failure, so the two broken copies ran by hand with its commands on the same views, and both failed as they
must.

The first run of the same day (20:30 UTC) failed all four runs. Its three causes were followed in this order.

.. list-table::
   :header-rows: 1

   * - Finding
     - First run
     - This run
   * - Audio samples played in ``workload`` (136 in the case, 96 needed)
     - 0 at both corners
     - 104 at both corners, as in the RTL run
   * - Judged SRAM hold rows at fast (``u_vid_ram``)
     - 592
     - 0
   * - Forwarded clocks at slow
     - Lost
     - Lost, listed miss

Audio was lost in the testbench, not in the chip. The audio sink took an unknown word select at power-up, as
described above, and never left it (``ws_last`` stayed X through the run, so ``ws != ws_last`` was never true). The
pins were not the cause. At 150 us at the fast corner ``i2s_sck`` falls at the pin 1.64 ns after the chip's own
edge, and the lanes change 0.3 ns after that, about 160 ns before the rising edge on which the sink samples. The
word select and lanes change on the chip's falling edge of ``i2s_sck``, and the RTL run shows the same order. So no
board delay was added. ``constraints/fmx_chip_function.sdc`` gives these pins none either. It lists them as
asynchronous ports, bounded by one core period (8.474 ns in ``constraints/fmx_chip.sdc``) with no hold check. With the wrapper's fix the sink aligns at frame 0 at 167.13 us (fast) and
167.14 us (slow), as it does at 167.13 us in the RTL run, and plays 104 samples, the same as the RTL.

All 592 SRAM rows below the largest SRAM hold limit (0.4037 ns, on ``u_egress_ram0``'s ``B_BM[31]``) are at a margin
of 0.402 ns. Each is the fall of ``B_MEN`` and ``B_REN`` of ``u_vid_ram`` together after a ``B_CLK`` edge, whose own
hold limits are 0.132 ns and 0.143 ns at the fast corner. None remains. Without the wrapper's list of changed bits
(the first run's log), all 592 rows fail again, and so does a row whose bit has a limit above its margin.

In these runs the forwarded 100 MHz clocks never toggled at the slow corner: the simulator rejected the 3.82 ns low
phase at the ``c2p`` pin of ``fiber_clk``'s pad (fall delay 3.88 ns). The pulse limits that were tried then took no
effect. A slow ``transmit`` run with a limit of 0 written ahead of each pad's delays still lost the clock; with the
limit after the delays it passes. ``ret_clk`` in receive takes the same path, so the return
link and the USB state messages that it carries were lost there. The five judged setup failures of the 3.0 run at
the slow corner were two ``u_wide_tx.fiber_data`` flops at 12.6 us, as the role is programmed, and three on
``u_usb.u_tx.negedge_q[0]``, a falling-edge flop of the core clock, whose high phase the same pad shortens.

The run of 2026-12-25 at 15:59 UTC (``make sdf-sim-chip SDF_CHIP_VIEWS=...`` with the files of this section as they
stand now) read the hand-off views of release 3.3 from its run of record (commit 269465b, at the SHA-256 of
``runs/release_3_3.rst``), with the pads' pulse limits and the class In reset. All four runs passed, and the three
broken copies failed as they must. The target took 10 min 34 s on four processors, broken copies included, the
timer 18 to 20 s for each SDF.

.. list-table::
   :header-rows: 1

   * - Corner
     - Run
     - Time
     - Rows: power-up, first stage, own line, scan, in reset, SRAM, SRAM bit
     - Judged failures
     - Result
   * - slow
     - ``transmit``
     - 53.1 s
     - 306, 752, 4,136, 115, 0, 0, 152
     - 0
     - Passed
   * - slow
     - ``workload``
     - 328.7 s (two runs)
     - 306, 3,744, 0, 23, 1, 0, 210
     - 0
     - Passed
   * - fast
     - ``transmit``
     - 58.7 s
     - 4, 150, 0, 39, 0, 337,835, 152
     - 0
     - Passed
   * - fast
     - ``workload``
     - 167.2 s
     - 4, 474, 0, 10, 0, 1,371,513, 210
     - 0
     - Passed

The one row in reset is the setup of ``u_core.u_wide_tx.fiber_data[16]`` at 12.638 us. ``CTRL.role`` rises at
12.635 us, the flop's data follows it 3 ns later, and its ``RESET_B`` is low from 7.6 ns to past 14 us. Each SDF
holds 430,382 entries at the slow corner and 430,387 at the fast corner, all applied but the 7,230 and 7,235 that the
SRAM and pad models can't take. The timer gave +0.193 ns setup in ``tx`` at the slow corner and +0.045 ns hold at the
fast corner, with 2,033 accepted warnings in each role. The broken copies failed on the testbench's checks (a
delayed ``fiber_data[3]``: nonzero syndromes in every codeword of the first superframe), on 19,388 judged setup rows
of the parity flop after its second run, and on the testbench's checks without the pulse limits (no superframe).

What it does not check
~~~~~~~~~~~~~~~~~~~~~~

* Only two of the twelve runs are simulated, and no run that stops a clock or resets a domain in mid-traffic.
* The clocks' uncertainty, the SDC's derate and crosstalk are not in the SDF. The board models drive and sample the
  pins with zero delay.
* Scan shift is not simulated with delays. The scan pins' checks are counted but not judged in function mode.
* The SRAMs' conditional checks are not applied, as in the codec block.
* Glitches and pulses shorter than a path's delay are swallowed in the standard cells and SRAMs, whose delays stay
  inertial. Only the pads pass every pulse.
* SRAM setup rows are still judged against the largest setup limit of any SRAM, and only hold rows against their
  bits' own limits. No setup row fell below that limit in this run.

Limits
------

* The USB runs wait for the 2 ms and 4 ms timers of the ports at their default values, which makes them the longest
  runs. Resume, remote wakeup, bus reset and message loss are covered by the USB unit's own testbench
  (:doc:`usb_gpio`), and so is the SOF period, since the device run ends within a frame of the attach. The device
  run suspends the bus only to unplug the device.
* The host run detaches the device once and does not attach it again. The detach alone shows how the port goes
  down, and a new attach would keep the port down for at least 2 ms more, about 3 s of wall time at that run's pace
  (3.44 ms in 4.7 s).
* The scan chains are not shifted here. ``test_mode`` is checked only for the pad directions.
* Clock frequencies are nominal except for the 12 ns core clock of the underrun check. The VCXO moves by at most
  100 ppm, and no run offsets the other clocks. Only the last step of ``resets_tx`` and the session restart runs stop
  a clock while the chip runs, always around ``RESET.core_dp``. The six restart runs stop it for 10 us, and
  ``restart_tx_line_ref_twice`` lets it give single edges between two resets.
* The restart runs do not check that capture restarts with the next entry, nor the 8 pixel clocks and 6 core cycles
  within which the video buffers restart. The video checkers align at line starts, so a few entries more or less
  after a restart are not seen. Neither do they check duplicate return-link messages, which the specification
  allows after a core datapath reset. The return link's crossings are swept in a unit testbench instead
  (:doc:`link`, Return link crossing testbench), which fails on release 3.0.
* The far end never moves its markers while ``fiber_clk`` is stopped, so the loss of lock that this would cause is
  not tested by a restart run.
* No chip run reaches a fill above 4,095 pixel clocks or a counter at saturation. ``tb/fmx_regs_tb.sv`` saturates
  ``CNT_LOCK_LOSS`` alone (`Lock-lost flag checks`_).
* Listed miss: of the model's two video counterexamples of release 2.0 (:doc:`session_model`), the ingress one fails
  on 2.0 in ``restart_tx_pix_twice``, but the egress one has no chip run (see `Two core datapath resets around a pixel
  clock stop`_). The video unit bench's ``egress_stop`` reaches the first half of its trace and fails on 2.0 there.
  The overwrite at its end is not reached with the RTL's 1,024 entries, and the model's own check stands for it.
