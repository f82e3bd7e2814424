Lock-lost flag (release 2.1)
============================

Release 2.1 adds ``STATUS[2]`` (``lock_lost``) and moves ``ID`` to 0x464D5804. Every loss of lock that
``CNT_LOCK_LOSS`` counts sets the flag, and only a write to ``STATUS`` with bit 2 at 1 or ``rst_n`` clears it. The
interface document gives the rules under "Status" and "Requests that meet".

``CNT_LOCK_LOSS`` clears on read, so a statistics task and a link monitor that both read it cannot both see a loss.
With the flag, the monitor polls and clears ``STATUS`` and leaves the counter to the statistics task.

Release 2.1 is a metal-only change made with spare cells on the release 2.0 layout.

Patches
-------

==============  ==========================================================================================
File            Change
==============  ==========================================================================================
``rtl.patch``   ``fmx_regs`` holds the flag in one register, which the lock-loss count sets and a write to
                ``STATUS`` with bit 2 at 1 clears, and reads it as ``STATUS[2]``. ``REVISION`` becomes 0x04,
                so the tie cells of revision bits 0 to 2 swap.
``tb.patch``    The chip testbench's checks of the flag and the new ``ID`` through the SPI port, and a new
                testbench of ``fmx_regs`` alone (``tb/fmx_regs_tb.sv``). It drives the register file's ports
                in the first core cycle after ``rst_n``, which no access over SPI can reach.
``faults/``     Broken register files, as patches to the 2.1 copy, each with the bench run that must fail and
                its message in the header. ``tests/eco/run_broken.py`` (``make LEVEL=fmx_chip eco2-tests``)
                requires every run to pass on the unbroken copy and each broken copy to fail as stated.
==============  ==========================================================================================

The patches apply to copies of ``rtl/`` and ``tb/`` under ``build/fmx_chip_eco2/src`` (``make LEVEL=fmx_chip
eco2-src``), and ``rtl/`` stays the release 2.0 RTL.
