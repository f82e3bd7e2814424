Issoudun-FMX specification
==========================

Issoudun-FMX is the framer of a KVM extender. One part serves either end of a fiber link. In the transmit role it
takes 24-bit RGB video with its syncs, eight channels of I2S audio, a full-speed USB bus and three GPIOs, packs them
into superframes, protects them with RS(255,239), interleaves them four codewords deep and sends them on a 24-bit,
100 MHz source-synchronous port to an external serializer (2.4 Gb/s). In the receive role it finds the superframes,
deinterleaves, decodes and corrects them, delivers the streams again and regenerates the pixel clock by steering an
external VCXO. A 2-bit, 100 MHz return link carries USB and GPIO upstream. Software controls the part over an SPI slave.

The part is built in IHP SG13G2 as a full chip with 96 bonded pads in a 100-pin LQFP.

Levels
------

The chip has two levels. The codec is hardened once and placed in the top as a block.

.. list-table::
   :header-rows: 1

   * - Level
     - Contents
     - Clocks
   * - ``fmx_chip``
     - The pad ring and ``fmx_core``, which holds every unit except the codec, four 512x32 SRAMs and one 256x32 SRAM
     - All
   * - ``fmx_fec``
     - RS encoder and decoder (syndromes, key-equation solver, Chien search, Forney) with the decoder's 256x32
       delay SRAM
     - Core only

``GF_MULTS`` is the count of general GF(2^8) multipliers in the key-equation solver. It is set at the top of
``fmx_fec``. It was planned at 8 and may be set anywhere from 4 to 17, and every value keeps one codeword per 85 core
cycles, as derived in :doc:`units/fec`. It is set to 4, the value that brings the chip nearest the planned 32,000
cells. At 4 the chip counts about 36,500 cells after synthesis, still about 14% above the estimate, and the solver
takes 78 of its 85 cycles.

Data path
---------

In the transmit role, the pixel side turns the video into tokens, a pixel word for each active pixel and a run word
for up to 64 blanking entries with constant syncs, and writes at most one token a pixel clock into the video ingress
SRAM. The core clock plans the tokens for the multiplexer and reads them back as it takes them. The multiplexer
builds each codeword's payload from a header and then video, audio, auxiliary and idle words in fixed priority,
scrambles it and hands 80 words a codeword to the encoder. The encoder adds 16 parity symbols and emits 85 words a
codeword, one a cycle. The interleaver writes them into its SRAM in the core domain, and the wide port reads them out
in line order at 100 MHz.

In the receive role, the wide port searches the line for the superframe marker and writes the blocks into the
interleaver SRAM. The core domain starts to read a block in codeword order once 300 of its 340 line words are written
and feeds the decoder, which corrects up to eight symbols a codeword and passes the data on in 80 words a codeword.
The demultiplexer descrambles each payload, checks its header and tail before it delivers any word of the codeword,
and sends pixel and run words to the egress buffer, audio samples to the alignment buffer and auxiliary words to the
USB and GPIO units. The pixel side expands run items into one entry a pixel clock, and the egress buffer's fill level,
counted in pixel clocks, steers the VCXO through a PI loop and a sigma-delta modulator.

The return link runs the other way at all times. The receive end sends a frame with its USB messages and GPIO inputs
every 28 clocks of 100 MHz, and the transmit end checks each frame's CRC-16.

Line format
-----------

Codewords and words
~~~~~~~~~~~~~~~~~~~

Symbols are elements of GF(2^8) with the field polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and alpha = 0x02. The code
is systematic RS(255,239) with t = 8 and the generator g(x) = (x - alpha^0)(x - alpha^1)...(x - alpha^15). Symbol 0
of a codeword is sent first and is the coefficient of x^254. Symbols 0 to 238 are data and 239 to 254 parity.

A 24-bit word carries three symbols, the first in bits [23:16]. A codeword is 85 words.

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0 to 78
     - Data symbols 0 to 236
   * - 79
     - Data symbols 237 and 238 in bits [23:8] (the tail), parity symbol 0 in bits [7:0]
   * - 80 to 84
     - Parity symbols 1 to 15

The encoder therefore takes 80 words a codeword and emits 85, one every cycle. The 85-cycle codeword period sets the
core's throughput, 118 MHz / 85 = 1.39 M codewords/s against the line's 100 MHz / 85 = 1.18 M.

Superframe
~~~~~~~~~~

A superframe is eight codewords (0 to 7), 680 line words. It is interleaved in two blocks of four codewords, and line
word ``j`` of a block carries word ``j div 4`` of codeword ``j mod 4``. Data word 0 of codeword 0 is the marker
``0xD29C35``, which therefore leads the superframe on the line.

The payload of a codeword is words 1 to 78 of codeword 0 and words 0 to 78 of the others. Its first word is the header,
so 77 words follow it in codeword 0 and 78 in the others. A superframe carries 8 x 79 - 1 - 8 = 623 payload words,
91.6 M words/s on the line, against 62.4 M words/s that 1080p30 needs on average and 74.25 M/s during active video.

Header and payload
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
     - Meaning
   * - [23:17]
     - ``n_pix_a``
     - Pixel words that follow the header
   * - [16:10]
     - ``n_run``
     - Run words after them
   * - [9:3]
     - ``n_pix_b``
     - Pixel words after the runs
   * - [2:1]
     - ``n_aud``
     - Audio words (0 to 3)
   * - [0]
     - ``n_aux``
     - One auxiliary word (always 1 in codeword 0)

