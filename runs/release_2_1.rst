Release 2.1
===========

Release 2.1 is a metal-only change on the released 2.0 layout. It adds ``STATUS[2]`` (``lock_lost``) and reads
``ID`` 0x464D5804, with 16 gates and one flop of the 2.0 spare clusters and a change of Metal1 to Metal3 and Via1
and Via2. ``runs/eco_lock_lost.rst`` describes how the change was made and checked. Its run of record is one
``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 3233436 with an empty ``build`` folder. It ran from
01:57 to 04:17 UTC on 2026-12-23 on 15 cores, 140 minutes.

Verdicts
--------

=============================================  =====================================================================
Run                                            Verdict
=============================================  =====================================================================
Sign-off of ``fmx_fec``, run of record         SIGNOFF PASS, 29 checks passed
Sign-off of ``fmx_chip``, release 2.0 rebuilt  SIGNOFF OPEN, 27 checks passed; open: routing, electrical, sdc
Sign-off of ``fmx_chip_eco2``, release 2.1     SIGNOFF OPEN, 28 checks passed; open: routing, electrical, sdc
Own checks of ``make signoff``                 12 of 13 steps passed; ``restart-bounds`` failed on order 1 of
                                               ``restart_rx_fiber``
``signoff run --release``, ``fmx_fec``         SIGNOFF PASS, 30 checks passed (``record`` compared)
``signoff run --release``, ``fmx_chip_eco2``   SIGNOFF FAIL, 29 checks passed (``record`` compared); failed:
                                               routing, electrical, sdc, on the open rows only
=============================================  =====================================================================

**The chip is not signed off.** It is open on the 12 pad-load rows and the three ``tool:`` rows of
``signoff/pending``, as release 2.0 is. Order 1 of ``restart_rx_fiber`` sets ``STATUS.locked`` again 35.82 us after
the restart against the specification's 19.02 us, on 2.0 and 2.1 alike, and ``STATUS.locked`` reads a stale 1 for
about 10 us after the reset in that order.

Hand-off views of release 2.1
-----------------------------

``make handoff`` wrote them under ``build/handoff/fmx_chip_eco2`` from the run of record's build. The codec block's
views and the views of the 2.0 chip that the same build rebuilt are those of ``runs/release_2_0.rst``, with the same
SHA-256. ``make release-views RELEASE=2.1`` rebuilds 2.0 and 2.1 from commit 3233436 and compares them with both
records. The two clock-report views come from a sign-off run, which that target does not make, so it lists them as
not rebuilt. Sizes in bytes, SHA-256:

======================================  ===========  ================================================================
View                                          Bytes  SHA-256
======================================  ===========  ================================================================
``fmx_chip_eco2/clock_report.csv``           19,309  d8c4cd29864527a87d26e031f4699872fa3f9341e69623db61faeaf9affe19a6
``fmx_chip_eco2/clock_report.rst``           26,852  7dbcf85532b9744d81fdf9468ee512c2c1258dbde4be6ac380681770bf6de15e
``fmx_chip_eco2/fmx_chip.gds``          194,666,466  0d640fee32840e8c223bbecc6570f2bc3c0ad18af983c8c78d9bcfb21b07854e
``fmx_chip_eco2/fmx_chip.lef``               23,404  ff44f4ed1c2a1ad4671f9ce01b8627edc33368e65bf5ec06ab1067c10d313dc9
``fmx_chip_eco2/fmx_chip.v``              4,333,615  dc4fa145a08b92fee5a1d256da104862e1103483a49484e10ac26882f0130e25
``fmx_chip_eco2/fmx_chip_capture.sdc``       38,979  99689f7675739227546faf8003e30cb517ff0fe3d4130736a9c80224509721f6
``fmx_chip_eco2/fmx_chip_fast.spef``     44,788,844  239b9e14fe3706b76ffb14b46ea20cff8976ce782cdd7230cbefd2cae8d2dde7
``fmx_chip_eco2/fmx_chip_physical.v``    11,780,414  e548cfbecceaa395b5911fc96c09a7c997e00eabea5548b5257f2171ddf6bcd9
``fmx_chip_eco2/fmx_chip_rx.sdc``            41,402  7d8fc3362e072484a52d61be367fd645b2009e60ae43e3ccc76c5fa1c35c8a19
``fmx_chip_eco2/fmx_chip_rx_fast.lib``      338,729  e56e9d5c5ac2755c4ee4b87656b6eb1cf4bbe78cd7a9c1f394a53a26b8302a34
``fmx_chip_eco2/fmx_chip_rx_slow.lib``      335,836  d23c9cb3cb62c79f24eaf11fa825f7ade035631f42ef5d6d59d590a2ae755694
``fmx_chip_eco2/fmx_chip_rx_typ.lib``       328,071  7827d34ceed16114310fc0bc7c8c4ca570f0f8b641356d08b0cab2c908a04c34
``fmx_chip_eco2/fmx_chip_shift.sdc``         38,979  69e5509b67f11b9d329b3b8d64f66d4ea2e599481c370da3240db839220930a9
``fmx_chip_eco2/fmx_chip_slow.spef``     44,788,844  5362d6e301e750450f0ea2bd7ef3c85d04276a48e1b56e02a91fd201b8d5c136
``fmx_chip_eco2/fmx_chip_tx.sdc``            41,176  ce85afde24ff158f4af174fbe4cb5cb4784097270b49a2d72362e54ed73b0221
``fmx_chip_eco2/fmx_chip_tx_fast.lib``      348,390  b306fb4768b584cf92d32e65b8738576c5ae2ecbc9756864d93a4a881bfbf02d
``fmx_chip_eco2/fmx_chip_tx_slow.lib``      342,556  7c2fa179ba074215e05e8af163570d1fd73b5702105cf850ca8da32b01cb68cd
``fmx_chip_eco2/fmx_chip_tx_typ.lib``       341,947  aec5cebfe9b31e7aadd4fb1f30bbe77ebde04a29f8a8581e9fd00fe41945a74b
``fmx_chip_eco2/fmx_chip_typ.spef``      44,788,843  af3acfb63bf261abb863b7ba31f714ccfecd85d04b2495586531bdaeb06c476b
``fmx_chip_eco2/pad_list.rst``               21,814  4ec1ba6a7211e55385d1b26c6b6b9232ac3e330d54921f2adc1dce553c982aaf
``fmx_chip_eco2/pads.csv``                   14,042  eb022b5e86fa013b1e323131795a3239e528dc3c0fe491fa2df592a4dee91b00
======================================  ===========  ================================================================
