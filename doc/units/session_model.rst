Session handshake model
=======================

The core datapath exchanges data with three far clock domains through buffers that work in sessions. A session
starts when both sides have cleared their pointers, and it ends when either side resets or sees the other leave. The
far clock can stop at any time and the core datapath can go through a whole reset meanwhile, so each side has to
judge from synchronized flags whether the other side has seen its reset. Three Murphi models in ``model/protocol``
check these handshakes against stopped clocks and resets:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Model
     - Sessions
   * - ``interleaver_session.m``
     - ``fmx_ilv`` in both roles, with the marker search and status path of ``fmx_wide_rx`` and the lock
       confirmation of ``fmx_demux`` in receive
   * - ``video_ingress_session.m``
     - ``fmx_vid_in`` (pixel writer) and ``fmx_vid_pack`` (core reader)
   * - ``video_egress_session.m``
     - ``fmx_vid_unpack`` (core writer) and ``fmx_vid_out`` (pixel reader)

The models follow the RTL of release 3.0 by default. Constants select the rules of release 2.0 and of the handshake
fix alone instead, and the RTL changes that the models found necessary (`RTL changes`_). The video sessions of
release 3.0 keep the handshakes of release 2.0.

A fourth model, ``return_link_session.m``, checks the mailbox and event crossings of the return link, which hand
over one word or event at a time and have no sessions. It is described in `Return link model`_.

Sides and registers
-------------------

Each side of the interleaver holds the registers below, named as in ``fmx_ilv``. One rule firing is one clock edge of
one side, and all registers of that side take their next values from their values before the edge.

.. list-table::
   :header-rows: 1
   :widths: 26 26 48

   * - Model
     - RTL
     - Use
   * - ``state``
     - ``core_state``, ``wide_state``
     - WAIT, IDLE, RUN or DRAIN, with the transitions of the RTL for writer and reader
   * - ``run``, ``saw_ack``, ``arm``
     - ``core_run``, ``core_saw_ack``, ``core_arm`` and the wide ones
     - Run flag, sticky acknowledge in RUN, and the count of edges in WAIT and IDLE (0 to 7 for a writer, 0 to 2 for a
       reader in WAIT, which is all that the reader uses)
   * - ``up_first``, ``up``
     - ``u_wide_up``, ``u_core_up`` (``fmx_far_up``)
     - Two-stage view of the far reset, cleared at once by either reset (in release 2.0 a synchronizer of the far
       reset net, cleared by this side's reset only)
   * - ``answer``
     - ``core_answer``, ``wide_answer``
     - The side's answer that it has seen the far reset, cleared at once by either reset
   * - ``answer_first``, ``far_answer``
     - ``u_wide_sync``, ``u_core_sync``
     - Two-stage view of the far answer, cleared by this side's reset
   * - ``run_first``, ``far_run``
     - The same synchronizers
     - Two-stage view of the far run flag
   * - ``count``, ``pointer``
     - ``fmx_ilv_addr`` block and index, ``pointer``
     - Own count of blocks, and its published copy one edge later
   * - ``pointer_first``, ``pointer_second``, ``decoded``, ``far_count``
     - ``fmx_ilv_track``
     - Synchronized, decoded and tracked far count, held at 0 outside RUN
   * - ``pipe``
     - ``core_valid_pipe``, ``dec_in_valid``
     - Core reader's read words still on their way to the decoder, 4 edges

In receive the model adds the marker search, the lock confirmation and the status path:

.. list-table::
   :header-rows: 1
   :widths: 26 26 48

   * - Model
     - RTL
     - Use
   * - ``line.search``
     - ``fmx_wide_rx`` ``state``
     - SEARCH (with CHECK and ARMED), HOLD or LOCKED
   * - ``line.up_first``, ``line.up``
     - ``u_core_up`` in ``fmx_wide_rx``
     - The search's own view of the core datapath reset, cleared at once by either reset (in release 2.0 part of
       ``u_core_sync``)
   * - ``line.confirm_first``, ``line.confirm_sync``, ``line.confirm_armed``
     - ``confirm_synced``, ``confirm_armed``
     - Lock confirmation in the wide domain
   * - ``line.overrun``, ``line.left``
     - ``wide_rx_overrun``, ``wide_rx_reader_left``
     - Registered overrun, and the registered exit of the writer from RUN because of the reader
   * - ``line.locked``
     - ``locked_wide``
     - Lock status in the wide domain
   * - ``core.restart``, ``core.confirm``
     - ``rx_restart``, ``lock_confirm``
     - Restart pulse and the demultiplexer's confirmation, which rises on a read that completes a good superframe
   * - ``core.status_first``, ``core.status``
     - ``u_status_sync``
     - Status synchronizer, reset with the core datapath
   * - ``core.since_release``, ``core.status_valid``
     - ``status_settle``, ``unlock_seen``
     - Core edges since the reset ended (0 to 2), and the flag that qualifies ``STATUS.locked`` (release 3.0)