The payload holds these words in this order and is filled up with idle words (0 before scrambling). A header is valid
when ``n_pix_a + n_run + n_pix_b + n_aud + n_aux`` does not exceed the capacity and, in codeword 0, ``n_aux`` is 1.
The receiver tells pixel and run words apart only by these counts, never by their values, so every 24-bit value is a
legal pixel. A codeword's video section can hold the end of one active line, its horizontal blanking and the start of
the next line.

.. list-table::
   :header-rows: 1

   * - Word
     - Format
   * - Pixel
     - ``{R[7:0], G[7:0], B[7:0]}`` as sampled on ``pix_data[23:0]``
   * - Run
     - Bits [23:8] zero, [7] VS, [6] HS, [5:0] length - 1 (1 to 64 entries with DE low)
   * - Audio
     - One 24-bit sample. A superframe carries whole frames of eight samples in channel order, so the count of audio
       words within the superframe, modulo 8, is the channel (channel = 2 x lane + WS)
   * - Auxiliary
     - [23] GPIO valid, [22:20] GPIO, [19] USB valid, [18:0] USB message (:doc:`units/usb_gpio`)
   * - Idle
     - 0

During active video HS and VS are those of the last blanking entry, since pixel words do not carry them. A run is
closed after 64 entries or when HS, VS or DE change, so the transmitter never holds back more than 64 pixel clocks of
blanking. In the long run the format carries one pixel segment and one blanking segment a codeword, a DE period of
about 63 pixel clocks. Faster DE changes are carried with replaced entries, as :doc:`units/video_audio` describes.

The tail in word 79 is ``{superframe_count[12:0], codeword_index[2:0]}``. The superframe count starts at 0 after a
reset of the multiplexer and wraps.

Scrambling
~~~~~~~~~~

Every data word except the marker is scrambled so that payload cannot imitate the marker for long. The sequence comes
from a 23-bit Fibonacci LFSR for x^23 + x^18 + 1 that is set to all ones at the start of every superframe. Each step
produces ``state[22] XOR state[17]`` and shifts it in at bit 0. Data slot ``w = 80c + k`` of codeword ``c`` and word
``k`` (0 to 79) takes the 24 bits ``s[24w]`` to ``s[24w + 23]``, the first into bit 23. The marker's slot (w = 0) is
sent as is, and in word 79 only the tail, bits [23:8], is scrambled. The reference model's scrambler is the authority
on bit order.

Idle line word
~~~~~~~~~~~~~~

The wide port sends ``0x555555`` until the first block can be read after a reset, and whenever a word is not ready.

Interleaver
-----------

The interleaver works in place on one 512x32 SRAM with 340 words in use. In transmit, block 0 after a reset is
written at addresses 0 to 339 in stream order. Block ``n`` is read in line order ``j`` at ``a(j) = s(n) j mod 339``
for ``j < 339`` and at 339 for ``j = 339``, with ``s(0) = 85`` and ``s(n+1) = 85 s(n) mod 339``. The writer of block
``n + 1`` puts its stream word ``i`` at the address from which block ``n``'s line word ``i`` was read, and it never
passes the reader. Because 4 x 85 = 340 leaves 1 modulo 339, this gives the line order of the format above.

In receive, block 0 is written from a marker at addresses 0 to 339 in line order. Block ``n`` is read in stream order
``i`` at ``t(n) i mod 339`` (339 at 339), with ``t(0) = 4`` and ``t(n+1) = 4 t(n) mod 339``, and the writer of block
``n + 1`` puts line word ``j`` where block ``n``'s stream word ``j`` was read.

While the line clock runs, a word is read only after it is written, and the writer never passes the reader. A block
cannot wait until it is complete, because its last address is freed only when the previous block's last word is read.
The reader therefore follows the writer within the block.

- In transmit, line word ``j`` is read once ``min(257 + j div 4, 340)`` words of its block are written, which covers
  stream word ``85 (j mod 4) + j div 4`` and every word before it.
- In receive, a block is started once 300 of its line words are written. Each codeword is read on 85 consecutive
  core cycles, and codewords 1 to 3 start only once the whole block is written. Codeword 0 stays behind the line and
  ahead of the next block's writer for any core clock between the line clock and about 2.3 times it.

The two sides work in sessions. A side that leaves reset, or whose far side has stopped, waits until the far side
has ended its own session, and only then starts a new one with its count at 0. The transmit writer writes word 339 of
a session's first block, the write that wraps its count, only once the reader has joined the session, so that the
reader's view of the count has followed it before the first wrap.

The two sides exchange their counts, which wrap at 340, in an offset Gray code. It is the 9-bit reflected Gray code
of ``count + 86``, which changes one bit at the wrap because 86 + 425 = 511. In steady state the transmit writer runs
ahead of the line's needs, so the line never waits. If a transmit word is not ready, the wide port sends idle words
and counts the gap once in ``CNT_LINE_UNDERRUN``. A receive word that would pass the reader restarts the marker
search.

Receive lock
------------

The wide port takes a marker position after three markers at 680-word spacing, and the deinterleaver's writer starts at
the fourth marker. Lock is confirmed when all eight codewords of the superframe that starts there decode and their
headers are valid, and delivery starts with the superframe of the fifth marker. Until then the demultiplexer delivers
nothing. Lock is lost after four missed markers in a row or four uncorrectable codewords in a row, and the search starts
again with the deinterleaver and the decoder cleared. A flat field in the marker's colour cannot hold a false lock,
because it is scrambled on the line and would have to decode with valid headers.

