Codec partition
===============

The codec partition ``fmx_fec`` holds the RS(255,239) encoder ``u_rsenc``, the decoder ``u_rsdec`` and the decoder's
delay SRAM ``u_delay_ram``. It runs on the core clock alone and is hardened once. The encoder works in the transmit role
and the decoder in the receive role, and each is clock gated while the other role is in use. The parameter ``GF_MULTS``
at the top of ``fmx_fec`` sets the number of general GF(2^8) multipliers in the key-equation solver. It is 4, the value
that brings the chip nearest its planned 32,000 cells (run record "Sizing the solver"), and may be set anywhere from 4
to 17. The field, code and word formats are those of the line format in :doc:`../specification`.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 10 8 60

   * - Port
     - Direction
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Core datapath reset, asynchronous, active low
   * - ``enc_enable``, ``dec_enable``
     - in
     - 1
     - Clock enables of the encoder and the decoder, static while out of reset
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, which is the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - Scan chains, stitched by the flow. ``scan_out`` is 0 in RTL.
   * - ``enc_in_word``, ``enc_in_valid``, ``enc_in_first``, ``enc_in_sf``
     - in
     - 24, 1, 1, 1
     - Encoder input, 80 words a codeword, word 0 flagged first
   * - ``enc_in_ready``
     - out
     - 1
     - The encoder takes the word in this cycle
   * - ``enc_out_word``, ``enc_out_valid``, ``enc_out_first``, ``enc_out_sf``
     - out
     - 24, 1, 1, 1
     - Encoder output, 85 words a codeword
   * - ``enc_out_ready``
     - in
     - 1
     - The next unit takes the output word
   * - ``dec_in_word``, ``dec_in_valid``, ``dec_in_first``, ``dec_in_sf``
     - in
     - 24, 1, 1, 1
     - Decoder input, 85 words a codeword on consecutive cycles
   * - ``dec_out_word``, ``dec_out_valid``, ``dec_out_first``, ``dec_out_last``, ``dec_out_sf``
     - out
     - 24, 1, 1, 1, 1
     - Decoder output, 80 words a codeword on consecutive cycles
   * - ``dec_out_fail``, ``dec_out_nerr``
     - out
     - 1, 4
     - Uncorrectable flag and corrected symbol count, held with every word of the codeword
   * - ``dec_out_tail``
     - out
     - 16
     - Bits [23:8] of word 79, corrected, from the cycle before ``dec_out_first`` until the next codeword's tail
   * - ``dec_flush``
     - in
     - 1
     - One-cycle pulse that drops the codewords in flight

Encoder
-------

The encoder takes one word a cycle and divides the data by g(x) three symbols at a time. Words enter a two-word
input buffer and move from there into a hold register. The parity update runs from the hold register and the 16-symbol
parity register back into the parity register, and the output word goes to the output register or, while that one
waits, to a skid register. The three division steps are folded into one. Each new parity symbol is ``p[i-3]`` plus
constant multiples of ``u0``, ``u1`` and ``u2``, where ``uk`` is input symbol ``k`` plus parity symbol ``15-k``. The
constants follow from g(x) at elaboration, and the update is about eight XOR levels deep.

A codeword enters as 80 words and leaves as 85. Words 0 to 78 pass through unchanged. Word 79 brings the last two
data symbols, and its low byte is ignored. The encoder feeds the next parity symbol in as the third symbol of word 79,
which zeroes that symbol's feedback. The same step therefore serves word 79, and parity symbol 0 goes out in the low
byte of output word 79. Words 80 to 84 carry parity symbols 1 to 15.

The encoder takes no word from the input buffer in the five parity cycles of a codeword. While a valid output word
waits for ``enc_out_ready``, the output word and its flags stay as they are, the next word parks in the skid register
and the encoder stops until the skid register is empty again. ``enc_in_ready`` is low while the input buffer is full.
The two buffers keep ``enc_in_ready`` on registers and let ``enc_out_ready`` drive only the output and skid registers,
so that no path runs from an input port to an output port. With continuous input and
``enc_out_ready`` high, you see one output word every cycle and successive codewords start 85 cycles apart.
``enc_out_first`` and ``enc_out_sf`` come out with word 0, as they went in. A word flagged first always opens a new
codeword. The words of a codeword cut short by it pass unchanged, and no parity follows them. ``enc_in_ready`` is low
in reset and in the first cycle after it.

Decoder
-------

The decoder takes one word on every cycle and has no back-pressure. Each codeword passes three slots of 85 cycles
while its words wait in a delay ring of 255 words. The syndromes are summed in slot 1 as the words arrive, the key
equation is solved in slot 2, and the Chien search and the Forney step run in slot 3. A fixed timer opens each slot
from the load of the slot before, so the latency is the same for every codeword and every ``GF_MULTS``. Input gaps
between codewords only delay the codewords that follow them.