The video models hold the handshake registers of their four units: the pixel side's view of ``core_up``
(``u_core_up_sync``), its report (``core_down_q``, ``core_down_seen``), its pointers and its synchronized view of the
far pointer. The core side holds ``u_pix_rst_sync``, ``u_down_seen_sync`` and ``down_seen_q``, the sticky ``core_up``,
its pointer and its synchronized view of the far pointer with the extra delay stages of the RTL (two on the ingress
write pointer, one on each read pointer). Egress adds the written-total handshake (``written_req``, ``written_ack``,
``written_items`` and ``items_seen``). Ingress adds the tokenizer's two valid stages (``next_valid``, ``cur_valid``).
A read in either video model travels three stages (``read_pipe``) before it reaches the word or item slots, and a
side that goes down drops it on the way.

Clocks, resets and stops
------------------------

The core clock never stops, and at 8.474 ns it is faster than every far clock (10 ns and 13.468 ns). The models
therefore let the far side take at most one edge between two core edges, and any number of core edges between two
far edges. A stopped clock is a far side that takes no edge for any time. An edge that changes nothing is not
counted, so a side that waits does not hold the other back.

Both domains start in reset, as they do while ``CTRL.run`` is 0. A reset of either side can be asserted between any
two edges and clears that side's registers at once. The core datapath reset ends at any later time, whether the far
clock runs or not. A far reset comes from a register write, which takes hundreds of core cycles. The models hold it
for at least five core edges, the longest chain of core registers that a far signal passes, and release it on a far
edge. Each run allows two resets in all (``RESETS``). After that, or earlier while no reset is held, a rule named
``no more resets`` ends the resets. From then on the marker search loses no markers and the receive line never
overruns, as at the nominal clocks.

Blocks, entries and observers
-----------------------------

The interleaver has two blocks, and the video buffers two entries. One block or entry already shows every fault below,
but with two the passing runs also cover a writer that runs a block ahead of its reader, as the receive writer does in
steady state. Counts run modulo 4, so a count shows whether the writer is one or two blocks ahead. A block access is
one edge. The receive writer chooses on each edge in RUN whether it completes a block, and a block that would pass the
reader is an overrun. The reader reads a block on an edge when its tracked far count differs from its own count.

The observers add nothing to the design. They are:

* A "written in the current session" bit for each block or entry. A write sets it and a read clears it. The reader's
  reset, a clear of a reader that has read since its last reset or clear, and the writer's start of a session clear
  all of them.
* One relation bit, "the reader takes part in the writer's session". The writer's start sets it when the reader is
  cleared and unused, and a reset or clear of a used reader clears it. A video reader that clears while the writer's
  session has written nothing also takes part, because an entry is one word. No observer counts sessions.
* In receive, a bit for each register of the status path, from the confirmation to ``STATUS.locked``, which tells
  whether its value comes from a session that began after the last core datapath reset. That reset clears every one
  of them, because the values in flight at that moment belong to the session before it.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Property
     - Check
   * - Data
     - A reader reads only in a session that it took part in from the start, and only blocks or entries that its
       session has written since the reader's last reset or clear. A writer never overwrites a block or entry that
       its reader has not read. In the video models a read counts when it reaches the slots.
   * - Status
     - ``STATUS.locked`` shows only a lock of a session that began after the last core datapath reset (receive).
   * - Restart
     - From every state, both sides can reach a joint session in RUN (or both up in video) once the resets have
       ended. In receive, ``STATUS.locked`` can also be reached again. Both are rumur liveness properties, and
       rumur's deadlock check is on as well.