Return link
-----------

A return frame is 56 bits, sent MSB first two bits a clock, the earlier bit on ``ret_data[1]``. It contains the sync
word ``0xE8B4``, one auxiliary word and a CRC-16 over that word (polynomial 0x1021, initial value 0xFFFF, MSB first, no
reflection and no final XOR). Frames follow each other with no gap. The receiver takes frame alignment after two good
frames in a row. A frame that fails its sync word or its CRC at the aligned position is dropped and counted. After a
slip the receiver keeps its alignment until the fourth failed frame in a row, so a slip costs four counted frames,
and frames are not counted while it hunts. There is no retransmission at this level.

Memories
--------

Every memory is a two-port IHP SRAM macro behind a wrapper that registers read data in the first flop after the pin,
so read data is valid on the second edge after the address. A port never reads and writes the same address in one
cycle. ``A_DLY`` and ``B_DLY`` are tied to 1 and the BIST inputs to 0.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Port A
     - Port B
     - Use
   * - ``u_vid_ram``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - pix, write
     - core, read
     - Video ingress, 512 entries
   * - ``u_egress_ram0``, ``u_egress_ram1``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - core, write
     - pix, read
     - Egress buffer, 1,024 items
   * - ``u_ilv_ram``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - core, write (transmit) or read (receive)
     - wide, read (transmit) or write (receive)
     - Interleaver
   * - ``u_fec/u_delay_ram``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - core, write
     - core, read
     - Decoder delay ring, 255 of 256 words
   * - ``u_aud_ram``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - core, write
     - core, read
     - Audio alignment

Each pointer that crosses between domains is Gray coded and synchronized in two flops. The egress buffer's written
totals are the exception and cross by a two-phase handshake. A reset of either side of a buffer resets the whole
buffer. The far side sees that reset through its own synchronizer and reports the buffer empty until both sides are
out of reset.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source, transmit
     - Source, receive
     - Period
     - Domain
   * - ``clk_core``
     - ``core_clk``
     - ``core_clk``
     - 8.474 ns
     - Core and ``fmx_fec``
   * - ``clk_line``
     - ``line_ref_clk``
     - ``line_ref_clk``
     - 10 ns
     - Wide (transmit), return (receive)
   * - ``clk_rxf``
     - ``ret_clk``
     - ``fiber_clk``
     - 10 ns
     - Return (transmit), wide (receive)
   * - ``clk_pix``
     - ``pix_clk``
     - ``vcxo_clk``
     - 13.468 ns
     - Pixel
   * - ``clk_fiber_fwd``
     - On ``fiber_clk`` from ``clk_line``
     -
     - 10 ns
     - Forwarded
   * - ``clk_pix_fwd``, ``clk_ret_fwd``
     -
     - On ``pix_clk`` from ``clk_pix``, on ``ret_clk`` from ``clk_line``
     - 13.468 ns, 10 ns
     - Forwarded
   * - ``clk_scan``
     - ``core_clk`` in test mode
     - ``core_clk`` in test mode
     - 40 ns
     - Every domain

All clocks are mutually asynchronous. The wide, return and pixel domains each take their clock from one kit
multiplexer cell in ``fmx_clk_mux``, selected by the role bit (the pixel source bit for the pixel domain) and by
``test_mode``. Each multiplexer output is the root of its domain's tree. The role and the pixel source change only
while ``CTRL.run`` is 0, which holds every datapath domain in reset. The ``pix_clk`` pad forwards ``clk_pix`` only
while the pixel source is ``vcxo_clk``, because the pad would otherwise feed its own multiplexer input. Setup
uncertainty is 3% of each period and hold uncertainty 50 ps.

``rst_n`` is asynchronous. Each domain has its own synchronizer, which asserts at once and releases after two edges of
the domain's clock. The SPI slave and the register file are reset only by ``rst_n``. The core datapath, pixel, wide and
return domains are also held in reset while ``CTRL.run`` is 0 or while their bit in ``RESET`` is set. No port accepts a
transfer while the logic behind it is in reset. In ``test_mode`` the synchronizers are bypassed by ``rst_n``. Register
writes are stored, but ``OE``, ``GPIO_DIR``, ``CTRL.run`` and ``RESET`` act only once ``test_mode`` is 0.

Stopped clocks
~~~~~~~~~~~~~~

Any clock but ``core_clk`` can stop and start again while the chip runs, for example when a cable is pulled
(``pix_clk``, ``fiber_clk``, ``ret_clk``) or the serializer loses its reference (``line_ref_clk``). A domain whose clock
is stopped keeps its state. A reset of that domain asserts at once and is released two edges after the clock returns.
The other domains' resets are controlled from the core domain, so the core datapath is the only side that can go
through a whole reset while the far side's clock is stopped, and the far side then never sees that reset through its
synchronizer. Every session between the core datapath and another domain therefore restarts only after each side has
seen the other leave the old session. Traffic resumes by itself, with no software action, whether the far clock stops
before, during or after the reset.

From release 3.0 the sessions that use a run-flag handshake (the interleaver in both roles, video ingress and the
egress buffer) follow these rules, which the model in :doc:`units/session_model` checks:

- A side leaves WAIT only on a far-side report made after the far side saw this side's latest reset, or on one that
  shows the far side still cleared and unused since its clear. A synchronizer's reset value is never taken as a
  report.
- No block or entry written before the reader's last reset or clear is read.
- The marker search leaves LOCKED for HOLD, with no count and without setting ``STATUS.lock_lost``, when the
  interleaver's line side sees the core side leave the session (the writer leaves RUN on the reader's run flag or
  reset net). This exit takes precedence over an overrun in the same cycles.
- The core shows ``STATUS.locked`` only after it has sampled the search's status at 0 at least two core cycles after
  the core datapath reset ends. ``STATUS.locked`` therefore reads 0 from the first core cycle of ``RESET.core_dp``
  until the search locks in a session that began after that reset, whatever the far clocks do.
- A stopped ``fiber_clk`` with no reset ends no session. The core side reads at most the first codeword of the
  current block past the stopped writer, and that codeword counts once in ``CNT_UNCORRECTABLE`` if it can't be
  corrected. ``STATUS.locked`` stays 1, ``CNT_LOCK_LOSS`` does not count and ``STATUS.lock_lost`` stays clear,
  whatever word of the block the stop falls on.

The video handshakes keep their release 2.0 steps, but from release 3.0 the core datapath reset also clears the
pixel side's report (``core_down_seen`` of ``fmx_vid_in`` and ``fmx_vid_out``) at once, so that the core never comes
up on a report from before its latest reset. With the 2.0 handshake, a pixel clock that stopped within two pixel
clocks after the pixel side saw ``core_up`` rise, and returned within about five core cycles after the release of
``RESET.core_dp``, let the core take an entry that its session never wrote (ingress) or overwrite one that the pixel
side had not read (egress).

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Session
     - Clock
     - After the clock returns
   * - Interleaver, transmit (core writer, wide reader)
     - ``line_ref_clk``
     - From release 3.0 the writer has written nothing, because it starts a session only once the reader has seen the
       reset and reports its count cleared. The reader ends its old session, clears its count and joins the new
       session. Up to six words of the old superframe leave first, the one on the pins when the clock stopped
       included, then idle words and the new superframe, which starts with its marker.
   * - Interleaver, receive (wide writer, core reader)
     - ``fiber_clk``
     - The writer ends its old session and, from release 3.0, waits until the reader reports its count cleared. It
       starts again at the next marker position, as after a core datapath reset.
       If the far end's markers have moved while the clock was stopped, the search loses lock after four missed
       markers, counts the loss in ``CNT_LOCK_LOSS`` and locks again.
   * - Video ingress (pixel writer, core reader)
     - ``pix_clk``
     - The core side plans no video after its reset until the pixel side has seen it down and cleared its pointers.
       Capture then restarts with the next entry, about 10 pixel clocks and 6 core cycles after the clock returns,
       and the line carries the video again. Until then the line carries superframes without video.
   * - Egress buffer (core writer, pixel reader)
     - ``vcxo_clk``
     - The core side writes nothing after its reset until the pixel side has seen it down and emptied the buffer,
       about 10 pixel clocks and 6 core cycles after the clock returns. Output then restarts when the fill reaches
       the ``LOOP`` setpoint, as after a core datapath reset.
   * - Return link (frames to and from the core)
     - ``ret_clk`` (transmit), ``line_ref_clk`` (receive)
     - The mailbox and event handshakes go on where they stopped. A message that crossed in the last three cycles
       before the clock stopped can be delivered a second time after a core datapath reset.

Each restart is counted from the later of two events: the first edge of the returning clock at its pin, and the 40th
rising SCLK edge of the write that releases ``RESET.core_dp``. It ends with the event in the third column. Where the
far end or the video sets part of the time, the bound takes the worst case that the last column names.

.. list-table::
   :header-rows: 1
   :widths: 16 14 30 40

   * - Session
     - Clock
     - Restart ends with
     - Bound at the nominal clocks
   * - Interleaver, transmit
     - ``line_ref_clk``
     - The new superframe's first word on ``fiber_data``
     - 300 core cycles and 20 line clocks, 2.74 us
   * - Interleaver, receive
     - ``fiber_clk``
     - ``STATUS.locked`` set again
     - 640 core cycles and 1,360 line clocks, 19.02 us, while the far end keeps its marker position
   * - Video ingress
     - ``pix_clk``
     - The first video word on ``fiber_data``
     - 80 pixel clocks, 20 core cycles and 530 line clocks, 6.55 us
   * - Egress buffer
     - ``vcxo_clk``
     - The first active pixel on ``pix_data`` with ``pix_de`` high
     - 600 pixel clocks, 300 core cycles and 2,150 line clocks, 32.12 us, at the reset ``LOOP`` setpoint and for
       video that the far end sends as it comes, plus the blanking ahead of the next active pixel
   * - Return link, transmit
     - ``ret_clk``
     - The GPIO state of a frame that the far end starts after the restart, on the ``gpio`` pins
     - 180 return clocks and 10 core cycles, 1.88 us, wherever the far end's frames start again
   * - Return link, receive
     - ``line_ref_clk``
     - The first whole return frame at the far end
     - 30 line clocks, 0.30 us

