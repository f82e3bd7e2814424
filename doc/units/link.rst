Link units
==========

The link units carry the streams between the codec and the pins. In the transmit role the multiplexer ``fmx_mux``
builds the 80 data words of each codeword, the codec adds the parity, the interleaver ``fmx_ilv`` reorders the encoded
words into line order and ``fmx_wide_tx`` drives them on ``fiber_data``. In the receive role ``fmx_wide_rx`` finds the
superframe marker, ``fmx_ilv`` restores codeword order for the decoder and the demultiplexer ``fmx_demux`` descrambles
and parses the decoded words into the streams. The return link runs the other way, from ``fmx_ret_tx`` at the receive
end to ``fmx_ret_rx`` at the transmit end. The line and frame formats are those of the specification (sections Line
format, Interleaver and Return link).

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock domains
     - Active in
   * - ``fmx_mux``
     - core
     - transmit
   * - ``fmx_ilv``
     - core and wide
     - both roles
   * - ``fmx_wide_tx``
     - wide
     - transmit
   * - ``fmx_wide_rx``
     - wide, status in core
     - receive
   * - ``fmx_demux``
     - core
     - receive
   * - ``fmx_ret_tx``
     - return, mailbox in core
     - receive
   * - ``fmx_ret_rx``
     - return, mailbox in core
     - transmit

Every unit takes the static ``role`` input and holds its logic idle in the role in which it is not used. Four small
modules serve several units. ``fmx_ilv_addr`` generates one side's interleaver addresses, ``fmx_ilv_track`` follows
the far side's count, ``fmx_event_cross`` carries single events between domains and ``fmx_mailbox`` carries a data word
between domains by handshake.

Multiplexer
-----------

The multiplexer walks the 640 data slots of a superframe, one slot a cycle while the encoder accepts words. Each
codeword starts with its header (after the marker in codeword 0) and ends with the tail in word 79. The words between
them are taken in this order:

#. the video tokens of the plan, popped with ``vid_pop``
#. the audio samples of the codeword, popped with ``aud_pop``
#. the aux word, if the header announces one
#. idle words up to word 78

Words leave through a three-entry queue to the encoder inputs. ``enc_in_first`` marks word 0 of each codeword and
``enc_in_sf`` word 0 of codeword 0. The queue lets the multiplexer produce a word on every cycle while its room test
uses only registered state.

Planning
~~~~~~~~

A codeword is planned while the one before it is still being filled. The planner waits until every video token and
audio sample of the current codeword has been popped and then waits one more cycle, so that the packer's and the audio
buffer's counts have settled. It then fixes the audio count and the aux word of the next codeword, pops a waiting USB
message, and pulses ``vid_plan_req`` with ``vid_plan_cap`` set to the capacity that is left for video. The counts
that come back with ``vid_plan_ack`` complete the header. The packer therefore always plans tokens that follow the last
one popped. If the plan has not arrived when the header slot is reached, the multiplexer waits.

The encoder holds its input for five cycles after word 79, and the plan request overlaps that hold. The packer
answers in 4 cycles (the interface allows 8), so the multiplexer loses at most a few cycles a codeword, which leaves
the transmit writer ahead of the line.

Audio and aux words
~~~~~~~~~~~~~~~~~~~

The audio count of a superframe is fixed when its codeword 0 is planned. It is eight times the smaller of
``aud_frames`` and 3. The samples go to the earliest codewords first, three at most in each, so one frame fills
codewords 0 to 2 with 3, 3 and 2 samples. All samples of a superframe are popped before the next superframe is
planned, which keeps whole frames in every superframe.

Codeword 0 always carries an aux word with ``gpio_valid`` set and the value of ``gpio_sample`` in the cycle in which
the aux word is built.
Another codeword carries an aux word only when ``usb_out_valid`` is high at planning time. A USB message that is
waiting also rides in the aux word of codeword 0.

Scrambler
~~~~~~~~~

The scrambler state is the 23-bit LFSR of the specification, set to all ones at the start of every superframe. Each
slot advances it by 24 steps in one cycle. The 24 output bits form the slot's mask, the first bit in bit 23, and the
new state is the last 23 of them. The marker slot is sent unmasked and the tail slot is masked in bits [23:8] only.
The demultiplexer runs the same sequence and restarts it on ``dec_out_sf``.