Rules and constants
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Constant
     - Default
     - Meaning
   * - ``RULES``
     - ``RELEASE_3_0``
     - ``RELEASE_2_0``, ``HANDSHAKE_FIX`` (rules a and b alone) or ``RELEASE_3_0`` (the RTL as written)
   * - ``ROLE``
     - ``RECEIVE``
     - ``RECEIVE`` (wide writer on ``fiber_clk``) or ``TRANSMIT`` (wide reader on ``line_ref_clk``)
   * - ``LOCKED_FROM_NEXT_STATE``
     - true
     - ``locked_wide`` registered from the search's next state, as release 3.0 has it (`RTL changes`_)
   * - ``BLOCKS``, ``RESETS``
     - 2, 2
     - Blocks in the buffer, resets in a run
   * - ``ARM_LAST``, ``PIPE_CYCLES``, ``HOLD_EDGES``
     - 7, 4, 5
     - Writer's waiting count, core read pipeline, core edges of a far reset
   * - ``ENTRIES``, ``READ_STAGES`` (video)
     - 2, 3
     - Entries in the buffer, stages of a read
   * - ``REPORT_CLEARED`` (video)
     - true
     - The pixel side's report cleared by the core datapath reset, as release 3.0 has it. False gives the release
       2.0 handshake

With the handshake fix alone each side's view of the far reset is cleared at once by the far reset as well as by
its own reset, and a reader leaves WAIT only when that view is 1 and the far run flag is 0. The search and the
status path are those of release 2.0.

Release 3.0 holds these rules, as the RTL has them:

* Each side registers an answer, which is its view of the far reset and, for a reader, also IDLE with an index of
  0. Either reset clears both answers at once. A side leaves WAIT when its view of the far reset is 1, the far
  answer is 1 and the far run flag is 0. A reader may also leave WAIT when its view of the far reset is 0, from its
  third edge in WAIT on. A writer also waits its eight edges, and the core reader waits for its read pipeline to
  empty.
* The writer leaves RUN when it sees the reader's reset or, after the acknowledge, the reader's run flag at 0. The
  receive writer then registers ``wide_rx_reader_left`` and raises no overrun in that cycle.
* The search has its own view of the core datapath reset (``fmx_far_up``). While that view is 0 or
  ``wide_rx_reader_left`` is 1, LOCKED goes to HOLD ahead of an overrun or a lost marker, HOLD takes no
  confirmation and the confirmation is disarmed. An overrun or lost marker in HOLD still goes to SEARCH.
* ``locked_wide`` is registered from the search's next state, and the core shows ``STATUS.locked`` only once its
  synchronizer has given 0 from the third core edge after the reset ends.

The published pointer is the index within a block, and the far tracker counts blocks from its wraps. The model's
count holds whole blocks, so the reader's answer takes a count of 0 for an index of 0.

What the models leave out
-------------------------

* Words within a block, the address sequence, the Gray code, and the tracker's counting of wraps. The tracker sees the
  far count modulo 4, and the transmit writer's wait for ``core_saw_ack`` covers every block. A block that is
  partly written is not modelled, which is why a reader takes part in a session only from its start.
* ``core_saw_read``, the transmit writer's wait at index 338 for a read of the session. It works on words within
  the first block, which the model does not hold, so the model neither needs it nor checks it.
* The DRAIN of up to 85 cycles (one edge in the model), the decoder, ``lock_fail``, single missed markers and the
  timing of CHECK and ARMED. SEARCH ends on any marker edge.
* ``CNT_LOCK_LOSS``, ``STATUS.lock_lost`` and ``loss_delay``. The model does not check that the search's exit to
  HOLD when the core side leaves is not counted as a loss.
* Audio, USB, and the event crossings outside the return link.
* The video segment records, overflow and underflow counts, the planner and the fill loop.
* Metastability beyond taking either the old or the new value of a signal that changes at a sampling edge.

Running the models
------------------

You run all models with ``make model``, which calls ``model/protocol/run_models.sh``. The script builds each run as a
copy of a model with some constants changed, generates the verifier with rumur, compiles it with ``-O2 -mcx16`` and
runs it with a limit of five minutes. Files go to ``build/model``, or to the folder that ``MODEL_BUILD`` names, one
log for each run. The receive runs of release 3.0 that must pass use four threads. The other runs use one thread,
so that the search is breadth first and stops on a shortest trace, the same one every time. ``make model`` is not
part of CI.

