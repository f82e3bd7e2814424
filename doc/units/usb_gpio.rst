USB and GPIO units
==================

``fmx_usb`` carries a full-speed USB device across the link. The link is far too slow for the bus turnaround, since a
token needs more than 5.5 us to reach the far end and a host waits about 1.5 us for an answer. The unit therefore
forwards transactions, not line states. Each end recovers whole packets from the bus it faces and sends packets there
with a bit clock taken from the core clock. The end in the transmit role faces the host and behaves like the device.
It is called the upstream port. The end in the receive role faces the device and behaves like a host. It is called
the downstream port. Both ports are built into every chip and the static ``role`` input selects one of them.

Control and interrupt transfers are carried, which covers keyboards, mice and other HID devices. Bulk and isochronous
transfers are not carried.

``fmx_gpio`` carries three general-purpose pins in both directions.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Module
     - Function
   * - ``fmx_usb``
     - Top of the unit: pin synchronizer, microsecond and millisecond ticks, the two packet buffers and the role select
   * - ``fmx_usb_rx``
     - Bus receiver: clock recovery, NRZI decoding, bit unstuffing, SYNC and EOP detection, PID and CRC checks
   * - ``fmx_usb_tx``
     - Bus transmitter: SYNC, NRZI coding, bit stuffing, EOP and held line states, with bit edges on both clock edges
   * - ``fmx_usb_buffer``
     - One packet of up to 64 data bytes and its two CRC bytes, in registers
   * - ``fmx_usb_link_tx``
     - Cuts packets and state reports into link messages
   * - ``fmx_usb_link_rx``
     - Reassembles link messages into packets and checks their CRC
   * - ``fmx_usb_upstream``
     - Upstream port: answers the host, queues commands and holds the IN cache
   * - ``fmx_usb_downstream``
     - Downstream port: runs commands on the device's bus, sends SOF and drives reset and resume

Packets that come from the bus are written into the uplink buffer and read out to the link. Packets that come from the
link are written into the downlink buffer and read out to the bus. The upstream port uses the uplink buffer for SETUP
and OUT data from the host and the downlink buffer as its IN cache. The downstream port uses the downlink buffer for
SETUP and OUT data that it sends to the device and the uplink buffer for IN data from the device. A buffer keeps the
two CRC bytes of the packet, so data packets cross the link with their original CRC and are checked again at the far
end.

Bus interface
-------------

``usb_dp``, ``usb_dm`` and ``usb_rcv`` pass through ``fmx_sync`` into the core clock. The receiver takes data from
``usb_rcv`` and SE0 from ``usb_dp`` and ``usb_dm`` both low. A full-speed bit lasts 9.83 core cycles. A phase
accumulator steps by 12 a cycle over a bit of 118, restarts at each line edge and samples once a bit, about five
cycles after the edge. Its rate is exact, so it only has to absorb the host's clock error over the seven bits between
forced edges.

The transmitter places bit edges on a grid of half core cycles. A bit is 59 sixths of a core cycle, and each edge goes
to the nearer rising or falling clock edge. Each of ``usb_dp_o`` and ``usb_dm_o`` is the XOR of a flop on the rising
edge and a flop on the falling edge. Only one flop of a pair changes at each clock edge, so the output cannot glitch.
An edge lies at most a sixth of a cycle (1.41 ns) from its ideal place, and the grid alone puts the spacing of two
edges off by at most 2.82 ns at the clock. The full-speed limit for the source is 3.5 ns for consecutive transitions
and 4.0 ns for paired ones (USB 2.0, Table 7-9), at the pins.

The falling-edge flops see the clock about 1 ns late against the rising-edge flops, mostly because the ``core_clk``
input pad falls much more slowly than it rises. Each line's XOR therefore sits in ``fmx_usb_pair`` with the
rising-edge half behind a chain of kit delay cells that matches that lateness, and the layout keeps these cells as
placed. The budget for consecutive transitions is the grid's 2.82 ns, 0.06 ns for a ``core_clk`` within 100 ppm over
seven bits, 0.17 ns for a duty cycle within 48% to 52%, and at most 0.45 ns between the two halves where they meet.
The constraints bound that last term, and ``make targets-usb`` reads both launches and the paths to the pins from
sign-off's timing at every corner and fails past either limit.

A packet starts with one bit time in which the unit does not drive, then one driven J bit, the SYNC, the PID, the
payload, two SE0 bits and one driven J bit. The undriven bit keeps the unit off the bus while the other side still
drives the idle bit after its own EOP. The receiver is switched off while the unit drives.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Pin
     - Behaviour
   * - ``usb_dp_o``, ``usb_dm_o``
     - Line state while the unit drives: J is (1, 0), K is (0, 1), SE0 is (0, 0)
   * - ``usb_dp_oe``, ``usb_dm_oe``
     - High while the unit drives and ``oe_usb`` is 1
   * - ``usb_oe_n_o``
     - The inverse of ``usb_dp_oe``. It is 1 in reset and while ``oe_usb`` is 0.

Upstream port
-------------