The table gives the cycle of each event for a codeword whose word 0 is taken into the input register at cycle ``T``.
Cycle ``T + n`` is the ``n``-th rising edge after that one.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Event
     - Cycle
   * - Word ``i`` written into the ring
     - ``T + 1 + i``
   * - Syndromes complete
     - ``T + 85``
   * - Solver loads the syndromes (slot 2 opens)
     - ``T + 86``
   * - Chien search loads the locator and evaluator (slot 3 opens)
     - ``T + 171``
   * - Ring read of word 79 for the tail
     - ``T + 254``
   * - Ring read of word ``i`` (address taken by the SRAM)
     - ``T + 255 + i``
   * - Word ``i`` of the third codeword after it written into the same place, at the earliest
     - ``T + 256 + i``
   * - Error list handed to the output stage
     - ``T + 255``
   * - Corrected tail on ``dec_out_tail``
     - ``T + 256``
   * - Output word ``i`` on ``dec_out_word``
     - ``T + 257 + i``

The ring pointer steps through addresses 0 to 254 and wraps, so three codewords fill the ring exactly and word ``i``
of a codeword is overwritten by word ``i`` of the third codeword after it. Each word is read one cycle before that
write, which is the latest the ring allows, and the two SRAM ports never meet at one address. Word 79 is read once
more at ``T + 254``, in one of the five cycles of each slot in which the read port is free. The read data are
registered in the SRAM wrapper, so a read taken at cycle ``c`` is corrected and registered on ``dec_out_word`` at
``c + 2``. With continuous input the first words of successive output codewords are exactly 85 cycles apart. Output
word 0 appears on the port 258 cycles after the cycle in which input word 0 is offered.

Syndromes
~~~~~~~~~

Each syndrome ``S_j = r(alpha^j)``, for ``j`` from 0 to 15, takes one Horner step a word,
``S_j alpha^(3j) + r0 alpha^(2j) + r1 alpha^j + r2`` with ``r0`` the first symbol of the word. A word flagged first
starts the sums anew. The decoder counts 85 words from a first word and ignores valid words outside a codeword.

Key-equation solver
~~~~~~~~~~~~~~~~~~~

The solver runs the Berlekamp-Massey algorithm in its form with an inverse and then forms the evaluator. It keeps the
locator ``Lambda(x)`` with ``Lambda_0 = 1``, the correction polynomial ``B(x)``, the register length ``L`` and the
inverse of the last discrepancy that changed ``L``. Coefficients above ``x^8`` are not kept, because they matter only
once ``L`` passes 8, and such a codeword fails anyway. All products go through the ``GF_MULTS`` multipliers, which
read their operands from registers and write into registers within one cycle.

Round ``r``, from 0 to 15, has three steps, and each waits for the one before.

1. The discrepancy step sums ``S_r`` and the products ``Lambda_i S_(r-i)``. Before round ``r`` the locator has no
   term above ``x^r``, so the step needs ``min(r, 8)`` products.
2. The factor step multiplies the discrepancy by the stored inverse on one multiplier. In the same cycle the
   inverse of the discrepancy is read from a table, in case ``L`` changes.
3. The update step adds the factor times ``x B(x)`` to the locator. ``x B(x)`` has no term above ``x^(r+1)``, so
   the step needs ``min(r+1, 8)`` products.

With ``M`` multipliers, round ``r`` therefore takes ``ceil(min(r, 8) / M) + 1 + ceil(min(r+1, 8) / M)`` cycles.
Round 0 has no discrepancy products. After round 15 the evaluator coefficients
``Omega_i = S_i + Lambda_1 S_(i-1) + ... + Lambda_i S_0``, for ``i`` from 0 to 7, need 28 products in all. They are
spread over ``ceil(28 / M)`` cycles in any order, because each adds into its own coefficient. Together with the cycle
that loads the syndromes, the solver takes ``1 + sum over r of the round cycles + ceil(28 / M)`` cycles.

At ``M = 4`` the rounds take 2, 3, 3 and 3 cycles for rounds 0 to 3, 4 cycles for round 4 and 5 cycles for each of
rounds 5 to 15, 70 in all. The evaluator adds 7 and the load 1, which makes 78. From ``M = 8`` on, each step of a
round fits in one cycle, so every round after round 0 takes 3 cycles and the rounds take 47 cycles. Further
multipliers only shorten the evaluator, because the three steps of a round depend on each other.

.. list-table::
   :header-rows: 1

   * - ``GF_MULTS``
     - Rounds
     - Evaluator
     - Solver cycles with the load
     - Margin to 85
   * - 4
     - 70
     - 7
     - 78
     - 7
   * - 5
     - 68
     - 6
     - 75
     - 10
   * - 6
     - 66
     - 5
     - 72
     - 13
   * - 7
     - 64
     - 4
     - 69
     - 16
   * - 8
     - 47
     - 4
     - 52
     - 33
   * - 9
     - 47
     - 4
     - 52
     - 33
   * - 10 to 13
     - 47
     - 3
     - 51
     - 34
   * - 14 to 17
     - 47
     - 2
     - 50
     - 35

The solver must finish within the 85 cycles of its slot, since the Chien search loads its results 85 cycles after the
syndromes. The schedule is fixed by ``GF_MULTS`` and does not depend on the data.

Chien search and Forney
~~~~~~~~~~~~~~~~~~~~~~~