To see the trace of a run, read the error trace at the end of its log. To check a single variant by hand, copy the
model, change its constants and pass it to rumur as the script does.

Results
-------

The figures come from one ``make model`` on 2026-12-23 with the release 3.0 RTL of the commit that adds this
document. The receive run of release 3.0 uses four threads, every other run one.

.. list-table::
   :header-rows: 1
   :widths: 38 16 30 16

   * - Run
     - Expected
     - Result
     - States, time
   * - ``interleaver_receive_2_0``
     - Data error
     - Reads in a session it did not join at its start, as expected
     - 27,801, under 1 s
   * - ``interleaver_receive_handshake_fix``
     - Status error
     - Status of a session before the reset, as expected
     - 146,736, 2 s
   * - ``interleaver_receive_3_0``
     - No error
     - No error
     - 981,702, 83 s
   * - ``interleaver_transmit_3_0``
     - No error
     - No error
     - 65,026, 5 s
   * - ``interleaver_receive_3_0_locked_from_state``
     - Status error
     - Status of a session before the reset, as expected
     - 146,530, 1 s
   * - ``interleaver_transmit_2_0``
     - Deadlock
     - As expected
     - 82,958, 1 s
   * - ``video_ingress``
     - No error
     - No error
     - 16,722, under 1 s
   * - ``video_egress``
     - No error
     - No error
     - 77,100, 1 s
   * - ``video_ingress_2_0``
     - Data error
     - Takes an entry that its session has not written, as expected
     - 5,961, 1 s
   * - ``video_egress_2_0``
     - Data error
     - Overwrites an entry that was not read, as expected
     - 26,221, under 1 s

With the USB models these runs give 17 passed, 0 failed, and the return link runs follow in `Return link model`_. The run ``interleaver_receive_3_0_locked_from_state``
keeps ``locked_wide`` on the search's state and shows why the RTL takes the next state. The number of states at
which a four-thread run stops on an error depends on the scheduling of its threads. Most of the time of
``interleaver_receive_3_0`` goes into the two liveness properties.

Each property was seen to fail on a broken copy of a model: the restart property on a reader that never leaves IDLE
(deadlock) and on a goal that cannot be reached, the lock property on a demultiplexer that never confirms, and the
video restart on a core side that never comes up. The 3.0 rules were checked the same way. Without the far answer
the transmit run deadlocks, and with a reader that leaves WAIT on a far view of 0 without its two edges in WAIT the
receive run reads a block of a session that it did not join. The video runs with two resets in one stop are
reachable: with ``REPORT_CLEARED`` set, a copy that counts the core datapath resets between two pixel edges stops on
two of them while the pixel side sees the core up.

Counterexamples
---------------

Each trace below is the shortest that the model finds. The bench checks built from these traces stop and start the
clock at the edges named.

Receive, release 2.0 (data)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is order 1 of ``restart_rx_fiber``.

#. The writer starts a session at a marker and writes block 0. The reader waits in IDLE.
#. ``fiber_clk`` stops.
#. ``RESET.core_dp`` is written and released.
#. On the first core edge after the release the reader leaves WAIT, because its synchronizer of the writer's run flag
   still holds its reset value 0.
#. Two edges later it sees the stopped writer's run flag at 1 and enters RUN, and its tracker takes the writer's
   frozen count.
#. The reader reads block 0, which was written before its reset, in a session that began before it.

Receive, handshake fix alone (status)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. The reader reads a good superframe, the demultiplexer confirms, the search enters LOCKED and ``locked_wide`` is 1.
#. ``fiber_clk`` stops.
#. ``RESET.core_dp`` is written and released.
#. Two core edges after the release the status synchronizer passes the frozen ``locked_wide``, and
   ``STATUS.locked`` reads 1 for a lock of the session before the reset.

Receive, release 3.0 with ``locked_wide`` from the state (status)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. The reader reads a good superframe and the demultiplexer confirms. On the wide edge that takes the confirmation
   the search enters LOCKED, and ``locked_wide`` still holds 0 because it follows the search one edge later.
#. ``RESET.core_dp`` is written and released with no edge of ``fiber_clk`` in between (the clock stops for that
   time).
#. On the first core edge after the release the status synchronizer takes the frozen ``locked_wide`` at 0.
#. ``fiber_clk`` gives an edge. The search sees its view of the core reset at 0 and goes back to HOLD, but
   ``locked_wide`` takes the LOCKED of the step before and goes to 1.
