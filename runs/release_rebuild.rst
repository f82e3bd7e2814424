Release rebuild
===============

``make release-views RELEASE=1.1`` rebuilds a release from its own commit and compares the SHA-256 of every hand-off
view that it can rebuild with the release records. ``RELEASE=1.0`` does the same for release 1.0. Use it to show that
an old release still builds, and builds to the files that were handed off.

What the target does
--------------------

``flow/releases.mk`` names each release's commit, 3c91524 for 1.0 and 58341e9 for 1.1. The target takes these steps.

1. It extracts the commit's tree with ``git archive`` into ``build/release/RELEASE/tree`` and gives it an empty
   ``build`` folder of its own. Each run starts from an empty folder, so it always takes the whole build time.
2. It runs the commit's own make there, ``make eco`` for 1.1 and ``make LEVEL=fmx_chip final`` for 1.0, at
   ``nice -n 10``. ``make eco`` builds the codec block, the 1.0 chip and the ECO'd chip. The commit's make sets its own
   thread counts, which the target leaves alone, since the router's result can depend on them. The settings that the
   current Makefile exports are cleared first, so the old make sees your shell's environment as it would in a clean
   clone.
3. It copies the codec block's Liberty into the hand-off folder and then runs the commit's hand-off rules from its
   own Makefile, naming each view that needs no sign-off run as a goal. The codec Liberty's own rule is skipped,
   because it first checks the file against the chip's sign-off report. The check compares
   ``build/fmx_fec/views/fmx_fec_CORNER.lib`` with the record instead, which is the file that the hand-off copies
   unchanged.
4. ``flow/release_check.py`` reads the view tables of ``runs/release_1_0.rst`` and, for 1.1, of
   ``runs/release_1_1.rst``. It prints the table below and writes it to ``build/release/RELEASE/check.txt``. It fails
   if a rebuilt view differs or is missing, if a rebuilt view has no row, or if a record has no view table or a row
   that it can't read.

The target runs no sign-off, and the release verdicts stay those of the release records. These views are not
rebuilt.

* The clock reports of the codec block and of both chips, and ``doc/clock_report.rst``, which are made from sign-off
  reports.
* ``doc/pad_list.rst`` of the 1.0 record, in a 1.1 rebuild. At 58341e9 the hand-off copies the 1.1 chip's pad list
  there, so only a 1.0 rebuild compares it. The 1.0 chip's own ``fmx_chip/pad_list.rst`` is compared in both.

The run
-------

The target ran once for 1.1 on 2026-12-22, from main at commit 9491fa6. The working copy had uncommitted changes to
RTL, bench and flow files. The rebuild reads none of them, only the target itself and the release records, which
had not changed.

========================  ===============================
Step                      Time (UTC)
========================  ===============================
Start                     18:20:25
Layouts done              18:34:19, after 13 min 54 s
Hand-off views done       18:35:44, after 1 min 25 s
Check done                18:35:47
Whole run                 15 min 22 s
========================  ===============================

The command was the following, with its log in ``build/release/1.1.log``.

.. code-block:: text

   make release-views RELEASE=1.1 > build/release/1.1.log 2>&1

The target's own lines in that log read as follows.

.. code-block:: text

   release-views: release 1.1 from 58341e96f4c535f63ac82cfd07b2c922558d1dc9, started 2026-12-22 18:20:25 UTC
   release-views: layouts, make eco
   release-views: layouts done 2026-12-22 18:34:19 UTC
   release-views: hand-off views
   release-views: hand-off done 2026-12-22 18:35:44 UTC
   release_check: runs/release_1_0.rst: 37 views
   release_check: runs/release_1_1.rst: 21 views
   PASS: 50 same, 8 not rebuilt
   release-views: finished 2026-12-22 18:35:47 UTC

Every rebuilt view has the record's checksum. The 1.0 views come from the 1.0 chip that ``make eco`` rebuilt on its
way, and the 1.1 views are those of ``runs/release_1_1.rst``, whose table names them without their folder
``fmx_chip_eco1/``. The table below is that of the 1.1 run.

