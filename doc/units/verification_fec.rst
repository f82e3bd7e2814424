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
     - 125 received codewords of 85 words, with symbol errors added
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

Decoder codewords 0 to 119 carry 0 to 8 random symbol errors (the count cycles through 0 to 8), and every tenth
codeword carries 9 to 16. The early codewords place errors at the edges: symbol 0, symbol 254, the two tail symbols
with parity symbol 0, eight errors of value 0xFF in the last eight parity symbols, eight errors at the start, eight in
three adjacent words, the first eight parity symbols, and parity symbol 0 alone. An uncorrectable pattern is kept only
when the model detects it, so no case depends on a miscorrection. Two of them are chosen so that the solver's locator
grows longer than 8 or ends with a degree below its length, and the others fail in the Chien search.

Five more codewords aim at the solver and the Chien search. The error of codeword 120 is a multiple of
(x - alpha^0)...(x - alpha^14) over 16 data symbols, so syndromes 0 to 14 are zero and only syndrome 15 is not. The
locator's length then jumps from 0 to 16 in the last round, and the codeword must fail. Codewords 121 to 124 each carry
eight errors in one lane of the Chien search (symbols 4c + l for lane l), one error in each search step, so that every
entry of the error list is filled from that lane.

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
     - Input gaps in the testbench
   * - ``SEED_READY``
     - 20261225
     - ``enc_out_ready`` pattern in the testbench
   * - ``SEED_IDLE``
     - 20261226
     - Noise that the testbench puts on the inputs while their valid is low, and on ``dec_in_sf`` after word 0

After a change to the model, regenerate the files and run the model's own test::

   python3 model/gen_cases.py
   python3 tests/test_model.py

The generator prints the decoder codewords by corrected count (``0: 12, 1: 14, 2: 11, 3: 12, 4: 11, 5: 11, 6: 11,
7: 11, 8: 19, fail: 13``). The model test ends with a line such as ``18 passed, 0 failed`` and also runs under pytest.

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
     - All 125 decoder codewords back to back, one word on every cycle
     - All 125 come out, and successive output codewords start at most 85 cycles apart
   * - ``encoder``
     - 8 codewords at full rate, then 12 with random input gaps and ``enc_out_ready`` low 30% of the cycles, then 12
       with ``enc_out_ready`` low in bursts of 10 to 100 cycles. Last come six codewords, three of which are cut
       after 40, 1 and 79 words by the next word flagged first
     - Parity equals the model's. At full rate the output codewords start 85 cycles apart. While
       ``enc_out_ready`` is low the output holds. The words of a cut codeword pass unchanged with no parity after
       them, and the codeword that follows has the right parity
   * - ``gaps``
     - Blocks of 4 codewords and 61 idle cycles, codewords with 1 to 7 idle cycles between them, and eight flushes
     - A codeword comes out even when no input follows it, and a flush drops every codeword whose output has not
       started
   * - ``reset``
     - Reset during decoder input and output, and during decoder output alone. Reset in the cycle in which word 0 of
       a superframe's first codeword leaves the decoder, and in the cycle in which word 79 leaves it. Then reset
       during encoder traffic after the role changed in reset, and in the cycle in which word 0 of a superframe's
       first codeword leaves the encoder
     - After release only the new codewords come out, correct
   * - ``framing``
     - A codeword sent without ``dec_in_first``, a codeword cut after 84 words by the next first word, the last 55
       words of a codeword after a flush 30 words into it, and stray words between codewords, each followed by
       normal codewords
     - None of the unframed or cut words comes out, and the codewords around them decode normally

The flushes of ``gaps`` come 1, 2, 4, 101 and 181 cycles after the last word of a codeword, 40 words into a codeword,
10 words into the second of two codewords while the first (with 8 errors) is being solved, and with nothing in flight.
``dec_in_valid`` is low in the flush cycle, and the last three flushes are followed by traffic that must decode
normally. A codeword whose output has already started when ``dec_flush`` is sampled stops at once. The testbench
also accepts such a codeword if it finishes, and fails if a codeword whose output has not started appears.

Common checks
-------------

