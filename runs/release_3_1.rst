Release 3.1
===========

Release 3.1 mends nine faults of release 3.0 in one new layout and reads ``ID`` 0x464D5806. Its run of record is one
``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit d3d5f09 with an empty ``build`` folder, from 10:02
to 12:08 UTC on 2026-12-24 on 15 cores (126 minutes), with CI on another clean clone beside it.

Verdicts
--------

=============================================  =====================================================================
Run                                            Verdict
=============================================  =====================================================================
Sign-off of ``fmx_fec``, run of record         SIGNOFF PASS, 29 checks passed
Sign-off of ``fmx_chip``, run of record        SIGNOFF FAIL, 25 checks passed; failed: mutants, crossings; open:
                                               routing, electrical, sdc
Own checks of ``make signoff``                 8 of 13 steps passed; failed: signoff-chip, targets-chip, spares,
                                               model, ret-cross
``signoff run --only crossings`` after it      39 of 39 items passed, with the mailbox crossings listed
CI, clean clone of d3d5f09                     14 of 15 steps passed, ``ci-mutants-chip`` failed (25 of 30)
=============================================  =====================================================================

The chip's slack group passed 96 of 96 items (setup +0.151 ns, hold +0.043 ns in the trial layout of the same
tree). ``signoff run --release`` was not run on this build.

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

What failed or went unchecked
-----------------------------

* Mutants: 25 of 30. Survivors 22, 17 and 27 are new in this draw and have no better test yet (``signoff/pending``).
* Crossings: the mailbox fix clears the destination's synchronizer from the source's reset, a reset crossing that
  had no entry. The entry was added after the run.
* *A* is 1,845,818 um², 1,662 um² over the frozen die's. The synthesized logic grew by about 70 um²; the rest is
  repair buffering at placement.
* The hold check counts the USB pairs' six delay cells, which the RTL instances, as hold cells not made by repair.
* The hand-off views, ``make release-views`` for 3.1, the strict antenna check and the back-annotated simulations
  were not run on this release.