You can also rebuild 1.0 alone. The target ran once for 1.0 as well, from 19:07:12 to 19:18:59 UTC (11 min 47 s),
with its log in ``build/release/1.0.log``. It ended in ``PASS: 32 same, 5 not rebuilt``, and
``doc/pad_list.rst`` was among the 32 views with the record's checksum.

Checksums
---------

======================================  ================================================================  ================================================================  ===========
View                                    Expected SHA-256                                                  Rebuilt SHA-256                                                   Outcome
======================================  ================================================================  ================================================================  ===========
``doc/clock_report.rst``                f750223871dc601917d414c425ee0272c93e3c3059dbf185a12fc72cc031a97a  -                                                                 not rebuilt
``doc/pad_list.rst``                    65d790da041e13c1852f6c79541cd5ca6ba82cfbfe8b2a973a42a9c8d66a3562  -                                                                 not rebuilt
``fmx_chip/clock_report.csv``           9eea587d5c543ae3bdd068c44ab4f2c3c96102794a3f1f82d2a60d75a2d8ba65  -                                                                 not rebuilt
``fmx_chip/clock_report.rst``           c95edb2c0c787046472a2ae8daa26d0d456a9532412b71c5fd7dd32d8f7a2743  -                                                                 not rebuilt
``fmx_chip/fmx_chip.gds``               aab6d2b56b5fa6bfbf5185c363aeabec9aecea55fc6f18cd343cbf6f03abe481  aab6d2b56b5fa6bfbf5185c363aeabec9aecea55fc6f18cd343cbf6f03abe481  same
``fmx_chip/fmx_chip.lef``               a24e6fbdbb2c03684df69d89966f9f04c59ee920b50c72820e338f6efe64217d  a24e6fbdbb2c03684df69d89966f9f04c59ee920b50c72820e338f6efe64217d  same
``fmx_chip/fmx_chip.v``                 724493091414f6ecc76945614fc3bbdc89734b8c1b9912256592334f578588b6  724493091414f6ecc76945614fc3bbdc89734b8c1b9912256592334f578588b6  same
``fmx_chip/fmx_chip_capture.sdc``       99689f7675739227546faf8003e30cb517ff0fe3d4130736a9c80224509721f6  99689f7675739227546faf8003e30cb517ff0fe3d4130736a9c80224509721f6  same
``fmx_chip/fmx_chip_fast.spef``         2c1e4d902d207ed749fa8bdf49ad9e862b90171eb81bb5e504fd7fc5450e053f  2c1e4d902d207ed749fa8bdf49ad9e862b90171eb81bb5e504fd7fc5450e053f  same
``fmx_chip/fmx_chip_physical.v``        2cd866b83827e242afa68aa2a3acaf5273ce816406bcf60a62eb6b00f1ac0590  2cd866b83827e242afa68aa2a3acaf5273ce816406bcf60a62eb6b00f1ac0590  same
``fmx_chip/fmx_chip_rx.sdc``            7d8fc3362e072484a52d61be367fd645b2009e60ae43e3ccc76c5fa1c35c8a19  7d8fc3362e072484a52d61be367fd645b2009e60ae43e3ccc76c5fa1c35c8a19  same
``fmx_chip/fmx_chip_rx_fast.lib``       955d7aef9eb9f3dfc568353a92003cfde799fce4ea567dc399542867d324a6fe  955d7aef9eb9f3dfc568353a92003cfde799fce4ea567dc399542867d324a6fe  same
``fmx_chip/fmx_chip_rx_slow.lib``       e426ea2e43ebcf2764055530338b5322c6ccecae2dbc39f065723e3faea3b97d  e426ea2e43ebcf2764055530338b5322c6ccecae2dbc39f065723e3faea3b97d  same
``fmx_chip/fmx_chip_rx_typ.lib``        da494afadcdf46bb67e89bdf5704a109ab1639a45315ef3ef8219fe6c306cd78  da494afadcdf46bb67e89bdf5704a109ab1639a45315ef3ef8219fe6c306cd78  same
``fmx_chip/fmx_chip_shift.sdc``         69e5509b67f11b9d329b3b8d64f66d4ea2e599481c370da3240db839220930a9  69e5509b67f11b9d329b3b8d64f66d4ea2e599481c370da3240db839220930a9  same
``fmx_chip/fmx_chip_slow.spef``         e1d10da95edd2353fe4012f5fd30fbef73627785fcc25948e82ad6d2771cefbe  e1d10da95edd2353fe4012f5fd30fbef73627785fcc25948e82ad6d2771cefbe  same
``fmx_chip/fmx_chip_tx.sdc``            ce85afde24ff158f4af174fbe4cb5cb4784097270b49a2d72362e54ed73b0221  ce85afde24ff158f4af174fbe4cb5cb4784097270b49a2d72362e54ed73b0221  same
``fmx_chip/fmx_chip_tx_fast.lib``       98cabbd249c84b148f596fb79945c6a078f88e36b92fb76ba4d0f79ea4b9bee8  98cabbd249c84b148f596fb79945c6a078f88e36b92fb76ba4d0f79ea4b9bee8  same
``fmx_chip/fmx_chip_tx_slow.lib``       9a63571d593c128721b6ec2e7b42c5b95d9c4d749f355a920f16b45eca655344  9a63571d593c128721b6ec2e7b42c5b95d9c4d749f355a920f16b45eca655344  same
``fmx_chip/fmx_chip_tx_typ.lib``        94e4b99eacc76f8c865e89ee0e6fe25792b51d800f638fae40267364044da376  94e4b99eacc76f8c865e89ee0e6fe25792b51d800f638fae40267364044da376  same
``fmx_chip/fmx_chip_typ.spef``          ddea4d2c47b7bb6a94691bd1f34ad90a47b81201f9d34e9fe4dcb56a16bf48dd  ddea4d2c47b7bb6a94691bd1f34ad90a47b81201f9d34e9fe4dcb56a16bf48dd  same
``fmx_chip/pad_list.rst``               65d790da041e13c1852f6c79541cd5ca6ba82cfbfe8b2a973a42a9c8d66a3562  65d790da041e13c1852f6c79541cd5ca6ba82cfbfe8b2a973a42a9c8d66a3562  same
``fmx_chip/pads.csv``                   eb022b5e86fa013b1e323131795a3239e528dc3c0fe491fa2df592a4dee91b00  eb022b5e86fa013b1e323131795a3239e528dc3c0fe491fa2df592a4dee91b00  same
``fmx_chip_eco1/clock_report.csv``      c37be528b3936cb04323bc4e8f444e57a672ff07341176150856c653ffb4e7f1  -                                                                 not rebuilt
``fmx_chip_eco1/clock_report.rst``      7b6d21bcb73ef5b55ed9ff2982c81882f1ad513e368f44a11c0091db32d702f6  -                                                                 not rebuilt
``fmx_chip_eco1/fmx_chip.gds``          c75a96dff76992ef62c979ff692b530a04bb5d2a0fd2a4a987ea01596243ba77  c75a96dff76992ef62c979ff692b530a04bb5d2a0fd2a4a987ea01596243ba77  same
``fmx_chip_eco1/fmx_chip.lef``          a24e6fbdbb2c03684df69d89966f9f04c59ee920b50c72820e338f6efe64217d  a24e6fbdbb2c03684df69d89966f9f04c59ee920b50c72820e338f6efe64217d  same
``fmx_chip_eco1/fmx_chip.v``            b2e72150d9134080cfe153dc04d78aa33380140f9d46c4dc6aec2d9fbdfdbc2c  b2e72150d9134080cfe153dc04d78aa33380140f9d46c4dc6aec2d9fbdfdbc2c  same
``fmx_chip_eco1/fmx_chip_capture.sdc``  99689f7675739227546faf8003e30cb517ff0fe3d4130736a9c80224509721f6  99689f7675739227546faf8003e30cb517ff0fe3d4130736a9c80224509721f6  same
``fmx_chip_eco1/fmx_chip_fast.spef``    59f08546a01ab836a0722cc8a1dc34c23b3f1abf52983c9a7c31f1780eed7282  59f08546a01ab836a0722cc8a1dc34c23b3f1abf52983c9a7c31f1780eed7282  same
``fmx_chip_eco1/fmx_chip_physical.v``   5c031ee88efeb9cf419a0361936b555b4b693e4b8d80c1bcc31cfac154090bb8  5c031ee88efeb9cf419a0361936b555b4b693e4b8d80c1bcc31cfac154090bb8  same
``fmx_chip_eco1/fmx_chip_rx.sdc``       7d8fc3362e072484a52d61be367fd645b2009e60ae43e3ccc76c5fa1c35c8a19  7d8fc3362e072484a52d61be367fd645b2009e60ae43e3ccc76c5fa1c35c8a19  same
``fmx_chip_eco1/fmx_chip_rx_fast.lib``  3630709d059a36cd9569079c071e5ba1dde2ef559038d44171e04b926d74ff70  3630709d059a36cd9569079c071e5ba1dde2ef559038d44171e04b926d74ff70  same
``fmx_chip_eco1/fmx_chip_rx_slow.lib``  b4e9e0cccc48a0a3ab6877e29a4a15ffbccd2a1c60c6ef13d7079bf371c7fa44  b4e9e0cccc48a0a3ab6877e29a4a15ffbccd2a1c60c6ef13d7079bf371c7fa44  same
``fmx_chip_eco1/fmx_chip_rx_typ.lib``   c0a2121af14a92690d69ad3a083fc733d3caba24694a29e023aadcde91cf5031  c0a2121af14a92690d69ad3a083fc733d3caba24694a29e023aadcde91cf5031  same
``fmx_chip_eco1/fmx_chip_shift.sdc``    69e5509b67f11b9d329b3b8d64f66d4ea2e599481c370da3240db839220930a9  69e5509b67f11b9d329b3b8d64f66d4ea2e599481c370da3240db839220930a9  same
``fmx_chip_eco1/fmx_chip_slow.spef``    0e88398244b2007d08c5636434322f64d8e83974747c69ac2273fdd95ba1a82f  0e88398244b2007d08c5636434322f64d8e83974747c69ac2273fdd95ba1a82f  same
``fmx_chip_eco1/fmx_chip_tx.sdc``       ce85afde24ff158f4af174fbe4cb5cb4784097270b49a2d72362e54ed73b0221  ce85afde24ff158f4af174fbe4cb5cb4784097270b49a2d72362e54ed73b0221  same
``fmx_chip_eco1/fmx_chip_tx_fast.lib``  ae514b1552cc1489c4cfd3fc56529bdd84fce7b8466495b36d3e8a95be7216d7  ae514b1552cc1489c4cfd3fc56529bdd84fce7b8466495b36d3e8a95be7216d7  same
``fmx_chip_eco1/fmx_chip_tx_slow.lib``  03f030080efb940f86f83f5edcb978d7fc91e0562385859219beb6bedcc2f6ef  03f030080efb940f86f83f5edcb978d7fc91e0562385859219beb6bedcc2f6ef  same
``fmx_chip_eco1/fmx_chip_tx_typ.lib``   a0c8edb81537c489a1f9dc7bd14d786312f29827508f91ac259a7ee2d4523b5d  a0c8edb81537c489a1f9dc7bd14d786312f29827508f91ac259a7ee2d4523b5d  same
``fmx_chip_eco1/fmx_chip_typ.spef``     02c6ff133f2a59232e09bbd53dfdb2cd1dba2850a8ed5a8bfc8ddb57291dfa1f  02c6ff133f2a59232e09bbd53dfdb2cd1dba2850a8ed5a8bfc8ddb57291dfa1f  same
``fmx_chip_eco1/pad_list.rst``          f34de7faa4d36d12df776deca8fc227745c1ac931f9e1455342e84ae84906123  f34de7faa4d36d12df776deca8fc227745c1ac931f9e1455342e84ae84906123  same
``fmx_chip_eco1/pads.csv``              eb022b5e86fa013b1e323131795a3239e528dc3c0fe491fa2df592a4dee91b00  eb022b5e86fa013b1e323131795a3239e528dc3c0fe491fa2df592a4dee91b00  same
``fmx_fec/clock_report.csv``            daf94406236b6b9e56c084cff4e2e14008cad606c5dd7c1702ac12e607d5936d  -                                                                 not rebuilt
``fmx_fec/clock_report.rst``            009ad8cab068b9c218d6a5524c9ebeb801df1fe0453863b805eff0528d415061  -                                                                 not rebuilt
``fmx_fec/fmx_fec.gds``                 eb5fdc26e01d8bb28023ea2041d58ab27edbcaaba27d20c1fbdd92314b834b2b  eb5fdc26e01d8bb28023ea2041d58ab27edbcaaba27d20c1fbdd92314b834b2b  same
``fmx_fec/fmx_fec.lef``                 7667a0b8cd2716ab92f7c07ece9a3293fd75c1172238bf6a8aad4a112ca9c6d3  7667a0b8cd2716ab92f7c07ece9a3293fd75c1172238bf6a8aad4a112ca9c6d3  same
``fmx_fec/fmx_fec.v``                   2d320308a81c14780b6fcd80ae9c1a87d8a2662c7c0f613cfd1e58b5bc4398d7  2d320308a81c14780b6fcd80ae9c1a87d8a2662c7c0f613cfd1e58b5bc4398d7  same
``fmx_fec/fmx_fec_fast.lib``            055ecdf3fb3ba6aec707b6aa8e904ed57b4e48c934b8c41e0252ae002f807418  055ecdf3fb3ba6aec707b6aa8e904ed57b4e48c934b8c41e0252ae002f807418  same
``fmx_fec/fmx_fec_fast.spef``           4b02af2376daaee182be3c201ba51311cee0d07d3489a7722892e7166506cef7  4b02af2376daaee182be3c201ba51311cee0d07d3489a7722892e7166506cef7  same
``fmx_fec/fmx_fec_func.sdc``            fb38eb9fbaf08d63be45bc6c20a20e12eedc45ff361ec342e85f0d1f1782b717  fb38eb9fbaf08d63be45bc6c20a20e12eedc45ff361ec342e85f0d1f1782b717  same
``fmx_fec/fmx_fec_physical.v``          f4c8962c3cd2864d63563373d38637b56616c2121739f3e536b8f12eb678c5c4  f4c8962c3cd2864d63563373d38637b56616c2121739f3e536b8f12eb678c5c4  same
``fmx_fec/fmx_fec_shift.sdc``           7e8333133edd3fd67425ee1b77dc1627f7a7cf05af6bf5c9b4b40f2c2e3536c0  7e8333133edd3fd67425ee1b77dc1627f7a7cf05af6bf5c9b4b40f2c2e3536c0  same
``fmx_fec/fmx_fec_slow.lib``            36352dd4a21a612dcc3419886dfde9b21a33cb89f019c5c916f46d6a3b91ae77  36352dd4a21a612dcc3419886dfde9b21a33cb89f019c5c916f46d6a3b91ae77  same
``fmx_fec/fmx_fec_slow.spef``           d528596af946d2539366a3ff24873b7f058e1fcab07a328127495b9416fdb3f2  d528596af946d2539366a3ff24873b7f058e1fcab07a328127495b9416fdb3f2  same
``fmx_fec/fmx_fec_typ.lib``             49ee5663492cf9f42a91395a3aedc937dcb904cca1be944a609386f7375739d5  49ee5663492cf9f42a91395a3aedc937dcb904cca1be944a609386f7375739d5  same
``fmx_fec/fmx_fec_typ.spef``            71cd6750679a087a9d560566c454986bd92ec38a68b19b778fe85924d0ec0cac  71cd6750679a087a9d560566c454986bd92ec38a68b19b778fe85924d0ec0cac  same
======================================  ================================================================  ================================================================  ===========