On every decoder output codeword the testbench checks that its 80 words come on consecutive cycles, that
``dec_out_first`` and ``dec_out_last`` mark words 0 and 79, and that ``dec_out_sf`` is high on word 0 exactly when
the input's word 0 carried ``dec_in_sf`` and low on the other words. The input carries noise on ``dec_in_sf`` in words
1 to 84. Word 0 of every codeword must come out 258 cycles after the cycle in which its input word 0 was offered.
``dec_out_fail`` and ``dec_out_nerr`` are compared on every word. A corrected codeword must equal the sent data, and
``dec_out_nerr`` the count of symbol errors, parity symbols included. An uncorrectable codeword must be flagged, with
``dec_out_nerr`` 0 and the received words passed on unchanged. Only bits [23:8] of word 79 are compared, since [7:0]
carries no data. ``dec_out_tail`` must equal those bits of the expected word 79 on every word of the codeword, so
the tail is known from word 0 on.

On every encoder output word it checks the word, ``enc_out_first``, and ``enc_out_sf``, which must be high only on
word 0 of a superframe's first codeword. The inputs carry random values whenever their valid is low, and an output
codeword that was never sent is an error. The testbench samples the outputs a quarter period after the falling edge,
on which it drives the inputs, so a gated clock inside the partition cannot race it.

While ``rst_n`` is low, ``dec_out_valid``, ``dec_out_first``, ``dec_out_last``, ``dec_out_sf``, ``enc_out_valid``,
``enc_out_first``, ``enc_out_sf`` and ``enc_in_ready`` must be 0. ``enc_in_ready`` must also be 0 in the first cycle
after release.

A run ends after every expected codeword has come out and the outputs have stayed quiet for 100 cycles. A codeword
still missing 1,200 cycles after the input stopped is an error, and a watchdog ends any run after 60,000 cycles. The
last line is ``BENCH PASS``, or ``BENCH FAIL`` after the mismatches (at most ten are printed).

Figure
------

The ``workload`` run prints ``FIGURE cycles_per_codeword N``, the greatest count of core cycles between the first
words of successive output codewords. Sign-off takes it as ``bench_cycles_per_codeword``, whose limit is 85.

Running
-------

Sign-off builds the testbench with Verilator and runs the five runs::

   signoff run signoff/fmx_fec.toml --only design,bench --out build/fec/so

The build and the five runs take about 30 s on two cores, of which the runs take 0.2 s.

Results
-------

The RTL at ``GF_MULTS`` = 4, the value set in ``fmx_fec``, passes every run, with ``cycles_per_codeword`` 85. The
decoder's latency is 258 cycles for every codeword. The flush 181 cycles after a codeword's end meets that codeword's
output after 8 words, and the RTL stops it there.

.. list-table::
   :header-rows: 1

   * - Run
     - Codewords checked
     - Cycles
   * - ``workload``
     - 125 decoded, 13 of them uncorrectable
     - 10,983
   * - ``encoder``
     - 38 encoded, 3 of them cut
     - 4,782
   * - ``gaps``
     - 34 decoded
     - 7,208
   * - ``reset``
     - 16 decoded, 9 encoded
     - 5,160
   * - ``framing``
     - 10 decoded
     - 2,550

The same five runs also passed with ``GF_MULTS`` set to 5, 8, 12 and 17 in a copy of ``fmx_fec``, each with
``cycles_per_codeword`` 85. The testbench itself never overrides the parameter. The gate-level runs of sign-off
(``--only gatesim``) pass all five runs on the synthesis netlist and on the layout netlist, from three random starts
and from all ones.

Coverage and mutants
--------------------

Sign-off measures line and branch coverage over the five runs together and must see 90% of each. It also draws 30
mutants over all modules, of which the runs must catch 26, and 20 more in control logic, of which they must catch 14.
A mutant that sign-off proves equivalent to the RTL is not counted, and another is drawn in its place. The figures
below were measured at ``GF_MULTS`` 4 with these two runs, the second with another draw of mutants::

   signoff run signoff/fmx_fec.toml --only coverage,mutants -j 4
   signoff run signoff/fmx_fec.toml --only coverage,mutants --seed 2 -j 4