For the transmit interleaver the table takes a clock that stopped while the reader was in RUN and returns after the
reset has ended. From release 3.0 the reader's view of the core datapath reset is cleared at once, also while its
clock is stopped, and the writer leaves WAIT only on the reader's report that its count is cleared:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Line clocks
     - Core cycles
   * - The reader sees the reset in its view, ends its session (DRAIN, WAIT), enters IDLE, clears its count and
       reports it cleared. From release 3.0 this takes 5 line clocks, where dropping the run flag took 4
     - 5
     -
   * - The writer synchronizes that report, and leaves WAIT and then IDLE after 8 cycles
     -
     - 12
   * - The writer writes the 257 words that the reader needs for line word 0, and publishes its count
     -
     - 258
   * - The reader synchronizes and decodes the count, reads word 0 and sends it through the RAM and the output
       registers
     - 10
     -
   * - Sum, one word a core cycle from the encoder (14 line clocks before release 3.0)
     - 15
     - 270

When the reset ends last, the reader has ended its session and cleared its count during the reset. The release reaches
the core datapath up to 7 core cycles after the 40th SCLK edge. From release 3.0 the writer then also waits for the
reader's echo of the release, 3 line clocks and 3 core cycles later, or for the end of its own 8 cycles in WAIT if that
comes later. The first two steps then take 3 line clocks and 19 core cycles, or 23 core cycles, and the sums are 13
line clocks and 277 core cycles, or 10 line clocks and 281 core cycles.

Because the writer of release 3.0 writes nothing while ``line_ref_clk`` is stopped, every order takes the writer's
steps after the restart, where release 2.0 could have its first block ready when the clock returned. The worst case
took them already. Every sum stays within 20 line clocks and 300 core cycles, so the bound does not change.

The far receiver then locks by the rules of `Receive lock`_ and delivers from the superframe of its fifth marker,
2,720 line words (27.2 us) after the first new marker.

The receive interleaver restarts at the far end's next marker. Its bound holds while the far end keeps its marker
position, as it does when its data stops with its clock. The table takes a ``fiber_clk`` that stopped through the whole
reset:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Line clocks
     - Core cycles
   * - From release 3.0 the writer's view of the core datapath reset is cleared at once, so the writer leaves RUN for
       WAIT on the first edge. The view rises again on the second edge
     - 2
     -
   * - The reader synchronizes the writer's echo of that view, leaves WAIT and reports its count cleared (from
       release 3.0)
     -
     - 5
   * - The writer synchronizes the report, leaves WAIT and stays 8 clocks in IDLE. Its own 8 clocks in WAIT end on
       the eighth edge, before the report at the nominal clocks
     - 11
     -
   * - It starts at the far end's next marker, at most one superframe later
     - 680
     -
   * - It writes line word 640, the 300th of block 1, and publishes its count
     - 641
     -
   * - The reader synchronizes and decodes the count and reads block 1, whose last 85 words are codeword 7
     -
     - 344
   * - Codeword 7 passes the RAM and the decoder, and the demultiplexer's check of it confirms the lock
     -
     - 260
   * - The wide side synchronizes the confirmation and enters LOCKED, and the core synchronizes the status. From
       release 3.0 ``locked_wide`` follows the search's next state, one line clock earlier than before
     - 4
     - 3
   * - Sum (1,344 line clocks and 607 core cycles before release 3.0)
     - 1,338
     - 612

When the reset ends last, the writer has left RUN during the reset and counted its 8 clocks in WAIT there. The release
reaches the core datapath up to 7 core cycles after the 40th SCLK edge, and the writer's view rises up to 3 line clocks
after it. The first two steps then take 3 line clocks and 12 core cycles, and the sum is 1,339 line clocks and 619
core cycles.

From release 3.0 ``STATUS.locked`` also waits for a status sampled at 0 after the reset. ``locked_wide`` falls on the
first edge of ``fiber_clk`` after the reset, long before the lock, so the wait adds nothing. Both sums stay within
1,360 line clocks and 640 core cycles, so the bound does not change.

The video ingress takes longest when the reset has ended before ``pix_clk`` returns and the pixel side has not seen it.
The multiplexer plans each codeword at the start of the one before it, under the line's back-pressure, so a token
that just misses a plan goes into the codeword after the next. The line reaches that codeword's first video word
latest when the missed plan is the one for the last codeword of a block, which the multiplexer makes while the line
reads word 170 of the block before:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Step
     - Pixel clocks
     - Core cycles
     - Line clocks
   * - The pixel side sees the core side's reset, clears its pointers and reports it
     - 4
     -
     -
   * - The core side synchronizes the report and comes up
     -
     - 6
     -
   * - The pixel side sees it up and takes the next entry. It writes the entry's token, which a blanking run holds
       back for at most 63 more entries, and publishes its pointers
     - 70
     -
     -
   * - The planner synchronizes the pointers
     -
     - 5
     -
   * - The token misses the plan and goes into the first codeword of the next block but one, whose first video
       word the line reads 518 words after the missed plan
     -
     -
     - 518
   * - The word passes the RAM and the output registers
     -
     -
     - 6
   * - Sum
     - 74
     - 11
     - 524

When the reset ends last, the multiplexer restarts with it and is still in the new superframe's first block when the
token reaches the planner, so the first video word follows the new marker within that block.

From release 3.0 the core datapath reset clears the pixel side's report at once. When the clock returns after the
reset, the report rises on the fourth pixel clock, as the first step already counts, so the change does not reach
this bound. When the reset ends last, the report rises up to 3 pixel clocks after the release instead of being
ready, and the token still reaches the planner within the new superframe's first block.

