Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and
the plan. Each finding below was shown with a failing case. The table gives the fix that the design carries and the
test or run that must show it. A second set of cases (rows 12 to 16) came from a later reading of the plan and the
requirements, in which nothing was run. Rows 17 to 20 come from a review of three changes made to the plan during
implementation: video tokens formed on the pixel side, interleaver reads that follow the writer within a block, and
the egress fill counted in pixel clocks with its setpoint at 512. That review worked cases by hand and in simulation
and found the interleaver rules sound at every reset order and at 118 and 100 MHz with 100 ppm at each end. Rows 21
to 25 come from the review of release 1.1, the lock-loss counter made as an ECO on the release 1.0 layout. Rows 26
to 30 come from the review of the release 2.0 plan: the counter in the RTL, the restart fix, the metal-programmable
revision and spare cells at both levels. Rows 31 to 34 come from the review of the release 2.1 plan: the
``lock_lost`` flag and revision 0x04 as a metal-only change on the released 2.0 layout, made with its spare cells.
Rows 35 to 38 come from the review of the release 3.0 plan: the 2.1 flag in the RTL, the receive restart fix, the
forwarded outputs' launch flops in the port bands, a Metal1 revision swap and the spare ties' fanout. That review
found the area budget sound and could not show that the moved launch flops break a scan chain.

At commit 3c91524 the test or run named in every row passes: the testbench runs and unit tests in CI, the scan shift
check, the floorplan check, the trial ring, and the chip's run of record (``runs/run_of_record.rst``), whose output
setup and hold items (row 9) and capture mode (row 16) pass, with the clock report of its parasitics (row 11, 2.59 ns
at most in the test modes).

Rows 21 to 25 pass in the release 1.1 run of record at commit 58341e9 (``runs/release_1_1.rst``). Rows 26 to 30 pass
in the release 2.0 run of record at commit 37a0978 (``runs/release_2_0.rst``): *A* of the placed chip, the spare
check's reach on the placed and final layouts of both levels and its failure without ``band_0``, and, for row 29, the
run of ``make release-views RELEASE=1.1`` in ``runs/release_rebuild.rst``. The cluster mix of row 28 is in the
release record, and release 2.1 wrote its metal-only mapping step (``flow/eco_assign.py``). Rows 31 to 34 pass in
the release 2.1 run of record at commit 3233436 (``runs/eco_lock_lost.rst``): the assignment table, equivalence and
gate-level simulation of the 2.1 netlist, sign-off's ``goals`` and ``frozen``, the base check and its stop on a
changed view, and the mask list.

Rows 35 to 38 pass in the release 3.0 run of record at commit 5535a89 (``runs/release_3_0.rst``): the model's runs
in ``make model``, ``restart_rx_fiber`` in all four orders in sign-off's extra bench, with its reads of ``STATUS``
during the stop, and for row 38 the chip bench's twelve runs in 38.1 s and CI in 16 minutes.

Rows 39 to 41 come from a model and a unit testbench of the return link's crossings, both added after the release
3.0 run of record, since the session model had left the return link out. Rows 39 and 41 are fixed in the RTL. Row 40
stays open, and ``make model`` and ``make ret-cross`` still fail on it, each with its row in ``signoff/pending``.