.. list-table::
   :header-rows: 1

   * - Seed
     - Lines
     - Branches
     - Mutants, all modules
     - Mutants, control logic
     - Proved equivalent
   * - Default
     - 100% (506 of 506)
     - 100% (158 of 158)
     - 26 of 30
     - 19 of 20
     - 27, 103
   * - 2
     - 100% (506 of 506)
     - 100% (158 of 158)
     - 28 of 30
     - 16 of 20
     - 3, 21, 98

The branches at lines 166, 196 and 206 of ``fmx_rs_solver`` move a discrepancy or update step on to a further group
of multipliers. They run only with fewer than 8 multipliers, so a copy of the block at ``GF_MULTS`` 8 or more leaves
them and lines 171 to 173 and 220 to 222 unreached.

No survivor of either draw can be caught from the ports with legal input. The table gives each survivor by its number
in ``mutants/mutants.csv`` of the sign-off output.

.. list-table::
   :header-rows: 1
   :widths: 8 8 40 44

   * - Seed
     - Mutant
     - Change
     - Why no port sees it
   * - Default
     - 4
     - Bit 2 of the Horner step's first term inverted in ``S_8`` (``fmx_rs_syndrome``)
     - The same constant enters at each of the 85 words and is multiplied by ``beta = alpha^24`` at each step.
       After 85 words it sums to the constant times ``(beta^85 - 1) / (beta - 1)``, which is 0 because
       ``beta^85 = 1``, so the solver loads the right syndromes.
   * - Default
     - 10
     - Enable of ``u_search_gate`` stuck at 1
     - The Chien search and the Forney step change nothing while idle. After a flush they finish the dropped
       codeword, and the next load replaces their results before any is used. The open gate changes only power.
   * - Default
     - 15
     - ``in_evaluate`` stuck at 1 in the select of the last evaluator product, ``Lambda_7 S_0`` in group 6
       (``fmx_rs_solver``)
     - The select still needs ``group_hot[6]``, and only the evaluate step sets that bit, in its last cycle. The
       discrepancy and update steps use groups 0 and 1 at ``GF_MULTS`` 4, and the shift after group 6 clears the
       bit until the next load. The operand is therefore selected only while ``in_evaluate`` is high anyway.
   * - Default
     - 25
     - Bit 5 of ``group_reach`` stuck at 0, so that group 7 counts 0 products rather than 32 (``fmx_rs_solver``)
     - Only group 7 sets bit 5. The group count reaches 7 when the evaluator's last group ends and stays there
       while the solver is idle, until the next load resets it. Every discrepancy and update step ends by group 1,
       and the two end tests that read ``group_reach`` act only inside those steps.
   * - Default
     - 90
     - ``last_evaluator_group`` stuck at 0 (``fmx_rs_solver``)
     - The evaluate flag stays high after the evaluator is done, but no group is selected by then and the evaluator
       holds. The flag only keeps the solver's gate open to the end of slot 2, and the next load clears it.
   * - 2
     - 6
     - Test enable of ``u_solver_gate`` stuck at 1
     - The solver changes nothing while idle. After a flush it finishes the dropped codeword, and the next codeword's
       solve rewrites every register that the Chien search reads.
   * - 2
     - 7
     - Bit 1 of the ``S_15`` register inverted at its output
     - The inverted bit enters the Horner step at every word and also reaches the solver. As for mutant 4 of the
       default draw, with ``beta = alpha^45``, the error sums to 0 over the 85 words, and the solver reads the
       register only after the last of them.
   * - 2
     - 94
     - ``dec_out_nerr`` loaded in every cycle, not only with a word
     - ``dec_out_valid`` is high only after an edge at which ``deliver`` loaded ``dec_out_nerr`` anyway, so the
       two agree on every word. They differ only while ``dec_out_valid`` is low, after a flush has dropped a
       codeword whose error list was already loaded. The specification gives ``dec_out_nerr`` a value only with a
       word.
   * - 2
     - 99
     - Syndrome registers loaded in every cycle
     - They differ only if a codeword's words are not consecutive, which the input rules forbid. After the last word
       the solver takes the syndromes before an idle cycle changes them.
   * - 2
     - 105
     - ``chien_busy`` inverted in the enable of ``u_search_gate``
     - The Forney step collects roots for as long as the Chien search runs, so the gate is open then as in the
       RTL. Once both have finished, it stays open to the end of slot 3, and nothing that they change then is
       read. As for mutant 10, the open gate changes only power.
   * - 2
     - 106
     - Bit 0 of the group count stuck at 1 where a discrepancy step moves to its next group (``fmx_rs_solver``)
     - The step then moves from group 0 to group 2 rather than 1. The operands follow ``group_hot``, which still
       moves to group 1, and group 2 counts 12 products. A step has at most 8, so it still ends after its second
       cycle, and its end resets the count.