Seen to fail
------------

The check was run on copies of the records with the same rebuilt views.

===========================================================  ==============================================  ====
Bad input                                                    Result                                          Exit
===========================================================  ==============================================  ====
Last digit of ``fmx_chip.gds`` changed in a copy of          ``differs``, ``FAIL: 49 same, 1 differs,``      1
``runs/release_1_1.rst``                                     ``8 not rebuilt``
Row of ``fmx_chip_rx_typ.lib`` removed from such a copy      ``no row``, ``FAIL: 49 same, 1 no row,``        1
                                                             ``8 not rebuilt``
A row without its backquotes, on a small table               unparsed row, named with its line               1
A record without a view table                                no view table                                   1
A record that does not exist                                 the file is named                               1
A rebuilt view that is missing                               ``missing``                                     1
===========================================================  ==============================================  ====

Release 2.0
-----------

``make release-views RELEASE=2.0`` ran from 03:21 to 03:29 UTC on 2026-12-23, from commit 37a0978, with the release rules of
the commit that adds this section, beside a sign-off run. It built the codec block and the chip of that commit to their final stages in an
empty folder, made the views with that commit's hand-off rules and compared them with ``runs/release_2_0.rst``:

.. code-block:: text

   PASS: 31 same, 4 not rebuilt

The four views not rebuilt are the clock reports, which need a sign-off run. Main's base check of release 2.1
(``make eco2-base``) compares the same 31 views, made from the 2.0 layout that main's own stages rebuild, before the
change is made.