The egress output waits for the lock, because the core datapath reset also restarts the receive interleaver, and then
for the fill. The sum leaves out the blanking ahead of the next active pixel, which the video's frame timing sets:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Step
     - Pixel clocks
     - Core cycles
     - Line clocks
   * - The pixel side sees the core side's reset, empties the buffer and reports it, and the core side comes up
     - 4
     - 6
     -
   * - The receive interleaver restarts at the far end's next marker, as above for a reset that ends last. From
       release 3.0 this takes 12 core cycles and 694 line clocks, where it took 698 line clocks
     -
     - 12
     - 694
   * - The writer writes the superframe that confirms the lock and 300 words of the next one
     -
     -
     - 981
   * - The reader reads codeword 0 of that superframe, and the decoder and the demultiplexer pass it to the buffer
     -
     - 270
     -
   * - The far end's video fills the buffer to the ``LOOP`` setpoint, 512 pixel clocks at reset. Sent as it comes,
       with runs held back for at most 64 entries, it gets there within 64 more pixel clocks and a block and a
       codeword of line words, because the receiver delivers it a block at a time
     - 576
     -
     - 425
   * - The written totals cross, the loop compares the fill, and the first entry leaves
     - 13
     - 4
     -
   * - Sum (280 core cycles and 2,104 line clocks before release 3.0)
     - 593
     - 292
     - 2,100

The pixel side's report, which the core datapath reset clears from release 3.0, rises on the fourth pixel clock after
the clock returns, as before, so the first step does not change. The sum stays within 600 pixel clocks, 300 core
cycles and 2,150 line clocks, so the bound does not change.

In transmit the far end's frames start again at any position, so the return receiver slips:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Return clocks
     - Core cycles
   * - The receiver checks its old frame position when the next frame is due, at most 28 clocks later, and keeps it
       through four failed frames
     - 112
     -
   * - It hunts, takes the next good frame as a candidate and delivers the frame after it
     - 58
     -
   * - The mailbox passes the frame to the core, and the GPIO unit drives the pins
     - 1
     - 5
   * - Sum
     - 171
     - 5

In receive the return framer and the far receiver share the stopped clock, so the frame in progress goes on and the far
end has a whole frame at most 28 line clocks after the restart.

The return link's units and crossings are those of release 2.0, and neither return session passes the interleaver or
the video handshakes, so the changes of release 3.0 do not reach these two bounds.

The top has four modes. In ``tx`` and ``rx`` the role bit is set by case analysis and ``test_mode`` is 0. In ``shift``
``test_mode`` and ``scan_en`` are 1 and ``clk_scan`` runs at 25 MHz. ``capture`` holds ``test_mode`` at 1 and
``scan_en`` at 0, so that ``clk_scan`` times the paths between domains, hold included. ``fmx_fec`` has ``func`` and
``shift``.

Every clock gate is an integrated gating cell (``sg13g2_slgcp_1``) behind ``fmx_clk_gate`` with ``scan_en`` on its
test enable. Gates stop the encoder in receive, the decoder in transmit, and the solver, Chien search and Forney when
no codeword is in their slot. No gating check is disabled.

Test
----

The chip has full scan with 16 chains, shifted at 25 MHz from ``core_clk``. In ``test_mode`` the chains enter on
``pix_data[15:0]`` and leave on ``fiber_data[15:0]``, and those pads are forced to input and output. Every other
bidirectional pad is an input in ``test_mode``, whatever the registers hold, so that shifting never turns a pad
around. Every domain is clocked from ``clk_scan`` through its multiplexer. A chain that passes from one domain's tree
to another's goes through a lockup latch (``sg13g2_dllrq_1``). Each chain that stays in the chip starts on a
pixel-domain flop, or on the two falling-edge flops of the USB transmitter. Chains 12 to 15 pass through ``fmx_fec`` on its
``scan_in[3:0]`` and ``scan_out[3:0]`` ports, which its RTL declares. Those inputs are held at 0 outside
``test_mode``, so that in the function modes no pixel pin reaches the block's core-clock flops. No chain ends on the first stage of a
synchronizer. Scan inputs are timed at the tester at 8.0 ns max and 1.0 ns min against ``clk_scan``, and the tester
samples scan outputs with 8.0 ns setup and 1.0 ns hold.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget
     - Derivation
   * - SRAM read in the core domain
     - 0.94 ns for wire and skew
     - 8.474 - 0.255 (uncertainty) - 1.05 x 6.64 (access with 5% derate) - 0.31 (flop setup and margin), with the
       read-data flops at the pins and the SRAM clock pin early
   * - Encoder parity update
     - Under 6 ns at the slow corner
     - About eight XOR levels from three input symbols to sixteen parity registers, once the three division steps are
       folded into one
   * - Insertion delay
     - 3.5 ns from any clock pad, every mode
     - The core tree takes about 2.6 ns over 3.8 mm of trunk and tree. The test modes get a trunk of their own to the
       domain multiplexers
   * - Skew
     - 0.7 ns in each domain, SRAM clock pins included
     - Target 0.4 ns
   * - Pixel output window
     - Data changes 1.05 to 7.07 ns after the forwarded edge at the pin
     - 13.468 - 6.0 - 0.405 for setup, 1.0 + 0.05 for hold. About 1 ns (fast corner) of delay after each output
       register, because the clock pad is slower than a data pad
   * - Fiber output window
     - 1.05 to 5.2 ns after the forwarded edge
     - 10 - 4.5 - 0.3 for setup, 1.0 + 0.05 for hold. Delay between about 0.9 and 1.2 ns at the fast corner
   * - VCXO loop
     - Fill sample to ``vcxo_ctrl`` in at most 8 pixel clocks
     - A sample is taken when the first flop of the request synchronizer takes a new request. The second flop, the
       capture of the totals, the fill, the PI loop (two stages) and the sigma-delta output register make 6 pixel
       clocks to the pad
   * - Hold buffers
     - Under 8% of standard-cell area
     - About 1.5% expected, for the SRAM inputs, the output delays and the source-synchronous inputs
   * - IR drop
     - 3% a rail
     - 2% at the top and 1% in ``fmx_fec``, because the drops of the two levels add
   * - Payload
     - 623 words a superframe, 91.6 M words/s
     - 1080p30 needs about 62.4 M words/s

