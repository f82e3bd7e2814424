Scan capture mode
=================

In test mode ``clk_scan`` on ``core_clk`` reaches every domain through the three
clock multiplexers. During capture ``scan_en`` is low, so a register of one domain
that feeds a register of another directly, such as a Gray pointer into the first
stage of its synchronizer, is an ordinary single-clock path. The tx and rx modes
treat the domains as asynchronous and drop its hold check, and shift holds
``scan_en`` high, so no mode timed it. Its hold depends on how far apart the
domains' trees start: the core tree starts at ``core_clk`` and runs through a
2.6 ns trunk, the others start at their multiplexers in the bands.

Change
------

``constraints/fmx_chip_capture.sdc`` adds the mode. It holds ``test_mode`` at 1 and
``scan_en`` at 0, creates ``clk_scan`` (40 ns) on ``core_clk`` alone, and reads the
tester's pin delays, which moved from the shift file to ``fmx_chip_test.sdc`` so
that both test modes share them. It reads none of the function modes' exceptions
between domains, so every such path keeps its hold check. ``signoff/fmx_chip.toml``
has the mode, a ``clk_scan`` entry with the shift clock's period and uncertainty
(40 ns, 0.05 and 1.2 ns), and a port entry with the tester's delays (1.0 to 8.0 ns
in, -1.0 to 8.0 ns out, at the pins). The placed timing of ``make timing`` covers it.

The early run on the placed chip passed lock, sdc (47 items), constrained (33) and
exceptions, capture included:

.. code-block:: text

   {"name": "crossings/capture", "status": "pass", "text": "every path between clocks is timed or bounded"}
   SIGNOFF PARTIAL fmx_chip (not signed off): 4 passed; not applicable: placement

The first early run failed lock, because the port entry named ``against = "pin"``,
which only the locked limits may set. Pads are timed at the pin by default, so the
key was dropped.

Placed figures
--------------

Slow corner, ideal clocks:

==============  ==============  ==============  ==========================================
Mode            Setup           Hold            Worst hold endpoint
==============  ==============  ==============  ==========================================
shift           +7.870 ns       -0.683 ns       ``u_ilv_ram`` A_DIN, SRAM input
capture         +7.870 ns       -0.683 ns       ``u_ilv_ram`` A_DIN, SRAM input
==============  ==============  ==============  ==========================================

Both worst holds are the SRAM inputs that the repair after the tree pads in every
mode. The paths between domains, sorted by the domains of their two registers:

==================  =======  ==================================================================
From, to            Paths    Worst hold slack and path
==================  =======  ==================================================================
core to pix         172      +0.486 ns, ``u_vid_pack.rd_gray[8]`` to ``u_vid_in.u_rd_sync``
pix to core         259      +0.490 ns, ``u_vid_out.rd_gray[2]`` to ``u_vid_unpack.u_rd_sync``
wide to core        30       +0.491 ns, ``u_ilv.u_wide_addr.pointer[7]`` to ``u_ilv.u_core_track``
ret to core         58       +0.515 ns, ``u_ret_rx.u_fail_cross.request`` to its synchronizer
core to wide        84       +0.519 ns, ``u_ilv.core_run`` to ``u_ilv.u_core_sync``
core to ret         62       +0.527 ns, ``u_ret_rx.u_fail_cross.acknowledge`` to its synchronizer
==================  =======  ==================================================================

With ideal clocks every crossing holds by about 0.5 ns, which is the launching
register's clock-to-output and wire. Once the trees are built, each crossing loses
the amount by which its capturing tree is later than its launching one. Crossings
into the core, whose tree is the latest by about 1.5 ns, will miss hold in capture
by about 1 ns, so hold in capture is dominated by the trees, which do not exist yet.
The tree stage must repair hold in capture as well as in tx and rx: buffers at the
synchronizer inputs cost the function nothing, since those paths are bounded by one
core period.

``fmx_fec`` has a single clock, so a capture mode there times the same paths as its
function mode at a slower clock, and it was not added.

Not checked
-----------

No tree, parasitics or fast corner. The SRAMs are counted as in the domain of their
first clock pin and were left out of the table above.