Release 2.1
-----------

``make release-views RELEASE=2.1`` ran once, from 06:53:28 to 07:06:59 UTC on 2026-12-23 (13 min 31 s), from main at
commit 3f88da6, which adds the 2.1 entries of ``flow/releases.mk`` and ``runs/release_2_1.rst``. It extracted commit
3233436, the 2.1 run of record's, ran its ``make eco2``, which builds the codec block and the 2.0 chip and then makes
the metal-only change on the 2.0 final database, and made the views of both chips with that commit's hand-off rules.
The check read ``runs/release_2_0.rst`` (37 views) and ``runs/release_2_1.rst`` (21 views):

.. code-block:: text

   release-views: release 2.1 from 3233436dafc31ae5503293172d374bafd434d11c, started 2026-12-23 06:53:28 UTC
   release-views: layouts, make eco2
   release-views: layouts done 2026-12-23 07:05:01 UTC
   release-views: hand-off views
   release-views: hand-off done 2026-12-23 07:06:55 UTC
   PASS: 50 same, 6 not rebuilt
   release-views: finished 2026-12-23 07:06:59 UTC

The 50 views are the codec block's 12, the 2.0 chip's 19 and the 2.1 chip's 19, each with its record's SHA-256. The
six not rebuilt are the clock reports of the codec block and of both chips. Other work ran on the machine at the same
time, in other folders.