Row 42 comes from the area trial after the release 3.3 run of record, which read synthesis's list of the registers
that it would drop.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - USB line-state replay cannot meet the full-speed turnaround. An IN token needs at least 5.5 us through the
       interleaver and the decoder, and the host waits about 1.5 us, so every transaction times out.
     - High
     - Transaction forwarding: each end recovers packets and answers handshakes locally. Control and interrupt
       transfers are carried, bulk and isochronous are not (:doc:`units/usb_gpio`).
     - Chip testbench runs ``usb_host`` (slowest answer 2.8 bit times) and ``usb_device``
   * - 2
     - Pixel and run words cannot be told apart by value, because every 24-bit value is a legal pixel.
     - High
     - The header counts pixel and run words in the order pixels, runs, pixels.
     - Chip testbench runs ``workload`` and ``transmit`` (lines of full white, all 256 run-word patterns in the
       low byte and the marker's colour)
   * - 3
     - Uncapped blanking runs. A 2,156-entry vertical blanking run is known only at its end and exceeds the egress
       buffer, and expanding a long run at one entry a cycle would stall the decoder.
     - High
     - Runs of at most 64 entries. The egress buffer stores items and the pixel side expands runs.
     - Chip testbench run ``workload`` (1080p30 and 720p60 lines with vertical blanking, no egress underflow)
   * - 4
     - False lock on payload equal to the marker. A flat field in the marker's colour matches at 680-word spacing.
     - Medium
     - Payload scrambled per superframe. Lock only after the next superframe decodes with valid headers, lost after
       four missed markers or four uncorrectable codewords.
     - Chip testbench run ``lock`` (search over a flat field of the marker's colour)
   * - 5
     - Bidirectional pads drive in reset until software writes the role.
     - High
     - Every output enable is the role's direction and a register bit that resets to 0.
     - Four-state check after reset (``tests/top/xcheck_tb.sv``, 113 checks) and the chip testbench run ``pads``
   * - 6
     - A reset of the wide domain alone misframes the interleaver for good.
     - High
     - The multiplexer tags superframes. After a reset the transmit writer discards words until the next tag and the
       line sends idle words. Receive restarts at a marker and a block-start flag.
     - Chip testbench runs ``resets_tx`` and ``resets_rx``, and the link loopback test (``tests/link``)
   * - 7
     - Scan shift toggles pad directions, and register reset bits clear synchronizer flops in shift.
     - Medium
     - In ``test_mode`` every bidirectional pad is an input except the scan outputs, and register reset requests are
       blocked.
     - Scan shift check through all 16 chains (``tests/scan``), which also watches every pad enable
   * - 8
     - The pad ring does not fit 2,560 um, because the supply pads need fillers.
     - High
     - The die side includes the fillers of the busiest side, confirmed by DRC of a trial ring.
     - Trial pad ring DRC at a 2,560 um side: no fault at any abutment, with a pad order that avoids the clashing
       supply pairs, so no filler is needed (``runs/ring_trial.rst``)
   * - 9
     - Forwarded-clock outputs miss hold at the fast corner by about 0.85 ns.
     - Medium
     - About 1 ns (fast corner) of delay after each output register.
     - Sign-off output hold and setup of the fiber, return and pixel outputs
   * - 10
     - The interleaver SRAM turned to face west cannot be powered.
     - Medium
     - Every macro unrotated, pins facing north or south.
     - Floorplan check in CI
   * - 11
     - Insertion in ``shift`` exceeds 3.5 ns when ``clk_scan`` is balanced as a core sink.
     - Medium
     - A separate trunk from ``core_clk`` to the domain multiplexers.
     - Clock report per domain and mode
   * - 12
     - USB packets acknowledged locally are lost for good when a return frame fails its CRC or a codeword is
       uncorrectable, and the data toggle then goes out of step.
     - High
     - USB messages carry a sequence bit and a session number, are repeated after 2 ms and answered once from a
       kept result, and no packet is taken from a bus without a free buffer (:doc:`units/usb_gpio`).
     - USB unit test (``tests/usb``, runs ``targeted8``, ``loss64``, ``directed64``) and the link protocol models
       (``make model``)
   * - 13
     - The pixel-clock loop measured buffer items, which are not a fixed time, so it saw a false error of about 500
       during vertical blanking.
     - High
     - The fill level is counted in buffered pixel clocks, each run item at its remaining length.
     - Video unit test (fill 479 in active lines, 471 in blanking) and chip run ``workload`` (``FILL`` 455 to 557)
   * - 14
     - USB bus reset and device attachment are line states, not packets, so they do not cross the link.
     - High
     - Attach, detach, bus reset, suspend and resume cross as state messages, and each end reproduces them on its
       bus (:doc:`units/usb_gpio`).
     - USB unit test (attach, bus reset, suspend, resume, remote wakeup and detach) and chip run ``usb_host``
   * - 15
     - A transmit bit clock made of whole core cycles gives one bit in six 7.06 ns short, beyond the 3.5 ns source
       jitter of full speed.
     - Medium
     - Bit edges on both core clock edges (:doc:`units/usb_gpio`).
     - USB unit test: worst edge spacing error 2.82 ns against the limit of 3.5 ns
   * - 16
     - Scan capture between clock domains is never timed for hold, since no mode clocks all domains from
       ``clk_scan`` with ``scan_en`` at 0.
     - Medium
     - A capture mode (``test_mode`` 1, ``scan_en`` 0, ``clk_scan`` in every domain, no asynchronous exceptions
       between the domains) in the constraints and in the chip's sign-off modes.
     - Capture-mode timing at both corners (``runs/fmx_chip_capture.rst``). With ideal clocks the paths between
       domains hold by +0.49 ns or more. The figure that counts comes with the clock trees.
   * - 17
     - Dense DE toggling (one-clock DE gaps every 40 pixels) uses up the eight segment records on the pixel side.
       Tokens were then dropped whole, lines came out short and the egress buffer underflowed.
     - Low
     - Entries that find no free record join the open segment as its kind and are counted, so line length and fill
       are kept and only content is lost.
     - Video unit test, scenario ``glitch`` (gaps every 64 and 40 pixels, then random syncs with gaps every 5)
   * - 18
     - The written pixel-clock total crossed by a four-phase handshake, so a write could take about 18 pixel clocks to
       reach ``vcxo_ctrl`` against the 8 that the loop is designed for.
     - Low
     - The written totals cross by a two-phase handshake. A sample is taken when the request synchronizer's first
       flop takes a new request and reaches the pad 6 pixel clocks later. From an arbitrary egress write the pad lags
       6 to 10.6 pixel clocks, which no handshake through two-flop synchronizers brings under 8.
     - Video unit test, scenario ``latency`` (200 bursts: exactly 6 from the sample, 6 to 10 from the write)
   * - 19
     - ``LOOP.setpoint`` accepts values that overflow the egress buffer (1,000 at 1080p gave 7 overflows in 1 ms).
     - Low
     - The usable range, 320 to 750 pixel clocks, is derived and stated with the register (:doc:`interface`). No
       clamp, since the range depends on the VCXO's pull and the gains.
     - Video unit test, scenarios ``range`` and ``range_720p`` (setpoints 162 and 908)
   * - 20
     - Three passages of the documents still described the earlier design (setpoint 64, complete receive blocks, an
       8-cycle plan answer).
     - Low
     - Corrected.
     - Document review
   * - 21
     - A counter of entries to SEARCH, or of ``STATUS.locked`` falling, counts a core datapath reset: the reset takes
       LOCKED to HOLD, and the interleaver's overrun as its core side restarts then sends HOLD to SEARCH.
     - Medium
     - The event is the step from LOCKED to SEARCH itself, for any of its three causes. The reset reaches the search
       two wide cycles ahead of any overrun, and the wide domain also drops a loss that the reset follows within two
       cycles, as a guard that no test reaches.
     - Release 1.1 chip testbench runs ``lock`` (one and three losses for each cause) and ``resets_rx`` (no count on
       ``rst_n``, ``RESET.wide``, ``RESET.core_dp`` or ``CTRL.run`` at 0)
   * - 22
     - With the crossing's core side on the datapath reset, as the other counters' crossings are, a ``RESET.core_dp``
       that asserts after the core side has counted a loss but before the acknowledge returns clears the acknowledge.
       The request is still high after the reset, so the loss is counted twice.
     - Medium
     - The lock-loss crossing's core side is reset by ``rst_n`` alone, like the register file, so the datapath reset
       leaves it alone.
     - Release 1.1 chip testbench run ``registers``: ``RESET.core_dp`` two cycles before and in the cycle that the
       count arrives must count exactly one loss
   * - 23
     - Scan stitching of the new flops could put a flop of another clock or a lockup latch behind the new
       synchronizers' first stages, or end a chain on one, which fails the crossings check after layout.
     - Medium
     - The ECO inserts each clock's new flops as one run between two released flops of the same tree, so a first
       stage always has a flop of its own clock behind it, and no chain ends in the run.
     - Release 1.1 sign-off ``crossings`` (33 items) and the scan shift check on the ECO'd chip, which reads the
       ECO's own chain lengths
   * - 24
     - Goals set on figures that only the project's scripts measure (clock report, hold cells, current density, flat
       timing, fill latency) would leave sign-off's goals check with nothing to judge, which fails.
     - Low
     - The ECO's goals are cells moved, added and removed, nets rerouted and the die area. The project's scripts judge
       the 1.0 targets on the ECO'd chip in ``make signoff``.
     - Release 1.1 sign-off ``goals`` and ``make signoff``'s ``targets-eco``
   * - 25
     - Sign-off allows at most 12 runs of a bench. The chip bench has 12, so a new run for each of the counter's
       cases would break the budget.
     - Low
     - The counter's checks go into the runs ``registers``, ``lock`` and ``resets_rx``, and the checks that catch
       release 1.0's survivors into ``usb_host``. No run was added.
     - Sign-off ``bench`` of both chip configurations (12 runs each, wall time recorded in
       :doc:`units/verification_chip`)
   * - 26
     - The spares and the counter overrun the die's margin. At the freeze *A* was 1.834 mm² against the 1.844 mm² that
       a 2,560 um die allows at 54%. Spares at 3% of the top's 0.536 mm² add 16,100 um² and the counter about
       5,300 um², so a core at 54% would need 2,566 um. ``floorplan.py`` counted only the synthesized netlist, so the
       overrun would have passed unseen.
     - High
     - Everything that release 2.0 adds stays within 1.844 mm². The spares take what is left, with area recovered
       elsewhere on a report's evidence. ``floorplan.py`` counts the spares.
     - ``floorplan.py`` on the 2.0 netlist with the spares, and *A* of the placed chip in ``runs/release_2_0.rst``
   * - 27
     - A single 200 um grid of spares can't give 200 um of reach. Band clusters 400 um apart leave a port register
       250 um from the nearest one, ``u_aud_ram`` sits under the north band, and the west column's two channels,
       299.8 um apart, can't both lie near one grid's rows.
     - Medium
     - Clusters are placed by region: each SRAM channel, the port bands at most 300 um apart on their centre line,
       and the logic regions weighted to the control units. The reach is measured and stated for each region.
     - The spare check's reach report on the placed and the final layout of both levels
   * - 28
     - The spare cluster could not serve a metal-only change. The 1.1 change needed delay cells for hold on its
       crossing in the test modes, and the flow's only antenna repair is a diode. The 1.1 scripts create, remove and
       buffer cells, which a metal-only change may not.
     - Medium
     - Each cluster holds one ``sg13g2_dlygate4sd3_1`` and one antenna diode. The step that maps a change onto
       ``spare_*`` cells and repairs only with spares and wires belongs to the next metal-only change.
     - The mix in ``runs/release_2_0.rst``
   * - 29
     - Old releases signed off inside ``build/`` have no locked limits beside them, so their lock check can't run and
       fails, and a ``make signoff`` that signed them off could never pass.
     - Medium
     - ``make release-views`` rebuilds 1.0 and 1.1 as far as their views and compares the checksums. Their verdicts
       stay those of their release records.
     - One run of ``make release-views RELEASE=1.1``, recorded in ``runs/release_rebuild.rst``
   * - 30
     - A reach check can't fail when one interior cluster is taken out, because on a grid its four neighbours still
       reach every point, and one cluster in 60 moves the area share less than "about 3%" resolves.
     - Low
     - The check compares the placed clusters with the flow's list of planned positions and bounds the share from
       below. The bad case removes a band or a channel cluster.
     - The spare check seen to fail without ``band_0`` on the chip (``make signoff``, step ``spares``) and without
       the SRAM cluster on the codec block (``make ci-floorplan-spares``)
   * - 31
     - The netlist comparison does not give the plan's one flop and ten gates. It shares only register, macro, pad
       and port nets and copies a cone whole, so the new bit 2 of the read data brings its whole read multiplexer
       and 7-bit decode, and the new ``ID`` brings bits 0 and 1 as well, with the revision's tie cells copied as new
       gates. In 1.1 the read path took about 12 cells a bit, six of them AOI22, and cell types that no cluster
       holds. 60 to 80 gates would spread over ten clusters, beyond the logic reach of 305 um, and the tie swap
       would act on dead gates.
     - High
     - A minimal exact patch for the spares: an OR at the D pin of read data bit 2, which reads 0 in 2.0, and new
       logic fed only from outputs of 2.0 registers. The revision's ties are leaves of the comparison. The patch is
       mapped onto the clusters' cell types and counted against the free spares before assignment, about 16 gates
       and a flop in two or three clusters.
     - The assignment table in the change's record (``runs/eco_lock_lost.rst``), equivalence of the ECO'd netlist
       with the patched RTL, and the chip testbench's ``ID`` and ``STATUS`` checks on the ECO'd netlist
   * - 32
     - A ``nets_rerouted`` goal at the assignment table's row count fails by construction. The minimal patch of about
       17 cells changes the pins of about 40 nets: its own outputs, 11 existing nets that gain a load, the old D net,
       two reset nets, tie nets that lose pins and six revision nets.
     - Medium
     - The assignment step writes the list of every net whose pins change, and the goal bounds ``nets_rerouted`` by
       its count.
     - Sign-off's ``goals`` on the ECO configuration (``signoff/fmx_chip_eco2.toml``), with the list committed in
       the record
   * - 33
     - ``[frozen]`` compared with a 2.0 rebuilt in the same run can't see a drifted base. If a script that 2.0's
       stages read is edited after 37a0978, the run rebuilds a different 2.0, and the change is made, compared and
       its masks listed against it, all passing, while the held wafers carry the released 2.0.
       ``make release-views`` builds from the release commit and stays green.
     - Medium
     - ``make signoff`` compares the rebuilt 2.0 views with the SHA-256 of the 2.0 release record before the change
       step and stops on a difference. ``[frozen]`` starts from 2.0's ``final.def``, since in 1.1 sign-off's reader
       could not open the newer ``final.odb``. The mask list is compared with the released GDS.
     - The checksum step of ``make signoff``, seen to stop once on a changed 2.0 view
   * - 34
     - "No layer above Metal3" is not enforced. ``clock_tree`` covers the tree's cells, places and sinks but not its
       wires, and the router moves neighbours and clock trunks (Metal4 and Metal5) whatever their wire type. A moved
       trunk would add four masks, seen only afterwards in the GDS comparison.
     - Low
     - The ``[frozen]`` layers keep Via3 and every layer above it, so only Metal1 to Metal3, Via1 and Via2 may
       differ.
     - Sign-off's ``frozen`` check on the ECO configuration, and the record's mask list
   * - 35
     - The handshake fix alone cannot meet the ``STATUS.locked`` rule. In order 1 the status synchronizer, reset with
       the core datapath, passes the frozen ``locked_wide`` = 1 two cycles after the release, so ``STATUS.locked``
       reads 1 through the stop. When the clock returns the wide side never sees the reset (``core_up`` does not
       fall), the search stays LOCKED, and with no unwritten block read there is no ``lock_fail``, so the new
       session never locks and ``STATUS`` stays 1. A model of states and run flags alone shows none of this, and the
       bench reads nothing during the stop.
     - High
     - The search leaves LOCKED for HOLD, uncounted, when the line side sees the core side leave the session, ahead
       of an overrun. The core shows ``locked`` only after sampling the search's status at 0 at least two core
       cycles after the reset ends. The model holds the search's HOLD and LOCKED, the confirmation crossing and the
       status synchronizer, and gives the stale-status counterexample with the handshake fix alone.
     - The model's counterexamples and its clean run (``make model``); ``restart_rx_fiber`` in all four orders in
       sign-off's extra bench, reading ``STATUS`` between the release and the clock's return in orders 1 and 3
   * - 36
     - "Both sides enter RUN only in a session that began after the last reset of either side" fails on the unchanged
       video handshakes. ``pix_clk`` stops in the two pixel clocks after the pixel side has joined session 1 while
       ``core_down_seen`` is still 1. A second ``RESET.core_dp`` during the stop samples that frozen 1 after its own
       reset, and the core runs session 2 against the pixel side's session 1. Nothing was written, so no run can
       fail, and the obvious RTL change ("see the report low first") deadlocks in ordinary operation.
     - Medium
     - The rule is stated on what the far side's report proves: a side leaves WAIT on a report made after the far
       side saw its latest reset, or on one that shows the far side still cleared and unused since its clear. The
       data check is that nothing written before the reader's last reset or clear is read. The video handshakes stay
       as they are.
     - The model of both video sessions with two resets in one stop (``make model``). It showed a data fault on
       the 2.0 video handshakes, an entry taken that its session never wrote (ingress) and one overwritten before it
       was read (egress), so release 3.0 clears the pixel side's report with the core datapath reset, and the model
       passes with it. The chip bench's ``restart_tx_pix_twice`` and the video unit bench's ``egress_stop`` and
       ``ingress_stop`` follow the traces and fail on 2.0; the egress overwrite itself needs the model's two
       entries and is not reached with the RTL's 1,024
   * - 37
     - Session numbers in a model are unbounded. Either side can reset any number of times in one stop, so a
       wrapping number lets two resets give back the stopped writer's number and hides the stale join, a saturating
       one makes every side equal at its maximum, and a plain range stops the model checker with an out-of-range
       error.
     - Low
     - One relation bit for each pair of sides, which either reset clears and only a joint start sets, and a
       "written in the current session" bit for each block or entry.
     - The model's runs in ``make model``, with the state count and time in :doc:`units/session_model`
   * - 38
     - The sign-off bench stays over its time and the plan adds to it. The chip bench's twelve runs take 49 s against
       sign-off's 40 s, order 1 of ``restart_rx_fiber`` adds 3 to 4 s to every mutant pass, and the new reads during
       the stop add more. CI is at 29 minutes against its 20.
     - Low
     - Twelve chip runs at 40 s or less, recovered from the two USB runs without dropping a check. The record states
       what the added orders and reads cost in the extra bench.
     - Sign-off's bench timing and CI's time on a clean clone, in ``runs/release_3_0.rst``: 38.1 s in the run of
       record of 5535a89 after the bench's waits became event-driven (31.3 s on a lightly loaded machine), and CI
       in 16 minutes
   * - 39
     - In receive, a core datapath reset clears the mailbox's ``request`` and ``held`` of ``fmx_ret_tx`` at once,
       while the return side's synchronizer still shows the old request and the core as up for two ``line_ref_clk``
       cycles, or for as long as that clock is stopped. A framer that becomes ready then takes ``held`` at its reset
       value and keeps GPIO 000 as the last state, so every frame until the core offers again after the reset carries
       GPIO 000 and no USB message, in about one reset in nine with the clock running. With the clock stopped, the
       first message after the reset can also be lost, because the stale acknowledge ends its request before the
       return side has seen it.
     - Medium
     - The source's reset also clears the destination's view of the request and of the source's reset net at once,
       as ``fmx_far_up`` does, so the return side never takes the cleared word, and a stale acknowledge falls before
       the source can offer again. Both mailboxes carry the fix. The source half stays on the core datapath reset,
       which still discards a word that the return side has not taken. With the source half on the core reset
       instead, the mailbox would offer the sample of ``fmx_gpio``, which is in reset, and every frame of the reset
       would carry GPIO 000.
     - ``return_link_receive`` in ``make model``, the receive sweeps of ``make ret-cross``, and the chip bench run
       ``ret_gpio_reset`` in ``make fault-cases`` (each fails on 3.0)
   * - 40
     - In transmit, each core datapath reset during one stop of ``ret_clk`` delivers the last return-link message
       once more, so two resets in one stop deliver it three times. The specification allows a second delivery only.
     - Low
     - Open. Allowing one more delivery for each reset is not enough, since the model then takes the next message
       twice as well. A core side that, after its reset, acknowledges without delivering a request that it has not
       yet seen low removes the third delivery on the copy, but drops a message that the stop held back (2 of 131
       cases in the sweep, and with the clock running in the model), so the specification would have to allow that
       loss.
     - ``return_link_transmit_messages`` and ``return_link_transmit`` in ``make model``, the two-reset sweep of
       ``make ret-cross`` (fail)
   * - 41
     - A dropped-frame event that the core has counted is counted again after a core datapath reset when the return
       side has not yet seen the acknowledge, because the event crossing's core side is on the datapath reset while
       ``CNT_RET_CRC`` is not. The crossings of ``CNT_MARKER_MISS`` and ``CNT_LINE_UNDERRUN`` have the same fault.
     - Low
     - The core side of every counter's event crossing is reset by ``rst_n`` alone, with the register file, as the
       lock-loss crossing already was.
     - The event sweep of ``make ret-cross``, and the chip bench runs ``count_once_ret_crc`` and
       ``count_once_marker_miss`` in ``make fault-cases`` (each fails on 3.0)
   * - 42
     - Synthesis without its register keep lists 104 register bits of release 3.3 that serve no function, each a scan
       flop in the layout: the unread high read-data bits of six SRAM ports and four unread SPI data bits (50), the
       multiplexer's third queue entry, which is never written, the I2S rate's top nine bits and other bits that
       keep their reset value (43), and 11 bits that copy other registers. Together about 6,600 um² of flops, while
       *A* is over the frozen die's bound
     - Low
     - Open in release 3.3. Three patches in ``flow/area_trial/`` remove 92 of the bits on a copy of the RTL for the
       area trial (``runs/area_trial.rst``); a later base can take them after its testbenches and sign-off. The 12
       left need changes across module borders. Two synchronizers that copy others (four bits) stay
     - ``make area-trial AREA_TRIAL_PATCHES=...`` (placement only); the chip bench and the unit testbenches pass on
       a copy of the RTL with the patches (``runs/area_trial.rst``)
