Release 3.2
===========

Release 3.2 carries the mends of release 3.1 and keeps the upstream USB port's note of each halted OUT endpoint until
a request can clear the halt. It is one new layout and reads ``ID`` 0x464D5807. Its run of record is one ``make
signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 758879a with an empty ``build`` folder, from 22:30 on
2026-12-24 to 00:50 UTC on 2026-12-25 on 15 cores (140 minutes), with the strict antenna check beside it and
the hand-off and CI after it. The release commit is 758879a.

Verdicts
--------

=============================================  =====================================================================
Run                                            Verdict
=============================================  =====================================================================
Sign-off of ``fmx_fec``, run of record         SIGNOFF PASS, 29 checks passed
Sign-off of ``fmx_chip``, run of record        SIGNOFF OPEN, 26 checks passed; open: mutants, routing, electrical,
                                               sdc, each on its pending row; nothing failed
Own checks of ``make signoff``                 9 of 13 steps passed; failed: spares, lock-lost-faults (mended
                                               since, see below), model, ret-cross
``signoff run --release``, ``fmx_fec``         SIGNOFF PASS, 30 checks passed (``record`` compared), 01:19 to 01:27
``signoff run --release``, ``fmx_chip``        SIGNOFF FAIL, 27 checks passed (``record`` among them); failed:
                                               mutants (25 of 30), routing, electrical, sdc, on the open rows only,
                                               01:19 to 02:21
CI, clean clone of 4478db9                     15 of 15 steps passed, 00:26 to 00:57 UTC (31 minutes beside the last
                                               own checks of the run); ``ci-mutants-chip`` with the mutants item open
                                               on its pending row (25 of 30)
=============================================  =====================================================================

================================================  =================================================================
Figure                                            Value
================================================  =================================================================
Chip slack, 96 items                              setup +0.200 ns (tx, slow), +0.266 ns (rx, slow); hold +0.032 ns
                                                  (tx, fast), +0.049 ns (rx, fast), +0.081 ns (shift and capture)
Codec block slack, 42 items                       setup +0.392 ns, hold +0.045 ns
Flat timing of both levels                        setup +0.200 ns (tx, slow), hold +0.032 ns (tx, fast)
Mutants of the chip                               25 of 30 (bar 85%), control 19 of 20 with one proved equivalent
Coverage of the chip                              94.5% of lines, 91.4% of branches
*A* and spares                                    1,853,716 um² against 1,844,156 um²; 44 clusters, 15,967 um²
Hold cells                                        3.18% of the chip's cell area, 2.45% of both levels
USB edges, worst consecutive transition           3.331 ns (slow), 3.224 ns (typ), 3.361 ns (fast) against 3.5 ns
Clock skew and insertion, core domain             0.239 ns (slow), 2.284 ns; falling-edge USB flops 3.277 ns
Power, typical corner, receive workload           chip 232.6 mW, codec block 18.6 mW
================================================  =================================================================

``make lock-lost-faults`` failed in the run on one of its 19 broken copies, which patched the revision of release
3.1 to that of 3.0 and no longer applied once the revision was 0x07 (``the patch does not apply``). The copy now
keeps 3.1's revision (commit 552223c), and the step then passed 19 of 19 on the same RTL, the chip's register run
failing on that copy as it must. The chip bench's twelve runs took 40 s in the run, at the 40 s that sign-off
advises (46.4 s in the 3.1 run).

The codec block's RTL, constraints and flow did not change, and its layout is the one of release 3.1, byte for byte
(the same SHA-256 of ``fmx_fec.gds`` below).

The halt notes
--------------

In release 3.1 the upstream port kept the note of a halted OUT endpoint in its free queue slot. A command queued
behind another one in flight, a SETUP to any device or the STALL of another endpoint ended it, and the next OUT to the
halted endpoint was then acknowledged, sent and refused by the device, while the host took its data as delivered.
Release 3.2 holds four notes of address and endpoint beside the queue. A note ends only on a SETUP to its address that
the port has acknowledged, a bus reset or a Down state (``doc/units/usb_gpio.rst``, Upstream port). Three new runs of
the USB unit testbench check it, and ``make fault-cases`` runs each on release 3.1's RTL, where it must fail:

=========================  ========================================  ============================================
Run                        Release 3.1 (b3a7f07)                     Release 3.2
=========================  ========================================  ============================================
``out_stall_queue``        next OUT answered ACK, 1 command sent     STALL, no command
``out_stall_other_setup``  next OUT answered ACK, 1 command sent     STALL, no command
``out_stall_two``          both endpoints ACK, 1 command each        STALL to both until the SET_CONFIGURATION
=========================  ========================================  ============================================

The USB unit testbench gave 233 passed, 0 failed on 3.2. Commit b629e55 adds ``out_stall_fifth`` and
``out_stall_own_setup`` for the two cases that no run covered, a fifth halted endpoint and a SETUP to the same device
waiting behind the stalled OUT. Each failed on broken copies of the RTL, and the testbench then gave 279 passed, 0
failed on the same RTL.