The Chien search tests four symbol positions a cycle. Lane ``l`` of step ``c`` evaluates ``Lambda(x)`` and
``Omega(x)`` at ``x = alpha^(4c+l+1)``, which is the inverse locator of symbol ``4c + l`` (symbol 0 is the coefficient
of ``x^254``). The 64 steps cover symbols 0 to 254, and the lane that would test symbol 255 is masked. Each root is
written into an error list of eight entries with its word, its place in the word, ``Omega(x)`` and the odd terms of
``Lambda(x)``. Because the roots of g(x) start at ``alpha^0``, the error value is ``Omega(x)`` divided by the odd terms
of ``Lambda(x)``. The Forney step forms it for the eight entries, one a cycle, with one inverse table and one
multiplier. Slot 3 takes 75 cycles: the load, 64 search steps, one cycle for the registered lane results, eight
inversions and the last product.

Output and failures
~~~~~~~~~~~~~~~~~~~

The output stage first reads word 79 of the codeword, corrects it and holds its bits [23:8] on ``dec_out_tail``, so
that the next unit can check the tail before any word of the codeword arrives. It then reads words 0 to 79, XORs in
the error values that fall in each word and delivers 80 words on consecutive cycles. ``dec_out_first`` marks word 0, ``dec_out_last`` word 79 and
``dec_out_sf`` word 0 of a codeword whose first input word carried ``dec_in_sf``. Word 79 carries the last two data
symbols in bits [23:8], and bits [7:0] are 0.

A codeword is uncorrectable when the number of Chien roots differs from ``L``. This covers a locator of degree above 8,
which can have at most eight roots in the kept coefficients, and a locator whose degree falls short of ``L``. An
uncorrectable codeword passes through as received, with ``dec_out_fail`` at 1 and ``dec_out_nerr`` at 0. Otherwise
``dec_out_nerr`` is the number of symbols corrected, parity symbols included. Both flags hold their value on every word
of the codeword.

Flush
~~~~~

A ``dec_flush`` pulse clears the word count, the slot timers and the read of the ring. Every codeword that is partly
received or in a slot is dropped, and ``dec_out_valid`` is 0 from the cycle after the pulse until a new codeword comes
out. A word offered in the cycle of the pulse is dropped, even one flagged first. The next word flagged first starts a
codeword as after reset. The ring pointer keeps running, which does no harm because each codeword carries its own
start address.

Clock gating
------------

Every gate is an ``fmx_clk_gate`` with ``scan_en`` on its test enable.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clocks
     - Open when
   * - ``u_enc_gate``
     - Encoder
     - ``enc_enable`` is 1
   * - ``u_dec_gate``
     - Decoder and the delay SRAM
     - ``dec_enable`` is 1
   * - ``u_rsdec/u_solver_gate``
     - Solver
     - Syndromes are loaded, or slot 2 holds a codeword and the solver is still working
   * - ``u_rsdec/u_search_gate``
     - Chien search and Forney
     - The locator is loaded, or slot 3 holds a codeword and the search or the Forney step is still working

Size and timing
---------------

The table gives the results of the flow's synthesis at the slow corner (1.08 V, 125 C) with an 8.474 ns clock, from
the run record "Sizing the solver". The cell counts include the SRAM macro, and the area includes its 96,267 um². The
figures come before scan and layout and are estimates.

.. list-table::
   :header-rows: 1

   * - ``GF_MULTS``
     - Cells
     - Registers
     - Area (um²)
   * - 4
     - 12,451
     - 1,547
     - 283,775
   * - 8
     - 13,003
     - 1,544
     - 289,674
   * - 17
     - 14,259
     - 1,542
     - 302,652

Synthesis spends spare time on area, so its slack is close to zero (0.10 ns at 4). It reports that a build for speed
would leave about 3 ns. The routed block at 4 has 1.757 ns of setup slack at the slow corner in sign-off. The latest
paths are the solver's multiply and add, from the step flags through the operand multiplexers and a multiplier into the
discrepancy or evaluator register, and the encoder's parity update. Each multiplier adds about 140 cells, and each
inverse table about 360.

Tests
-----

The testbench of the partition is described in :doc:`verification_fec`. It runs at the value set in ``fmx_fec``,
which is 4. To check the ends of the range, run::

   python3 tests/fec/test_solver_cycles.py

The script builds ``tests/fec/solver_cycles_tb.sv`` with Verilator at ``GF_MULTS`` 4 and 17 under
``build/fec/solver_cycles``, using the kit's SRAM model and a simple clock-gate model. Each build encodes 12 codewords
against a reference encoder with random output stalls, then decodes 16 codewords twice, back to back and with 60 idle
cycles after every fourth. Twelve of them carry eight symbol errors, one of those eight adjacent symbols, two carry none
and two carry twelve. The testbench checks every output word and flag, the 85-cycle spacing of first words, that no
ring read meets a write of the same address, and that the solver and the slot 3 logic finish within 85 cycles. The
script prints each build's solver cycle count and ends with a line such as ``2 passed, 0 failed``. It takes about one
minute.
