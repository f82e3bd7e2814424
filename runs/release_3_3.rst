Release 3.3
===========

Release 3.3 keeps the knowledge of every OUT endpoint that the device has halted, however many are halted at a time,
in one new layout, and reads ``ID`` 0x464D5808. The upstream port still holds four halt notes. A halt that finds them
all in use no longer takes the place of one: from then on the port acknowledges no OUT to an endpoint without a note
before the device has answered it (``doc/units/usb_gpio.rst``, Upstream port). Its run of record is one ``make
signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 269465b with an empty ``build`` folder, from 08:27 to
11:08 UTC on 2026-12-25 on 15 cores (161 minutes), with the strict antenna check, the USB unit testbench and CI
beside it. The release commit is 269465b.

Verdicts
--------

=============================================  =====================================================================
Run                                            Verdict
=============================================  =====================================================================
Sign-off of ``fmx_fec``, run of record         SIGNOFF PASS, 29 checks passed
Sign-off of ``fmx_chip``, run of record        SIGNOFF OPEN, 27 checks passed; open: routing, electrical, sdc, each
                                               on its pending row; nothing failed
Own checks of ``make signoff``                 10 of 13 steps passed; failed: spares, model, ret-cross
``signoff run --release``, ``fmx_fec``         SIGNOFF PASS, 30 checks passed (``record`` compared), 11:12 to 11:22
``signoff run --release``, ``fmx_chip``        SIGNOFF FAIL, 28 checks passed (``record`` and ``mutants`` among them);
                                               failed: routing, electrical, sdc, on the open rows only, 11:08 to
                                               12:20
CI, clean clone of cdb159b                     15 of 15 steps passed, 10:30 to 11:10 UTC (40 minutes beside the last
                                               own checks of the run and the strict antenna check)
CI, clean clone of 3ddd7d0                     15 of 15 steps passed, 12:47 to 13:32 UTC (46 minutes beside other
                                               runs); ``ci-mutants-chip`` 27 of 30, control 20 of 20
=============================================  =====================================================================

================================================  =================================================================
Figure                                            Value
================================================  =================================================================
Chip slack, 96 items                              setup +0.182 ns (tx, slow, at ``fiber_data``), +0.242 ns inside the
                                                  core; hold +0.050 ns (rx, fast, at ``pix_data``), +0.126 ns
                                                  inside the core
Codec block slack, 42 items                       setup +0.392 ns, hold +0.045 ns
Mutants of the chip                               27 of 30 (bar 85%), control 17 of 20 (bar 70%) with two proved
                                                  equivalent and one set aside
Coverage of the chip                              94.0% of lines, 91.0% of branches
Hold cells                                        3.19% of the chip's cell area, 2.45% of both levels
USB edges, worst consecutive transition           3.368 ns (slow), 3.194 ns (typ), 3.349 ns (fast) against 3.5 ns
Clock skew, core domain                           0.231 ns (slow)
Power, typical corner, receive workload           chip 233.8 mW, codec block 18.6 mW
Synthesized cells of the chip                     24,810 (24,698 in 3.2)
================================================  =================================================================

The codec block's RTL, constraints and flow did not change, and its layout is the one of release 3.1, byte for byte
(``fmx_fec`` ``final.gds`` c5eac6fc...). The chip's ``final.gds`` has the SHA-256 2d6e6b3f... and its ``final.def``
269a69f5.... The flow met every mode and corner before its ECO stage, so the ECO stage changed nothing.

Halted endpoints beyond the four notes
--------------------------------------

In release 3.2 a fifth halted OUT endpoint took the place of a note, in turn, and the next OUT to the endpoint whose
note gave way was acknowledged and sent, while the device refused its data. With OUTs sent to five halted endpoints in
turn, every OUT was acknowledged and no STALL reached the host. Release 3.3 makes no note for a halt that finds all
four in use. From that halt on, an OUT to an endpoint without a note is held: the port answers NAK, sends it, and
gives the device's ACK or STALL to the host's retry, with no second command. Holding ends with an acknowledged SETUP to
the device whose halt found no note, or with a bus reset or Down state when halts of several devices found none.
The port keeps one held OUT and its answer, and the answer gives way after 2 to 3 ms if the host does not fetch it.
The change adds 25 flops to the upstream port (27 new, and the two of the turn of notes gone), and 112
synthesized cells to the chip.

Runs of the USB unit testbench (353 passed, 0 failed on 3.3):

