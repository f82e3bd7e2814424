Release 3.0
===========

Release 3.0 is the next base for every mask after releases 2.0 and 2.1, which stay on the held wafers. It holds the
``lock_lost`` flag of 2.1 in the RTL, reads ``ID`` 0x464D5805, fixes the receive restart fault that 2.0 and 2.1
carry, and takes the layout fixes that the 2.x records name. Its run of record is one ``make signoff
SIGNOFF_FLAGS=--record`` on a clean clone of commit 5535a89 with an empty ``build`` folder, run from 14:58 to 16:43 UTC on
2026-12-23 on 15 cores, 105 minutes. CI ran on another clean clone of the same commit beside its first 16 minutes. A
first run of record, of commit b63bdc3, failed the spare check (see the last section).

Verdicts
--------

=============================================  =====================================================================
Run                                            Verdict
=============================================  =====================================================================
Sign-off of ``fmx_fec``, run of record         SIGNOFF PASS, 29 checks passed
Sign-off of ``fmx_chip``, run of record        SIGNOFF OPEN, 27 checks passed; open: routing, electrical, sdc
Own checks of ``make signoff``                 11 of 11 steps passed
``signoff run --release``, ``fmx_fec``         SIGNOFF PASS, 30 checks passed (``record`` compared), 16:46 to 16:52
``signoff run --release``, ``fmx_chip``        SIGNOFF FAIL, 28 checks passed (``record`` compared); failed:
                                               routing, electrical, sdc, on the open rows only, 16:52 to 17:37
=============================================  =====================================================================

The chip's sign-off in the run of record printed these lines (``build/signoff/fmx_chip``; the open items'
detail is in ``signoff/pending``):

.. code-block:: text

   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    7 of 7 items passed, 33 s
   PASS  equiv        7 of 7 items passed, 100 s
   PASS  placement    3 of 3 items passed, 478 s
   PASS  antenna      1 of 1 items passed, 599 s
   OPEN  routing      5 of 6 items passed, 719 s
   PASS  grid         11 of 11 items passed, 1102 s
   PASS  crossings    38 of 38 items passed, 1250 s
   PASS  lvs          22 of 22 items passed, 1294 s
   PASS  power        8 of 8 items passed, 1956 s
   PASS  bench        20 of 20 items passed, 1969 s
   PASS  ir           2 of 2 items passed, 2322 s
   PASS  coverage     3 of 3 items passed, 2381 s
   PASS  rtl          8 of 8 items passed, 2481 s
   PASS  parasitics   3 of 3 items passed, 2509 s
   OPEN  electrical   25 of 37 items passed, 2510 s
   PASS  corners      18 of 18 items passed, 2513 s
   PASS  slack        96 of 96 items passed, 2513 s
   PASS  macros       15 of 15 items passed, 2668 s
   PASS  exceptions   3 of 3 items passed, 2716 s
   PASS  clocks       35 of 35 items passed, 2716 s
   PASS  constrained  33 of 33 items passed, 2716 s
   OPEN  sdc          45 of 47 items passed, 2717 s
   PASS  gatesim      24 of 24 items passed, 2733 s
   PASS  mutants      2 of 2 items passed, 3330 s
   PASS  drc          3 of 3 items passed, 4006 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF OPEN fmx_chip (not signed off): 27 passed; open: routing, electrical, sdc; not applicable: frozen,
   rebuilt, faults, record

**The chip is not signed off.** It is open on the 12 pad-load rows and the three ``tool:`` rows of
``signoff/pending``, each tried again on this layout, as on every earlier release.

Function
--------

The session handshakes were model-checked before the RTL changed (``make model``, ``doc/units/session_model.rst``,
17 runs passing, the longest 83 s). The model showed the order-1 data fault on 2.0, the stale status with the
handshake rule alone, a transmit deadlock on 2.0 after two core datapath resets with a nearly stopped line clock, and
a data fault in both video sessions of 2.0 after two resets in one stop. Release 3.0 carries each fix that it found:

* Each interleaver side sees the far reset through ``fmx_far_up``, which the far reset clears at once, also while
  the near clock is stopped, and echoes that view back. A side leaves WAIT only on a report made after the far side
  saw its latest reset, a writer also on the reader's report that it waits in IDLE with its count cleared.