.. list-table:: ``fmx_mux`` ports (core domain)
   :header-rows: 1

   * - Port
     - Direction
     - Bits
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - ``clk_core`` and ``rst_dp_n``
   * - ``role``
     - in
     - 1
     - Active when 0
   * - ``vid_plan_req``, ``vid_plan_cap``
     - out
     - 1, 7
     - Plan request and the most video words wanted
   * - ``vid_plan_ack``, ``vid_plan_pix_a``, ``vid_plan_run``, ``vid_plan_pix_b``
     - in
     - 1, 7, 7, 7
     - Plan answer
   * - ``vid_pop``, ``vid_word``
     - out, in
     - 1, 24
     - Video token taken in the cycle of the pop
   * - ``aud_frames``, ``aud_pop``, ``aud_word``
     - in, out, in
     - 3, 1, 24
     - Complete audio frames buffered, pop and head sample
   * - ``usb_out_msg``, ``usb_out_valid``, ``usb_out_pop``
     - in, in, out
     - 19, 1, 1
     - USB message queue
   * - ``gpio_sample``
     - in
     - 3
     - GPIO pin values
   * - ``enc_in_word``, ``enc_in_valid``, ``enc_in_first``, ``enc_in_sf``
     - out
     - 24, 1, 1, 1
     - Encoder input
   * - ``enc_in_ready``
     - in
     - 1
     - Encoder accepts the word

The multiplexer expects ``vid_word`` and ``aud_word`` to hold the head entry in the cycle of each pop, pops on
consecutive cycles to be served, and ``aud_frames`` to show a pop on the next cycle.

Interleaver
-----------

``fmx_ilv`` drives both ports of ``u_ilv_ram``, port A from the core domain and port B from the wide domain. In the
transmit role the core side writes the encoder output and the wide side reads line words. In the receive role the wide
side writes line words and the core side reads codewords for the decoder. Each side keeps a position (block number
modulo 4 and index 0 to 339) and the address of its next access. The address advances by the block's step modulo 339,
and index 339 always uses address 339. Between blocks the step is multiplied by 4 (receive) or divided by 4 (transmit)
modulo 339, which gives the steps ``s(n)`` and ``t(n)`` of the specification. The writer's first block uses step 1,
the reader's first block step 85 (transmit) or 4 (receive).

Every RAM input comes from a flip-flop, so an access decided in one cycle reaches the macro in the next. Read data
from the wrapper is registered once more before it leaves the unit. Bits [31:24] of the words are not written
(``ram_a_bm`` and ``ram_b_bm`` are ``0x00FFFFFF``) and not read.

Crossing the counts
~~~~~~~~~~~~~~~~~~~

Each side publishes its index in the offset Gray code (index + 86) from a flip-flop. The far side synchronizes it in
``fmx_ilv_track``, decodes it and counts a block each time the index falls. The tracked value lags the true one, which
is always the safe side. The rules that use it are these:

* A writer writes index ``i`` of block ``n`` when the reader has read index ``i`` of block ``n - 1``, so it never passes
  the reader.
* The transmit reader reads line word ``j`` of a block when at least ``257 + j div 4`` words of that block are written,
  or the whole block when ``j div 4`` is 83 or more. This covers stream word ``85 (j mod 4) + j div 4`` and every
  word before it.
* The receive reader starts a block when at least 300 of its line words are written and reads each codeword on 85
  consecutive cycles. It starts codewords 1 to 3 only once the whole block is written.

A block is not waited for until it is complete. In transmit the writer can finish block ``n + 1`` only after the reader
has read address 339 of block ``n``, so a reader that waited for the whole block would leave a gap in the line at every
block boundary. In receive the line cannot wait, and the writer of block ``n + 1`` overwrites word 0 of block ``n`` in
the cycle after block ``n`` is complete. The receive reader therefore relies on the clock ratio for codeword 0. It
reads one word a core cycle, so codeword 0 stays behind the line and ahead of the next block's writer for any core
clock between the line clock and about 2.3 times the line clock, and at these clocks the block is complete before
codeword 1 starts. If ``fiber_clk`` stops in mid-block, only codeword 0 can be read past the stopped writer, and the
reader never reaches the next block first, so no overrun follows when the clock returns.

Sessions
~~~~~~~~

The two sides run a session handshake, so that a reset or a restart of either side clears the whole buffer. Each side
passes a run flag to the other through ``fmx_sync``, and each side also synchronizes the far side's reset net. A side
in reset has its run flag low.

.. list-table::
   :header-rows: 1

   * - State
     - Writer
     - Reader
   * - WAIT
     - Count kept. Goes on after at least 8 cycles when the reader is out of reset and its run flag is low.
     - Goes on when the writer's run flag is low and, in receive, no read word is left in the pipeline.
   * - IDLE
     - Count cleared. Starts after at least 8 more cycles, in receive at the next superframe start.
     - Count cleared. Starts when the writer's run flag is high.
   * - RUN
     - Run flag high. Stops when the reader is in reset or drops its run flag.
     - Run flag high. Stops when the writer is in reset or drops its run flag.
   * - DRAIN
     - Not used
     - Receive only. Finishes the codeword in progress, so that the decoder never gets part of one.

A side tracks the far count only in RUN, and the far count is cleared in IDLE while this side waits. The waiting times
make sure that the tracker never sees a cleared count as a wrap.