Area
----

*A* is 1,853,716 um², 9,560 um² (0.52%) over the frozen die's bound. The notes add 50 flops and their compares,
5,310 um² of synthesized cells (437,250 against 431,940 um² for the same count on 3.1), and the placed chip grew by
7,898 um² against 3.1's 1,845,818 um², the rest being repair buffers at placement (2,901 buffers in 688 nets, against
2,825 in 655). The two attempts of release 3.1 (area recovery from 0.3 ns of slack, the router's slack-for-area
option) gained at most 555 um² and were not repeated. The spare clusters take 15,967 um², and the plan's spacing of
the band clusters alone needs 24 of the 44, so the spares can't give back the overrun. The die does not change.

Mutants
-------

The chip's draw is that of release 3.1, with the same five survivors (3, 9, 17, 22 and 27), which
``doc/units/verification_chip.rst`` classifies. No mutant fell in the halt notes. The control draw caught 19 of 20,
the twentieth (102, ``flush`` held at 0 in the logic of ``inflight_addr_next``) proved equivalent.

Whole run of c97f068
--------------------

Commit c97f068 adds ``usb_resume`` to the chip's second bench, on the RTL, constraints and flow of 758879a, and drops
the mutants row of ``signoff/pending``. ``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of it with an
empty ``build`` folder from 04:06 to 06:29 UTC on 2026-12-25 (143 minutes). Both levels' ``final.gds`` and the chip's
``final.def`` have the SHA-256 of the run of record (``fmx_chip`` f02d3409...), and the 18 figures that sign-off
wrote to ``runs/signoff.csv`` are the same.

::

   PASS  mutants      2 of 2 items passed, 5350 s
   all pass 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
   3,all,caught,fmx_chip_tb.test=usb_resume,"rtl/fmx_usb_downstream.sv:306: 'host_code != HOST_RESUME' stuck at 1 ..."
   SIGNOFF OPEN fmx_chip (not signed off): 27 passed; open: routing, electrical, sdc

=================================  ================================  ==============================================
Step                               758879a (run of record)           c97f068
=================================  ================================  ==============================================
Sign-off of ``fmx_fec``            SIGNOFF PASS, 29 passed           SIGNOFF PASS, 29 passed
Sign-off of ``fmx_chip``           SIGNOFF OPEN, 26 passed; open:    SIGNOFF OPEN, 27 passed; open: routing,
                                   mutants, routing, electrical,     electrical, sdc
                                   sdc
Mutants, general draw              25 of 30                          26 of 30, mutant 3 caught by ``usb_resume``;
                                                                     25 by the chip bench alone
Mutants, control draw              20 of 20, 19 by the chip bench    the same
                                   alone
Coverage, lines and branches       94.5%, 91.4%                      95.0%, 92.2% (94.5% and 91.4% by the chip
                                                                     bench alone)
Chip bench, twelve runs            40 s                              46 s, on the machine shared with the rest of
                                                                     sign-off
Own checks                         9 of 13                           10 of 13; failed: spares, model, ret-cross
=================================  ================================  ==============================================

The chip bench alone, ``signoff run signoff/fmx_chip.toml --only bench`` on the same clone with nothing else running
(06:38 to 06:50 UTC), took 29.0 s for its twelve runs. ``make lock-lost-faults`` passed 19 of 19 with the mended copy
of the ID check. Spares, model and ret-cross fail as
in the run of record, on *A* (1,853,716 um²) and design review row 40. No release run was made of c97f068. A
release counts the chip bench alone, so its mutants item would stay at 25 of 30, and the chip's release run of
758879a stands.

Strict antenna check
--------------------

``make antenna-strict`` ran on the same merged chip layout, built in the working tree with the SHA-256 of the run of
record's ``final.gds``, from 22:59 to 00:01 UTC on two threads. It found no marker in 31 rule categories (3,698 s in
KLayout). Its bad case failed first as it must (24 markers).

Hand-off views of release 3.2
-----------------------------

``make handoff`` wrote them under ``build/handoff`` from the run of record's build (00:51 to 00:55 UTC).
``doc/pad_list.rst`` and ``doc/clock_report.rst`` are committed from this run. Sizes in bytes, SHA-256:

=================================  ===========  ================================================================
View                                     Bytes  SHA-256
=================================  ===========  ================================================================
``fmx_chip/clock_report.csv``           19,309  770b48560859d80537c7c1f0e5e1035a446639f7971ebfb2d8c85da1a69b2b18
``fmx_chip/clock_report.rst``           26,837  8686ca8f12a373a7ae43d53fca2d2a6e3f1c1fc97c02910ce29d96bac2961faa
``fmx_chip/fmx_chip.gds``          195,240,688  f02d340935e534d84fcac727b7e6d332f9b3ac7dad81fd56da56820fd93ca49a
``fmx_chip/fmx_chip.lef``               23,404  a24e6fbdbb2c03684df69d89966f9f04c59ee920b50c72820e338f6efe64217d
``fmx_chip/fmx_chip.v``              4,475,528  2bfa08eaa4ee87b09bb852c6cebc07ab633a14872d29cd99fba8d9980290392c
``fmx_chip/fmx_chip_capture.sdc``       38,979  99689f7675739227546faf8003e30cb517ff0fe3d4130736a9c80224509721f6
``fmx_chip/fmx_chip_fast.spef``     46,277,499  83d1a5f658ddb5d275d40ea2bb9aa8d4809594419b022743b6d3f6d69761a242
``fmx_chip/fmx_chip_physical.v``    11,876,461  a238fc859f9c0ed282c99d2b43c890904c14afdb21856aa503cf126c46069885
``fmx_chip/fmx_chip_rx.sdc``            42,284  00eb872700ddf0bfeeacbe8188c30b6607ef734c977d016be0c2a8d10fd35b9a
``fmx_chip/fmx_chip_rx_fast.lib``      338,291  79d9b2b0072c327a828dbe95969b23e5d81a4d4bf100ae9b8ab43fefb51a054e
``fmx_chip/fmx_chip_rx_slow.lib``      344,243  098cce7a62f6ccaf29c53697f3a2d480619ad27e3d9df966425d856c56de1110
``fmx_chip/fmx_chip_rx_typ.lib``       328,994  c521f6a11a5c061fd76a85faca53b897bc96f4441ddb1ab6d764bd5e9181e4be
``fmx_chip/fmx_chip_shift.sdc``         38,979  69e5509b67f11b9d329b3b8d64f66d4ea2e599481c370da3240db839220930a9
``fmx_chip/fmx_chip_slow.spef``     46,277,499  f8c59a5da006021b8070b5c6e41bc2f01c06b145c285ff01ca29c5251a0846b2
``fmx_chip/fmx_chip_tx.sdc``            42,058  0b09892dbf7a52f1dc1729bc150ee5344f7d63c5dc5e4c87678b4b4e0288df23
``fmx_chip/fmx_chip_tx_fast.lib``      347,694  a8663d49a7006124ee196e87b11d3e000d1edca2d5d37eb21b00054318b26626
``fmx_chip/fmx_chip_tx_slow.lib``      354,888  77f3e2ccad7d90ef8a32ec9ed1756ff4ffc1df1cddfbc8d95cc5895f98bfee6a
``fmx_chip/fmx_chip_tx_typ.lib``       342,495  f42980e1736c104eab394e3a15de2bb9bd5c490557de9c9ef39efde813667cd3
``fmx_chip/fmx_chip_typ.spef``      46,277,498  552073edc457e745e6d2f56e63280563fbdf341c905ee3c4a40c0973ac061653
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

Rebuilt views and back-annotated simulation
-------------------------------------------

``make release-views RELEASE=3.2`` rebuilt commit 758879a in an empty folder on 2026-12-25, 01:20 to 01:31 UTC, and
gave all 31 views that need no sign-off run with the SHA-256 above (``PASS: 31 same, 4 not rebuilt``, the four being
the clock reports).

``make sdf-sim`` passed 12 of 12 runs on the codec block's 3.2 views. ``make sdf-sim-chip`` on the chip's 3.2 views
(01:20 to 01:31 UTC, with the scripts of 4478db9) passed both runs at the fast corner, where both had failed on the
3.1 views on faults of the runner, mended since, and failed both at the slow corner for the cause that
``signoff/pending`` lists (``doc/units/verification_chip.rst``, Back-annotated simulation). Its two broken copies
failed as they must.

What failed or went unchecked
-----------------------------

* Mutants: 25 of 30, with the five survivors above. The whole run of c97f068 catches 26 of 30 with ``usb_resume``,
  but a release run counts the chip bench alone, where 25 of 30 stand.
* *A* is 1,853,716 um², 9,560 um² over the frozen die's.
* ``make model`` and ``make ret-cross`` fail on design review row 40 alone, a third delivery of a return-link
  message after two core datapath resets in one stop of ``ret_clk``.
* The rows of release 3.0 stay open: pad load (10.29 pF against the pads' 10 pF tables), and the tool rows on
  ``routing:top_layer`` (80 bond-pad ports on TopMetal2) and ``sdc:output_delay`` (the forwarded clocks defined on
  their pad pins), each tried again in this run with the same outcome.
* ``make sdf-sim-chip`` fails at the slow corner, as on 3.0 and 3.1.
* No run covered a fifth halted endpoint, which takes the place of a note, or a SETUP to the same device that waits
  behind the stalled OUT. The USB unit testbench covers both since commit b629e55.