* The marker search leaves LOCKED for HOLD, uncounted and without setting ``lock_lost``, when the line side sees the
  core side leave the session, ahead of an overrun. ``locked_wide`` follows the search's next state, and
  ``STATUS.locked`` waits for a status sampled at 0 at least two core cycles after the core datapath reset.
* The core datapath reset clears the video units' report (``core_down_seen``) at once.
* The transmit writer holds word 338 of a block until the reader has moved in the session, a stall of release 2.0
  that a random stress bench of the interleaver found (``tests/link/ilv_stress_tb.sv``).

The chip bench reads ``STATUS`` while ``fiber_clk`` is still stopped after the release in orders 1 and 3 of
``restart_rx_fiber``, checks that no restart decodes garbage, and runs ``restart_tx_line_ref_twice``. On release 2.0
these fail ("STATUS reads 00000001 5.20 us after the release of RESET.core_dp with fiber_clk stopped, expected
locked at 0", "lock: back after 35.82 us, limit 19.02 us", "line_ref_clk stopped 5 edges after the wide release, two
resets, first marker: not back within 60.0 us"), and on 3.0 they pass.

The model's video ingress trace became the extra-bench run ``restart_tx_pix_twice``: ``pix_clk`` stops 8, 9 or 10
pixel clocks after the first release of ``RESET.core_dp``, a second reset is written and released inside the stop,
and the clock returns 60 ns after that release. On 2.0 the 9-clock try fails ("pix_clk stopped 9 edges after the
first release, two resets: 4 entries on the line after the gap that the source did not send in that order"). An
earlier sweep of 12 stop offsets with one reset had missed it, since it brought the clock back before the core's
internal release. The egress trace cannot be reached at the chip, where every core datapath reset also restarts the
receive interleaver and leaves the egress buffer empty for about 19 us. It runs in the video unit bench instead
(``egress_stop``, with ``ingress_stop`` beside it), whose checks fail 11 of 16 tries of each on 2.0 ("egress core
side up on a report from before its reset"). The overwrite itself needs the model's two-entry buffer, and shows on
2.0 only in a copy of the units cut to two entries.

The new extra-bench run ``restart_tx_line_ref_start`` stops ``line_ref_clk`` 8, 40 or 150 edges after the release,
before the transmit reader's first word, for 5 us. It catches control mutant 101 of sign-off's draw
(``core_index == 9'd339`` stuck at 0 in ``fmx_ilv``), which survived the first 3.0 run: with the mutant the session
deadlocks or the marker is overwritten ("first marker: back after 6.88 us, limit 2.74 us").

The specification's restart bounds were derived again for the changed steps of 3.0 (the transmit reader's first
step of 5 line clocks, the writers' wait for the cleared report, ``locked_wide`` a line clock earlier, and the orders
in which the reset ends last). Every sum stays within its 2.0 bound, so no bound changed, and ``make restart-bounds``
passes all 24 restarts against them.

Layout
------

The launch flops of the 53 forwarded outputs (24 on ``fiber_data`` in tx, 27 on the pixel port and 2 on
``ret_data`` in rx) are found by query from their pads and fixed 10 um inside the port band in front of each pad
before global placement, the spares and the scan stitch. ``ret_data[0]`` reads +0.518 ns of setup at the slow corner
against 2.0's +0.065 ns. The table gives every forwarded output's worst setup slack at the slow corner and hold slack
at the fast corner, timed flat from each release's sign-off netlists and SPEF (``tests/targets/flat_timing.py`` on
the 2.0 run of record's build of commit 3233436 and on this run's build, tabulated by
``tests/targets/forwarded_table.py``). The flat figures equal sign-off's own for the worst output of each mode.

====  ==================  =========  =========  ========  ========
Mode  Output              2.0 setup  3.0 setup  2.0 hold  3.0 hold
====  ==================  =========  =========  ========  ========
rx    ``pix_data[0]``     +2.339     +2.452     +0.067    +0.100
rx    ``pix_data[1]``     +2.442     +2.502     +0.040    +0.085
rx    ``pix_data[2]``     +2.411     +2.499     +0.048    +0.085
rx    ``pix_data[3]``     +2.484     +2.549     +0.043    +0.071
rx    ``pix_data[4]``     +2.432     +2.509     +0.057    +0.079
rx    ``pix_data[5]``     +2.360     +2.439     +0.106    +0.099
rx    ``pix_data[6]``     +2.438     +2.503     +0.085    +0.077
rx    ``pix_data[7]``     +2.499     +2.470     +0.069    +0.086
rx    ``pix_data[8]``     +2.525     +2.412     +0.061    +0.104
rx    ``pix_data[9]``     +2.259     +2.477     +0.114    +0.086
rx    ``pix_data[10]``    +2.519     +2.494     +0.064    +0.079
rx    ``pix_data[11]``    +2.396     +2.455     +0.123    +0.088
rx    ``pix_data[12]``    +2.370     +2.491     +0.105    +0.081
rx    ``pix_data[13]``    +2.406     +2.479     +0.115    +0.083
rx    ``pix_data[14]``    +2.550     +2.474     +0.051    +0.084
rx    ``pix_data[15]``    +2.477     +2.477     +0.070    +0.085
rx    ``pix_data[16]``    +2.403     +2.497     +0.089    +0.080
rx    ``pix_data[17]``    +2.332     +2.307     +0.108    +0.127
rx    ``pix_data[18]``    +2.330     +2.320     +0.112    +0.124
rx    ``pix_data[19]``    +2.296     +2.318     +0.120    +0.125
rx    ``pix_data[20]``    +2.472     +2.502     +0.043    +0.046
rx    ``pix_data[21]``    +2.297     +2.337     +0.119    +0.120
rx    ``pix_data[22]``    +2.333     +2.354     +0.061    +0.117
rx    ``pix_data[23]``    +2.237     +2.343     +0.093    +0.119
rx    ``pix_de``          +2.140     +2.336     +0.104    +0.121
rx    ``pix_hs``          +2.224     +2.344     +0.089    +0.120
rx    ``pix_vs``          +2.216     +2.496     +0.100    +0.048
rx    ``ret_data[0]``     +0.065     +0.518     +0.122    +0.103
rx    ``ret_data[1]``     +0.537     +0.522     +0.040    +0.103
tx    ``fiber_data[0]``   +0.216     +0.511     +0.109    +0.070
tx    ``fiber_data[1]``   +0.391     +0.562     +0.063    +0.048
tx    ``fiber_data[2]``   +0.380     +0.501     +0.094    +0.088
tx    ``fiber_data[3]``   +0.380     +0.595     +0.099    +0.059
tx    ``fiber_data[4]``   +0.525     +0.558     +0.053    +0.068
tx    ``fiber_data[5]``   +0.291     +0.505     +0.131    +0.086
tx    ``fiber_data[6]``   +0.551     +0.508     +0.058    +0.084
tx    ``fiber_data[7]``   +0.599     +0.515     +0.045    +0.082
tx    ``fiber_data[8]``   +0.515     +0.496     +0.089    +0.092
tx    ``fiber_data[9]``   +0.597     +0.546     +0.065    +0.076
tx    ``fiber_data[10]``  +0.549     +0.231     +0.081    +0.103
tx    ``fiber_data[11]``  +0.573     +0.627     +0.070    +0.052
tx    ``fiber_data[12]``  +0.486     +0.461     +0.112    +0.116
tx    ``fiber_data[13]``  +0.476     +0.406     +0.116    +0.128
tx    ``fiber_data[14]``  +0.471     +0.490     +0.119    +0.106
tx    ``fiber_data[15]``  +0.684     +0.544     +0.041    +0.090
tx    ``fiber_data[16]``  +0.584     +0.599     +0.077    +0.079
tx    ``fiber_data[17]``  +0.669     +0.547     +0.052    +0.095
tx    ``fiber_data[18]``  +0.584     +0.550     +0.079    +0.095
tx    ``fiber_data[19]``  +0.593     +0.560     +0.077    +0.092
tx    ``fiber_data[20]``  +0.470     +0.557     +0.115    +0.096
tx    ``fiber_data[21]``  +0.558     +0.540     +0.089    +0.100
tx    ``fiber_data[22]``  +0.476     +0.391     +0.126    +0.123
tx    ``fiber_data[23]``  +0.693     +0.578     +0.044    +0.045
====  ==================  =========  =========  ========  ========

The flow's forwarded check reads the extraction as is and scaled to the corner, as sign-off scales it. On this
run's final layout it gives these figures (``make timing STAGE=final LEVEL=fmx_chip`` on a build whose final DEF has the run's SHA-256):

.. code-block:: text

   forwarded: final tx slow, 24 outputs, worst setup 0.176 ns, worst hold 2.156 ns with the capacitance scaled by 1.12 (as extracted 0.295 and 2.116 ns)
   forwarded: final tx fast, 24 outputs, worst setup 3.164 ns, worst hold 0.018 ns with the capacitance scaled by 0.88 (as extracted 3.115 and 0.042 ns)
   forwarded: final rx slow, 29 outputs, worst setup 0.441 ns, worst hold 2.074 ns with the capacitance scaled by 1.12 (as extracted 0.479 and 2.035 ns)
   forwarded: final rx fast, 29 outputs, worst setup 3.206 ns, worst hold 0.026 ns with the capacitance scaled by 0.88 (as extracted 3.188 and 0.044 ns)

The flow's check is the more cautious one: its worst tx setup reads 0.176 ns scaled where sign-off reads 0.231 ns,
and its fast hold 0.018 ns where sign-off reads 0.045 ns.

Each revision bit's tie pair abuts, and its route ends on a via at the seam with a Metal1 jumper to the cell in use.
``make revision-trial`` swapped all eight bits on a copy of the final layout: the DEFs differ in the 16 revision nets alone (48 lines), the GDS kept every one of
the final layout's 1,253,046 fill shapes, and the masks differ in Metal1 alone (16 shapes added, 16 removed). The
same trial with each tap's via moved as well failed first, as it must, on Metal2 (16 shapes added, 8 removed).

Each spare cluster has five tie-low cells, so no tie cell drives more than 8 inputs. Placement's shared ties hold
8 loads at most, and where the route stage must mend an antenna on such a net it now moves the breaking pin to a tie
cell of its own instead of adding a diode (one in this layout, on a test-address pin of the interleaver RAM). The
spare check counts 454 tie cells on the final layout, none over 8 loads, and failed, as it must, on a copy in which
one tie drives 9.

*A*, the placed cells and macros, is 1,842,251 um² against the frozen die's 1,844,156 um². Against 2.0's
1,841,943 um², the four extra tie-low cells of each of the 44 clusters added 1,277 um², and 16 more scan flops of the
flag and the handshake fix about 1,000 um². The forwarded outputs' launch flops first cost about 3,300 um² of repair
at placement, which chased outputs that with ideal clocks miss by a whole pad. Placement now gives each forwarded
clock its pad's delay and holds those paths, global placement keeps the synthesized netlist, and area is taken back
on paths with more than 0.4 ns of slack. Together these recovered about 7,000 um² against the first 3.0 layout
(1,849,215 um²).

Before and after
----------------

Release 2.0's and 2.1's figures are those of the 2.1 run of record at commit 3233436 (``runs/eco_lock_lost.rst``).

=============================================  ======================  ======================  ======================
Figure                                         Release 2.0             Release 2.1             Release 3.0
=============================================  ======================  ======================  ======================
Worst setup slack, tx, slow                    +0.216 ns               +0.216 ns               +0.231 ns
Worst setup slack, rx, slow                    +0.065 ns               +0.065 ns               +0.507 ns
``ret_data[0]`` setup slack, slow              +0.065 ns               +0.065 ns               +0.518 ns
Worst hold slack, fast                         +0.032 ns (shift)       +0.033 ns (shift)       +0.045 ns (tx)
Hold slack, rx and tx, fast                    +0.040, +0.041 ns       +0.040, +0.041 ns       +0.046, +0.045 ns
Flat timing, worst setup and hold              +0.066 ns, +0.031 ns    +0.066 ns, +0.031 ns    +0.231 ns, +0.045 ns
Codec block setup and hold                     +1.802 ns, +0.031 ns    +1.802 ns, +0.031 ns    +0.540 ns, +0.079 ns
Hold cells of the chip (share of cell area)    1,357 (3.14%)           1,357 (3.14%)           1,381 (3.25%)
Chip cell area                                 578,962 um²             578,962 um²             581,218 um²
*A*, placed cells and macros                   1,841,943 um²           1,841,943 um²           1,842,251 um²
Chip wire length, vias                         1,593,629 um, 228,770   1,595,881 um, 228,959   1,645,626 um, 234,867
Power, typical corner, receive workload        231.45 mW               231.45 mW               232.76 mW
Clock power                                    10.85 mW                10.85 mW                12.05 mW
Static IR drop, chip                           0.343%                  0.343%                  0.356%
Worst current-density ratio (Metal1 pin)       0.494                   0.494                   0.339
Worst clock slew                               53 ps                   53 ps                   54 ps
Core domain skew, slow                         0.206 ns                0.203 ns                0.201 ns
Insertion from the pad, at most                2.63 ns, 3.15 ns (USB)  2.63 ns, 3.15 ns (USB)  2.65 ns, 3.30 ns (USB)
Spare cells of the chip                        924 in 44 clusters,     17 used, 907 free       1,100 in 44 clusters,
                                               14,689 um²                                      15,967 um², all free
Coverage, lines and branches (chip)            94.8%, 91.8%            94.8%, 91.8%            94.8%, 91.9%
Mutants caught (chip), all and control         27 and 20 of 30 and 20  26 and 20 of 30 and 20  27 and 20 of 30 and 20
Sign-off's bench time, twelve runs             38.9 s                  40.2 s                  38.1 s
=============================================  ======================  ======================  ======================

The wire length grew by 3.3% and the clock power by 1.2 mW. The launch flops now stand at the pads, away from
their fan-in, which is the likely cause, but it was not traced.

Bench and CI
------------

The chip bench's twelve runs took 38.1 s in the run of record, which shared the machine with the rest of sign-off,
and 31.3 s in a sign-off bench run at a load of about 4, against 49 s on 2.1 and the 40 s that sign-off advises. The
bench's waits became event-driven: a level-sensitive ``wait`` is evaluated again at every time step, and the stopped
clock generators and models were each woken twice a step. The USB model's receiver also wakes on a bus change or at
the next mid-bit sample instead of every nanosecond. Every check and every printed figure stayed the same.

The extra bench now runs ``restart_rx_fiber`` in all four orders with its reads of ``STATUS``, 358 us of simulated
time against 292 us for the three orders of 2.1 (2.0 to 2.9 s of wall time), ``restart_tx_line_ref_twice`` (428 us,
about 7 s), ``restart_tx_line_ref_start`` (156 us, about 8 s) and ``restart_tx_pix_twice`` (197 us, about 10 s).

CI (``.ci/run``) passed all 15 steps in 16 minutes (14:58:59 to 15:14:33 UTC) on a clean clone of 5535a89 with an
empty home folder, beside the run of record. The chip's mutants, the other function checks and the remaining steps
run in three lanes side by side.

Strict antenna check
--------------------

``make antenna-strict`` is not part of ``make signoff``. Its script ran on the run of record's merged chip layout
(SHA-256 of ``build/fmx_chip/final.gds`` as in that build) with a stricter copy of the kit's antenna deck, which
counts a diode only once the layers up to each one join it. It found no marker in 31 rule categories, in 48 minutes
on two threads (15:24 to 16:12 UTC). Its bad case, a 500 um Metal2 wire on an inverter's input, failed first as it
must (24 markers, ``Ant.b_Metal2`` to ``Ant.b_TopMetal2``). The codec block's own layout gave no marker either.

Hand-off views of release 3.0
-----------------------------

``make handoff`` wrote them under ``build/handoff`` from the run of record's build. ``doc/pad_list.rst`` and
``doc/clock_report.rst`` are committed from this run. Sizes in bytes, SHA-256:

=================================  ===========  ================================================================
View                                     Bytes  SHA-256
=================================  ===========  ================================================================
``fmx_chip/clock_report.csv``           19,357  86cbc0b576d1183819c6277be32fc25f03ff6d067682bb8b35617ce39fa4065b
``fmx_chip/clock_report.rst``           26,837  44d576b02a59ee75f30682cf2d99ee40c5bf3d67075377b47ece82d2e6dda14d
``fmx_chip/fmx_chip.gds``          194,939,938  97050b53723fbd0af02eb14d398c340b53f96cbca1d58bf818de3eb1ebe429c7
``fmx_chip/fmx_chip.lef``               23,404  a24e6fbdbb2c03684df69d89966f9f04c59ee920b50c72820e338f6efe64217d
``fmx_chip/fmx_chip.v``              4,393,624  b671bd4b4fa2cd65cad008499ad4c8ca46f267f747a8fa401cb47c1364fb9a98
``fmx_chip/fmx_chip_capture.sdc``       38,979  99689f7675739227546faf8003e30cb517ff0fe3d4130736a9c80224509721f6
``fmx_chip/fmx_chip_fast.spef``     45,785,312  8f92faef16d4974c0ed71441c770d920514d64d25839ba7ef05b9f517009a49e
``fmx_chip/fmx_chip_physical.v``    11,789,013  acbb7f97628bab0d19c81694975f68e1bf3f715fb041014cc43ab8eea0da2ff0
``fmx_chip/fmx_chip_rx.sdc``            41,402  7d8fc3362e072484a52d61be367fd645b2009e60ae43e3ccc76c5fa1c35c8a19
``fmx_chip/fmx_chip_rx_fast.lib``      338,698  62ad93c4022cf6d9de6696c5aac07809da8d2b4e1366bd9b509b783e32c5e86f
``fmx_chip/fmx_chip_rx_slow.lib``      339,530  924130d4cb907c75f94de32e55f2a7c1633eff24c0201b435c2c7a1452e8ad7c
``fmx_chip/fmx_chip_rx_typ.lib``       329,566  79e2385645d7c71a43dba073fc28ac26cbad0df27489d2efd62bab68e523776a
``fmx_chip/fmx_chip_shift.sdc``         38,979  69e5509b67f11b9d329b3b8d64f66d4ea2e599481c370da3240db839220930a9
``fmx_chip/fmx_chip_slow.spef``     45,785,312  8bf4330f7276d085bf5290414f56b37097ad5e15ae91473ff614a9f0231d6263
``fmx_chip/fmx_chip_tx.sdc``            41,176  ce85afde24ff158f4af174fbe4cb5cb4784097270b49a2d72362e54ed73b0221
``fmx_chip/fmx_chip_tx_fast.lib``      348,263  23eba0bb623d74a405b1f4e96ee59a0974944b95f0950ed8accabddba47fc1a7
``fmx_chip/fmx_chip_tx_slow.lib``      348,131  8f7be8e0bd6a7def8cf256ea4a448590b5b369ef0fcc3e581174367c7e1c9a04
``fmx_chip/fmx_chip_tx_typ.lib``       342,821  1344370bd569dd1bae7ba99d181cad57f5f4bd5ccba3d25af373ae516270a912
``fmx_chip/fmx_chip_typ.spef``      45,785,311  b20c49d2f68818794ffd5ffa02e585a0424db8c2dcef295c2f6ca17ec2383830
``fmx_chip/pad_list.rst``               21,809  65d790da041e13c1852f6c79541cd5ca6ba82cfbfe8b2a973a42a9c8d66a3562
``fmx_chip/pads.csv``                   14,042  eb022b5e86fa013b1e323131795a3239e528dc3c0fe491fa2df592a4dee91b00
``fmx_fec/clock_report.csv``             1,747  ab8a33ab8c29d4b85424a9f2fda31b265327d58114dbdd29d1a2f10293bbe4cf
``fmx_fec/clock_report.rst``             3,422  5016c8ce8a9a728f8354ffce13e061b7bcf1dea91133c1352366f9f25a2dd5db
``fmx_fec/fmx_fec.gds``             26,919,518  ac6a327a8eb4e8fe45329de9df7f61271baf570bcd9b5891b8b57474e7d29f29
``fmx_fec/fmx_fec.lef``                 57,851  747e5039c53198899b92c96395cbcd32c6759775cfba22a93f964c5d088fcfa5
``fmx_fec/fmx_fec.v``                1,720,602  b6b58adf5ff7375831d8517a9682e3b665ceaa6aa5b2f578d51e180206147831
``fmx_fec/fmx_fec_fast.lib``           411,681  4b9fbe36fd6b8d3ce40667786fd2f0df5d776715b53a0052aaedb82af9f07695
``fmx_fec/fmx_fec_fast.spef``       21,756,646  1754790a09ba4ca772a2294d686038cceea78adda65e63baa916ed7897da3f7f
``fmx_fec/fmx_fec_func.sdc``            57,967  e3675df3b75463dc5fdbfbd3da45eb073aeda3b487a5d281b58554286871a471
``fmx_fec/fmx_fec_physical.v``       3,468,554  e17941c9bffa5ccb24ef03a4a8bc59c178264a2a9db8685757d86b5a16f29d8a
``fmx_fec/fmx_fec_shift.sdc``           58,097  f67a0de029bb1d2b4ba6a7eacaff2b1382c5402f97408c651e17b24053563eee
``fmx_fec/fmx_fec_slow.lib``           425,439  e0761e5d51f5bd3f282b5a2cdd482be0fcde5a38374ebbf70abd1267e469f65a
``fmx_fec/fmx_fec_slow.spef``       21,756,646  93dcf3d27077e025fc9efe582229b0de84fa473234c9a714147f2bd7037f5ae8
``fmx_fec/fmx_fec_typ.lib``            415,395  cdef87216c22417acb6bb99190f9a27c5a2ef54fa8714004b5d550e9b02b205f
``fmx_fec/fmx_fec_typ.spef``        21,756,645  679847f91f5476f486ce65d33ebd401ac8eb9708b7e5f8fd280b8bd602e5aead
=================================  ===========  ================================================================

``make release-views RELEASE=3.0`` rebuilt commit 5535a89 in an empty folder on 2026-12-23, 18:09 to 18:19 UTC, and
gave all 31 views that need no sign-off run with the SHA-256 above (``PASS: 31 same, 4 not rebuilt``, the four being
the clock reports, see ``runs/release_rebuild.rst``).

What failed or went unchecked
-----------------------------

* The first run of record of 3.0, on commit b63bdc3 (10:38 to 12:29 UTC, 111 minutes), failed ``make spares``:
  the tie cell ``u_core.u_ilv_ram.u_sram_18781`` drove 9 inputs, eight test-address pins of the interleaver RAM
  and an antenna diode that the route stage had added to that held net. The route stage now gives the breaking pin
  a tie cell of its own when the tie net already has 8 loads, and the run above passes the step. The first run's
  other results matched this one's within the figures of the table (``ret_data[0]`` +0.518 ns, *A*
  1,842,251 um²), and its ``--release`` runs overlapped other sign-off runs.
* After the run of record, a model and a unit sweep of the return link's crossings, which no earlier check covered,
  found three faults in this release (``doc/design_review.rst`` rows 39 to 41): a return frame with GPIO 000 after a
  core datapath reset in receive, a third delivery of a return-link message after two resets in one stop of
  ``ret_clk``, and a dropped frame counted twice in ``CNT_RET_CRC``. ``make model`` (24 passed, 3 failed) and ``make
  ret-cross`` (1 passed, 1 failed) fail on them, with rows in ``signoff/pending``. Release 3.0 carries no fix.
* The model's egress overwrite is not reached with the RTL's 1,024 entries, at the chip or in the unit bench (see
  Function).
* Dynamic IR drop was not run, as in the earlier releases. Back-annotated simulation was not run in the run of
  record. Afterwards ``make sdf-sim`` simulated the codec block's 3.0 hand-off views (rebuilt at the record's
  SHA-256) with the SDF of each corner, and all 12 runs passed (``doc/units/verification_fec.rst``); the chip has no
  back-annotated run.