The tracker counts a block only when it sees the index fall, so it must see the count before the first wrap. The
transmit writer's ready is registered and therefore decided a word ahead. From index 338 on it is given only when
``core_saw_ack`` shows that the reader has entered RUN, so word 339, whose write wraps the count, waits for the reader.
``core_saw_ack`` rises at least three core cycles after the reader's tracker has started to follow, so the tracker
always loads a count of the first block before the wrap. This matters when ``line_ref_clk`` stops around a core
datapath reset. The reader then joins late, and before release 2.0 the writer filled and wrapped its whole first block
first, so that the reader saw index 0 of block 0, never saw the wrap, and both sides waited for each other.

A side whose clock stops keeps its state, and the far side sees its run flag and reset net as they were. A writer
or reader in RUN on a stopped clock therefore keeps the other side in WAIT, and when the clock returns it sees the far
side's run flag low and ends its session. A reset of the far side that passes entirely while the clock is stopped is
not seen as a reset, but the far side's run flag is low after it, which ends the session in the same way. The
specification gives the resulting bound for the transmit line. After a reset the transmit writer discards encoder
words until one arrives with ``enc_out_sf`` and ``enc_out_first``, which it writes as word 0 of block 0. The receive
writer starts at the first line word with ``wide_rx_sf`` while ``wide_rx_run`` is high and stops when ``wide_rx_run``
falls. When the receive reader leaves DRAIN it pulses ``rx_restart``, and the demultiplexer flushes the decoder.

The transmit reader sends ``0x555555`` whenever it has no word to read. After the first word of a session such a gap is
an underrun, and each underrun pulses ``cnt_line_underrun`` once in the core domain, whatever its length
(``CNT_LINE_UNDERRUN`` counts gaps, not words). A receive word that would pass the reader pulses ``wide_rx_overrun``,
which ends the session and sends the marker search back to the start. Neither happens at the nominal clocks.

.. list-table:: ``fmx_ilv`` ports
   :header-rows: 1

   * - Port
     - Direction
     - Bits
     - Domain
     - Description
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1
     - core
     - ``clk_core`` and ``rst_dp_n``
   * - ``clk_wide``, ``rst_wide_n``
     - in
     - 1
     - wide
     - ``clk_wide`` and ``rst_wide_n``
   * - ``role``
     - in
     - 1
     - static
     - 0 transmit, 1 receive
   * - ``enc_out_word``, ``enc_out_valid``, ``enc_out_first``, ``enc_out_sf``
     - in
     - 24, 1, 1, 1
     - core
     - Encoder output
   * - ``enc_out_ready``
     - out
     - 1
     - core
     - Registered. Low while the writer would pass the reader or the wide side is down
   * - ``dec_in_word``, ``dec_in_valid``, ``dec_in_first``, ``dec_in_sf``
     - out
     - 24, 1, 1, 1
     - core
     - Decoder input, 85 words a codeword on consecutive cycles
   * - ``rx_restart``
     - out
     - 1
     - core
     - The receive session ended and no codeword is in progress
   * - ``cnt_line_underrun``
     - out
     - 1
     - core
     - One pulse for each underrun of the line
   * - ``wide_tx_word``
     - out
     - 24
     - wide
     - Line word to ``fmx_wide_tx``, registered
   * - ``wide_rx_word``, ``wide_rx_run``, ``wide_rx_sf``
     - in
     - 24, 1, 1
     - wide
     - Line word, position held, superframe start
   * - ``wide_rx_overrun``
     - out
     - 1
     - wide
     - A line word would have passed the reader
   * - ``ram_a_en``, ``ram_a_we``, ``ram_a_addr``, ``ram_a_wdata``, ``ram_a_bm``
     - out
     - 1, 1, 9, 32, 32
     - core
     - Port A of ``u_ilv_ram``
   * - ``ram_a_rdata``
     - in
     - 32
     - core
     - Port A read data, bits [23:0] used
   * - ``ram_b_en``, ``ram_b_we``, ``ram_b_addr``, ``ram_b_wdata``, ``ram_b_bm``
     - out
     - 1, 1, 9, 32, 32
     - wide
     - Port B of ``u_ilv_ram``
   * - ``ram_b_rdata``
     - in
     - 32
     - wide
     - Port B read data, bits [23:0] used

Wide ports
----------

``fmx_wide_tx`` registers ``wide_tx_word`` into the ``fiber_data`` output flip-flops. Their enable is registered too.
It is high when the role is transmit and ``oe_fiber``, synchronized into the wide domain, is set. It resets to 0 and
drives both ``fiber_data_oe`` and ``fiber_clk_oe``. The forwarded clock and the test-mode overrides are added in
``fmx_core``. The delay of about 1 ns that the forwarded clock needs after each output flip-flop is not in the RTL and
is left to the flow.

``fmx_wide_rx`` samples ``fiber_data`` in its first flip-flop, compares the next stage with the marker and runs the
marker search on the result.