The upstream port answers the tokens on the host's bus whatever their address, because the devices behind the link
keep the addresses that the host gives them. Its answer starts about 3 bit times after the end of the host's EOP
(2.79 bit times at most in the testbench), well inside the 6.5 bit times allowed to a device.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Token from the host
     - Answer
   * - SETUP with 8 bytes of DATA0
     - ACK if the command queue has room and the uplink buffer is free, and the SETUP becomes a command. Otherwise no
       answer, so that the host sends the SETUP again. A device may not NAK a SETUP.
   * - OUT with DATA0 or DATA1
     - ACK if the queue has room and the data fits, and the OUT becomes a command. NAK if the queue or the uplink buffer
       is busy. STALL if the device has halted that address and endpoint (below). A zero-length OUT
       needs no buffer. Once a halt has found no free note, NAK, and the OUT becomes a command whose answer is given
       to the host's retry (below).
   * - IN for the endpoint in the cache, with data
     - The cached DATA0 or DATA1 packet. The cache is freed by the host's ACK. Without an ACK the packet stays and is
       sent again at the next IN.
   * - IN for the endpoint in the cache, with STALL or no answer
     - STALL, or no answer, once. The cache is then free.
   * - Any other IN
     - NAK, and the endpoint is noted as wanted
   * - SOF, and packets with a bad PID, CRC or length
     - No answer

The port keeps one command in flight to the downstream port and one more in a queue, in the order in which the host
sent them. When no command is in flight or queued and the cache is empty, the port sends an IN command for the wanted
endpoint. Only one endpoint is noted at a time, and a later IN to another endpoint is NAKed without being noted. The
note is cleared when the port sends its IN command, so another endpoint can be noted while that command is on its way.
After the host has taken IN data from an endpoint other than 0, the port asks for that endpoint again at once, unless
another endpoint is noted. An interrupt endpoint then has its next report ready at the next poll. Endpoint 0 is asked
only when the host polls it, since an extra IN would break the status stage of a control read.

A SETUP to an endpoint drops cached data of that endpoint and discards an IN result for it that is still on its way,
because the host has started a new control transfer. The discarded result still ends the IN command, so the SETUP is
sent next. Cached data that the host has not fetched for 512 ms gives way
to a wanted endpoint and is counted as dropped. This frees the cache when the host has stopped polling an endpoint.

When the device answers an OUT with STALL, the port notes the address and endpoint and answers STALL to every later
OUT to that endpoint, without a command, as a halted endpoint does (USB 2.0, 8.4.5). A note ends only with an event
that can clear the halt: a SETUP to that address, which the port has acknowledged, a bus reset, or a Down state of
the port. Other commands, SETUPs to other addresses and the halts of other endpoints leave it. No note is made while a
SETUP to the same address waits behind the stalled OUT, since that SETUP can be the request that clears the halt. An
IN with the same endpoint number addresses another endpoint and is not affected.

The port holds four notes. A STALL result that finds all four in use is kept in no note, so from then on the port
acknowledges no OUT before the device has answered it. Every OUT to an endpoint without a note is held: the port
answers NAK, sends the OUT as a command, and keeps the device's answer for the host's retry, the next OUT with the
same address, endpoint and data PID. That retry is answered ACK or STALL, as the device answered, and sends no
command. A STALL answer is also noted if a note has come free. The port holds one OUT at a time. While its answer is
on the way, every other OUT without a note is answered NAK and sends no command, and an answer waits for its retry for
2 to 3 ms before it gives way to the next OUT to hold; a retry after that is sent again, and the device discards a
copy whose data PID it has taken. A held answer ends with the retry that fetches it, so the next OUT to a halted
endpoint without a note is held again and the device's STALL fetched again. A held STALL also ends with a SETUP to its
address. An OUT that the device did not answer is let go without being counted as dropped, since the host has not been
told that it was delivered, and the host's retry is sent again. OUTs are held until a SETUP to the device whose halt
found no note, which the port has acknowledged, or, when halts of more than one device found no note, until a bus
reset or a Down state.

The data toggles are passed through. The port sends the DATA0 or DATA1 PID that the device sent and forwards the PID
that the host sent. A packet sent twice on either bus therefore keeps its toggle and the receiving side discards the
copy, as the USB rules expect.

Downstream port
---------------

The downstream port is the host of the device's bus. It sends SOF once in 1,000 microsecond ticks of the core clock
with a frame number that it counts itself, and runs one command at a time between SOFs. A transaction starts only
when at least 80 us of the frame are left, which covers a 64-byte transaction with its handshake.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Command
     - On the device's bus
     - Result sent back
   * - SETUP
     - SETUP token and the 8 bytes as DATA0
     - ACK, or no answer after three failed attempts
   * - OUT
     - OUT token and the data with the host's toggle. A NAK is retried after 10 us without limit.
     - ACK, STALL, or no answer after three failed attempts
   * - IN
     - IN token, and ACK for good data
     - DATA0 or DATA1 with the data, NAK, STALL, or no answer after three failed attempts

An attempt fails when no answer starts within 180 core cycles (18 bit times) of the end of the packet, or when the
answer is damaged. The port waits 10 us before the next attempt. A NAK to an IN is not retried but returned, and the
upstream port asks again at the host's next poll.

Link protocol
-------------