==========================  =========================================  =========================================
Run                         Release 3.2 (758879a)                      Release 3.3
==========================  =========================================  =========================================
``out_stall_fifth``         endpoint 5 acknowledged and sent (1 fail)  endpoint 5 NAK, sent, its retry STALL;
                                                                       every later OUT ends in STALL
``out_stall_two_devices``   15 of 15 OUTs acknowledged (20 fail)       every OUT ends in STALL, none
                                                                       acknowledged
``out_held``                18 fail                                    43 checks pass
==========================  =========================================  =========================================

Each check of ``out_held`` also fails on at least one of 13 broken copies of the 3.3 RTL (answer never aged, holding
not ended by the SETUP, a no-answer result counted as a drop, a second OUT held while the first answer is on its way,
the retry matched without its data PID, and others).

Area
----

*A* is 1,856,142 um² placed, 11,986 um² (0.65%) over the frozen die's bound of 1,844,156 um², and 2,426 um² more
than in 3.2. The held OUT adds 25 flops and their logic. The two attempts of release 3.1 (area recovery from 0.3 ns
of slack, the router's slack-for-area option) were not repeated, and this layout made no third attempt. The die does
not change.

Mutants
-------

The general draw catches 27 of 30. Its survivors are mutants 9, 22 and 27, which ``doc/units/verification_chip.rst``
classifies, and mutant 17 is now proved equivalent. Mutant 3 is caught by ``usb_resume`` of the second bench. The
control draw caught 17 of 20 (bar 70%). Its three survivors are all in the held OUT logic, which no chip run reached
in the run of record:

* 93: the branch that holds an OUT never taken, so every OUT is acknowledged after a halt that found no note.
* 101: a held OUT that goes straight into flight loses its held flag, so its answer is never kept.
* 111: a held OUT queued behind a command in flight loses its held flag.

Commit 2e03ba0 adds ``usb_halt`` to the second bench (``doc/units/verification_chip.rst``, Held OUTs). It fails on a
copy of the RTL with each of the three. ``signoff run signoff/fmx_chip.toml --only bench,coverage,mutants`` with its
own ``--out`` on that commit, from 11:35 to 12:54 UTC beside the release runs, caught 27 of 30 of the general draw,
with the same three survivors, and 20 of 20 of the control draw, the three by ``usb_halt``. Coverage rose to 95.4% of
lines and 92.4% of branches.

Strict antenna check
--------------------

``make antenna-strict`` ran on the run of record's merged chip layout, in the same clone beside the run, from 09:46 to
10:52 UTC on two threads. It found no marker in 31 rule categories. Its bad case failed first as it must (24
markers).

Hand-off views of release 3.3
-----------------------------

``make handoff`` wrote them under ``build/handoff`` from the run of record's build (11:08 to 11:12 UTC).
``doc/clock_report.rst`` is committed from this run; ``doc/pad_list.rst`` is unchanged. Sizes in bytes, SHA-256:

=================================  ===========  ================================================================
View                                     Bytes  SHA-256
=================================  ===========  ================================================================
``fmx_chip/clock_report.csv``           19,321  396cf5bb7002f07fb44453eedf4857cc116e213d7bcb8f305b874e82678d29b9
``fmx_chip/clock_report.rst``           26,837  b798667723f97c3bb98730559b2e452c6c6a383764ddd3d1a77aacdc5543e8a9
``fmx_chip/fmx_chip.gds``          195,286,790  2d6e6b3f330ae4dea7e6db18eae43c8bed3ebe49cec5ee1210cadda977793fc5
``fmx_chip/fmx_chip.lef``               23,404  a24e6fbdbb2c03684df69d89966f9f04c59ee920b50c72820e338f6efe64217d
``fmx_chip/fmx_chip.v``              4,487,523  1d38954aa8612e44ba2326a3f73e49eae5a22d05a85f17fb12f2fc7ff34f224c
``fmx_chip/fmx_chip_capture.sdc``       38,979  99689f7675739227546faf8003e30cb517ff0fe3d4130736a9c80224509721f6
``fmx_chip/fmx_chip_fast.spef``     46,825,087  0dbf19a5951b523c9e35e446ac271a8102bcc916008ef119f781688d687c8739
``fmx_chip/fmx_chip_physical.v``    11,865,369  d87fd1e55102131a5fcb5978e85725bbe76b763bd21752ab9134b89168e573f4
``fmx_chip/fmx_chip_rx.sdc``            42,284  00eb872700ddf0bfeeacbe8188c30b6607ef734c977d016be0c2a8d10fd35b9a
``fmx_chip/fmx_chip_rx_fast.lib``      337,452  e528ecc66050a5046cbf6a5a9da3587ff16f7d672c38a998d4f56008f1bdc948
``fmx_chip/fmx_chip_rx_slow.lib``      343,616  cee22b51b19feaaaacfc56822184a5d9ed36bfaceccdf4081cd304ee4ba859fd
``fmx_chip/fmx_chip_rx_typ.lib``       328,579  700a1d51483dc36789aa7a9609fd07e8cb7c4d330a0ea51e871eae1ee7c491db
``fmx_chip/fmx_chip_shift.sdc``         38,979  69e5509b67f11b9d329b3b8d64f66d4ea2e599481c370da3240db839220930a9
``fmx_chip/fmx_chip_slow.spef``     46,825,087  2cf7b074de4456a48056e3830f2feadcc4944d96fb5ca8c8ff45b29ca6b3b5a6
``fmx_chip/fmx_chip_tx.sdc``            42,058  0b09892dbf7a52f1dc1729bc150ee5344f7d63c5dc5e4c87678b4b4e0288df23
``fmx_chip/fmx_chip_tx_fast.lib``      348,131  9deba9d9c35f3fb5cd03790104088d2401ec6b7a33cd1f05671720fc22c61fd7
``fmx_chip/fmx_chip_tx_slow.lib``      352,937  dd37ac1753d649ff4daee2e7984d21deb0a553da31d02d0416aa756b10d0e3a6
``fmx_chip/fmx_chip_tx_typ.lib``       342,617  8c89d604a1981be224d38667411cbc78bb603fc9ce6696aa21b1cd834749539e
``fmx_chip/fmx_chip_typ.spef``      46,825,086  141d30253270b3eae783716cda21bee603f32fb2cca534c327755b6dc1f0d164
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

Rebuilt views
-------------

``make release-views RELEASE=3.3`` (commit 3138fe7, which lists the release's views) rebuilt commit 269465b in an
empty folder from 12:47 to 13:00 UTC and gave all 31 views that need no sign-off run with the SHA-256 above
(``PASS: 31 same, 4 not rebuilt``, the four being the clock reports). The first try, on cf52f6a, built both layouts
and then called the hand-off make with no goal, which called itself until it failed, since the release's list of
views was missing.

Back-annotated simulation
-------------------------

``make sdf-sim-chip`` on the chip's 3.3 views (11:12 to 11:20 UTC) passed both runs at the fast corner and failed
both at the slow corner, as on 3.0 to 3.2, for the cause that ``signoff/pending`` lists: no superframe in
``transmit``, no return frame in ``workload``, whose timer also shows one setup row of
``u_core.u_wide_tx.fiber_data[16]``. The make stops at that failure before its two broken copies, so their commands
ran by hand on the same views after it (11:33 to 11:39 UTC), and both failed as they must. The codec block's views
are those of 3.2, on which ``make sdf-sim`` passed 12 of 12 runs; it was not run again.

After the release, ``make sdf-sim-chip`` gave the pads' paths a pulse limit of 0 and classed rows at clock edges in
reset apart. On the same views (15:59 to 16:10 UTC) all four runs passed, the one row in reset being the
``fiber_data[16]`` setup above, and its three broken copies failed as they must (``doc/units/verification_chip.rst``,
Back-annotated simulation).

Release runs
------------

``signoff run --release`` ran on the run of record's build, for each level with its own ``--out``. A release run
allows no pending row, so the chip fails on its three open checks; every other check passed. It counts the chip
bench alone for mutants and coverage: 26 of 30 of the general draw (86.7%, bar 85%), 16 of 20 of the control draw,
93.6% of lines and 90.3% of branches. Every figure recorded in ``runs/signoff.csv`` matched.

What failed or went unchecked
-----------------------------

* *A* is 1,856,142 um², 11,986 um² over the frozen die's.
* ``make model`` and ``make ret-cross`` fail on design review row 40 alone, a third delivery of a return-link
  message after two core datapath resets in one stop of ``ret_clk``.
* The rows of release 3.0 stay open: pad load (10.29 pF against the pads' 10 pF tables), and the tool rows on
  ``routing:top_layer`` (80 bond-pad ports on TopMetal2) and ``sdc:output_delay`` (the forwarded clocks defined on
  their pad pins), each tried again in this run with the same outcome.
* ``make fault-cases`` in the run of record ran the 13 runs of 3.2 and passed; the two new halt runs were added to it
  after the release commit, and a run of the step on cdb159b (11:12 to 11:43 UTC) passed 30 of 30, both new runs
  failing on release 3.2's RTL.