.. list-table::
   :header-rows: 1

   * - State
     - Behaviour
   * - SEARCH
     - Every marker starts a candidate position
   * - CHECK
     - The words 680 and 1,360 after the candidate must be markers. A third marker takes the position, any other word
       returns to SEARCH
   * - ARMED
     - Waits for the next marker position, where the interleaver's writer starts
   * - HOLD
     - Position held and ``line_run`` high. Waits for ``lock_confirm``
   * - LOCKED
     - Lock confirmed by the demultiplexer

In ARMED, HOLD and LOCKED a word at the marker position that is not the marker is a miss. It pulses
``cnt_marker_miss``, and the fourth miss in a row returns to SEARCH. A rising edge of ``lock_fail`` or a pulse on
``line_overrun`` also returns to SEARCH. A reset of the core datapath takes LOCKED back to HOLD, so that the interleaver
restarts at the next marker and the demultiplexer confirms lock again. While one candidate is checked, markers at other
positions are ignored. Scrambled payload matches the marker in about one word in 16 million, so this costs at most one
superframe of search in practice.

A search therefore takes five superframes before data is delivered. The first three markers take the position, the
interleaver starts at the fourth, the superframe that begins there is checked by the demultiplexer, and delivery starts
with the superframe that begins at the fifth marker. ``STATUS.locked`` rises about one superframe after the fifth
marker, when the checked superframe has been decoded.

From release 1.1, each step from LOCKED back to SEARCH is counted in ``CNT_LOCK_LOSS``. The unit holds the step for two
wide cycles in ``loss_delay`` and drops it if the core datapath reset arrives meanwhile, then passes it to the core
domain through its own ``fmx_event_cross`` (``u_loss_cross``), whose core side is reset by the register file's reset
(``rst_count_n``) rather than the datapath's. The drop is a guard only: the interleaver's line side sees a core
datapath reset two wide cycles before the core's read position returns to its start, so no overrun from the restart
reaches LOCKED in simulation.

``line_sf`` marks the word at each marker position while ``line_run`` is high. ``stat_locked`` is high in LOCKED and
``stat_searching`` in SEARCH and CHECK. Both are synchronized into the core domain, and a confirmation counts only after
``lock_confirm`` has been seen low in HOLD.

.. list-table:: ``fmx_wide_tx`` ports (wide domain)
   :header-rows: 1

   * - Port
     - Direction
     - Bits
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - ``clk_wide`` and ``rst_wide_n``
   * - ``role``
     - in
     - 1
     - Active when 0
   * - ``oe_fiber``
     - in
     - 1
     - ``OE.fiber`` from the register file, synchronized inside
   * - ``line_word``
     - in
     - 24
     - Next line word
   * - ``fiber_data``
     - out
     - 24
     - Output flip-flops, to ``fiber_data_o``
   * - ``fiber_data_oe``, ``fiber_clk_oe``
     - out
     - 24, 1
     - Registered output enables

.. list-table:: ``fmx_wide_rx`` ports
   :header-rows: 1

   * - Port
     - Direction
     - Bits
     - Domain
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - wide
     - ``clk_wide`` and ``rst_wide_n``
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1
     - core
     - ``clk_core`` and ``rst_dp_n``
   * - ``rst_count_n``
     - in
     - 1
     - core
     - ``rst_core_n``, for the core side of the lock-loss count (from release 1.1)
   * - ``role``
     - in
     - 1
     - static
     - Active when 1
   * - ``fiber_data``
     - in
     - 24
     - wide
     - From ``fiber_data_i``
   * - ``line_word``, ``line_run``, ``line_sf``
     - out
     - 24, 1, 1
     - wide
     - To the interleaver
   * - ``line_overrun``
     - in
     - 1
     - wide
     - From the interleaver
   * - ``lock_confirm``, ``lock_fail``
     - in
     - 1, 1
     - core
     - Levels from the demultiplexer, synchronized inside
   * - ``stat_locked``, ``stat_searching``
     - out
     - 1, 1
     - core
     - Status levels for ``STATUS``
   * - ``cnt_marker_miss``
     - out
     - 1
     - core
     - One pulse for each missed marker
   * - ``cnt_lock_loss``
     - out
     - 1
     - core
     - One pulse for each loss of lock (from release 1.1)

Demultiplexer
-------------

The demultiplexer registers the decoder output, descrambles each word and counts the sections of the payload down from
the header. The codeword index restarts at 0 on ``dec_out_sf`` and counts up on every other ``dec_out_first``. Words
are delivered one a cycle at most, in the order of the header, with no back-pressure. Pixel and run words go to
``rx_vid_word`` (``rx_vid_is_run`` set for the run section), audio samples to ``rx_aud_word`` with their channel
(the count of audio words in the superframe modulo 8), and the two halves of an aux word to ``usb_in_msg`` and
``gpio_remote`` when their valid bits are set.

