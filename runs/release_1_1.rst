Release 1.1
===========

Release 1.1 is release 1.0 with the lock-loss counter (``CNT_LOCK_LOSS`` at 0x19) and ``ID`` 0x464D5802, made as a
functional ECO on the 1.0 final database (``runs/eco_lock_loss.rst``). Its run of record is one
``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 58341e9 with an empty ``build`` folder. It rebuilt
release 1.0, whose hand-off GDS, netlist and SPEF have the same SHA-256 as in ``runs/release_1_0.rst``, and then
the ECO.

=============================================  ============================================================
Run                                            Verdict
=============================================  ============================================================
Sign-off of ``fmx_fec``                        SIGNOFF PASS, 29 checks passed
Sign-off of ``fmx_chip`` (1.0)                 SIGNOFF OPEN, 27 passed; open: routing, electrical, sdc
Sign-off of ``fmx_chip_eco1`` (1.1)            SIGNOFF OPEN, 28 passed (``frozen``, ``equiv``, ``goals`` among
                                               them); open: routing, electrical, sdc, on the pad-load and
                                               ``tool:`` rows of ``signoff/pending`` only
Own checks of ``make signoff``                 11 of 11 steps passed (targets, flat timing, scan shift and the
                                               four-state check on both chips, the ``[frozen]`` table)
``signoff run --release``, ``fmx_chip_eco1``   SIGNOFF FAIL, 29 passed (``record`` compared); failed: routing,
                                               electrical, sdc, the same open rows
=============================================  ============================================================

The 1.1 chip is not signed off, for the same reasons as 1.0: 39 bidirectional pads carry 10.29 pF against their
tables' 10 pF, and two checks of the sign-off command can't judge this design (the README gives the stand-ins).

Hand-off views of release 1.1
-----------------------------

``make handoff`` wrote them under ``build/handoff/fmx_chip_eco1`` beside the 1.0 views. Sizes in bytes, SHA-256:

=====================================  ===========  ================================================================
View                                         Bytes  SHA-256
=====================================  ===========  ================================================================
``fmx_chip.gds``                       194,692,112  c75a96dff76992ef62c979ff692b530a04bb5d2a0fd2a4a987ea01596243ba77
``fmx_chip.lef``                            23,404  a24e6fbdbb2c03684df69d89966f9f04c59ee920b50c72820e338f6efe64217d
``fmx_chip.v``                           4,358,234  b2e72150d9134080cfe153dc04d78aa33380140f9d46c4dc6aec2d9fbdfdbc2c
``fmx_chip_physical.v``                 11,784,565  5c031ee88efeb9cf419a0361936b555b4b693e4b8d80c1bcc31cfac154090bb8
``fmx_chip_slow.spef``                  44,444,099  0e88398244b2007d08c5636434322f64d8e83974747c69ac2273fdd95ba1a82f
``fmx_chip_typ.spef``                   44,444,098  02c6ff133f2a59232e09bbd53dfdb2cd1dba2850a8ed5a8bfc8ddb57291dfa1f
``fmx_chip_fast.spef``                  44,444,099  59f08546a01ab836a0722cc8a1dc34c23b3f1abf52983c9a7c31f1780eed7282
``fmx_chip_tx_slow.lib``                   347,636  03f030080efb940f86f83f5edcb978d7fc91e0562385859219beb6bedcc2f6ef
``fmx_chip_tx_typ.lib``                    344,045  a0c8edb81537c489a1f9dc7bd14d786312f29827508f91ac259a7ee2d4523b5d
``fmx_chip_tx_fast.lib``                   350,530  ae514b1552cc1489c4cfd3fc56529bdd84fce7b8466495b36d3e8a95be7216d7
``fmx_chip_rx_slow.lib``                   337,354  b4e9e0cccc48a0a3ab6877e29a4a15ffbccd2a1c60c6ef13d7079bf371c7fa44
``fmx_chip_rx_typ.lib``                    330,035  c0a2121af14a92690d69ad3a083fc733d3caba24694a29e023aadcde91cf5031
``fmx_chip_rx_fast.lib``                   340,454  3630709d059a36cd9569079c071e5ba1dde2ef559038d44171e04b926d74ff70
``fmx_chip_tx.sdc``                         41,176  ce85afde24ff158f4af174fbe4cb5cb4784097270b49a2d72362e54ed73b0221
``fmx_chip_rx.sdc``                         41,402  7d8fc3362e072484a52d61be367fd645b2009e60ae43e3ccc76c5fa1c35c8a19
``fmx_chip_shift.sdc``                      38,979  69e5509b67f11b9d329b3b8d64f66d4ea2e599481c370da3240db839220930a9
``fmx_chip_capture.sdc``                    38,979  99689f7675739227546faf8003e30cb517ff0fe3d4130736a9c80224509721f6
``pad_list.rst``                            21,814  f34de7faa4d36d12df776deca8fc227745c1ac931f9e1455342e84ae84906123
``pads.csv``                                14,042  eb022b5e86fa013b1e323131795a3239e528dc3c0fe491fa2df592a4dee91b00
``clock_report.rst``                        26,852  7b6d21bcb73ef5b55ed9ff2982c81882f1ad513e368f44a11c0091db32d702f6
``clock_report.csv``                        19,337  c37be528b3936cb04323bc4e8f444e57a672ff07341176150856c653ffb4e7f1
=====================================  ===========  ================================================================

``doc/pad_list.rst`` and ``doc/clock_report.rst`` are committed from this run and now describe the 1.1 chip.

CI (``.ci/run``, 13 steps) passed in 602 s on a clean clone of commit 8f3e135 with an empty home folder.
