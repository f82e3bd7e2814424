Video and audio
===============

In the transmit role, the video units take 24-bit RGB with HS, VS and DE from the pixel pads. They turn it into pixel words and run words for the multiplexer. The audio unit receives four I2S lanes and hands whole eight-channel frames to the multiplexer. In the receive role, the demultiplexer's video words fill an egress buffer. The buffer is emptied at the pixel clock, which an external VCXO generates and a PI loop steers from the buffer's fill level. The audio unit then drives the four lanes from an alignment buffer with a bit clock that it trims from that buffer's fill.

Six modules do this work.

============================ ======= ======================================================
Module                       Domain  Job
============================ ======= ======================================================
``fmx_vid_in``               pix     captures the pins and writes tokens into ``u_vid_ram``
``fmx_vid_pack``             core    plans and hands tokens to the multiplexer
``fmx_vid_unpack``           core    writes received words into ``u_egress_ram0/1``
``fmx_vid_out``              pix     expands items to pixel clocks and drives the pins
``fmx_pixclk_loop``          pix     PI loop and sigma-delta output to ``vcxo_ctrl``
``fmx_i2s``                  core    I2S receiver (transmit) or transmitter (receive)
============================ ======= ======================================================

Transmit video
--------------

Tokens
~~~~~~

``fmx_vid_in`` registers the pins on every pixel clock and keeps one entry of look-ahead. Each entry with DE high becomes a pixel token. Blanking entries (DE low) with the same HS and VS are gathered into a run token. Because the unit sees the next entry, it writes a run in the pixel clock after the run's last entry, when HS, VS or DE changes or when the run reaches 64 entries. Blanking therefore waits at most 64 pixel clocks in the unit, plus its three pipeline registers, and every pixel clock writes at most one token.

``u_vid_ram`` is the token buffer. It holds 512 tokens, one a word.

