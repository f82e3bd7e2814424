Release 3.1
===========

Release 3.1 mends nine faults of release 3.0 in one new layout and reads ``ID`` 0x464D5806. Its run of record is one
``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit b3a7f07 with an empty ``build`` folder, from 15:12
to 17:28 UTC on 2026-12-24 on 15 cores (136 minutes), with the strict antenna check and the hand-off beside it and CI
on another clean clone after it. The release commit is b3a7f07.

Verdicts
--------

=============================================  =====================================================================
Run                                            Verdict
=============================================  =====================================================================
Sign-off of ``fmx_fec``, run of record         SIGNOFF PASS, 29 checks passed
Sign-off of ``fmx_chip``, run of record        SIGNOFF FAIL, 25 checks passed; failed: crossings (on a pending row
                                               that was no longer needed, see below); open: mutants, routing,
                                               electrical, sdc
Own checks of ``make signoff``                 9 of 13 steps passed; failed: signoff-chip, spares, model, ret-cross
``signoff run --release``, ``fmx_fec``         SIGNOFF PASS, 30 checks passed (``record`` compared), 17:32 to 17:40
``signoff run --release``, ``fmx_chip``        SIGNOFF FAIL, 27 checks passed (``record`` and ``crossings`` among them);
                                               failed: mutants (25 of 30), routing, electrical, sdc, on the open rows
                                               only, 17:42 to 19:01
CI, clean clone of c67641c                     15 of 15 steps passed, 17:29 to 17:57 UTC; ``ci-mutants-chip`` with the
                                               mutants item open on its pending row (25 of 30)
=============================================  =====================================================================

Every item of the chip's crossings check passed. The check failed on its pending row alone, which listed the
mailbox fix's reset crossings of the first run (``nothing fails under the pending row fmx_chip:crossings:unlisted:
remove the row``). The row was removed after the run, and ``signoff run --only crossings`` on the same build then
passed 39 of 39 items (18:17 UTC), so the chip's only failing check is gone and its other checks are open on their
rows. CI ran on c67641c, the same tree with the USB unit bench's
resume check and the hand-off step that a later commit reverted.

================================================  =================================================================
Figure                                            Value
================================================  =================================================================
Chip slack, 96 items                              setup +0.151 ns (tx, slow), +0.286 ns (rx, slow); hold +0.048 ns
                                                  (tx, fast), +0.043 ns (rx, fast), +0.103 ns (shift and capture)
Codec block slack, 42 items                       setup +0.392 ns, hold +0.045 ns
Flat timing of both levels                        setup +0.151 ns (tx, slow), hold +0.043 ns (rx, fast)
Mutants of the chip                               25 of 30 (bar 85%), control 20 of 20
Coverage of the chip                              94.7% of lines, 91.7% of branches
*A* and spares                                    1,845,818 um² against 1,844,156 um²; 44 clusters, 15,967 um²
Hold cells                                        3.22% of the chip's cell area, 2.47% of both levels
USB edges, worst consecutive transition           3.326 ns (slow), 3.225 ns (typ), 3.364 ns (fast) against 3.5 ns
Restart bounds                                    24 of 24, the figures of release 3.0
Power, typical corner, receive workload           chip 233.0 mW (pads 169.8 mW), codec block 18.6 mW
================================================  =================================================================

Faults and their runs
---------------------

Each run of ``make fault-cases`` fails on release 3.0's RTL and passes on 3.1's (``doc/units/verification_chip.rst``,
Fault runs). The USB edges were measured on sign-off's timing by ``make targets-usb``:

=========  ==================  ==============================  ==============================
Corner     Release 3.0         3.1, first chain, placed freely  3.1, pairs fixed, three cells
=========  ==================  ==============================  ==============================
slow       -4.36 ns            -3.584 ns                        -3.326 ns
typ        -4.16 ns            -3.109 ns                        -3.225 ns
fast       -4.00 ns            -3.289 ns                        -3.364 ns
=========  ==================  ==============================  ==============================

The figures are the worst consecutive-transition errors at the pins against the 3.5 ns limit, with 2% of duty cycle
and 100 ppm of frequency error added. The release 3.0 column is of a rebuilt 3.0 layout.

First run of record
-------------------

The first run of record of 3.1, on commit d3d5f09 (10:02 to 12:08 UTC, 126 minutes), built the same layout. The chip
failed ``crossings`` there, since the mailbox fix clears each destination synchronizer from the source's reset, a
reset crossing that had no entry, and the hold check counted the six delay cells that the RTL instances in the USB
output pairs as hold cells not made by repair. The entry was added with its reason (``signoff run --only crossings``
on that layout then passed 39 of 39 items), and the hold check now leaves out the delay cells that the synthesized
netlist already holds. The run above passes both. Its other figures equal this run's. CI on d3d5f09 passed 14 of 15
steps, ``ci-mutants-chip`` failing on the same 25 of 30 mutants.