#. On the third core edge after the release ``unlock_seen`` is set from the real 0 of step 3 and the synchronizer
   passes the 1 of step 4. ``STATUS.locked`` reads 1 for a lock of the session before the reset until the 0 of the
   next wide edge arrives, which takes about two core cycles at the nominal clock and has no limit if ``fiber_clk``
   stops again after step 4.

The release 3.0 transmit run finds no error. The deadlock of the handshake fix, in which the reader sees the
writer's reset net and its run flag rise on the same edge, cannot happen, because the writer leaves WAIT only on the
answer of a reader that is in IDLE.

Transmit, release 2.0 (deadlock)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. The wide domain leaves reset on an edge of ``line_ref_clk``, which then stops, and the writer starts session 1.
#. ``line_ref_clk`` gives one edge. The reader leaves WAIT on the reset value of its run flag synchronizer, whose
   first stage takes session 1's run flag.
#. ``RESET.core_dp`` is written and released, and the writer waits in WAIT and IDLE.
#. ``line_ref_clk`` gives two edges. The reader enters RUN on session 1's old run flag. The writer, which still sees
   the reader's run flag low, starts session 2.
#. The reader sees the run flag low from the reset, drains and enters WAIT, while its synchronizer now holds
   session 2's run flag.
#. ``RESET.core_dp`` is written and released again while ``line_ref_clk`` is stopped. The writer sees the reader's
   run flag low and starts session 3.
#. ``line_ref_clk`` returns. The reader sees the run flag high and stays in WAIT, and the writer waits for its
   acknowledge before it completes block 0.

Video ingress, release 2.0 (data)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. The pixel side sees ``core_up`` rise. For the next two pixel clocks ``core_down_seen`` is still 1, and
   ``pix_clk`` stops within them.
#. ``RESET.core_dp`` is written and released. On the first core edge after the release the core samples the frozen
   ``core_down_seen`` at 1, and it comes up five edges later.
#. ``pix_clk`` returns within those five core cycles. The pixel side sees ``core_up`` low in the first stage of its
   synchronizer, but the second stage still shows it up, so the tokenizer writes one entry.
#. On the next pixel edge the pixel side clears its write pointer. The pointer that it publishes on that edge is the
   one from before the clear.
#. The core comes up on the old report and fetches entry 0, the token from step 3. Its fetch pointer is now 1 while
   the pixel side's is 0, and it fetches entry 1, which was never written, into the word slots.

``pix_clk`` that returns after the core has come up gives no error, because the pixel side then never sees the reset
and both pointers start from 0.

Video egress, release 2.0 (data)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. The core side writes entry 0 and hands over the written total. The pixel side sees ``core_up`` rise and takes the
   total, with ``core_down_seen`` still 1, and ``vcxo_clk`` stops.
#. ``RESET.core_dp`` is written and released, and the core samples the frozen ``core_down_seen`` at 1.
#. ``vcxo_clk`` returns within five core cycles. The pixel side reads entry 0 of the old session and publishes a read
   pointer of 1. Two edges later it sees the core down and clears its pointer.
#. The core comes up on the old report, writes entries 0 and 1 and, with the old read pointer still in its
   synchronizer, writes entry 2 over entry 0 before the pixel side has read it.

RTL changes
-----------

Release 3.0 carries both changes, which the model found. Its runs pass, and the runs without them stop on the
counterexamples above.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Constant
     - Change
   * - ``LOCKED_FROM_NEXT_STATE``
     - In ``fmx_wide_rx`` the flop ``locked_wide`` takes ``state_next == FIND_LOCKED`` instead of
       ``state == FIND_LOCKED``. Reset (``rst_n``) and reset value 0 stay. ``locked_wide`` then never reads 0 while the
       search is LOCKED, and it falls on the edge on which the search leaves LOCKED for the core reset.
   * - ``REPORT_CLEARED`` (video)
     - In ``fmx_vid_in`` and ``fmx_vid_out`` the flops ``core_down_q`` and ``core_down_seen`` are cleared
       asynchronously to 0 by ``rst_n & rst_core_n``, where ``rst_core_n`` is a new input that ``fmx_core`` connects
       to ``rst_dp_n``, the reset of ``fmx_vid_pack`` and ``fmx_vid_unpack``. The report then falls at once, even
       while the pixel clock is stopped, and stays 0 until the core datapath reset ends, so the core comes up only
       on a report made after the pixel side saw its latest reset. Every other flop of the two units stays on
       ``rst_n``. Clearing the pixel side's view of ``core_up`` instead is not enough: the core comes up on the old
       report and writes before the stopped pixel side has cleared.