A codeword is good when it decodes, its header is valid, codeword 0 starts with the marker and its tail holds the
codeword index and the superframe count of codeword 0. When codeword 0 is uncorrectable, the count in its tail as
received is used. Only good codewords deliver words. The tail is the last word,
so the decoder hands out its corrected bits [23:8] on ``dec_out_tail`` with word 0, and the tail is checked before
the header. The scrambler restarts at every superframe, so the tail's mask depends on the codeword index alone. After
a codeword that is not good, the remaining audio samples of the superframe are dropped, because their channels are no
longer known.

After a restart the demultiplexer waits for a superframe start and checks whole superframes. When all eight codewords
of one superframe are good, it raises ``lock_confirm`` and delivers from the next codeword on. Four failed codewords in
a row set ``lock_fail``, which stops delivery until the next restart. Both levels are cleared by ``rx_restart``, which
also produces the one-cycle ``dec_flush``.

.. list-table:: ``fmx_demux`` ports (core domain)
   :header-rows: 1

   * - Port
     - Direction
     - Bits
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - ``clk_core`` and ``rst_dp_n``
   * - ``role``
     - in
     - 1
     - Active when 1
   * - ``dec_out_word``, ``dec_out_valid``, ``dec_out_first``, ``dec_out_last``, ``dec_out_sf``
     - in
     - 24, 1, 1, 1, 1
     - Decoder output
   * - ``dec_out_fail``, ``dec_out_nerr``
     - in
     - 1, 4
     - Decoder result, valid from the first word
   * - ``dec_out_tail``
     - in
     - 16
     - Corrected bits [23:8] of word 79, from the cycle before ``dec_out_first`` until ``dec_out_last``
   * - ``dec_flush``
     - out
     - 1
     - Drops the decoder's codewords after a restart
   * - ``rx_restart``
     - in
     - 1
     - From the interleaver
   * - ``lock_confirm``, ``lock_fail``
     - out
     - 1, 1
     - Lock levels to ``fmx_wide_rx``
   * - ``rx_vid_word``, ``rx_vid_is_run``, ``rx_vid_valid``
     - out
     - 24, 1, 1
     - Video stream
   * - ``rx_aud_word``, ``rx_aud_channel``, ``rx_aud_valid``
     - out
     - 24, 3, 1
     - Audio stream
   * - ``usb_in_msg``, ``usb_in_valid``
     - out
     - 19, 1
     - USB messages
   * - ``gpio_remote``, ``gpio_remote_valid``
     - out
     - 3, 1
     - Remote GPIO values
   * - ``cnt_corrected``, ``cnt_corrected_nerr``
     - out
     - 1, 4
     - One pulse for each codeword with corrected symbols, and their count
   * - ``cnt_uncorrectable``
     - out
     - 1
     - One pulse for each failed codeword
   * - ``cnt_header_fault``
     - out
     - 1
     - One pulse for each decoded codeword that is not good

Return link
-----------

``fmx_ret_tx`` sends a frame every 28 clocks from a 56-bit shift register whose top two bits drive ``ret_data``. The aux
word of the next frame is taken 3 clocks before the frame starts and its CRC 2 clocks before. In the core domain a
``fmx_mailbox`` offers the GPIO sample with the next USB message, and the message is popped only when the mailbox takes
it. The return side accepts one mailbox word a frame. A frame without a new word repeats the last GPIO value with
``usb_valid`` low. The pad enables ``ret_data_oe`` and ``ret_clk_oe`` are registered from ``oe_ret`` in the receive
role.

``fmx_ret_rx`` shifts the two bits of each clock into a 57-bit history and checks, on every clock, the frames that end
on either of the two new bits. A frame is good when its SYNC matches and its CRC checks. Two good frames 28 clocks apart
at the same bit offset take the alignment, and the second is delivered. While aligned, each frame is checked at its
place. A frame whose SYNC or CRC fails there is dropped and counted on ``cnt_ret_crc_fail``. The alignment is kept until
the fourth failed frame in a row returns to the hunt, so a slip of the line costs four counted frames, and frames seen
during the hunt are not counted. Good frames reach the core domain through a ``fmx_mailbox``. A new frame comes every
280 ns and a handshake takes well under 100 ns, so none is lost.

.. list-table:: ``fmx_ret_tx`` ports
   :header-rows: 1

   * - Port
     - Direction
     - Bits
     - Domain
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - return
     - ``clk_ret`` and ``rst_ret_n``
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1
     - core
     - ``clk_core`` and ``rst_dp_n``
   * - ``role``
     - in
     - 1
     - static
     - Active when 1
   * - ``oe_ret``
     - in
     - 1
     - core
     - ``OE.ret``, synchronized inside
   * - ``usb_out_msg``, ``usb_out_valid``, ``usb_out_pop``
     - in, in, out
     - 19, 1, 1
     - core
     - USB message queue
   * - ``gpio_sample``
     - in
     - 3
     - core
     - GPIO pin values
   * - ``ret_data``
     - out
     - 2
     - return
     - Output flip-flops, earlier bit on [1]
   * - ``ret_data_oe``, ``ret_clk_oe``
     - out
     - 2, 1
     - return
     - Registered output enables