Back-annotated simulation
-------------------------

Sign-off simulates the layout netlist with zero delay. ``make sdf-sim`` runs the same testbench on the routed
netlist of the hand-off views with the delays of each corner annotated, as a check of its own outside ``make
signoff``. It reads ``fmx_fec.v``, ``fmx_fec_{slow,typ,fast}.spef`` and ``fmx_fec_func.sdc`` from
``build/handoff/fmx_fec``, so you run ``make handoff`` first, or give another folder of the same views::

   make sdf-sim SDF_SIM_VIEWS=build/release/3.0/tree/build/handoff/fmx_fec

For each corner, OpenSTA (``sta``) reads the corner's Liberty of the standard cells (the open flow's copy that the
flow and sign-off read) and of the SRAM, the netlist, the SPEF and the function SDC, and writes the SDF with
``tests/gatesim/write_sdf.tcl``. The simulator then runs ``tests/gatesim/fmx_fec_sdf_tb.sv``, which instantiates
``fmx_fec_tb`` unchanged, with the kit's cell and SRAM models and their specify blocks, and annotates the SDF onto
the bench's ``dut``. The SDF holds the corner's delays without the SDC's 5% derate.

.. list-table::
   :header-rows: 1

   * - Corner
     - Liberty
     - Delays taken from the SDF
   * - slow
     - ``slow_1p08V_125C`` (cells and SRAM)
     - Greatest
   * - typ
     - ``typ_1p20V_25C`` (cells and SRAM)
     - Typical
   * - fast
     - ``fast_1p32V_m40C`` (cells), ``fast_1p32V_m55C`` (SRAM)
     - Least

Cells whose arcs differ by their side inputs get one IOPATH in the SDF with the least and the greatest delay of
those arcs. The slow corner takes the greatest, for setup, and the fast corner the least, for hold.

Four of the five runs are simulated at every corner: ``workload``, ``encoder``, ``gaps`` and ``framing``. Together
they cover the encoder with back-pressure and cut codewords, the decoder with 0 to 8 corrections, 13 uncorrectable
codewords, flushes and framing faults. The ``reset`` run is left out. It asserts ``rst_n`` in mid-traffic and checks
the outputs 1.06 ns later, which is shorter than the reset tree's delay, so it fails with real delays by design of
the testbench and not of the block. For the same reason the wrapper holds the block in reset from power-up until
the testbench asserts its own reset, so that the flops are cleared before the first check.

The testbench drives the inputs on the falling edge and samples the outputs a quarter period later (6.355 ns after
the rising edge at the port). The inputs thus arrive 2.8 to 3.0 ns after the clock reaches the registers (1.2 to
1.5 ns of insertion delay at the slow corner), inside the SDC's input budget of 3.39 ns. The wrapper measures when
the outputs move after each rising edge, and a run fails unless they all move between 0 ns and the sampling point.
No offset is added to the testbench's timing, since every output settles at least 2.1 ns before it is sampled.

A run passes when all of the following hold:

* The testbench ends with ``BENCH PASS`` within 900 s.
* No more SDF entries are left unapplied than the SRAM's conditional timing checks (see below).
* No timing check fails after the testbench first releases reset. Violations before that come from the flops
  settling from their unknown power-up state while they are held in reset, and they are counted but not judged.
* The outputs move between 0 ns and 6.355 ns after the clock edge.

