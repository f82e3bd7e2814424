Scan shift check
================

The flow stitches the scan chains into the placed netlists of both levels. The codec block ``fmx_fec`` has four
chains from ``scan_in[3:0]`` to ``scan_out[3:0]``. The chip has 16 chains from ``pix_data[15:0]`` to
``fiber_data[15:0]``, of which chains 12 to 15 run through the block. The scan shift check proves on the placed
netlists that every chain shifts, and that shifting never turns a pad around.

How the check works
-------------------

The tracer (``tests/scan/scan_chains.py``) reads a placed netlist and follows each chain from its input over the
``SCD`` and ``Q`` pins of the scan flops. It passes through buffers, inverters, lockup latches and the test-mode
multiplexers before the fiber pads. At the chip it enters the block's own placed netlist at ``scan_in`` and leaves it
at ``scan_out``. Every scan flop and lockup latch of a level must lie on exactly one chain, and the flop and latch
counts must equal those that the stitch stage prints in ``build/<level>/globalplace.log``.

A chain normally shifts in one clock cycle a flop. A flop on the falling edge between two rising-edge flops adds no
cycle, however, and neither does a lockup latch. The tracer therefore counts the shift cycles of each chain from the
clock edge of each element, and the testbench compares after that count.

The testbenches (``tests/scan/fec_shift_tb.sv`` and ``tests/scan/chip_shift_tb.sv``) run the placed netlists with
the PDK's cell, pad and SRAM models in four states. They hold ``test_mode`` and ``scan_en`` at 1, reset through
``rst_n``, and then shift at 25 MHz on ``clk`` or ``core_clk``. As the tester does, they drive each input bit 8 ns
after a rising edge and sample the outputs 1 ns before the next one. The chip's testbench pulls every other pin low
and holds the other clock pins at 0.

Each chain receives 0011 repeated for the length of the longest chain, with a phase of its own, and then zeros with a
single one at a place of its own. The pattern is twice as long as the longest chain plus a margin, so every flop
holds both values and a crossed chain cannot pass. Each output must equal its input delayed by the chain's shift
cycles. When it does not, the testbench reports the delay at which the output would have matched.

At the chip the testbench also watches the output enable (``c2p_en``) of all 67 bidirectional pads:

* After the reset, the enables of ``fiber_data[15:0]`` must be 1 and all others 0.
* No enable may change while the chains shift.

To show that the check can fail, the runner makes two faulty copies of the netlists and expects each to fail:

.. list-table::
   :header-rows: 1

   * - Copy
     - Fault
     - Expected result
   * - ``build/scan/fmx_fec_skip/place.v``
     - Flop 100 of the block's chain 0 takes its ``SCD`` from flop 98, so flop 99 drops out of the chain
     - Chain 0 fails and shifts in one cycle less
   * - ``build/scan/fmx_chip_enable/place.v``
     - The enable of the ``gpio[0]`` pad is driven by flop 100 of chain 0
     - The chains pass, and the enable changes during shift

Running the check
-----------------

Build the placed netlists of both levels first, then run the check::

   make place LEVEL=fmx_fec
   make place LEVEL=fmx_chip
   python3 tests/scan/run_scan_shift.py

With ``--make`` the runner builds the netlists itself, and ``--level fmx_fec`` restricts it to one level. With
``--stage`` you can check the netlists of a later layout stage (``--stage cts`` reads ``build/<level>/cts.v``).

The runner prints each chain and each step as it goes, writes its files under ``build/scan/``, and ends with a line
such as ``8 passed, 0 failed``. It exits with 1 when any step fails. A run takes about 20 seconds on four threads.
The simulator's command line stands in ``tools/scan_sim.mk``, which the runner calls through make.

Results
-------

The check passed on the placed netlists of both levels, the block with 1,547 scan flops and the rest of the chip
with 5,342 scan flops and 14 lockup latches:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``fmx_fec`` chains cover every scan cell and match the stitch report
     - Passed
   * - ``fmx_fec`` shift, 4 chains, 790 shifts
     - Passed
   * - ``fmx_fec`` copy with a skipped flop
     - Failed as expected, chain 0 shifts in 385 cycles
   * - ``fmx_chip`` chains cover every scan cell and match the stitch report
     - Passed
   * - ``fmx_chip`` shift, 16 chains, 932 shifts, pad enables
     - Passed, 16 of 67 pads enabled, no enable change
   * - ``fmx_chip`` copy with a scanned pad enable
     - Failed as expected, 224 enable changes

The chains of the chip are these:

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Lockup latches
     - Shift cycles
   * - 0
     - 446
     - 0
     - 446
   * - 1, 4 to 10
     - 446 each
     - 1 each
     - 446
   * - 2
     - 446
     - 2
     - 446
   * - 3
     - 446
     - 3
     - 446
   * - 11
     - 436, two of them on the falling edge
     - 1
     - 435
   * - 12
     - 386, all in the block's chain 0
     - 0
     - 386
   * - 13, 14, 15
     - 387 each, all in the block's chains 1 to 3
     - 0
     - 387

Every chain of the chip starts on a flop of the pixel domain, except the one that holds the two falling-edge flops
of the USB transmitter (``u_core.u_usb.u_tx.negedge_q[1:0]``), which start it. The scan-in pins are video inputs,
timed against ``pix_clk`` in transmit, so the hold delay that shift needs behind them stays on paths of that clock.
A falling-edge flop at the head takes its bit half a cycle after the tester drives it, so chain 11 shifts in one
cycle fewer than it has flops. Which chain holds these flops depends on placement. A test program must use the shift
cycles that the runner prints.