The release of ``rst_dp_n`` is not synchronous to the pixel clock, so the two report flops may take either 0 or
``!core_alive`` on the pixel edge at the release. Both are values that the flops can take anyway, and the model
allows either.

Decisions
---------

These decisions were made for the model, and the specification should state them:

* The core clock is the fastest, so a far clock takes at most one edge between two core edges. A far clock may stop
  for any time, and it may stop again after any edge.
* A far reset is held for at least five core edges and released on a far edge. The core datapath reset may end at
  any time.
* Two blocks and two entries, although one already shows every fault (``BLOCKS`` and ``ENTRIES`` at 1 give the same
  errors). A block access is one edge, and blocks are counted modulo 4. A reader therefore takes part in an
  interleaver session only if it is cleared and unused when the writer starts it, because a reader that clears later
  could read words written before its clear. A video reader may also join when it clears before the writer's first
  write.
* A clear of a reader that is unused since its last reset or clear changes nothing. A reader's clear counts on entry
  to IDLE, since it can leave IDLE only on an edge that clears its count.
* A writer's reset does not end the reader's part in the session. The reader may still read what its session wrote,
  and the writer's next start decides whether the reader takes part in the new session.
* A video reader that has taken a written total other than 0 counts as used, since the total is state of the
  writer's session.
* A view of the far reset is cleared by either side's reset, so after a reset it reads 0 until the far run flag's
  synchronizer has taken two real samples. A reader leaves WAIT on a view of 0 only from its third edge in WAIT.
* A reader answers only in IDLE with an index of 0. The model's count holds whole blocks and the far tracker counts
  the blocks itself, so the model takes a count of 0 for that index. A reader answers on the edge after the one that
  clears its count, together with the first cleared pointer.
* ``core_saw_read`` is left out with the words within a block. The model has no partly written block that it
  could guard.
* The search in HOLD still goes to SEARCH on an overrun or a lost marker while the core side has left, as the RTL
  has it. Only LOCKED gives the exit to HOLD precedence.
* In the video models with ``REPORT_CLEARED`` the report is 0 from the start of the core datapath reset to its end,
  also on pixel edges within it.
* The status flag of rule d is set on a core edge at which the synchronizer's output is 0 two or more edges after the
  reset ended. A later start of the count does not help, because the frozen 0 stays for as long as the clock is
  stopped.
* The demultiplexer's confirmation falls one edge after the restart pulse, one edge earlier than in the RTL.

Return link model
-----------------

The return link passes single words and events between the core datapath and the return domain. ``fmx_mailbox``
holds a word from its request until the acknowledge returns, and ``fmx_event_cross`` turns an event into a request
level that the far side answers. The return clock is ``ret_clk`` in transmit and ``line_ref_clk`` in receive, and it
can stop at any time. ``return_link_session.m`` checks both crossings as the two return units use them:

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - ``ROLE``
     - Unit
     - Source
     - Destination
   * - ``TRANSMIT``
     - ``fmx_ret_rx``, mailbox and ``u_fail_cross``
     - Return side, one good frame or one dropped-frame event at most every 28 return clocks
     - Core, always ready, and the counter of ``CNT_RET_CRC``
   * - ``RECEIVE``
     - ``fmx_ret_tx``, mailbox
     - Core, which offers on every cycle because ``src_valid`` is the role bit
     - Return framer, ready whenever ``box_new`` is low