The timer's log must hold no warning other than the SPEF's references to the 77 antenna diodes
(``input_diode_*``), which stand in the physical netlist alone. A missing view, model or case file fails the run
before anything starts.

Broken inputs
~~~~~~~~~~~~~

``tests/cases/make_sdf_bad.py`` writes broken copies of the slow corner's SDF and SPEF, and ``make sdf-sim`` runs
each of them after the corners. Each must fail, and for its own reason.

.. list-table::
   :header-rows: 1

   * - Copy
     - Run
     - Must fail on
   * - The buffer that drives ``dec_out_valid`` delayed to 25 ns, about three clock periods
     - ``workload``
     - The testbench's checks
   * - The same buffer delayed to 5 ns
     - ``framing``
     - An output moving after the sampling point
   * - Setup limit of ``u_rsenc.parity[18]`` raised to 8 ns
     - ``encoder``
     - Timing checks
   * - The buffer that drives ``dec_out_valid`` renamed
     - ``framing``
     - An SDF entry left unapplied
   * - One net of the SPEF renamed
     - ``framing``
     - The timer's warning

What it does not check
~~~~~~~~~~~~~~~~~~~~~~

* The SRAM's model has delay paths from each clock to its data outputs, and these are annotated (5.3 ns at the
  slow corner). Its timing checks are not. The SDF states them bit by bit with the access condition on the data
  edge, while the model states them for each bus with the condition on the clock, so 1,183 of its entries (1,184
  at the typical and fast corners) find no check to take them. The model then keeps its own limits of 1 ns. The
  runner judges each SRAM violation against the largest setup or hold limit that the SDF gives the SRAM at that
  corner (0.529 ns of hold at the typical corner, 0.403 ns at the fast corner) and counts those within it. A
  margin between the model's 1 ns and the SDF's largest hold at the slow corner (1.054 ns) would go unseen, and
  static timing covers it.
* The SRAM's array is behavioral, so its internal timing and its ``A_DLY`` and ``B_DLY`` settings are not
  simulated.
* The clock's uncertainty, the SDC's derate and crosstalk are not in the SDF. The runs use one clock period
  (8.474 ns) and the function mode. Scan shift and the ``reset`` run are not simulated with delays.
* Glitches shorter than a cell's delay are filtered by the simulator's inertial delays and are not reported.

Results
~~~~~~~

The run of 2026-12-24 at 17:13 UTC read the hand-off views of release 3.1 that ``make handoff`` wrote from its run
of record (commit b3a7f07, the SHA-256 of ``runs/release_3_1.rst``) with the scripts of the commit that adds
``dec_out_tail`` to the outputs that the wrapper times. It took 113 s on four processors, with the broken inputs.
Every corner passed, and every broken input failed for its reason.

.. list-table::
   :header-rows: 1

   * - Corner
     - SDF entries
     - Applied
     - Setup and hold slack of the timer
     - Outputs move after the edge
     - Time (timer)
     - Runs
   * - slow
     - 129,423
     - 128,240
     - +0.318 ns, +0.226 ns
     - 1.935 to 2.432 ns
     - 23.9 s (8.9 s)
     - 4 passed
   * - typ
     - 129,424
     - 128,240
     - +2.593 ns, +0.111 ns
     - 1.195 to 1.485 ns
     - 28.8 s (9.4 s)
     - 4 passed
   * - fast
     - 129,424
     - 128,240
     - +3.389 ns, +0.045 ns
     - 0.783 to 0.951 ns
     - 31.4 s (8.8 s)
     - 4 passed

Each SDF holds 64,817 IOPATH and 36,357 INTERCONNECT entries and 28,249 timing checks (28,250 at the typical and
fast corners). Every entry was applied except the SRAM's conditional checks. No check failed, in power-up reset or
after it. All SRAM violations at the typical and fast corners, up to 163,678 in the fast ``workload`` run, fall
within the SDF's limits, with a least hold margin of 0.642 ns at the typical corner and 0.421 ns at the fast corner.
The slack figures come from the timer with the SDC's derate and differ slightly from sign-off's. The views of release
3.0 (run of 2026-12-23) passed the same way.
