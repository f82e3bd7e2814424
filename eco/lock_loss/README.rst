Lock-loss counter (release 1.1)
===============================

Release 1.1 adds ``CNT_LOCK_LOSS`` at 0x19 and moves ``ID`` to 0x464D5802. The counter counts each step of the
receiver's marker search from LOCKED back to SEARCH, whatever its cause, as the interface document specifies under
"Loss of lock".

In release 1.0 a loss of lock that recovered between two reads of ``STATUS`` could not be seen by software.
``CNT_MARKER_MISS`` and ``CNT_UNCORRECTABLE`` do not show it either, since they also count isolated errors that never
lose lock, and lock is also lost on ``lock_fail`` and ``line_overrun``. A receiver therefore could not count how often
its video was cut.

Patches
-------

==============  ==========================================================================================
File            Change
==============  ==========================================================================================
``rtl.patch``   ``fmx_wide_rx`` takes the step from LOCKED to SEARCH, holds it two wide cycles and drops it if
                the core datapath reset arrives, then passes it to the core domain through its own
                ``fmx_event_cross``, whose core side is reset by ``rst_n`` alone. ``fmx_regs`` counts it in an
                eleventh counter at 0x19 and reads ``ID`` as 0x464D5802. ``fmx_core`` wires both.
``tb.patch``    The chip testbench's checks of the counter and the new ``ID``.
==============  ==========================================================================================

The patches apply to copies of ``rtl/`` and ``tb/`` under ``build/fmx_chip_eco1/src``, and nothing under ``rtl/``
changes. ``make eco`` builds release 1.0 and then the ECO on its final database: synthesis of the patched RTL with the
1.0 settings, the netlist comparison (``flow/eco_patch.py``), the change on the layout (``flow/eco_apply.tcl``), the
repair of every mode and corner with the 1.0 cells held (``flow/eco.tcl`` with ``flow/eco_hold_released.tcl``) and
the final stage. The base layers change, because release 1.0 has no spare cells. ``signoff/fmx_chip_eco1.toml`` signs
the result off.

State
-----

The run of record and the figures of the change are in ``runs/eco_lock_loss.rst`` and ``runs/release_1_1.rst``.