A message is 19 bits and travels in ``usb_msg`` of an aux word (the specification, section Line format). A message
is either a header or a data message.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Message
     - Bits
     - Fields
   * - Header
     - [18] = 0
     - [17:14] kind, [13:12] session, [11] sequence, [10:4] address, [3:0] endpoint
   * - State
     - [18] = 0, kind 1
     - [4:3] session (upstream port only), [2:0] port state, other bits 0
   * - Data
     - [18] = 1
     - [17] last message of the packet, [16] only [15:8] is valid, [15:8] byte 2n, [7:0] byte 2n+1

.. list-table::
   :header-rows: 1
   :widths: 10 25 15 50

   * - Kind
     - Name
     - Direction
     - Data messages
   * - 1
     - State
     - both
     - none
   * - 2
     - SETUP command
     - upstream to downstream
     - 8 bytes and CRC
   * - 3, 4
     - OUT command with DATA0, DATA1
     - upstream to downstream
     - 0 to 64 bytes and CRC
   * - 5
     - IN command
     - upstream to downstream
     - none
   * - 8, 9, 10
     - ACK, NAK, STALL result
     - downstream to upstream
     - none
   * - 11
     - No-answer result
     - downstream to upstream
     - none
   * - 12, 13
     - DATA0, DATA1 result
     - downstream to upstream
     - 0 to 64 bytes and CRC

A packet is a header followed, for kinds 2, 3, 4, 12 and 13, by its data messages. The bytes are those of the USB data
packet after the PID, the two CRC bytes included, so a zero-length packet still has one data message with two zero
bytes. A message other than a data message ends an unfinished packet, which is then discarded. The receiver checks
the CRC16 over all bytes (residual 0x800D) and rejects packets longer than a buffer (66 bytes).

``fmx_usb_link_tx`` presents one message at a time on ``usb_out_msg`` while ``usb_out_valid`` is high. A pop takes
it, and the next message appears one cycle later at the earliest. Messages of one packet leave in order and are not
mixed with state messages.

Commands and results form a stop-and-wait exchange. The upstream port numbers its commands with the sequence bit and
keeps each command, with its data in the uplink buffer, until the result with the same session, sequence bit, address
and endpoint arrives. It sends the command again 2 ms after the last sending if no result has come. The downstream
port runs a command whose session or sequence bit differs from the last one it took, and keeps its result. A repeated
command is answered with the kept result and is not run again. A command that arrives while the previous one still
runs is ignored, and the retry brings it back later. A lost command, a lost result and a damaged data message all end
in a retry, so a packet that one end has acknowledged on its bus is delivered once. Only a reset, or a device that
stops answering, can still lose it.

The session number changes at every bus reset on the host's side and whenever the upstream port goes down. The
downstream port forgets its last command and drops a command that waits for its next attempt when a state message
carries another session, during a bus reset and when the upstream port reports that it is down. It does the same when
no state message has come for 16 ms, and sends no SOF until a state message arrives. This keeps an old sequence bit
from matching a new command after either end has been reset. The two-bit session is enough because a session lasts at
least 2 ms, while a state message leaves every 128 us and crosses the link in about 6 to 13 us, so the downstream port
hears of each session before the next one begins.

Port states
-----------

Each port sends a state message when its state changes and at least once in 128 us. Attach, detach, bus reset,
suspend and resume are levels on the bus rather than packets, so they cross the link as these states.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Code
     - Upstream port
     - Meaning
   * - 0
     - Down
     - No device is present. The port holds SE0 on the host's bus.
   * - 1
     - Running
     - Normal traffic
   * - 2
     - Reset
     - The host drives SE0 for longer than 2.5 us
   * - 3
     - Suspended
     - The host's bus has been idle for 3 ms
   * - 4
     - Resuming
     - The host drives K on the suspended bus

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Code
     - Downstream port
     - Meaning
   * - 0
     - Detached
     - The device's bus is SE0, and stays so until it has been J for 4 ms
   * - 1
     - Attached
     - A full-speed device holds J on its idle bus
   * - 2
     - Wakeup
     - The device has signalled remote wakeup and the port is resuming its bus

The ports act on these states as follows.

* **Attach.** The downstream port sees J on the idle bus for 4 ms and reports Attached. The upstream port then stops
  holding SE0, after it has been down for at least 2 ms. The host sees the pull-up on D+, debounces it for 100 ms
  and enumerates the device. The downstream port only has to filter contact bounce, because the host debounces.
* **Detach.** The downstream port sees SE0 for 2.5 us and reports Detached. The upstream port goes down within about
  10 us and holds SE0, which the host takes as a disconnect. It also goes down when no state message has come for
  16 ms, so a link that stays down looks like an unplugged device to the host.
* **Bus reset.** The upstream port reports Reset while the host drives SE0 and flushes its commands and cache. The
  downstream port drives SE0 for at least 10 ms and for as long as the state stays Reset, and drops any command that
  has not started. It then sends SOF again.
* **Suspend.** The upstream port reports Suspended after 3 ms without traffic. The downstream port stops SOF, and the
  device suspends 3 ms later. A packet from the host on the suspended bus returns the port to Running, and the
  downstream port then resumes the device's bus as below.
* **Resume.** The upstream port reports Resuming while the host drives K. The downstream port drives K for at least
  20 ms and for as long as the state stays Resuming, then ends with 1.33 us of SE0 and one full-speed bit of J, and
  sends SOF again.