Die size and RTL freeze
-----------------------

The die is a square of 2,560 um, set by the pad ring. Its side is the larger of two figures:

.. list-table::
   :header-rows: 1

   * - Side
     - Derivation
     - Value
   * - Pad-limited
     - 2 x (70 um seal-ring offset + 70 um bond pad + 180 um I/O cell) + 24 pads x 80 um + 10 um per I/O filler of the
       busiest side. The pad order needs no filler, and the trial ring of this side passed the PDK's DRC at every
       abutment
     - 2,560 um
   * - Core-limited
     - 2 x (320 um ring + 36 um core margin) + the square root of A / 0.54, where A is the placed standard-cell area
       (0.536 mm², scan flops, port buffers and repair buffers included) plus the macros (four 512x32 SRAMs, the
       256x32 SRAM and the ``fmx_fec`` block, 1.298 mm²)
     - 2,555 um

The cell area is that of the chip's legal placement from the RTL of commit b737cfd, which is the frozen RTL. From
this freeze the die does not grow, and each change to the RTL names in its commit the report, review finding or
failing test that calls for it.

Changes after the freeze
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - ``fmx_core`` gates the codec block's ``scan_in[3:0]`` with ``test_mode``. They were wired straight to
       ``pix_data[15:12]``
     - The flat timing check of both levels (``make targets-flat``) missed by 0.047 ns in tx at the slow corner, from
       ``pix_data[12]`` through its pad and the shift mode's hold cell into the block's first chain flop. The path
       crossed from ``clk_pix`` to ``clk_core`` in the function modes, where the top's view of the block hid it. With
       the gate, case analysis on ``test_mode`` makes the inputs constant in tx and rx
   * - From release 1.1, ``CNT_LOCK_LOSS`` at 0x19 counts each step of the marker search from LOCKED to SEARCH, and
       ``ID`` reads 0x464D5802, whose low byte is the revision. Release 1.1 made the change as a functional ECO on the
       release 1.0 layout, and release 2.0 holds it in the RTL
     - ``STATUS.locked`` is a synchronized level, so a loss of lock that recovers between two reads of ``STATUS``
       cannot be seen. ``CNT_MARKER_MISS`` and ``CNT_UNCORRECTABLE`` also count isolated errors that never lose lock,
       and lock is also lost on ``lock_fail`` and ``line_overrun``. A receiver could not count how often its video
       was cut

   * - From release 2.0, every session restarts by itself when the far side's clock stops and starts again around a
       core datapath reset (`Stopped clocks`_). The transmit writer of the interleaver waits for the reader before
       the write that wraps its count
     - The chip testbench's run ``line_stop`` failed on releases 1.0 and 1.1. After ``RESET.core_dp`` with
       ``line_ref_clk`` stopped, the writer filled its whole first block and wrapped its count before the reader,
       which had no clock, could follow it. Both sides then waited for each other, and the line carried idle words
       until the next reset
   * - From release 2.0, the video ingress and egress buffers no longer take the core datapath reset through a
       synchronizer. The core side holds ``core_up`` low from its reset until the pixel side reports that it has seen
       it low and cleared its pointers, and moves no video until then (`Stopped clocks`_)
     - The chip testbench's run ``restart_tx_pix`` failed in its order 1, as it does on releases 1.0 and 1.1. With ``pix_clk`` stopped through the whole reset, the pixel side never saw it and kept its pointers
       and records, while the core side planned from them at 0. The line carried a superframe whose headers did not
       match its words, and the line video did not come back. In the run ``restart_rx_pix``, order 1, the egress
       pixel side likewise kept its read pointer and sent video from before the reset
   * - From release 2.0, ``CNT_LOCK_LOSS`` is part of the RTL, and ``ID`` reads 0x464D5803. ``ID[7:0]`` comes from
       ``fmx_revision``, which places a tie-high and a tie-low cell for each bit, so that a later release can set
       any revision with a change of Metal1 and vias alone
     - Release 2.0 is a new base for every mask. The counter of release 1.1 existed only as an ECO, and a metal-only
       release must be told apart by software
   * - From release 2.1, ``STATUS[2]`` (``lock_lost``) is set by every loss that ``CNT_LOCK_LOSS`` counts and cleared
       by a write to ``STATUS`` with bit 2 at 1 (:doc:`interface`, Status), and ``ID`` reads 0x464D5804. Release 2.1
       is a metal-only change made with spare cells on the release 2.0 layout, and the tie cells of revision bits 0 to
       2 swap
     - ``CNT_LOCK_LOSS`` clears on read, so a statistics task and a link monitor that both read it cannot both see a
       loss. The flag is cleared only by the link monitor's write and leaves the counter to the statistics task
   * - From release 3.0, ``STATUS[2]`` is part of the RTL, ``ID`` reads 0x464D5805, and the sessions follow the rules
       of `Stopped clocks`_: a side leaves WAIT only on a far-side report made after the far side saw its latest
       reset, or on one that shows the far side cleared and unused since its clear, the search leaves LOCKED for
       HOLD when the line side sees the core side leave, and ``STATUS.locked`` waits for a status sampled at 0 after
       the core datapath reset
     - The chip testbench's run ``restart_rx_fiber`` failed in its order 1 on releases 2.0 and 2.1. With
       ``fiber_clk`` stopped through the whole ``RESET.core_dp``, the core-side reader left WAIT on its
       synchronizer's reset value, joined the stopped writer's old session when the stale run flag reached it, and
       read a block that was never written. Lock came back after 35.82 us against the bound of 19.02 us, and
       ``STATUS.locked`` read 1 for about 10 us after the reset while the receive path delivered nothing. The model
       of the handshake showed that the handshake rule alone leaves the stale status
   * - From release 3.1, ``ID`` reads 0x464D5806, and nine faults of release 3.0 are mended at their causes: a
       mailbox source's reset also clears the destination's view, the counters' event crossings are on ``rst_n``,
       the SPI slave leaves reset closed until ``spi_cs_n`` is high, the upstream port keeps an OUT endpoint's STALL
       and ends an IN command on a result that a SETUP discards, the demultiplexer checks each codeword's tail before
       it delivers, the receive reader starts codewords 1 to 3 only on a whole block, ``fmx_i2s`` keeps the LSB that
       comes with the change of word select, and each USB output line delays its rising-edge half to match the
       falling-edge half
     - Each fault has a chip or unit testbench run in ``make fault-cases`` that fails on release 3.0 and passes on
       3.1 (:doc:`units/verification_chip`): a receive return frame carried GPIO 000 through a whole core datapath
       reset, ``CNT_RET_CRC`` and ``CNT_MARKER_MISS`` counted one event twice across such a reset, an SPI write
       survived an ``rst_n`` pulse, a stalled OUT endpoint was never reported, a SETUP that met an IN result was
       never sent, shifted codewords delivered pixels that the far end never sent, a ``fiber_clk`` stop late in a
       block lost lock, 24-bit I2S slots carried no audio, and the USB edges missed the full-speed source jitter
       limit at the pins by up to 0.86 ns
   * - From release 3.2, ``ID`` reads 0x464D5807, and the upstream port keeps a note of each halted OUT endpoint,
       four at a time, until a SETUP to its device, a bus reset or a Down state
     - In release 3.1 the port kept one note in its free queue slot. A command queued behind another one in flight,
       a SETUP to another device or the halt of another endpoint ended it, and the port then acknowledged the next
       OUT to the halted endpoint, whose data the device refused. The USB unit testbench's runs
       ``out_stall_queue``, ``out_stall_other_setup`` and ``out_stall_two`` fail on release 3.1 and pass on 3.2
   * - From release 3.3, ``ID`` reads 0x464D5808, and a halt that finds the upstream port's four notes in use is
       kept in no note: the port then acknowledges no OUT to an endpoint without a note before the device has
       answered it (:doc:`units/usb_gpio`, Upstream port)
     - In release 3.2 a fifth halted OUT endpoint took the place of a note, and the port acknowledged the next OUT
       to the endpoint whose note gave way, whose data the device refused. The USB unit testbench's runs
       ``out_stall_fifth`` and ``out_stall_two_devices`` fail on release 3.2 and pass on 3.3
   * - Release 3.4 keeps the RTL and ``ID`` of release 3.3, and its device fill keeps 1.2 um from the SRAMs in
       both layouts
     - In release 3.3 the Activ and GatPoly fill stood 1.0 um from the SRAMs, whose NWell reaches their outline,
       against the 1.1 um of the kit's rule GFil.e, so its layouts could not be made. The change is in the fill
       alone, and the two releases have the same function