========= ==========================================================================
Bits      Content
========= ==========================================================================
[24]      1 for a run token, 0 for a pixel token
[23:0]    the pixel word ``{R, G, B}`` or the run word ``{16'b0, vs, hs, length - 1}`` of the line format
========= ==========================================================================

Tokens of one kind in a row form a segment. At every change of kind, ``fmx_vid_in`` writes a segment record (the kind and the index of its first token) into one of eight record registers. A video line uses two segments, so the buffer never holds more than three or four in normal operation.

Segments and DE
~~~~~~~~~~~~~~~

A codeword carries at most three groups (pixels, runs, pixels), and in the long run the multiplexer completes one pixel segment and one blanking segment a codeword. A codeword lasts 850 ns, or 63 pixel clocks at 74.25 MHz. A DE segment of any length, down to one pixel clock, is carried exactly as long as DE changes no more than twice in any 63 consecutive pixel clocks. An average over a longer window is not enough. In 1080p lines (2,200 pixel clocks, 1,920 active), a one-clock DE gap after every 61 pixels is carried exactly, and one after every 60 pixels is not.

When DE changes faster, an entry that would open a segment without a spare record is sent as the kind of the open segment. Blanking then becomes black pixels with DE high, and pixels become blanking entries with RGB 0 and the HS and VS that the receiver shows at that point. Blanking that keeps HS and VS opens a segment only while three records are free, and pixels only while two are free, so blanking that changes HS or VS always finds a record. Line length, HS and VS timing and the fill are therefore kept, and only DE and RGB of the replaced entries are lost. CNT_INGRESS counts one for each pixel clock in which an entry is replaced or a token is dropped because the buffer is full.

Planner
~~~~~~~

``fmx_vid_pack`` answers the multiplexer's plan request from the records and the write pointer alone, and reads token data from the RAM only when the multiplexer pops it.

A plan covers the tokens that follow those of earlier plans. It takes as many tokens as ``vid_plan_cap`` allows, in the order pixel tokens, run tokens, pixel tokens, and stops at the first token of a fourth group or at the last written token. ``vid_plan_ack`` rises exactly four core cycles after ``vid_plan_req``. The multiplexer may ask for the next plan before it has popped all tokens of the last one. It must not raise a request while the planner is busy, which is the three cycles after a request, and an assertion checks this.

The unit fetches tokens ahead of the pops into four word slots. ``vid_word`` shows the next planned token from the cycle after the answer, and the multiplexer can pop one token on every cycle from then on.

Receive video
-------------

Egress buffer
~~~~~~~~~~~~~

``fmx_vid_unpack`` writes each word that arrives with ``rx_vid_valid`` into the egress buffer as one item, in the next cycle. The buffer holds 1,024 items, items 0 to 511 in ``u_egress_ram0`` and 512 to 1,023 in ``u_egress_ram1``. Item bit 24 is ``rx_vid_is_run`` and bits 23 to 0 are the word. A word that finds the buffer full is dropped and counted in CNT_EGRESS bits 31 to 16.

Fill level
~~~~~~~~~~

The fill is counted in buffered pixel clocks, not items. A pixel item counts 1 and a run item counts its length. During vertical blanking the buffer holds few items for many pixel clocks, so a count of items would show the loop a false error of several hundred. In the testbench the fill averaged 482.0 pixel clocks over active lines and 473.5 over blanking lines, while the item count averaged 417.1 and 10.8.

The core side keeps two running totals, items written (11 bits) and pixel clocks written (17 bits). It hands both to the pixel side with a two-phase handshake. As soon as the last hand-over is acknowledged, it loads ``written_items`` and ``written_clocks``, including the item accepted in that cycle, and toggles ``written_req``. The pixel side takes the totals in the pixel clock after its synchronized copy of the request changes, and sets ``written_ack`` to the same level. With *T*\ :sub:`pix` and *T*\ :sub:`core` the two clock periods, a hand-over starts every 2 *T*\ :sub:`pix` + 2 *T*\ :sub:`core` to 3 *T*\ :sub:`pix` + 3 *T*\ :sub:`core` (3.3 to 4.9 pixel clocks), or up to 6.5 pixel clocks if each synchronizer loses a clock to metastability. The testbench sees one every 4.0 pixel clocks on average.

The pixel side counts the pixel clocks it has sent, and the fill is the difference, saturated to 12 bits (4,095). It includes items fetched ahead and the rest of the run being expanded. ``fill_held`` returns the fill with each acknowledge, and ``fmx_vid_unpack`` takes it as ``stat_fill`` at the next hand-over, already synchronized for the FILL register.

A core reset clears the totals while a hand-over may be in flight, so the pixel side can take cleared totals before it sees the reset. ``running`` therefore falls in the pixel clock in which the synchronized core reset does, one clock before a fill computed from cleared totals could reach the loop.

Output
~~~~~~

``fmx_vid_out`` waits until the fill reaches ``LOOP.setpoint``, then sends one entry each pixel clock. A pixel item gives DE high, its RGB, and the HS and VS of the last blanking entry. A run item gives its length in entries with DE low, its HS and VS, and RGB 0. While the unit waits, it sends DE low, RGB 0 and the last HS and VS.

An underflow happens when an entry is due and no item is fetched. The unit then sends the waiting entry, counts one underflow in CNT_EGRESS bits 15 to 0, and waits for the setpoint again, so a drained buffer is counted once.

The output registers drive the pads directly. ``pix_oe`` is ``role`` AND ``OE.pix``. The forwarded pixel clock is ``clk_pix`` itself and is driven by the core, not by this unit. The core enables the ``pix_clk`` pad only while ``CTRL.pix_src`` is 1 as well, because with the pixel clock taken from ``pix_clk`` the pad would feed its own clock multiplexer.

Setpoint range
~~~~~~~~~~~~~~

The setpoint must leave room for the fill's movements on both sides. At the bottom the output underflows once the fill nears 0, and 8 pixel clocks are kept as a margin. At the top, every pixel clock of active video is one item, so the fill cannot pass 1,024 there without an overflow. Two terms move the fill away from the setpoint.

* The link delivers words in bursts. In the testbench, with the multiplexer at the line rate and codewords delivered at the decoder's pace, the fill stayed between 148 below and 115 above the setpoint over 93 start times each at 1080p and at 720p. The spread includes the start itself, because the output starts at the first fill sample at or above the setpoint and the loop removes that offset only slowly.
* A step of 100 ppm in the source frequency moves the fill by 158 pixel clocks with the reset gains (see `Gains`_).

=========================== ============ ============
Term                        Lower limit  Upper limit
=========================== ============ ============
End of the range            8            1,024
Link bursts and the start   148          115
Source step of 100 ppm      158          158
Usable setpoint             314          751
=========================== ============ ============

Use a setpoint from 320 to 750 pixel clocks. The reset value of 512 lies near the middle. The LOOP register accepts any 12-bit value and reads it back as written, and the unit does not clamp it, because the step term depends on the VCXO's pull and the gains. With another VCXO or other gains, recompute that term and the limits. Video whose DE changes faster than the format carries also holds tokens longer on the transmit side, which lowered the fill by a further 65 pixel clocks in the testbench with a DE gap every 40 pixels.

After you change the setpoint, reset the pixel domain (RESET.pix) so that the output starts again at the new level.

Pixel clock loop
----------------

Arithmetic
~~~~~~~~~~

``fmx_pixclk_loop`` compares the fill with the setpoint once each pixel clock and sets the duty of a first-order sigma-delta output.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Quantity
     - Definition
     - Format
   * - fill *f*
     - from ``fmx_vid_out``
     - unsigned, 12 bits
   * - setpoint *s*
     - ``LOOP[27:16]``
     - unsigned, 12 bits
   * - error *e*
     - *f* − *s*
     - signed, 13 bits
   * - gains *kp*, *ki*
     - ``LOOP[7:0]``, ``LOOP[15:8]``
     - unsigned integers, 8 bits
   * - proportional *p*
     - *kp* · *e*
     - signed, 21 bits
   * - step *q*
     - *ki* · *e*
     - signed, 21 bits
   * - integral *I*
     - *I* + *q* each pixel clock, held within ±(2\ :sup:`33` − 1)
     - signed, 34 bits
   * - duty *d*
     - 32768 + 8\ *p* + ⌊\ *I* / 2\ :sup:`18`\ ⌋, held within 0 and 65536
     - unsigned, 17 bits

The sigma-delta adds *d* to a 16-bit accumulator each pixel clock, and its carry drives ``vcxo_ctrl``. The pin is therefore high for *d*/65536 of the pixel clocks, and it stays steady at either rail. A higher fill raises the duty, which must raise the VCXO frequency. Your board's low-pass filter between the pin and the VCXO must remove the 74.25 MHz pulse stream.

While the output waits for the setpoint, and in the transmit role, *p* and *q* are 0. The integral is then held, and the duty stays at 32768 + ⌊\ *I* / 2\ :sup:`18`\ ⌋. In the transmit role ``vcxo_ctrl`` is held low.

Gains
~~~~~

Let *K* be the VCXO's pull over the whole control range as a fraction of its frequency, and *f*\ :sub:`pix` = 74.25 MHz. One step of duty then moves the pixel clock by *K*\ :sub:`d` = *f*\ :sub:`pix` · *K* / 65536 Hz. The loop is of second order, with this natural frequency and damping:

* natural frequency ω\ :sub:`n` = √(*K*\ :sub:`d` · *ki* · *f*\ :sub:`pix` / 2\ :sup:`18`),
* damping ζ = 8 · *K*\ :sub:`d` · *kp* / (2 ω\ :sub:`n`).

For a VCXO that pulls ±100 ppm (*K* = 2 × 10\ :sup:`−4`) the reset gains (*kp* = 16, *ki* = 8) give ω\ :sub:`n` ≈ 22.7 rad/s and ζ ≈ 0.64. The fill then swings about 160 pixel clocks when the source moves by 100 ppm. With a VCXO of another pull, scale both gains by 1/*K* to keep the same response.

Latency
~~~~~~~

A fill sample is taken at the pixel clock edge at which the first flop of ``u_req_sync`` in ``fmx_vid_out`` takes a new level of ``written_req``. The sample holds the totals that the core loaded with that request, which count every item accepted up to the core clock edge that toggled it. Metastability in that flop can only delay the edge at which the sample is taken, not the count of registers after it.

===== ============================================== ==================================
Edge  Register                                       Module
===== ============================================== ==================================
0     request synchronizer, first flop               ``fmx_vid_out``
1     request synchronizer, second flop              ``fmx_vid_out``
2     written totals and acknowledge                 ``fmx_vid_out``
3     fill                                           ``fmx_vid_out``
4     proportional and step                          ``fmx_pixclk_loop``
5     duty and integral                              ``fmx_pixclk_loop``
6     ``vcxo_ctrl``, the sigma-delta carry           ``fmx_pixclk_loop``
===== ============================================== ==================================

``vcxo_ctrl`` drives the pad directly, so the pad follows a sample by 6 pixel clocks, within the 8 for which the loop's gains are designed.

An item written into the egress buffer waits for the next hand-over. It reaches the pad between 6 pixel clocks and 10 *T*\ :sub:`pix` + *T*\ :sub:`core` (10.6 pixel clocks, 143 ns) after the RAM write, or up to 12 *T*\ :sub:`pix` + 2 *T*\ :sub:`core` (13.3 pixel clocks) if each synchronizer loses a clock to metastability. The testbench measured 6 to 10 pixel clocks, 8.0 on average, over 200 bursts.

Assertions check the loop's share. A change of the fill changes the duty two pixel clocks later unless the duty is at a rail, which holds because a change of *p* moves the duty by at least 8 and the integral moves it by at most 4 a clock. With the duty at a rail, the pin follows one pixel clock later. An assertion in ``fmx_vid_out`` checks that a request is taken in the pixel clock after it leaves the synchronizer.

The LOOP fields cross from the core domain through a 28-bit two-flop synchronizer. A new value is taken once two successive samples agree, within 5 pixel clocks of the register write.

Audio
-----

Receiver
~~~~~~~~

In the transmit role ``fmx_i2s`` samples ``i2s_sck``, ``i2s_ws`` and ``i2s_sd[3:0]`` through a two-flop synchronizer at the core clock and acts on each rising edge of the synchronized bit clock. After each change of word select, it shifts in 24 bits on each lane and ignores the rest of the slot. The slot can be as long as the word, and the bit sampled at the next change of word select is then the LSB. The sample of lane *n* in the slot with word select *w* is channel 2\ *n* + *w*. The receiver needs at least four core cycles a bit clock, or five when the slot is as long as the word, so it works up to a bit clock of about 29 MHz, or 23 MHz with 24-bit slots.

``u_aud_ram`` serves as the sample buffer. A frame of eight samples lies at addresses 8 × frame + channel, and the RAM holds 32 frames. The left samples open a frame only if a frame slot is free. Otherwise the whole frame is dropped, so the channel order is never broken. A frame is complete when its right samples are written.

``aud_frames`` counts complete frames that the multiplexer has not begun, and stops at 7. A frame is counted five cycles after its last sample reaches the RAM port, by which time its first samples are fetched into four word slots. ``aud_word`` shows the next sample in channel order 0 to 7, and the multiplexer can pop one on every cycle.

Transmitter
~~~~~~~~~~~

In the receive role the unit writes each ``rx_aud_word`` at address 8 × frame + ``rx_aud_channel``. A frame must arrive in channel order. A word out of order abandons the frame, and channel 0 starts a new one if a frame slot is free. The fill of the alignment buffer is 8 × (complete frames) minus the samples already sent, in samples.

The bit clock comes from a 24-bit phase accumulator that adds a step *R* each core cycle. Each carry toggles ``i2s_sck``, so the bit clock is *f*\ :sub:`core` · *R* / 2\ :sup:`25`. The step is set once a frame to

*R* = 873553 + 16 · (*F* − *S*),

where *S* is AUDIO[7:0] and *F* is the fill averaged over frames with a weight of 1/64 (*F* has six fractional bits, and its integer part is used). At 118 MHz the nominal step gives 3.072 MHz, 64 bit clocks for each 48 kHz frame. The trim spans ±0.47 %.

``i2s_ws`` and ``i2s_sd`` change together with each falling edge of ``i2s_sck``. Word select changes one bit clock before the most significant bit, and each slot sends 24 bits, most significant first, then eight zeros. Before each slot the unit reads the slot's four samples (channels 0, 2, 4, 6 for the left slot, 1, 3, 5, 7 for the right one) from the buffer.

The first frame is sent once the fill reaches the setpoint and a whole frame is buffered. Until then, and after an underrun (no complete frame when one is due), the lanes send zeros with the bit clock and word select running, and the unit waits for the setpoint again. ``i2s_oe`` is ``role`` AND ``OE.i2s``.

Resets
------

Each unit that shares a buffer with another domain learns of that domain's reset through a two-flop synchronizer of the reset net. While either side is in reset, the buffer reads empty on both sides. A reset must last at least three periods of the slower clock so that the other side sees it.

A core datapath reset that falls wholly inside a stop of the pixel clock is never seen through such a synchronizer, and the pixel side keeps its pointers from before. The two video buffers therefore do not pass ``rst_dp_n`` across. The core side (``fmx_vid_pack``, ``fmx_vid_unpack``) sends ``core_up``, which is low from its reset until the pixel side (``fmx_vid_in``, ``fmx_vid_out``) reports ``core_down_seen``. The pixel side raises that report two pixel clocks after it sees ``core_up`` low, when the pointers it cleared are published. The core side trusts the pointers three core cycles after the report arrives and then raises ``core_up`` again. Until then ``fmx_vid_pack`` plans no video, so the line carries superframes without video words, and ``fmx_vid_unpack`` drops arriving words. The buffer restarts about 10 pixel clocks and 6 core cycles after the pixel clock returns, about 0.2 us at the nominal clocks. If the pixel clock never returns, that buffer stays empty and nothing else waits.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset alone
     - Transmit role
     - Receive role
   * - pix (``rst_pix_n``)
     - ``fmx_vid_in`` clears its pointers and records. ``fmx_vid_pack`` drops its fetched tokens, and tokens
       already planned but not popped are popped as zero words. The stream continues with the first entry
       after release.
     - ``fmx_vid_out`` and the loop reset. The pins go low, the integral returns to 0 and the duty to 32768.
       ``fmx_vid_unpack`` empties the buffer, drops arriving words without counting them, and reports a fill
       of 0. Output starts again when the fill reaches the setpoint.
   * - core datapath (``rst_dp_n``)
     - ``fmx_vid_pack`` and ``fmx_i2s`` reset with the multiplexer. ``fmx_vid_in`` clears its pointers and
       writes nothing until ``core_up`` rises again, also when ``pix_clk`` was stopped through the reset.
     - ``fmx_vid_unpack`` and ``fmx_i2s`` reset. ``fmx_vid_out`` drops its items, sends waiting entries and
       waits for the setpoint, also when ``vcxo_clk`` was stopped through the reset. The loop holds its integral,
       so the VCXO keeps its frequency. The I2S pins are low during the reset and send zeros until the setpoint is
       reached.

Ports
-----

``fmx_vid_in`` (``clk`` = ``clk_pix``)

=================== ===== ====== ============================================================
Port                Dir   Width  Description
=================== ===== ====== ============================================================
clk, rst_n          in    1      ``clk_pix``, ``rst_pix_n``
core_up             in    1      ``fmx_vid_pack`` is up, synchronized inside
core_down_seen      out   1      the core was seen down and the pointers are cleared
role                in    1      ``CTRL.role`` (tokens in transmit only)
pix_data_i          in    24     pixel data pads
pix_hs_i, pix_vs_i  in    1      sync pads
pix_de_i            in    1      data enable pad
ram_wr_en           out   1      ``u_vid_ram`` ``a_en``
ram_wr_addr         out   9      ``u_vid_ram`` ``a_addr``
ram_wr_data         out   25     ``u_vid_ram`` ``a_wdata[24:0]``
wr_gray             out   10     token write pointer, Gray code
rd_gray             in    10     fetch pointer from ``fmx_vid_pack``
segments            out   88     eight records of ``{run, start[9:0]}``, record *n* in bits 11\ *n* + 10 … 11\ *n*
segment_wr_gray     out   4      record write pointer, Gray code
segment_rd_gray     in    4      record read pointer from ``fmx_vid_pack``
overflow_gray       out   2      lost entries, Gray-coded count
=================== ===== ====== ============================================================

``fmx_vid_pack`` (``clk`` = ``clk_core``)

==================== ===== ====== ============================================================
Port                 Dir   Width  Description
==================== ===== ====== ============================================================
clk, rst_n           in    1      ``clk_core``, ``rst_dp_n``
pix_rst_n            in    1      ``rst_pix_n``, synchronized inside
core_up              out   1      low from reset until ``fmx_vid_in`` reports the core seen down
core_down_seen       in    1      from ``fmx_vid_in``, synchronized inside
ram_rd_en            out   1      ``u_vid_ram`` ``b_en``
ram_rd_addr          out   9      ``u_vid_ram`` ``b_addr``
ram_rd_data          in    24     ``u_vid_ram`` ``b_rdata[23:0]``
wr_gray              in    10     from ``fmx_vid_in``
rd_gray              out   10     fetch pointer, Gray code
segments             in    88     from ``fmx_vid_in``
segment_wr_gray      in    4      from ``fmx_vid_in``
segment_rd_gray      out   4      record read pointer, Gray code
overflow_gray        in    2      from ``fmx_vid_in``
cnt_ingress_overflow out   1      count pulse for CNT_INGRESS
vid_plan_req         in    1      plan request
vid_plan_cap         in    7      most video words wanted
vid_plan_ack         out   1      one-cycle answer, four cycles after the request
vid_plan_pix_a       out   7      pixel tokens first
vid_plan_run         out   7      run tokens next
vid_plan_pix_b       out   7      pixel tokens last
vid_pop              in    1      takes ``vid_word`` in the same cycle
vid_word             out   24     next planned token
==================== ===== ====== ============================================================

``fmx_vid_unpack`` (``clk`` = ``clk_core``)

==================== ===== ====== ============================================================
Port                 Dir   Width  Description
==================== ===== ====== ============================================================
clk, rst_n           in    1      ``clk_core``, ``rst_dp_n``
pix_rst_n            in    1      ``rst_pix_n``, synchronized inside
core_up              out   1      low from reset until ``fmx_vid_out`` reports the core seen down
core_down_seen       in    1      from ``fmx_vid_out``, synchronized inside
rx_vid_word          in    24     word from the demultiplexer
rx_vid_is_run        in    1      1 for a run word
rx_vid_valid         in    1      one word a cycle at most
ram0_wr_en           out   1      ``u_egress_ram0`` ``a_en``
ram1_wr_en           out   1      ``u_egress_ram1`` ``a_en``
ram_wr_addr          out   9      ``a_addr`` of both RAMs
ram_wr_data          out   25     ``a_wdata[24:0]`` of both RAMs
written_req          out   1      handshake request, toggles
written_items        out   11     items written, held with the request
written_clocks       out   17     pixel clocks written, held with the request
written_ack          in    1      from ``fmx_vid_out``, toggles
fill_held            in    12     from ``fmx_vid_out``
rd_gray              in    11     item read pointer from ``fmx_vid_out``
underflow_gray       in    2      from ``fmx_vid_out``
stat_fill            out   12     fill in pixel clocks, core domain, for FILL
cnt_egress_overflow  out   1      count pulse for CNT_EGRESS[31:16]
cnt_egress_underflow out   1      count pulse for CNT_EGRESS[15:0]
==================== ===== ====== ============================================================

``fmx_vid_out`` (``clk`` = ``clk_pix``)

=================== ===== ====== ============================================================
Port                Dir   Width  Description
=================== ===== ====== ============================================================
clk, rst_n          in    1      ``clk_pix``, ``rst_pix_n``
core_up             in    1      ``fmx_vid_unpack`` is up, synchronized inside
core_down_seen      out   1      the core was seen down and the read pointer is cleared
role                in    1      ``CTRL.role`` (output in receive only)
oe_pix              in    1      ``OE.pix``
ram0_rd_en          out   1      ``u_egress_ram0`` ``b_en``
ram1_rd_en          out   1      ``u_egress_ram1`` ``b_en``
ram_rd_addr         out   9      ``b_addr`` of both RAMs
ram0_rd_data        in    25     ``u_egress_ram0`` ``b_rdata[24:0]``
ram1_rd_data        in    25     ``u_egress_ram1`` ``b_rdata[24:0]``
written_req         in    1      from ``fmx_vid_unpack``
written_items       in    11     from ``fmx_vid_unpack``
written_clocks      in    17     from ``fmx_vid_unpack``
written_ack         out   1      handshake acknowledge, toggles
fill_held           out   12     fill at the acknowledge
rd_gray             out   11     item read pointer, Gray code
underflow_gray      out   2      underflows, Gray-coded count
fill_reached        in    1      from ``fmx_pixclk_loop``
fill                out   12     fill in pixel clocks
running             out   1      output is sending items, low once ``core_up`` is seen low
pix_data_o          out   24     pixel data pads
pix_hs_o, pix_vs_o  out   1      sync pads
pix_de_o            out   1      data enable pad
pix_oe              out   1      enable for every pixel pad
=================== ===== ====== ============================================================

``fmx_pixclk_loop`` (``clk`` = ``clk_pix``)

=================== ===== ====== ============================================================
Port                Dir   Width  Description
=================== ===== ====== ============================================================
clk, rst_n          in    1      ``clk_pix``, ``rst_pix_n``
role                in    1      ``CTRL.role``
loop_kp             in    8      ``LOOP[7:0]``, core domain, synchronized inside
loop_ki             in    8      ``LOOP[15:8]``, core domain, synchronized inside
loop_setpoint       in    12     ``LOOP[27:16]``, core domain, synchronized inside
fill                in    12     from ``fmx_vid_out``
running             in    1      from ``fmx_vid_out``
fill_reached        out   1      fill at or above the setpoint
vcxo_ctrl           out   1      sigma-delta output to the pad
=================== ===== ====== ============================================================

``fmx_i2s`` (``clk`` = ``clk_core``)

=================== ===== ====== ============================================================
Port                Dir   Width  Description
=================== ===== ====== ============================================================
clk, rst_n          in    1      ``clk_core``, ``rst_dp_n``
role                in    1      ``CTRL.role``
oe_i2s              in    1      ``OE.i2s``
aud_setpoint        in    8      AUDIO[7:0], samples
i2s_sck_i           in    1      bit clock pad
i2s_ws_i            in    1      word select pad
i2s_sd_i            in    4      data pads
i2s_sck_o           out   1      bit clock in receive
i2s_ws_o            out   1      word select in receive
i2s_sd_o            out   4      data in receive
i2s_oe              out   1      enable for every I2S pad
aud_frames          out   3      complete frames, up to 7
aud_pop             in    1      takes ``aud_word`` in the same cycle
aud_word            out   24     next sample in channel order
rx_aud_word         in    24     sample from the demultiplexer
rx_aud_channel      in    3      its channel
rx_aud_valid        in    1      one sample a cycle at most
ram_wr_en           out   1      ``u_aud_ram`` ``a_en``
ram_wr_addr         out   8      ``u_aud_ram`` ``a_addr``
ram_wr_data         out   24     ``u_aud_ram`` ``a_wdata[23:0]``
ram_rd_en           out   1      ``u_aud_ram`` ``b_en``
ram_rd_addr         out   8      ``u_aud_ram`` ``b_addr``
ram_rd_data         in    24     ``u_aud_ram`` ``b_rdata[23:0]``
=================== ===== ====== ============================================================

Integration
-----------

Tie each RAM's write port to ``we`` = 1 and each read port to ``we`` = 0. Set every bit mask to all ones, and fill the unused high data bits with zeros. Port A of ``u_vid_ram`` and port B of the egress RAMs take ``clk_pix`` and ``rst_pix_n``. The other ports take ``clk_core`` and ``rst_dp_n``.

Ports of the same name join ``fmx_vid_in`` with ``fmx_vid_pack`` and ``fmx_vid_unpack`` with ``fmx_vid_out``. ``fill``, ``running`` and ``fill_reached`` join ``fmx_vid_out`` and ``fmx_pixclk_loop``. ``pix_oe`` and ``i2s_oe`` feed every output enable of their pads, and the core adds the test-mode override and, for ``pix_clk``, ``CTRL.pix_src``.

The sign-off configuration needs these crossings.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Signal
     - Scheme
   * - ``rst_pix_n`` and ``rst_dp_n`` into the far unit
     - synchronizer
   * - ``core_up`` from ``fmx_vid_pack`` and ``fmx_vid_unpack``, ``core_down_seen`` from ``fmx_vid_in`` and
       ``fmx_vid_out``
     - synchronizer (level handshake)
   * - ``fmx_vid_in``: ``wr_gray``, ``segment_wr_gray``, ``overflow_gray``
     - synchronizer (Gray counts)
   * - ``fmx_vid_pack``: ``rd_gray``, ``segment_rd_gray``
     - synchronizer (Gray counts)
   * - ``fmx_vid_in``: ``segments``
     - qualified, copied while the synchronized record pointer shows them
   * - ``fmx_vid_unpack``: ``written_req``
     - synchronizer (toggle)
   * - ``fmx_vid_unpack``: ``written_items``, ``written_clocks``
     - qualified, taken when the synchronized request differs from the acknowledge
   * - ``fmx_vid_out``: ``written_ack``
     - synchronizer (toggle)
   * - ``fmx_vid_out``: ``fill_held``
     - qualified, taken when the synchronized acknowledge equals the request
   * - ``fmx_vid_out``: ``rd_gray``, ``underflow_gray``
     - synchronizer (Gray counts)
   * - LOOP fields into ``fmx_pixclk_loop``
     - synchronizer, taken after two equal samples
   * - ``role`` and ``oe_pix`` into the pixel domain
     - static while the domain runs
   * - I2S pins
     - synchronizer

Verification
------------

The smoke tests are run with ``python3 tests/video/run.py``, which lints each unit with the kit's cell and SRAM models, builds two testbenches under ``build/video`` and prints a line for each step. The video bench joins both video paths through a model of the multiplexer and the link. The multiplexer model asks for a plan every 85 core cycles, sometimes before the last plan is drained, and pops with random gaps. In the scenarios marked *line rate* it asks every 100 core cycles with caps of 73 and 74 words, as the line allows. The link delays each word by 1,000 core cycles. At the line rate, each codeword of a four-codeword block is delayed 15 core cycles less than the one before it, as the decoder delivers them. The source has 1080p line timing (2,200 pixel clocks a line), or 720p timing (1,650) where stated, with 13 lines a frame, six of them active. One active line a frame holds pixels equal to run words and full white. Every output entry is compared with the captured input, and a behavioural model of the loop is compared with ``vcxo_ctrl`` bit for bit.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Scenario
     - What it shows
     - Result
   * - round_trip
     - output equals input, answers within 8 cycles, fill the same over active and blanking lines, sample
       latency
     - 84,625 entries equal, every answer in 4 cycles, fill 482.0 over active and 473.5 over blanking lines,
       every sample in the fill register 3 pixel clocks after it is taken, no overflow or underflow
   * - loop
     - VCXO model with 10 % pull follows a source 0.2 % fast
     - 0.999988 receive clocks for each source clock, fill 448 to 567 with the setpoint at 512
   * - stress
     - random DE and sync patterns, caps down to 46
     - 95,581 entries equal, no overflow or underflow
   * - resets
     - each domain's reset alone in mid-traffic, with planned tokens pending at the pixel reset
     - output locks again after each of the four resets, 41 planned tokens pending at the pixel reset, no
       transfer while the far side is in reset
   * - core_resets
     - 40 receive core resets at random times, gains as at reset
     - the integral moves by at most 2,040 across a reset, where one fill from cleared totals would move it by
       28,664, and no transfer while the far side is in reset
   * - overload
     - multiplexer pause and an unreachable setpoint
     - 3,441 ingress overflows, 19,126 egress overflows and 1 underflow counted, 77,986 entries equal after the
       pixel domain is reset
   * - saturate
     - integral and duty at both limits, steady pin at the rail
     - model equal over 155,470 pixel clocks, ``vcxo_ctrl`` steady for 100 µs at the upper rail
   * - glitch
     - line rate, one-clock DE gaps every 64 and then every 40 pixels in every active line, then random DE and
       syncs with gaps every 5 pixels
     - no entry replaced with gaps every 64. With gaps every 40, 489 entries replaced and counted, every other
       entry equal, every output line 2,200 and every frame 28,600 pixel clocks, no egress overflow or
       underflow. With random syncs, 15,822 entries replaced and every HS and VS equal
   * - latency
     - a burst of run items written into the egress buffer, with kp 255 and ki 0, drives ``vcxo_ctrl`` from
       its low rail to its high rail, 200 times at varied phases
     - 6 to 10 pixel clocks from the RAM write to the pin (8.0 on average), exactly 6 from the sample
   * - range, range_720p
     - line rate, setpoints 162 and 908, the usable limits moved by a 100 ppm source step, four starts each
     - lowest fill 71, highest 991 (1080p), 88 and 991 (720p), no overflow or underflow
   * - egress_stop, ingress_stop
     - the pixel clock stopped 1 to 4 pixel clocks after ``core_up`` rises, a core datapath reset inside the
       stop, and the clock back 0 to 6 core cycles after it, 16 tries each
     - the core side comes up, writes, reads and hands over totals only on a report made after its reset, no
       egress entry written again before it is read, reads back within 3 us. Release 2.0 fails 11 tries of each
   * - tx
     - I2S frames to the multiplexer
     - 143 frames in order, none lost
   * - tx_full
     - multiplexer pause
     - 17 frames dropped whole, ``aud_frames`` at 7
   * - rx
     - I2S output, bit clock and trim
     - bit clock 3.0717 MHz near the setpoint (step 873,425) and 3.0742 MHz after six extra frames (step
       874,161), 283 frames equal

The tests do not reach a fill above 4,095 pixel clocks. Trial synthesis of each unit alone at the slow corner gave these estimates.

=================== ======= ========== ==================
Module              Cells   Registers  Clock
=================== ======= ========== ==================
``fmx_vid_in``      771     264        13.468 ns, met
``fmx_vid_pack``    2,206   469        8.474 ns, met
``fmx_vid_unpack``  434     152        8.474 ns, met
``fmx_vid_out``     1,059   260        13.468 ns, met
``fmx_pixclk_loop`` 1,537   223        13.468 ns, met
``fmx_i2s``         1,765   379        8.474 ns, met
=================== ======= ========== ==================