.. list-table:: ``fmx_ret_rx`` ports
   :header-rows: 1

   * - Port
     - Direction
     - Bits
     - Domain
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - return
     - ``clk_ret`` and ``rst_ret_n``
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1
     - core
     - ``clk_core`` and ``rst_dp_n``
   * - ``role``
     - in
     - 1
     - static
     - Active when 0
   * - ``ret_data``
     - in
     - 2
     - return
     - From ``ret_data_i``
   * - ``usb_in_msg``, ``usb_in_valid``
     - out
     - 19, 1
     - core
     - USB messages
   * - ``gpio_remote``, ``gpio_remote_valid``
     - out
     - 3, 1
     - core
     - Remote GPIO values, one a frame
   * - ``cnt_ret_crc_fail``
     - out
     - 1
     - core
     - One pulse for each dropped frame

Crossings
---------

Every signal that changes domain passes through ``fmx_sync``. Levels (run flags, far reset nets, lock levels, status
and output enables) go through it directly, and the interleaver counts go through it in the offset Gray code.
``fmx_event_cross`` turns an event into a request level and returns an acknowledge, so that the far side pulses once.
Events closer than about eight cycles of the slower clock are merged, which never happens for the events above.
``fmx_mailbox`` holds a word from the request until the acknowledge returns, and the far side captures it with an
enable that comes from the synchronized request. Each mailbox side also synchronizes the other side's reset net, so
that it neither offers nor takes a word while the other side is in reset.

Resets
------

The link units use ``rst_dp_n`` in the core domain, ``rst_wide_n`` in the wide domain and ``rst_ret_n`` in the return
domain. The table gives the effect of each reset alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - Transmit role
     - Receive role
   * - ``rst_dp_n``
     - The multiplexer restarts at superframe 0 with a count of 0. The wide side of the interleaver sends idle words and
       clears its session. The first block after the reset is read once 257 of its words are written, so the line
       carries idle words and then a new superframe. The return receiver keeps its alignment, and frames that arrive
       during the reset are not delivered.
     - The interleaver's wide side stops writing and waits for the next marker position after the core is back. The
       marker search stays on its position (LOCKED returns to HOLD), and the demultiplexer confirms lock again before
       it delivers. The return transmitter keeps sending frames with the last GPIO value.
   * - ``rst_wide_n``
     - ``fiber_data`` and its enables go to 0. The core side of the interleaver drops ``enc_out_ready`` while the wide
       side is in reset, then discards encoder words up to the next superframe start, so the line restarts with idle
       words and a whole superframe.
     - The marker search starts again. The core side of the interleaver finishes its codeword, pulses ``rx_restart``
       and the decoder is flushed.
   * - ``rst_ret_n``
     - The return receiver hunts again. Frames in flight are lost.
     - The frame counter restarts, so the far receiver drops up to four frames and hunts again. A USB message waiting in
       the mailbox is kept, and one that the return side had already taken is lost.

After a transmit reset the receiver sees markers at a new position, loses lock after four missed markers and locks
again within about 50 us. The superframe count in the tail restarts, which the receiver accepts because it checks the
count only within a superframe.

Verification
------------

``tests/link/run.sh`` lints every link unit with all warnings enabled and runs a loopback testbench,
``tests/link/link_tb.sv``. The testbench connects a transmit end (multiplexer, interleaver, wide transmitter, return
receiver) and a receive end (wide receiver, interleaver, demultiplexer, return transmitter), each with its own SRAM
model and clocks that drift against each other. Sources stand in for the packer, the audio buffer, USB and GPIO, and
the codec is either ``fmx_fec`` or a stand-in that encodes and flags failed codewords without correcting them. The
testbench checks every video token, audio sample, USB message and GPIO value at the far end and prints its progress.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - First lock
     - Idle words before the first marker, lock, then 80 us of traffic with no loss, miss, failure or underrun
   * - Correctable errors
     - One symbol error every 48 line words, corrected and counted, no loss (with ``fmx_fec`` only)
   * - Lost superframe
     - A corrupted superframe raises ``lock_fail``, and the link locks again
   * - Missed markers
     - Four missed markers end the lock, and the link locks again
   * - Flat field
     - The search restarts during a field of pixels equal to the marker and locks only at the true position
   * - Resets
     - Each of the six domains is reset alone in mid-traffic, and the streams are correct again afterwards

The runs use the nominal clocks, a receive core clock of 147 MHz and a transmit core clock of 106 MHz, and resets of
3.1 us and of 12 ns.
``tests/link/check_line.py`` rebuilds six captured superframes of the transmit line with the reference model from
their own payloads and compares them word for word, which checks scrambling, tails, parity and interleaving.