Mutants
-------

The chip's draw keeps the survivors 3, 9, 17 and 22 that ``doc/units/verification_chip.rst`` classifies, and adds 27,
the tail address of ``fmx_rs_correct`` for a ring base of 176 or more. Four of the five change no output of the
chip: 27 changes a branch that the chip never takes, since the interleaver hands over whole codewords only and every
ring base is 0, 85 or 170 (both levels' coverage lists the branch as not reached). Sign-off replaces a mutant only
when its proof settles within about a minute, and these four stayed open. Mutant 3 needs more than 21 ms of resume
signalling, beyond the chip bench's time. The USB unit testbench now times the resume on the device's bus against
the host's and fails on it in all four of its runs that resume.

Area
----

*A* is 1,662 um² (0.09%) over the frozen die's bound. The nine mends add 1,444 um² of synthesized cells (432,096
against 430,651 um² in 3.0), and the tree of commit 3d23d94, with the mends alone, placed at 1,844,145 um². Fixing
the USB output pairs under their pads before global placement (d3d5f09) moved the placement, and repair at
placement then gave 1,673 um² more, mostly larger slew buffers (334 buffers of sizes 2 to 8 against 223 in 3.0)
spread over the die. Area recovery from 0.3 ns of slack instead of 0.4 ns gave 1,845,263 um² and the router's
slack-for-area option no gain. The spare clusters were kept, and the die does not change.

Strict antenna check
--------------------

``make antenna-strict``'s script ran on the run of record's merged chip layout (``build/fmx_chip/final.gds``,
with the SHA-256 of ``fmx_chip/fmx_chip.gds`` below) from 15:44 to 16:47 UTC on two threads. It found no marker in 31
rule categories (3,759 s in KLayout). Its bad case failed first as it must (24 markers, ``Ant.b_Metal2`` to
``Ant.b_TopMetal2``).

Hand-off views of release 3.1
-----------------------------

``make handoff`` wrote them under ``build/handoff`` from the run of record's build.
``doc/pad_list.rst`` and ``doc/clock_report.rst`` are committed from this run. Sizes in bytes, SHA-256:

=================================  ===========  ================================================================
View                                     Bytes  SHA-256
=================================  ===========  ================================================================
``fmx_chip/clock_report.csv``           19,313  a574ad85564e3d3610b52df94529ed5ca652a4aa0b7f0b7ee36d37efb7e02e4b
``fmx_chip/clock_report.rst``           26,837  8613f17444270ab1645602898fa9df5ba68fd58349a3f04148d0e67fdfe0f310
``fmx_chip/fmx_chip.gds``          194,887,602  a66eb739a8cad5e048f0cafa8e677664c7c58b97f6a8860b6c002108a2b92d0c
``fmx_chip/fmx_chip.lef``               23,404  a24e6fbdbb2c03684df69d89966f9f04c59ee920b50c72820e338f6efe64217d
``fmx_chip/fmx_chip.v``              4,436,899  490312fdd7c27178a9e69dc06c4a04332689f4efd7774a29650e4587d1508c4d
``fmx_chip/fmx_chip_capture.sdc``       38,979  99689f7675739227546faf8003e30cb517ff0fe3d4130736a9c80224509721f6
``fmx_chip/fmx_chip_fast.spef``     46,067,922  8c8baa8221e46a4fb8fe7ee4deb010a1f861872e914f66247e062afe48498303
``fmx_chip/fmx_chip_physical.v``    11,851,449  0d1fb8f0d7e89ae033393e530caaae656bc9e009f62ac7eeaeec1606d2d6096b
``fmx_chip/fmx_chip_rx.sdc``            42,284  00eb872700ddf0bfeeacbe8188c30b6607ef734c977d016be0c2a8d10fd35b9a
``fmx_chip/fmx_chip_rx_fast.lib``      337,130  233dfebd10ec30412222a8fe40c29743a54b66028fb69848e799395e35ed82d1
``fmx_chip/fmx_chip_rx_slow.lib``      337,475  a34dd52bc56b1e1b2125a325efd38034c14b87a6418a127bf445cd78c802124f
``fmx_chip/fmx_chip_rx_typ.lib``       326,452  a0d0cc5199fced85fb0e4e618b12266a0b2261a63b91103921821bd09e98ea38
``fmx_chip/fmx_chip_shift.sdc``         38,979  69e5509b67f11b9d329b3b8d64f66d4ea2e599481c370da3240db839220930a9
``fmx_chip/fmx_chip_slow.spef``     46,067,922  e693b059c9541a356856983b0617e3c71f5d2e14964068af65db00484e91d5b6
``fmx_chip/fmx_chip_tx.sdc``            42,058  0b09892dbf7a52f1dc1729bc150ee5344f7d63c5dc5e4c87678b4b4e0288df23
``fmx_chip/fmx_chip_tx_fast.lib``      347,040  91d15c8ccbbae5df70b3e8313b1e7d0f4a2501f09a48c14b4d31b6cac007e453
``fmx_chip/fmx_chip_tx_slow.lib``      346,055  b236c46260aa8ef3cfbaf90f268decdcb226b16372da887363cf6b3bc131c8de
``fmx_chip/fmx_chip_tx_typ.lib``       340,055  95f4de98ecafdc5ce4320f049f820419a2956ed591e580f38495e1eb8127bf73
``fmx_chip/fmx_chip_typ.spef``      46,067,921  51c01964cae06d63f0e089cc198f741b179147f9175994feca3f74ddfb619fd0
``fmx_chip/pad_list.rst``               21,809  65d790da041e13c1852f6c79541cd5ca6ba82cfbfe8b2a973a42a9c8d66a3562
``fmx_chip/pads.csv``                   14,042  eb022b5e86fa013b1e323131795a3239e528dc3c0fe491fa2df592a4dee91b00
``fmx_fec/clock_report.csv``             1,747  cee54d5307b3d20edc97f1489c5c99b75539610895b0235aa3b6d10d941ae4dd
``fmx_fec/clock_report.rst``             3,422  96d9ffecb2a4423c5596cf61039ea1a99d796fff69aeacae27aae4ebeb6bda29
``fmx_fec/fmx_fec.gds``             27,087,178  c5eac6fc5f090ca7ed4de4e07ad9fcfe14f95bd4891bf796ca96dff6f21e77ac
``fmx_fec/fmx_fec.lef``                 62,232  7bc057ab025969f486f48c581658753e31abe69b762a778bd7e9e3b4a88c048b
``fmx_fec/fmx_fec.v``                1,732,431  04615fe5ee6914a5e030908bee844aea2f86d7a8a45b6e2b19bf00de6559eeec
``fmx_fec/fmx_fec_fast.lib``           457,157  324c63bc660f4a463b66513e06d8480c98999d7900ad0ed716fe405b7cd74136
``fmx_fec/fmx_fec_fast.spef``       21,841,637  842db2e0645ab129ef8be8b5fe545bb93b60ba6f1907dc40f6d2cb814518cb7f
``fmx_fec/fmx_fec_func.sdc``            68,671  c2247b8f190295445f0342762a8c7a765ff46f81b8d4cf7faba09721267dafcd
``fmx_fec/fmx_fec_physical.v``       3,479,354  131fbc213a63ff17438a7e93af021f641a9474cf26b2ae28abed59881ff3932d
``fmx_fec/fmx_fec_shift.sdc``           68,817  d4e41a25451a8e0224529b44eae1c4825fef28b69be08d08f03f74543757b57d
``fmx_fec/fmx_fec_slow.lib``           460,985  6f23f7c5694ce604f081bcf825dfef7438d7a9f8904e6957cb40d91710deb5ab
``fmx_fec/fmx_fec_slow.spef``       21,841,637  cc8c9985210dbfa89d8ecc8fd78d257f583c576afbdf678f4aec4f666bd012d7
``fmx_fec/fmx_fec_typ.lib``            463,216  8c7a7ec0ca451a5250abbc9ba2c90686c96b0013657d18d82db4f27882421a42
``fmx_fec/fmx_fec_typ.spef``        21,841,636  e08326b0e221301b731e8419b7b5a8cca80112a21a44c15a44b5bab93e89a27a
=================================  ===========  ================================================================

``make release-views RELEASE=3.1`` rebuilt commit b3a7f07 in an empty folder on 2026-12-24, 17:57 to 18:07 UTC,
and gave all 31 views that need no sign-off run with the SHA-256 above (``PASS: 31 same, 4 not rebuilt``, the four
being the clock reports).

``make sdf-sim`` passed 12 of 12 runs on the codec block's views (``doc/units/verification_fec.rst``). ``make
sdf-sim-chip`` on the chip's views is in ``signoff/pending``.

What failed or went unchecked
-----------------------------

* Mutants: 25 of 30, with the five survivors above.
* *A* is 1,845,818 um², 1,662 um² over the frozen die's.
* ``make model`` and ``make ret-cross`` fail on design review row 40 alone, a third delivery of a return-link
  message after two core datapath resets in one stop of ``ret_clk``.
* The rows of release 3.0 stay open: pad load (10.29 pF against the pads' 10 pF tables), and the tool rows on
  ``routing:top_layer`` (80 bond-pad ports on TopMetal2) and ``sdc:output_delay`` (the forwarded clocks defined on
  their pad pins), each tried again in this run with the same outcome.