Verification
------------

The reference model in ``model/fmxmodel`` implements the line format, the code, the interleaver, the lock rules and
the lock-loss count, the video tokens, the audio framing and the return link. ``model/gen_cases.py`` and ``model/gen_chip_cases.py`` write the
testbenches' stimulus and expected results into ``tests/cases``. Each level has a self-checking testbench written from
this specification, ``tb/fmx_fec_tb.sv`` for the codec and ``tb/fmx_chip_tb.sv`` for the chip. The faults found in
the design and the tests that cover them are listed in :doc:`design_review`.

Documents
---------

The ports, registers and resets are specified in :doc:`interface`, and the board and bring-up in :doc:`integration`.
Each unit and each check has a document of its own:

- :doc:`units/link` (multiplexer, interleaver, wide ports, demultiplexer and return link)
- :doc:`units/fec` (codec partition)
- :doc:`units/video_audio` (video capture and output, pixel-clock loop, I2S)
- :doc:`units/usb_gpio` (USB forwarding and GPIO)
- :doc:`units/flow` (floorplan, clocking and layout)
- :doc:`units/verification_fec` (codec testbench)
- :doc:`units/verification_chip` (chip testbench)
- :doc:`units/scan_check` (scan shift check)
- :doc:`units/target_checks` (clock, hold-buffer, current and flat timing checks)