Return link crossing testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/link/ret_cross_tb.sv`` checks ``fmx_mailbox`` and ``fmx_event_cross`` at the chip's clocks, 118 MHz for the
core (8.474 ns) and 100 MHz for ``ret_clk`` and ``line_ref_clk`` (10 ns), in the two ways that the return units use
them. In the transmit runs the return side offers a frame, or raises a dropped-frame event, every 28 return clocks,
and the core takes every word. In the receive runs the core offers on every cycle, and a stand-in of the framer of
``fmx_ret_tx`` takes one word a frame while ``box_new`` is low. Each word carries its number, so the testbench counts
the deliveries of every number.

Each case resets both sides, lets three numbers cross and stops the return clock *k* return edges after number 4
has crossed. A negative *k* stops it before the crossing. The core datapath reset asserts 25.3 ns after the stop,
lasts 101.7 ns and is released on a core edge. The return clock returns 40 ns before the release, or 0.7 to 22.4 ns
or 300 ns after it, and the case runs on for 2.5 us. *k* runs from -4 to 8 in transmit and from -24 to 8 in
receive, where a word can wait most of a frame in the synchronizer for the framer. Two more runs repeat the transmit
messages with two resets in one stop, and the receive messages with the reset asserted 0.4 to 9.4 ns after a return
edge while the clock runs on.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Rule
     - Check
   * - Once without a reset
     - In a reference run without a stop, each message and event is delivered once
   * - No third delivery
     - No message is delivered three times, and no event is counted twice
   * - Second delivery
     - Only the transmit core takes a message again, only the one that crossed last, and only if the return clock
       stopped less than three return clocks after the crossing (*k* of 2 or less)
   * - Offered words
     - The receive framer takes no word that the core did not offer
   * - Loss
     - Every message and event is delivered, except one that the reset discards. In receive that is a word that the
       core had offered and the return side had not taken, in transmit a word or pulse on its way to the core
   * - New traffic
     - At least four numbers taken after the restart are delivered

The log prints a table for each run with a row for each *k* and a column for each restart. An entry gives the
deliveries of number 4, followed by ``z`` for a word that was never offered, ``d`` for another number delivered
twice, ``l`` for a loss, ``s`` for no new traffic and ``*`` for a failed rule. The results are:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Run
     - Cases
     - Result
   * - Transmit messages
     - 130
     - Two deliveries at *k* from -1 to 2, and one elsewhere. At 1 and 2 the second delivery needs a return after
       the release. Every rule passes
   * - Transmit events
     - 130
     - Each event counted once. Every rule passes
   * - Receive messages
     - 330
     - The framer takes no word that the core did not offer, and only a word that the reset discards is lost. Every
       rule passes
   * - Transmit messages, two resets
     - 130
     - Three deliveries at *k* from -1 to 2 (35 cases), which fails
   * - Receive messages, clock running
     - 330
     - Every rule passes, for every phase of the reset

The three cycles of the specification are therefore cycles of the stopped return clock. A message is taken again
only if the core took it within the last three ``ret_clk`` cycles before the clock stopped, or while it was stopped,
because the return side drops its request on the third edge after the take. The rule holds for one reset in a stop
but not for two, since each core datapath reset in the stop delivers the message once more. The event crossing's
core side is reset with the counters, so a core datapath reset can't make it pulse again. In receive a core datapath
reset also clears the return side's view of the request and of the core's reset net at once, even while
``line_ref_clk`` is stopped, so the framer never takes the cleared word. :doc:`session_model` gives the same findings
from the model.

To run the testbench, you call ``sh tests/link/ret_cross.sh``. It builds the testbench with Verilator on ``rtl/``
and runs it. It then builds a copy of ``rtl/`` with ``tests/cases/mailbox_no_once_guard.patch``, which lets the
destination take the held word on every cycle of a request, and requires that copy to fail with ``ret_cross: FAIL
transmit messages: each message once without a reset``. The script builds into ``build/ret_cross`` unless
``RET_CROSS_OUT`` names another folder, and ends with ``N passed, M failed``. It gives 1 passed, 1 failed. The RTL
fails 1 of its 26 rules (the third delivery after two resets), and the broken copy fails 10, with the expected
message among them. Each rule was seen to fail. The second-delivery rule fails on the broken copy, the new traffic
rule on a copy whose source never drops its request, and the others on the RTL of release 3.0.

Wide receiver testbench
~~~~~~~~~~~~~~~~~~~~~~~

In the chip a core datapath reset clears the search's ``core_up`` before the interleaver can show the reset on
``line_reader_left`` or ``line_overrun``, so no chip run reaches the two-cycle drop in ``loss_delay``.
``tests/link/wide_rx_tb.sv`` tests ``fmx_wide_rx`` alone and drives its ports directly, with a core clock of 8.474 ns
and a wide clock of 10 ns in the receive role:

* ``fiber_data`` carries the marker every 680 words and a payload sequence that never equals it.
* ``line_overrun`` and ``line_reader_left`` are pulses of one wide cycle, as the interleaver registers them.
* A demultiplexer stand-in raises ``lock_confirm`` at the second superframe start of a line session and drops it
  when the session ends or the core datapath resets. It raises ``lock_fail`` when a case asks for it and drops it in
  the same way.
* ``rst_core_n`` is the datapath reset and asserts 0.2 ns after a core edge, as it leaves its synchronizer.
  ``rst_count_n`` stays high, as the core reset does in ``fmx_core``.

``fmx_far_up`` clears ``core_up`` asynchronously, so the search sees the reset from the wide cycle in which it asserts.
Each case shows the search a cause of loss at wide edge *k* and asserts the reset so that the search first sees it
at edge *k* + *n*, the lead. A lead of 0 puts both into the same cycle. For the missed markers and ``lock_fail``, which
pass through the search's own pipeline, edge *k* is the one at which ``line_run`` falls. Every case counts
``cnt_lock_loss`` pulses from its start until the search has locked again, and each message gives the rule it checks.

.. list-table::
   :header-rows: 1
   :widths: 8 44 12 36

   * - Case
     - Stimulus
     - Count
     - Rule
   * - a
     - ``line_overrun``, a rising ``lock_fail`` and four missed markers in a row, each while locked and with no reset
     - 1 each
     - Each loss of lock counts one, and ``stat_locked`` falls and returns
   * - a
     - Three missed markers in a row
     - 0
     - Only the fourth missed marker loses lock, so ``stat_locked`` stays 1
   * - b
     - ``line_overrun`` from the reset at leads 0, 1 and 2
     - 0
     - A core datapath reset is not a loss of lock
   * - b
     - ``line_reader_left`` from the reset at leads 0, 1 and 2
     - 0
     - A core datapath reset is not a loss of lock
   * - c
     - The fourth missed marker and a rising ``lock_fail`` at leads 1 and 2
     - 0
     - A loss is dropped if the search sees the reset within two wide cycles of it
   * - c
     - The fourth missed marker, a rising ``lock_fail`` and ``line_overrun`` at lead 3
     - 1
     - A loss outside the two cycles counts one
   * - c
     - ``line_overrun`` at lead 4, while the loss crosses into the core domain
     - 1
     - The reset does not reset the crossing, so the loss counts once
   * - c
     - ``line_overrun`` at leads 1 and 2 with a reset of one core cycle
     - 0
     - ``core_up`` rises only at the second wide edge after the release, so a reset that has already ended still
       drops the loss
   * - c
     - ``line_overrun`` after all the resets
     - 1
     - The drop holds nothing back once the resets are over

Every case with a reset also checks that ``stat_locked`` reads 0 from the first core cycle of the reset until the
stand-in confirms a session that began after it, and that lock returns within 200 us. ``line_overrun`` at lead 0
and ``line_reader_left`` at every lead take LOCKED to HOLD through ``core_left``, so they count nothing even without
the drop. ``line_overrun`` at leads 1 and 2 is the case that the drop is there for.

To run the testbench, you call ``sh tests/link/wide_rx.sh``. It builds the testbench with Verilator on ``rtl/`` and
runs it at core clock phases of 2.5, 0, 4.1 and 6.3 ns against the wide clock. It then builds a copy of ``rtl/`` with
``tests/cases/wide_rx_no_drop_guard.patch``, which takes ``loss_delay`` without its ``core_up`` terms, and requires
each phase of that copy to fail case b with ``b: line_overrun from the reset, the search sees RESET.core_dp 1 wide
cycle later: cnt_lock_loss pulsed 1 times, expected 0``. The script builds into ``build/wide_rx`` unless
``WIDE_RX_OUT`` names another folder, and ends with ``N passed, M failed``.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Copy
     - Each of the 4 phases
     - Failed checks
   * - ``rtl/``
     - 42 passed, 0 failed
     - None
   * - Without the drop
     - 34 passed, 8 failed
     - b: ``line_overrun`` at leads 1 and 2. c: the fourth missed marker and ``lock_fail`` at leads 1 and 2, and the
       one-cycle reset at leads 1 and 2

The script gave 10 passed, 0 failed in 15 s with 4 build jobs. The phase changed no result. Each check of the testbench
was also seen to fail on a broken copy of the unit: a loss never counted, lock lost at the third missed marker, a drop
window of three cycles, ``stat_locked`` synchronized on the wide reset without its settling, ``stat_locked`` stuck at 1,
and a search that never locks. A crossing whose core side is on the datapath reset is not caught here, since the held
request still delivers one count after the reset at these alignments. The chip testbench's ``registers`` run checks that
case.