Registers and observers
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 30 34

   * - Model
     - RTL
     - Use
   * - ``source.request``, ``source.held``
     - ``request``, ``held``
     - Request, and the held word as a message number or its reset value
   * - ``source.up_first``, ``source.up``
     - ``u_src_sync``, ``dst_up``
     - Source's view of the destination's reset net
   * - ``source.ack_first``, ``source.ack``
     - ``u_src_sync``, ``acknowledge_synced``
     - Source's view of the acknowledge
   * - ``destination.up_first``, ``destination.up``
     - ``u_dst_sync``, ``src_up``
     - Destination's view of the source's reset net
   * - ``destination.request_first``, ``destination.request``
     - ``u_dst_sync``, ``request_synced``
     - Destination's view of the request
   * - ``destination.acknowledge``, ``.valid``, ``.data``
     - ``acknowledge``, ``dst_valid``, ``dst_data``
     - The take of a word, once a request
   * - ``event_source``, ``event_destination``
     - ``u_fail_cross``
     - Request, acknowledge, their synchronizers and ``dst_pulse``
   * - ``since_frame``
     - ``timer`` of ``fmx_ret_rx``
     - Return edges since the last frame, up to 27

Clocks and resets are those of `Clocks, resets and stops`_. The return clock takes at most one edge between two core
edges, and a stopped clock is a side that takes no edge for any time. The core datapath reset asserts at any time
and ends at any later time. A return reset lasts at least five core edges and ends on a return edge. Each run allows
two resets (``RESETS``). A word reaches its consumer on the destination's edge after the take, because ``dst_valid``
is registered. The counter of ``CNT_RET_CRC`` and the core side of ``u_fail_cross`` are on ``rst_n`` alone, so the
counter counts every ``dst_pulse`` that it sees, before and after a core datapath reset.

Messages carry a number modulo 3 (``MESSAGES``), and the reset value of ``held`` is a number of its own that no
source offers. The observers hold, for each number, whether it has been delivered once or twice and whether a
second delivery is allowed, and for the latest event whether it has been counted. No observer counts sessions or
resets.

Properties
~~~~~~~~~~

The specification says that the mailbox and event handshakes go on where they stopped, and that a message that
crossed in the last three cycles before the clock stopped can be delivered a second time after a core datapath
reset. The model takes a message as crossed when the destination takes it, and as delivered when the consumer takes
``dst_valid`` one edge later.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Property
     - Check
   * - Repeat
     - No message is delivered a third time. A second delivery is allowed once, for the message delivered last, after
       a reset of the destination. That is the core datapath reset in transmit and the return reset in receive.
   * - Offered word
     - The return framer takes only words that the core offered. In transmit a word without bit 23, such as the
       reset value of ``held``, is no delivery, because ``fmx_ret_rx`` passes a word on only with that bit set.
   * - Loss
     - A message that the source has taken is delivered, unless the source resets before the destination takes it
       or the destination resets while the word is on its way to the consumer. In receive the first case is the core
       datapath reset, which discards what the core had not yet sent. In transmit it is the return reset, which
       loses the frames in flight. The second case is a message that the return side had already taken.
   * - Events
     - No event is counted twice. An event may be lost only when it meets a handshake in progress, which the rule
       of eight cycles between events excludes in use, or when either side resets while it is in flight, because a
       reset of either side empties the crossing.
   * - Progress
     - From every state, a message taken after the resets can still be delivered and, in transmit, an event taken
       after the resets can still be counted. Both are liveness properties.

The model has no time, so it checks the qualitative rule and not the window of three cycles. The window is measured
by ``tests/link/ret_cross.sh`` (:doc:`link`).

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Constant
     - Default
     - Meaning
   * - ``ROLE``
     - ``TRANSMIT``
     - ``TRANSMIT`` (``fmx_ret_rx``) or ``RECEIVE`` (``fmx_ret_tx``)
   * - ``RESETS``, ``HOLD_EDGES``
     - 2, 5
     - Resets in a run, core edges of a return reset
   * - ``FRAME_EDGES``
     - 28
     - Return edges from one transmit frame to the next at the least
   * - ``MESSAGES``
     - 3
     - Message numbers
   * - ``EVENTS``
     - true
     - The event crossing in transmit
   * - ``SAFETY``
     - true
     - False leaves only the progress properties, so that a run can check them past a safety error
   * - ``ONCE_GUARD``, ``EVENT_GUARD``
     - true, true
     - The destination takes a word only while ``acknowledge`` is 0, and pulses only on a new request. False removes
       the guard

Results
~~~~~~~

``run_models.sh`` runs the model ten times. The progress runs use four threads and the others one. The figures come
from one run of the script on 2026-12-24, which ended with 25 passed, 2 failed in about 4 minutes.