Release 3.0
-----------

``make release-views RELEASE=3.0`` ran once, from 18:09:40 to 18:18:49 UTC on 2026-12-23 (9 min 9 s), from main at
commit 0d262fb. It extracted commit 5535a89, the 3.0 run of record's, ran its ``make LEVEL=fmx_chip final``, which
builds the codec block and the 3.0 chip in an empty folder, and made the views with that commit's hand-off rules. The
check read ``runs/release_3_0.rst``:

.. code-block:: text

   release-views: release 3.0 from 5535a89ee2bf823d1f55f394c53d8ea8c3920d5a, started 2026-12-23 18:09:40 UTC
   release-views: layouts, make LEVEL=fmx_chip final
   release-views: layouts done 2026-12-23 18:17:50 UTC
   release-views: hand-off views
   release-views: hand-off done 2026-12-23 18:18:46 UTC
   PASS: 31 same, 4 not rebuilt
   release-views: finished 2026-12-23 18:18:49 UTC

The 31 views are the codec block's 12 and the 3.0 chip's 19, each with the SHA-256 of the 3.0 record. The four not
rebuilt are the clock reports of both levels.

Not checked
-----------

* The release verdicts. The target runs no sign-off, so it can't show that a release would still pass it.
* The codec block's hand-off Liberty copies and the clock reports, for the reasons above.