* **Remote wakeup.** The downstream port sees K from the suspended device for 2.5 us, drives K itself for 20 ms and
  reports Wakeup meanwhile. A Resuming state that arrives during this K does not lengthen it. The upstream port then
  drives K on the host's bus for 2 to 3 ms. The host answers with resume signalling, which reaches the device side as
  Resuming after the device is already awake. The downstream port keeps sending SOF until the upstream port leaves
  Suspended or 20 ms have passed.

The pull-up on D+ at the host's side is fixed, because the pad list has no pin for a switched pull-up and no GPIO is
used for it (the resistors are given in :doc:`../integration`). The upstream port signals a detach by holding SE0
instead. The transceiver then draws about 2.2 mA through the pull-up while no device is present. Until ``OE.usb`` is
set, and while the unit is in reset, the host sees a device that does not answer, and may report it as failed before
the first real enumeration.

Timing figures
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Parameter of ``fmx_usb``
   * - Core cycles a microsecond tick
     - 118
     - ``US_CYCLES``
   * - SE0 taken as reset or detach
     - 2.5 us (295 cycles)
     -
   * - SOF period
     - 1,000 ticks
     - ``FRAME_US``
   * - Frame time left to start a transaction
     - 80 us
     - ``GUARD_US``
   * - Pause before a retry on the device's bus
     - 10 us
     - ``RETRY_GAP_US``
   * - Command repeated without a result
     - 2 ms
     - ``RETRY_US``
   * - State message period
     - 128 us
     - ``STATE_US``
   * - Idle time before suspend
     - 3 ms
     - ``SUSPEND_US``
   * - Attach debounce
     - 4 ms
     - ``ATTACH_MS``
   * - Shortest time down
     - 2 ms
     - ``DOWN_MS``
   * - No state message taken as down
     - 16 ms
     - ``SILENCE_MS``
   * - Shortest bus reset on the device's bus
     - 10 ms
     - ``RESET_MS``
   * - Shortest resume on the device's bus
     - 20 ms
     - ``RESUME_MS``
   * - Remote wakeup K on the host's bus
     - 2 ms
     - ``WAKEUP_MS``
   * - Age at which cached data gives way
     - 512 ms
     - ``CACHE_AGE_MS``

Millisecond times are counted in ticks and so carry up to one millisecond of error. The shortest times of attach,
down, reset, resume and wakeup are not shortened by it. The SOF period and the bit rate follow the core clock, which
sets the tolerance of ``core_clk`` given in :doc:`../integration`.

Buffers and size
----------------

A buffer holds one packet of up to ``MAX_PACKET`` data bytes and its two CRC bytes, as 16-bit words in registers. The
default of 64 bytes lets devices with a 64-byte endpoint 0 enumerate, which is common among full-speed devices. With
8-byte buffers those devices fail at their first descriptor, while boot keyboards and mice and devices with an 8-byte
endpoint 0 still work. Each end needs two buffers, because an IN result can wait in the cache while an OUT command is in
flight.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - ``MAX_PACKET``
     - Cells
     - Flops
     - Area before scan
   * - 64 (default)
     - 6,870
     - 1,770
     - 0.145 mm², buffers 57 %
   * - 8
     - 4,040
     - 870
     - 0.075 mm²

These are estimates from a trial synthesis with the slow library, without scan or repair. The longest path in that
netlist leaves 1.5 ns of slack at 118 MHz with an ideal clock.

Hazards
-------

The table gives three hazards of the USB unit and the design that answers each.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Hazard
     - Design
   * - A packet acknowledged on one bus is lost when a return frame fails its CRC or a codeword cannot be corrected
     - Commands carry a sequence bit and a session. The upstream port repeats a command until its result arrives, the
       downstream port answers a repeated command from the kept result, and a port takes a packet from its bus only
       when a buffer is free. Tested with the first message of each kind dropped and with 3 % random loss.
   * - Attach, detach, bus reset, suspend and resume are line levels and do not cross the link
     - State messages carry them both ways. A detach is shown to the host by holding SE0, since no pin switches the
       host-side pull-up.
   * - Bit edges on whole core cycles give bits of 9 and 10 cycles, 7.06 ns short once in six bits
     - Edges on both clock edges, 2.82 ns worst spacing error, measured in the testbench

Limits
------

* Low-speed devices are not carried. A device that idles in K is not reported as attached. A hub at the device's end
  can connect several full-speed devices, but not low-speed devices behind it, because PRE packets are not forwarded.
* A STALL on an OUT reaches the host only through the next OUT to that endpoint, or on a control endpoint through the
  status stage, which the device stalls as well. Before the device's answer comes back, the port acknowledges the
  first OUT to a halted endpoint and a zero-length OUT to that endpoint queued behind it, which needs no buffer. The
  port does not decode requests, so any SETUP to the device ends its notes, and the holding that its halts without a
  note started, one that clears no halt included (GET_STATUS, for example), and the next OUT to a halted endpoint is
  then acknowledged and its data are lost.
* With more than four OUT endpoints halted at a time, each OUT to an endpoint without a note costs the host a NAK
  and a retry, and the port holds one such OUT at a time, until the halts are cleared as the section Upstream port
  says. The host loses no data, but OUT transfers are slower meanwhile.
* An OUT or SETUP that the device does not answer three times has already been acknowledged to the host. It is lost
  and counted in ``cnt_usb_drop``.