.. list-table::
   :header-rows: 1
   :widths: 34 16 32 18

   * - Run
     - Expected
     - Result
     - States, time
   * - ``return_link_transmit``
     - No error
     - A message is delivered a third time
     - 11,631, under 1 s
   * - ``return_link_transmit_messages`` (no events)
     - No error
     - A message is delivered a third time
     - 6,721, under 1 s
   * - ``return_link_receive``
     - No error
     - No error
     - 6,423, under 1 s
   * - ``return_link_transmit_one_reset`` (no events, one reset)
     - No error
     - No error
     - 53,801, 2 s
   * - ``return_link_transmit_progress``
     - No error
     - No error
     - 1,012,846, 50 s
   * - ``return_link_receive_progress``
     - No error
     - No error
     - 6,423, under 1 s
   * - ``return_link_no_resets``
     - No error
     - No error
     - 7,595, under 1 s
   * - ``return_link_no_once_guard`` (no resets)
     - Repeat error
     - Delivered again without a reset, as expected
     - 568, under 1 s
   * - ``return_link_no_event_guard`` (no resets)
     - Event error
     - Counted twice, as expected
     - 145, under 1 s
   * - ``return_link_any_offer`` (no events, one reset, a frame on any edge)
     - Repeat error
     - Delivered again without a reset, as expected
     - 924, under 1 s

So the specification's rule holds for the transmit messages with one reset in a stop, for the events and in
receive, and the handshakes go on in both roles. It does not hold for a second core datapath reset in the same stop,
so ``make model`` fails on the first two runs. A copy of the model without the core datapath reset, and with two
return resets, passes every property in both roles.

Each property was seen to fail on a copy of the model. The loss check fails on a source that drops its request
while it sees the destination in reset, and the event loss check on an event crossing whose core side never samples
the request while its source drops it after one edge. Both progress properties fail on a source that never clears
its request. The repeat and event checks fail on the guard runs above, and the event and offered-word checks failed
on release 3.0, whose event crossing was reset by the core datapath reset and whose destination kept its view of the
source through a source reset.

Findings
~~~~~~~~

Each trace is the shortest that the model finds. ``tests/link/ret_cross.sh`` shows it in the RTL.

Transmit, a message delivered three times:

#. The return side offers message 0, and ``ret_clk`` stops before it sees the acknowledge.
#. The core takes message 0 and delivers it.
#. ``RESET.core_dp`` is written and released, and the core takes message 0 again on the request that is still high.
#. A second core datapath reset in the same stop gives a third delivery. Every further reset in the stop gives one
   more.

The cause is that the stopped return side keeps its request from before the core datapath reset, and the core side
sees it as new after each reset. The specification allows a second delivery only, so this is open. In transmit, the
message run with two resets and the third-delivery check off also takes the message after the last one twice, when a
frame is due as ``ret_clk`` returns. ``return_link_any_offer`` shows this with one reset for a source that may offer
on any edge, which ``fmx_ret_rx`` does not do.

The model follows the RTL in two places that decide the other properties. The core side of ``u_fail_cross`` is on
the counters' reset, so a core datapath reset does not clear its acknowledge and a request that is still high is
not counted again. A reset of a mailbox's source also clears the destination's view of the request and of the
source's reset net at once, so the return framer never takes the cleared word, even while ``line_ref_clk`` is
stopped.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

* Time. The model cannot check the three-cycle window, the exact frame period, or the eight cycles between events.
* The bits of a word. A take on the edge on which the source loads a new word takes the old or the new word whole.
  The RTL captures ``held`` without a synchronizer and relies on it being stable from the request to the
  acknowledge, which a reset of the source breaks.
* The framer's use of a word, the receiver's alignment and CRC checks, ``oe_ret``, and the USB protocol's own
  handling of a repeated or lost message.
* More than two resets in a run, and metastability beyond taking the old or the new value.

Decisions
~~~~~~~~~

* A message crosses when the destination takes it and is delivered when the consumer takes ``dst_valid``.
* The second delivery is allowed for the message that crossed last and after a reset of the destination. In receive
  that is the return reset, which the specification does not name.
* The specification's sentence names messages only, so an event counted twice is an error.
* A transmit frame comes at least 28 return edges after the one before, and may come at any later edge. The first
  frame after a reset may come at once, although the receiver needs two frames to align.
* In receive the core offers on every edge, and the framer may be ready on any edge.
