Codec partition verification
============================

The codec partition ``fmx_fec`` is checked by the self-checking testbench ``tb/fmx_fec_tb.sv``, which was written from
the specification and not from the RTL. It drives the partition's ports as ``fmx_core`` does, reads its stimulus and
expected results from ``tests/cases``, and compares every output word and flag with the reference model's. It never
looks inside the design, and the RTL is simulated at its own ``GF_MULTS``.

Stimulus and expected results
-----------------------------

``model/gen_cases.py`` writes the case files with the reference model in ``model/fmxmodel``. Every file is a hex list
that ``$readmemh`` reads, and its first line says that it is generated. The codewords are built from whole superframes
in the line format, with scrambled payloads, markers and tails, so the decoder sees the data that it sees on the
line. Two decoder codewords carry all-zero and all-one data instead.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``fec_dec_in.hex``
     - 120 received codewords of 85 words, with symbol errors added
   * - ``fec_dec_out.hex``
     - The 80 words that the decoder must deliver for each of them
   * - ``fec_dec_status.hex``
     - One line a codeword: [5] superframe start, [4] uncorrectable, [3:0] corrected symbols
   * - ``fec_enc_in.hex``
     - 32 encoder inputs of 80 words, with noise in the ignored byte of word 79
   * - ``fec_enc_out.hex``
     - The 85 encoded words of each
   * - ``fec_enc_status.hex``
     - One line a codeword: [5] superframe start

The decoder codewords carry 0 to 8 random symbol errors (the count cycles through 0 to 8), and every tenth codeword
carries 9 to 16. The early codewords place errors at the edges: symbol 0, symbol 254, the two tail symbols with parity
symbol 0, eight errors of value 0xFF in the last eight parity symbols, eight errors at the start, eight in three
adjacent words, the first eight parity symbols, and parity symbol 0 alone. An uncorrectable pattern is kept only when the
model detects it, so no case depends on a miscorrection. Two of them are chosen so that the solver's locator grows
longer than 8 or ends with a degree below its length, and the others fail in the Chien search.

.. list-table::
   :header-rows: 1

   * - Seed
     - Value
     - Use
   * - ``SEED_FEC_PAYLOAD``
     - 20261220
     - Payloads of the decoder codewords
   * - ``SEED_FEC_WORKLOAD``
     - 20261221
     - Error positions and values
   * - ``SEED_FEC_ENCODER``
     - 20261223
     - Payloads of the encoder codewords
   * - ``SEED_GAPS``
     - 20261224
     - Testbench: input gaps
   * - ``SEED_READY``
     - 20261225
     - Testbench: ``enc_out_ready`` pattern
   * - ``SEED_IDLE``
     - 20261226
     - Testbench: noise on the inputs while their valid is low

After a change to the model, regenerate the files and run the model's own test::

   python3 model/gen_cases.py
   python3 tests/test_model.py

The model test ends with a line such as ``18 passed, 0 failed`` and also runs under pytest.

Runs
----

You select a run with ``+test=NAME`` and the clock period with ``+period_ns`` (8.474 ns by default). Every run starts
with a reset and offers its first word in the first cycle after the reset ends.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Run
     - Stimulus
     - Checks beyond the common ones
   * - ``workload``
     - All 120 decoder codewords back to back, one word on every cycle
     - All 120 come out, and successive output codewords start at most 85 cycles apart
   * - ``encoder``
     - 8 codewords at full rate, then 12 with random input gaps and ``enc_out_ready`` low 30% of the cycles, then 12
       with ``enc_out_ready`` low in bursts of 10 to 100 cycles
     - Parity equals the model's. At full rate the output codewords start 85 cycles apart. While
       ``enc_out_ready`` is low the output holds
   * - ``gaps``
     - Blocks of 4 codewords and 61 idle cycles, codewords with 1 to 7 idle cycles between them, and eight flushes
     - A codeword comes out even when no input follows it, and a flush drops every codeword whose output has not
       started
   * - ``reset``
     - Reset during decoder input and output, reset during decoder output alone, then reset during encoder traffic
       after the role changed in reset
     - While ``rst_n`` is low, ``dec_out_valid``, ``enc_out_valid`` and ``enc_in_ready`` are 0. After release only the
       new codewords come out, correct

The flushes of ``gaps`` come 1, 2, 4, 101 and 181 cycles after the last word of a codeword, 40 words into a codeword,
10 words into the second of two codewords while the first (with 8 errors) is being solved, and with nothing in flight.
``dec_in_valid`` is low in the flush cycle, and the last three flushes are followed by traffic that must decode
normally. A codeword whose output has already started when ``dec_flush`` is sampled may either finish or stop at once,
and the testbench accepts both. A codeword whose output has not started must never appear.

Common checks
-------------

On every decoder output codeword the testbench checks that its 80 words come on consecutive cycles, that
``dec_out_first`` and ``dec_out_last`` mark words 0 and 79, and that ``dec_out_sf`` on word 0 repeats the input's
flag. ``dec_out_fail`` and ``dec_out_nerr`` are compared on every word. A corrected codeword must equal the sent data,
and ``dec_out_nerr`` the count of symbol errors, parity symbols included. An uncorrectable codeword must be flagged,
with ``dec_out_nerr`` 0 and the received words passed on unchanged. Only bits [23:8] of word 79 are compared, since
[7:0] carries no data.

On every encoder output word it checks the word and ``enc_out_first``, and ``enc_out_sf`` on word 0. The inputs carry
random values whenever their valid is low, and an output codeword that was never sent is an error. The testbench
samples the outputs a quarter period after the falling edge, on which it drives the inputs, so a gated clock inside
the partition cannot race it.

A run ends after every expected codeword has come out and the outputs have stayed quiet for 100 cycles. A codeword
still missing 1,200 cycles after the input stopped is an error, and a watchdog ends any run after 60,000 cycles. The
last line is ``BENCH PASS``, or ``BENCH FAIL`` after the mismatches (at most ten are printed).

Figure
------

The ``workload`` run prints ``FIGURE cycles_per_codeword N``, the greatest count of core cycles between the first
words of successive output codewords. Sign-off takes it as ``bench_cycles_per_codeword``, whose limit is 85.

Running
-------

Sign-off builds the testbench with Verilator and runs the four runs::

   signoff run signoff/fmx_fec.toml --only design,bench --out build/fec/so

The build takes about 14 s, and the four runs together take well under a second of simulation time on the host.

Results
-------

The RTL at ``GF_MULTS`` = 8 passes every run. The decoder's latency, from a codeword's first word in to its first
word out, is 258 cycles. The flush 181 cycles after a codeword's end meets that codeword's output after 8 words, and
the RTL stops it there.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Codewords checked
     - Cycles
   * - ``workload``
     - Pass, ``cycles_per_codeword`` 85
     - 120 decoded, 12 of them uncorrectable
     - 10,558
   * - ``encoder``
     - Pass, 85 cycles a codeword at full rate
     - 32 encoded
     - 4,324
   * - ``gaps``
     - Pass
     - 34 decoded
     - 7,208
   * - ``reset``
     - Pass
     - 12 decoded, 7 encoded
     - 3,249

The same four runs also pass with ``GF_MULTS`` set to 4, 5, 12 and 17 in a copy of ``fmx_fec``, each with
``cycles_per_codeword`` 85. The testbench itself never overrides the parameter.

Gate-level runs, coverage and mutants are run by sign-off on the full configuration and are not reported here.