* An OUT with data holds the uplink buffer until its result has come back, at least one round trip of the link, and
  for as long as the device NAKs it. A SETUP to any endpoint gets no answer meanwhile, and the host retries it.
* Only one endpoint at a time has its IN data cached. Two busy interrupt endpoints share the cache, and one of them can
  wait up to the other's polling interval for its data.
* Cached IN data that ages out (512 ms) are freed without regard to an exchange in progress. If the host polls the
  cached endpoint at exactly that time while another endpoint is wanted, the result of the new IN can be written into
  the downlink buffer while the transmitter still sends the old data. No model or test covers the IN cache, so the
  case is neither shown nor excluded.

``cnt_usb_drop`` gives one pulse for each packet lost for good: a link packet discarded as incomplete, damaged or of an
unknown kind, a command that ended without an answer, and cached data that aged out. Commands that the downstream port
drops on a new session, a bus reset, a Down state or 16 ms without a state message are not counted, whether or not
they have been tried.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 25 10 10 55

   * - ``fmx_usb`` port
     - Direction
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - ``clk_core``
   * - ``rst_n``
     - in
     - 1
     - ``rst_dp_n``, asynchronous assert
   * - ``role``
     - in
     - 1
     - 0 upstream port (transmit role), 1 downstream port (receive role). Static.
   * - ``oe_usb``
     - in
     - 1
     - ``OE.usb``. The pins are driven only while it is 1.
   * - ``usb_dp_i``, ``usb_dm_i``, ``usb_rcv_i``
     - in
     - 1 each
     - Transceiver outputs, asynchronous
   * - ``usb_dp_o``, ``usb_dm_o``
     - out
     - 1 each
     - Line state to drive
   * - ``usb_dp_oe``, ``usb_dm_oe``
     - out
     - 1 each
     - Pad output enables
   * - ``usb_oe_n_o``
     - out
     - 1
     - Transceiver output enable, active low
   * - ``usb_out_msg``, ``usb_out_valid``
     - out
     - 19, 1
     - Message to the link that sends in this role
   * - ``usb_out_pop``
     - in
     - 1
     - The link takes the message. Only while ``usb_out_valid`` is high.
   * - ``usb_in_msg``, ``usb_in_valid``
     - in
     - 19, 1
     - Message from the link, one a cycle at most, no back-pressure
   * - ``cnt_usb_drop``
     - out
     - 1
     - One-cycle pulse for each packet lost for good

``fmx_usb`` also has the parameter ``MAX_PACKET`` and the timer parameters of the table above. The chip uses the
defaults. ``role`` and ``oe_usb`` must be stable while ``rst_n`` is high, as the register file guarantees for
``CTRL.role``.

Reset
-----

While ``rst_n`` is low the unit drives nothing, ``usb_oe_n_o`` is 1, ``usb_out_valid`` is 0 and ``usb_in_valid`` is
ignored. After reset the upstream port is down and holds SE0 (when ``oe_usb`` is 1) until the downstream port reports a
device. The downstream port starts Detached and debounces the device again. Commands, results, the cache and the
sequence bits start empty, and the upstream port opens a new session. A reset of one end alone therefore looks to the
host like an unplug and a new attach, and the device is reset and enumerated again. A message that was on the link
during the reset is discarded by the far end as part of an old session or an incomplete packet.

GPIO
----

``fmx_gpio`` synchronizes ``gpio[2:0]`` with ``fmx_sync`` and offers the values on ``gpio_sample`` at all times. The
link units take the sample when they build an aux word, once a superframe forward and once a return frame backward.
A pin whose ``GPIO_DIR`` bit is 1 is an output and drives the last value that arrived with ``gpio_remote_valid``.

.. list-table::
   :header-rows: 1
   :widths: 25 10 10 55

   * - ``fmx_gpio`` port
     - Direction
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - ``clk_core`` and ``rst_dp_n``
   * - ``gpio_dir``
     - in
     - 3
     - ``GPIO_DIR``, 1 = output
   * - ``gpio_i``
     - in
     - 3
     - Pad inputs
   * - ``gpio_o``
     - out
     - 3
     - Value to drive, 0 after reset
   * - ``gpio_oe``
     - out
     - 3
     - Pad output enables, equal to ``gpio_dir``
   * - ``gpio_sample``
     - out
     - 3
     - Synchronized pin values, two core cycles behind the pins
   * - ``gpio_remote``, ``gpio_remote_valid``
     - in
     - 3, 1
     - Far end's sample and its strobe

A reset clears ``gpio_o`` and the synchronizer. ``gpio_oe`` follows ``gpio_dir`` directly, and ``GPIO_DIR`` resets to
0, so every pin is an input from power-up.

Unit tests
----------

