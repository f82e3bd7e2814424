Release 1.0
===========

Release 1.0 hands the chip and its codec block to integration and to the board team. Its layout and views are those
of commit 3c91524, built by the run of record (``runs/run_of_record.rst``) from a clean clone with an empty ``build``
folder. The commits after it add records, documents and the generated pad list and clock report, and change no
RTL, constraint, flow script or sign-off configuration.

Verdicts
--------

=========================================  =============================================================
Run                                        Verdict
=========================================  =============================================================
Sign-off of ``fmx_fec``, run of record     SIGNOFF PASS, 29 checks passed
Sign-off of ``fmx_chip``, run of record    SIGNOFF OPEN, 27 checks passed, 3 open
``signoff run --release``, ``fmx_fec``     SIGNOFF PASS, 30 checks passed (``record`` compared)
``signoff run --release``, ``fmx_chip``    SIGNOFF FAIL, 28 checks passed, failed: ``routing``, ``electrical``, ``sdc``
=========================================  =============================================================

The chip is not signed off. Its open items are the pad-load rows (39 bidirectional 16 mA pads at 10.29 pF against
their tables' 10 pF) and the two ``tool:`` rows of ``signoff/pending``, with their stand-ins, as the README lists
them. The release bars fail every open item, so the chip can't pass ``--release``.

The release runs read the build of the run of record and wrote their reports to their own folders
(``--out build/release/LEVEL``). Both compared the main figures with ``runs/signoff.csv`` (``record``), and both
passed it. The chip's release run failed only on the open items:

.. code-block:: text

   SIGNOFF PASS fmx_fec: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL  electrical   25 of 37 items passed
           fail capacitance/tx/slow_1p08V_125C: 39 pins over; worst u_pad_gpio_0.g_drive16.u_cell/pad 1.029e+04 fF (at most 1e+04) [open: ...]
   FAIL  routing      5 of 6 items passed
           fail top_layer: 80 nets above Metal5: core_clk on TopMetal2 at 360.000 2455.000 um ... [open: tool: ...]
   FAIL  sdc          45 of 47 items passed
           fail output_delay/tx: fiber_data[0], fiber_data[10], fiber_data[11] and 21 more: [-5.81, -0.3103] ns ... [open: tool: ...]
           fail output_delay/rx: pix_data[0], pix_data[10], pix_data[11] and 24 more: [-6.004, 0.9965] ns ... [open: tool: ...]
   SIGNOFF FAIL fmx_chip (not signed off): 28 passed; failed: routing, electrical, sdc; not applicable: frozen, rebuilt, faults

Hand-off views
--------------

``make handoff`` ran on the run of record's build after ``make signoff``, in 94 seconds. It checks that every
view exists, is not empty and is newer than the database it comes from, and prints what it wrote. The sizes are in
bytes, and the checksums are SHA-256, as ``sha256sum`` gives them for the files under ``build/handoff/``:

=================================  ===========  ================================================================
View                                     Bytes  SHA-256
=================================  ===========  ================================================================
``fmx_chip/clock_report.csv``           19,337  9eea587d5c543ae3bdd068c44ab4f2c3c96102794a3f1f82d2a60d75a2d8ba65
``fmx_chip/clock_report.rst``           26,837  c95edb2c0c787046472a2ae8daa26d0d456a9532412b71c5fd7dd32d8f7a2743
``fmx_chip/fmx_chip.gds``          194,231,440  aab6d2b56b5fa6bfbf5185c363aeabec9aecea55fc6f18cd343cbf6f03abe481
``fmx_chip/fmx_chip.lef``               23,404  a24e6fbdbb2c03684df69d89966f9f04c59ee920b50c72820e338f6efe64217d
``fmx_chip/fmx_chip.v``              4,293,424  724493091414f6ecc76945614fc3bbdc89734b8c1b9912256592334f578588b6
``fmx_chip/fmx_chip_capture.sdc``       38,979  99689f7675739227546faf8003e30cb517ff0fe3d4130736a9c80224509721f6
``fmx_chip/fmx_chip_fast.spef``     43,331,643  2c1e4d902d207ed749fa8bdf49ad9e862b90171eb81bb5e504fd7fc5450e053f
``fmx_chip/fmx_chip_physical.v``    11,729,311  2cd866b83827e242afa68aa2a3acaf5273ce816406bcf60a62eb6b00f1ac0590
``fmx_chip/fmx_chip_rx.sdc``            41,402  7d8fc3362e072484a52d61be367fd645b2009e60ae43e3ccc76c5fa1c35c8a19
``fmx_chip/fmx_chip_rx_fast.lib``      340,548  955d7aef9eb9f3dfc568353a92003cfde799fce4ea567dc399542867d324a6fe
``fmx_chip/fmx_chip_rx_slow.lib``      338,404  e426ea2e43ebcf2764055530338b5322c6ccecae2dbc39f065723e3faea3b97d
``fmx_chip/fmx_chip_rx_typ.lib``       329,819  da494afadcdf46bb67e89bdf5704a109ab1639a45315ef3ef8219fe6c306cd78
``fmx_chip/fmx_chip_shift.sdc``         38,979  69e5509b67f11b9d329b3b8d64f66d4ea2e599481c370da3240db839220930a9
``fmx_chip/fmx_chip_slow.spef``     43,331,643  e1d10da95edd2353fe4012f5fd30fbef73627785fcc25948e82ad6d2771cefbe
``fmx_chip/fmx_chip_tx.sdc``            41,176  ce85afde24ff158f4af174fbe4cb5cb4784097270b49a2d72362e54ed73b0221
``fmx_chip/fmx_chip_tx_fast.lib``      350,607  98cabbd249c84b148f596fb79945c6a078f88e36b92fb76ba4d0f79ea4b9bee8
``fmx_chip/fmx_chip_tx_slow.lib``      348,733  9a63571d593c128721b6ec2e7b42c5b95d9c4d749f355a920f16b45eca655344
``fmx_chip/fmx_chip_tx_typ.lib``       343,979  94e4b99eacc76f8c865e89ee0e6fe25792b51d800f638fae40267364044da376
``fmx_chip/fmx_chip_typ.spef``      43,331,642  ddea4d2c47b7bb6a94691bd1f34ad90a47b81201f9d34e9fe4dcb56a16bf48dd
``fmx_chip/pad_list.rst``               21,809  65d790da041e13c1852f6c79541cd5ca6ba82cfbfe8b2a973a42a9c8d66a3562
``fmx_chip/pads.csv``                   14,042  eb022b5e86fa013b1e323131795a3239e528dc3c0fe491fa2df592a4dee91b00
``fmx_fec/clock_report.csv``             1,747  daf94406236b6b9e56c084cff4e2e14008cad606c5dd7c1702ac12e607d5936d
``fmx_fec/clock_report.rst``             3,422  009ad8cab068b9c218d6a5524c9ebeb801df1fe0453863b805eff0528d415061
``fmx_fec/fmx_fec.gds``             27,008,636  eb5fdc26e01d8bb28023ea2041d58ab27edbcaaba27d20c1fbdd92314b834b2b
``fmx_fec/fmx_fec.lef``                 57,113  7667a0b8cd2716ab92f7c07ece9a3293fd75c1172238bf6a8aad4a112ca9c6d3
``fmx_fec/fmx_fec.v``                1,704,258  2d320308a81c14780b6fcd80ae9c1a87d8a2662c7c0f613cfd1e58b5bc4398d7
``fmx_fec/fmx_fec_fast.lib``           432,901  055ecdf3fb3ba6aec707b6aa8e904ed57b4e48c934b8c41e0252ae002f807418
``fmx_fec/fmx_fec_fast.spef``       21,475,032  4b02af2376daaee182be3c201ba51311cee0d07d3489a7722892e7166506cef7
``fmx_fec/fmx_fec_func.sdc``            60,547  fb38eb9fbaf08d63be45bc6c20a20e12eedc45ff361ec342e85f0d1f1782b717
``fmx_fec/fmx_fec_physical.v``       3,492,583  f4c8962c3cd2864d63563373d38637b56616c2121739f3e536b8f12eb678c5c4
``fmx_fec/fmx_fec_shift.sdc``           60,677  7e8333133edd3fd67425ee1b77dc1627f7a7cf05af6bf5c9b4b40f2c2e3536c0
``fmx_fec/fmx_fec_slow.lib``           440,647  36352dd4a21a612dcc3419886dfde9b21a33cb89f019c5c916f46d6a3b91ae77
``fmx_fec/fmx_fec_slow.spef``       21,475,032  d528596af946d2539366a3ff24873b7f058e1fcab07a328127495b9416fdb3f2
``fmx_fec/fmx_fec_typ.lib``            434,567  49ee5663492cf9f42a91395a3aedc937dcb904cca1be944a609386f7375739d5
``fmx_fec/fmx_fec_typ.spef``        21,475,031  71cd6750679a087a9d560566c454986bd92ec38a68b19b778fe85924d0ec0cac
``doc/clock_report.rst``                30,399  f750223871dc601917d414c425ee0272c93e3c3059dbf185a12fc72cc031a97a
``doc/pad_list.rst``                    21,809  65d790da041e13c1852f6c79541cd5ca6ba82cfbfe8b2a973a42a9c8d66a3562
=================================  ===========  ================================================================

The pad list and the clock report are also committed as ``doc/pad_list.rst`` and ``doc/clock_report.rst``, from
this run. ``doc/integration.rst`` says how each view was made.

From a clean clone
------------------

The README's commands were run as written on clean clones with ``build`` linked to an empty folder: ``make signoff``
and then ``make handoff`` on commit 3c91524 (the run of record), and ``.ci/run``, which calls ``make ci``, on commit
4f371e6 with an empty home folder and no settings from the environment (12 steps passed in 10 minutes). None of them
needed a step that the README does not give.

Not run
-------

* The kit's extra DRC rules: the release run of the codec block notes that they were not run, since the block has
  over 10,000 cells. The chip's release run gives the same note.
* A stricter copy of the kit's antenna deck, which counts a protection diode only where its area exceeds 0.16 um²,
  ran by hand on the chip's GDS and found no violation. It is not part of ``make signoff``.
* No simulation with back-annotated delays. Sign-off's gate-level simulation runs the synthesized and final
  netlists without delays, from random and all-ones start states.
* No dynamic IR drop, no AC or RMS electromigration and no signal integrity analysis. Static IR drop and DC current
  density were judged at the typical corner on the receive workload.
* Power is given at the typical corner for one workload, from a simulation without cell delays, so glitch power is
  not counted.