``tests/usb/run.sh`` lints both units against the cell library and runs the unit testbenches with results under
``build/usb``. The USB testbench connects two ``fmx_usb`` instances, one in each role with clocks 240 ppm apart,
through a link model with 6 us of delay each way, one forward message each 100 cycles and one return message each 33
cycles. A host model and a device model in SystemVerilog drive the two buses. Except in ``chiptimers``, the timers
are shortened (attach, down and reset 1 ms, resume 2 ms, wakeup 1 ms). The device NAKs each new report twice and each
control stage once.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Conditions
   * - ``clean64``
     - 64-byte buffers and endpoint 0, no loss
   * - ``targeted8``
     - 8-byte buffers and endpoint 0, the first message of each kind and one data message each way dropped
   * - ``loss64``
     - 64-byte buffers, 3 % of messages dropped at random
   * - ``chiptimers``
     - 64-byte buffers and the chip's timer values, no loss
   * - ``directed64``
     - 64-byte buffers, the attach and then the four link cases of the section Protocol model
   * - ``out_stall``
     - 64-byte buffers, the testbench answering as the far port. An OUT to address 4, endpoint 1 gets a STALL result.
       The next OUT to that endpoint must be answered STALL and send no command, while IN endpoint 1, IN endpoint 2
       and OUT endpoint 2 work as before
   * - ``out_stall_queue``
     - As ``out_stall`` up to the STALL result. An IN to endpoint 2 is then held in flight while a zero-length OUT to
       endpoint 3 is queued behind it. Once both results are in, the next OUT to endpoint 1 must be answered STALL
       and send no command
   * - ``out_stall_other_setup``
     - As ``out_stall`` up to the STALL result. A SETUP to address 5 is then taken and answered ACK. The next OUT to
       address 4, endpoint 1 must be answered STALL and send no command
   * - ``out_stall_two``
     - As ``out_stall`` up to the STALL result, then an OUT to address 4, endpoint 2 gets a STALL result as well. The
       next OUT to each endpoint must be answered STALL and send no command. A SET_CONFIGURATION to address 4 ends
       both halts, after which an OUT to each endpoint is acknowledged and sent
   * - ``out_stall_own_setup``
     - As ``out_stall`` with a zero-length OUT, whose STALL result is held back until a CLEAR_FEATURE to address 4 has
       been taken and queued behind it. Once the SETUP has its ACK result, the next OUT to endpoint 1 must be
       acknowledged and sent
   * - ``out_stall_fifth``
     - As ``out_stall`` up to the STALL result, for endpoints 1 to 5 of address 4 in turn, so that the fifth halt
       finds no note. The next OUT to endpoint 5 must be answered NAK and sent, and its retry, after the STALL result,
       answered STALL with no second command. The next OUT to endpoints 1 to 4 must be answered STALL and send no
       command, and three rounds of OUTs to all five, each retried every 30 us while NAKed, must all end in STALL. A
       SET_CONFIGURATION to address 4 ends the halts and the holding, after which the first OUT to each endpoint must
       be acknowledged and sent
   * - ``out_stall_two_devices``
     - As ``out_stall`` up to the STALL result, for endpoints 1 to 3 of address 4 and then endpoints 1 and 2 of
       address 5, so that the last halt finds no note. The host then sends three rounds of OUTs with DATA1 to all
       five, 30 us apart and each retried every 30 us while NAKed, and the testbench STALLs every command. Every OUT
       must end in STALL and none may be acknowledged, and the four noted endpoints must send no command
   * - ``out_held``
     - As ``out_stall_fifth`` up to the fifth STALL result. An OUT to endpoint 6 must be answered NAK and sent, while
       its ACK result is held back. A zero-length OUT to endpoint 7 and an early retry to endpoint 6 must then be
       answered NAK and send no command. Once the result is in, an OUT to endpoint 6 with DATA1 must be answered NAK
       with no command, and the retry with DATA0 ACK with no second command. An answer for endpoint 7 that the host
       does not fetch must give way 2 to 4 ms after it came, to an OUT to endpoint 8 sent every 200 us, and the retry
       to endpoint 7 must be sent again. An OUT to endpoint 9 with a no-answer result must be sent again at its retry
       and not be counted in ``cnt_usb_drop``. A halt of address 5 then finds no note as well, so a SET_CONFIGURATION
       to address 4 must leave the holding, and a bus reset must end it
   * - ``setup_meets_in``
     - 64-byte buffers, the testbench answering as the far port. A SETUP to address 6, endpoint 0 is taken while the
       result of an IN to that endpoint is on its way, arriving 13 to 500 us after the SETUP token in five trials.
       The result must end the IN command, its data must never reach the host, and the SETUP must go out next
   * - ``gpio``
     - Sampling, output strobe and reset of ``fmx_gpio``

Each USB run except ``directed64``, ``setup_meets_in``, ``out_held`` and the ``out_stall`` runs checks attach, bus
reset, enumeration (device and configuration descriptors, SET_ADDRESS, SET_CONFIGURATION), a control write, twelve
interrupt reports delivered once and in order, suspend,
resume with 3 ms and with ``RESUME_MS`` + 3 ms of K from the host (the K on the device's bus must last at least
``RESUME_MS`` and end 6 to 144 us after the host's, unless its own minimum ends later) and remote wakeup. It then
resets each end alone while the host polls, and checks that the host sees a detach, enumerates the device again and
receives its next report. The run ends with a detach. Throughout the run the testbench
checks that each IN is answered within 16 bit times, that transition spacing stays within 3.5 ns (consecutive) and
4.0 ns (paired) on both buses, that SOF comes every millisecond, and that two drivers meet on a bus only while both
drive K in resume signalling.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Result
     - Value
   * - Checks, lint included
     - 353 passed, 0 failed
   * - Longest answer to a host token
     - 2.80 bit times
   * - Transition spacing error, upstream and downstream
     - 2.82 and 2.83 ns, consecutive and paired
   * - Messages lost and recovered
     - 10 (``targeted8``), 67 (``loss64``)

Protocol model
--------------

The ordering and replay rules of the link protocol are model-checked with two Murphi models in ``model/protocol``.
``usb_link.m`` models the messages between the two ports. ``usb_upstream.m`` models the upstream port and its link
sender cycle by cycle. You run both with ``make model``, which calls ``model/protocol/run_models.sh``. The script
generates each verifier with rumur on four threads, compiles it with ``-O2 -mcx16``, runs it with a limit of five
minutes and writes everything under ``build/model``. It is not part of CI.

Message model
~~~~~~~~~~~~~

The upstream port holds its session, its sequence bit, one command in flight and one in the queue. It sends the
command in flight again at any time, which covers every value of the 2 ms repeat timer. The downstream port holds its
history (session and sequence bit of the last command taken) and the command it has taken, which waits for the bus,
runs on it or is kept with its result. Each link keeps the order of its messages and can lose any of them. The
forward link can also go silent for 16 ms while the return link works. The downstream port then takes no new command
and drops a command that still waits, with its history, until a state message arrives. A command that has run is
kept. Commands are numbered in the order in which the host gives them, and a packet is one message, because a packet
with a damaged data message fails its CRC and is the same as a lost one.

A message that a port does not expect in its present state is an error. For example, a result of the current session
with the other sequence bit must repeat a result that has been taken, and a result with the current sequence bit may
only come while a command is in flight and has been sent. The model checks these properties:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Property
     - Check
   * - Data
     - A result that the upstream port takes belongs to the command in flight. A command that the downstream port
       takes as a repeat is the command that it holds.
   * - Order
     - Results are taken in command order.
   * - Once
     - A command runs at most once on the device's bus. A result is taken at most once, and only after its command ran.
   * - Progress
     - From every state, every command can complete once bus resets stop (a liveness property). Rumur's deadlock
       check is on as well.

The model runs at the smallest size at which requests collide. Three commands fill the slot in flight and the queue
with one more waiting. A link depth of two lets a repeat follow its command, or a state message travel beside a
command. Four sessions are the two-bit session number, which has to wrap for the fault below. The script also runs
four commands at a depth of three.

The models rest on these decisions.

* A bus reset, which starts a new session, is allowed only when the downstream port has acted on a state message of
  the current session and nothing of an earlier session is on a link, waits to be sent or runs. This stands for the
  timing of the chip, where a session lasts at least 2 ms (a host's bus reset lasts 10 ms), a crossing takes 6 to 13 us
  and a state message leaves every 128 us. Without it the two-bit session number could wrap before the downstream port
  hears of the sessions in between.
* The downstream port acts on a state message only while no command runs on the device's bus, as the RTL does. A state
  message that the RTL ignores for another reason (an SOF in progress) has the effect of a lost one.
* Silence may begin whenever the forward link is empty and no result waits to be sent, also while a command waits or
  runs, as an OUT does that the device NAKs for a long time. The upstream port keeps its session meanwhile, since it
  still hears the downstream port.
* Addresses, endpoints and kinds are left out, and results are matched on session and sequence bit alone. The RTL
  compares address and endpoint as well, so it takes no result that the model would not take.

The model leaves out the data messages, the IN cache and the port states other than the session and the silence. A
port that goes down and the bus reset on the device's side make the downstream port forget its history in more cases
than a state message of another session. Each of them comes with a new session, and the link delivers it after
everything that the upstream port sent in the old one.

``usb_link.m`` has two constants for the rules of the downstream port. ``FORGET_ON_SESSION`` is true as built and
false for the earlier rule. ``SILENCE_FORGETS_RUN`` is false as built, so a silence drops only a command that waits,
and true for the earlier rule that dropped a command that had run as well.

Pipeline model
~~~~~~~~~~~~~~

The upstream port reads its protocol state in one cycle and writes it later. Its link sender takes the header of the
command in flight at one clock edge and reports it one cycle later (``link_packet_taken``), which sets the sent mark.
It then reads the data of the command from the uplink buffer for as long as the link takes the data messages. A result
or a new packet from the host can arrive in between. ``usb_upstream.m`` models ``fmx_usb_upstream`` (queue, sequence
bit, sent mark, repeat timer, host exchange and uplink buffer) with ``fmx_usb_link_tx``. One rule firing is one clock
edge, and every input is chosen freely in each cycle: a token or the end of a host packet, an IN poll, a result, a pop
by the link, a state message that is due and the end of the repeat timer. A result comes only for a command whose
packet has left, and never for an older command than the last result, since both links keep their order. The model has
only the bypasses of the RTL. A token and the IN poll see the queue as it will be after the edge, and the report of a
taken header is ignored in the cycle of a result.

The model adds two properties to those of the message model. A command is marked sent only after its own header has
left, and the link sender reads only the data of the command that it sends. It runs with three commands and two data
messages in a packet with data, so that a read can follow a write. It leaves out session changes, which the message
model covers, and the IN cache.

The downstream port needs no such model. It starts a command only while its link sender is idle and no result waits
to be sent, its link sender takes a result only while no command waits or runs, and link data are stored only in the
same states. A buffer is therefore never written while it is read for another command.

``usb_upstream.m`` has two constants for the guards that the model found missing (``SENT_GUARD`` and
``BUFFER_GUARD``). Both are true as built. The script runs the model as built and once without each guard, which must
stop on the fault that the guard prevents.

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - Run
     - Size
     - Result
     - States, time
   * - ``usb_link``
     - 3 commands, depth 2, 4 sessions
     - No error
     - 265,600, 2 s
   * - ``usb_link_wide``
     - 4 commands, depth 3, 4 sessions
     - No error
     - 3,291,816, 37 s
   * - ``usb_link_old_rule``
     - 3 commands, depth 2, 4 sessions
     - Stale result for a new command, as expected
     - 53,932, under 1 s
   * - ``usb_link_silence``
     - 3 commands, depth 2, 4 sessions
     - A command runs twice after a silence, as expected
     - 5,127, under 1 s
   * - ``usb_upstream``
     - 3 commands, 2 data messages
     - No error
     - 4,086, 1 s
   * - ``usb_upstream_no_sent_guard``
     - 3 commands, 2 data messages
     - Fault of the sent mark, as expected
     - 340, under 1 s
   * - ``usb_upstream_no_buffer_guard``
     - 3 commands, 2 data messages
     - Fault of the uplink buffer, as expected
     - 1,133, under 1 s

The script ends with 7 passed, 0 failed. The earlier rules are checked as variants built from the models at run time,
each of which must stop on its fault. The number of states at which a verifier stops on an error depends on the
scheduling of its threads, so those figures vary from run to run.

Faults found
~~~~~~~~~~~~

All four faults are corrected in the RTL. Each counterexample is a case of the ``directed64`` run of the unit test.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Fault
     - Counterexample and effect
     - Fix and test
   * - Stale result after four session changes
     - In an earlier rule the downstream port forgot its history only when the upstream port went down. The host gives
       a command, a bus reset follows and the downstream port runs the command of the old session. Three more bus
       resets with nothing sent bring the session back, and the next command has the same session and sequence bit.
       The downstream port answers it from the kept result and never runs it.
     - The downstream port forgets on a new session and during the bus reset. Tested with four bus resets while a
       command is outstanding.
   * - Sent mark of the wrong command
     - The result of a command arrives in the cycle in which the link sender takes a repeat of it. The queue moves on
       at that edge, and the report of the taken header marks the next command sent one cycle later, although its
       header never left. That command waits 2 ms for its repeat.
     - The report of a taken header is ignored in the cycle after a result was taken. Tested with a result in the
       cycle that a repeat leaves (the next command leaves within 200 us).
   * - Uplink buffer given away during a repeat
     - The result of a command with data arrives while its repeat is on the link. The uplink buffer is free at once,
       and a SETUP or OUT from the host overwrites it while the link sender still reads the repeat. The repeat reaches
       the downstream port damaged and is counted in ``cnt_usb_drop``.
     - A token gets the uplink buffer only while the link sender is idle and no packet is requested. Tested with a
       result during the repeat of a command with data.
   * - Command run twice after a silence
     - A command runs and its result is lost on the return link. Before the repeat gets through, the forward link is
       silent for 16 ms while the return link works. The downstream port forgets the command with its history, the
       upstream port keeps its session, and the repeat runs the command again. An IN then loses the data of the first
       run.
     - A silence drops only a command that waits. Tested with a lost result followed by 17 ms of silence on the
       forward link (both reports reach the host once and in order).

The two faults of the upstream port cost a delay of 2 ms or a wrong count, and no packet was lost or delivered twice.
The fault of the silence lost or repeated a packet, but needed a lost result and a long outage of the forward link
alone at the same time. A port that goes down still makes the downstream port forget everything.

The four cases work as follows. In each case the testbench first resets the bus, so that the device is at address 0
and the session starts with sequence bit 0.

* **Four bus resets with a command outstanding.** The testbench link keeps back the results of a SETUP
  (GET_DESCRIPTOR) while the host resets the bus four times, 100 us each at 300 us spacing. The host then reads the
  configuration descriptor. The case checks that the new SETUP has the session and sequence bit of the old one and
  that the device receives it and returns the right data.
* **Result during the repeat of a command with data.** The testbench link holds the result of a SETUP (SET_REPORT)
  until its repeat starts 2 ms later, then lets it through and slows the link to one message each 40 us for the rest
  of the repeat. The host's data stage is refused while the SETUP holds the buffer and retried every 10 us, so it lands
  during the repeat. The case compares every repeat with the first sending.
* **Result in the cycle that a repeat leaves.** The testbench link holds a state message of the upstream port from
  shortly before the repeat of a SETUP (SET_CONFIGURATION) is due, injects the held result and releases the state
  message one cycle later. The port then takes the result at the same edge as its link sender takes the repeat, and the
  IN of the status stage is loaded as the next command. The case checks this alignment and that the IN leaves within
  200 us.
* **Result lost, then the forward link silent for 17 ms.** The device is configured at address 0 and has two reports.
  The testbench link drops the first data result of the report endpoint and then every forward message for 17 ms. The
  case checks that the host receives both reports once and in order.
