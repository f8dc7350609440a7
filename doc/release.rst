Scorpius-CE releases
====================

Release 1.1
-----------

Release 1.1 hands Scorpius-CE to chip integration as the final routed
database of run flow-20 and its views. Its RTL carries three mends of
Release 1.0: the inter-carrier interference canceller's sign, the BIST
port's condition for taking a command, and the port's return to idle in
reset. Its views hold, at each corner, sign-off's own extraction, a timing
model written on it and an early timing model for the chip's minimum
analysis, and ``make signoff`` now resumes stage by stage and records each
stage's wall time. Setup and hold in both modes at every corner, port skew,
slew, capacitance, routing, antennas, the grid and its IR drop, DRC and LVS
pass on this database, and so do the power targets and every check of the
project's own. The block is released with the one miss of Release 1.0 open
and is not signed off: the bench catches 25 of 30 drawn mutants where the
bar asks for 26.

Source
~~~~~~

flow-18 ran ``make signoff`` in a fresh clone with ``build/`` empty at
commit 38d3213, through synthesis, placement, tree, route and the first
finish. Its first ECO round stopped twice on faults of the ECO scripts,
and the clone finished the three rounds at c70fc68. Its sign-off found two
more faults of the ECO scripts. flow-19 ran the three ECO rounds again in a
copy of that clone at f5001b5, and flow-20 in a copy of flow-19's clone
at ccd32cf, resumed once at 022234e. The views were committed at cc28763,
before the checks stage. Each resumed run reused the stages whose inputs
had not changed, so Release 1.1's route is flow-18's. A fresh clone at
commit a99f21b rebuilt synthesis through the detailed route and fill with
``build/`` empty, byte for byte as flow-18's, but the ECO rounds, views and
checks were not rerun from it, so a whole rebuild from a clean checkout at
the present commit has not run. The records are ``runs/flow-18-mended-rtl.rst``,
``runs/flow-19-clock-mux-nets.rst`` and ``runs/flow-20-clock-box.rst``.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - What it gave
   * - The checks stage of flow-20's ``make signoff``, whose sign-off step is ``signoff run signoff/scorpius_ce.toml --release``
     - SIGNOFF FAIL: 28 checks pass, ``mutants`` fails, ``clocks`` fails only on its pending row (port skew 0.343 ns at slow, within 0.5 ns), ``lock`` not applicable in the clone; scan-shift, xcheck, power, gated, tie-check and check-views pass
   * - ``signoff run signoff/scorpius_ce.toml --record --only bench,size,placement,routing,power,slack,constrained,exceptions,sdc,corners,parasitics,electrical`` in the run clone
     - ``runs/signoff.csv`` written, 22 figures (``build/signoff/record_flow20``); the release run's record check, which compared flow-18's file, had passed
   * - ``make decks`` on flow-20's database (``signoff run --only drc``, without ``--release``)
     - the main and extra decks pass, 9,996 s on six threads beside other runs (``build/signoff/decks_flow20``)
   * - ``make power`` on the views' netlist and typical SPEF
     - idle 13.08% and one-branch 2K 57.35% of full load (55.98 mW), PASS
   * - ``make gated``
     - 95.34% of 6,547 flip-flops behind clock gates, PASS
   * - ``make check-views``
     - abstract and the six timing models read back, VIEWS PASS
   * - ``make scan-shift``
     - all eight chains shift, SCAN PASS
   * - ``bash .ci/run`` on a clean clone
     - 8 of 8 steps pass at commit cc28763 in 2,163 s on three CPUs beside other runs, and at 11d1c34, which changes records and documents only, in 1,680 s on six CPUs

Views
~~~~~

``make views`` wrote the views from ``6_final.odb`` (SHA-256 beginning
63307ba96400a700). The LEF, the Liberty files and the SDC were committed
under ``views/`` at commit cc28763, and the release sign-off's ``rebuilt``
check found them equal to the ones built. The LEF equals Release 1.0's. The
GDS, netlists and SPEF are not kept in the repository.

.. list-table:: SHA-256, first 16 hexadecimal digits
   :header-rows: 1

   * - File
     - Digest
   * - scorpius_ce.gds
     - 569d6018da0bd4db
   * - scorpius_ce.lef
     - b9913d2dc83e12e7
   * - scorpius_ce.v
     - 328786bb3b425184
   * - scorpius_ce_lvs.v
     - 561fb06f8f6c6be3
   * - scorpius_ce_slow.spef
     - 8b0f9720eb9d7353
   * - scorpius_ce_typ.spef
     - 3f9c826e1ec869b2
   * - scorpius_ce_fast.spef
     - 60bd93948c75fadd
   * - scorpius_ce_slow.lib, scorpius_ce_slow_early.lib
     - 198111ae5ffae13b, 5374c4502dac4cb8
   * - scorpius_ce_typ.lib, scorpius_ce_typ_early.lib
     - 03b825e6a71adccd, b738cca2bc529039
   * - scorpius_ce_fast.lib, scorpius_ce_fast_early.lib
     - 946f8cc7b8b8b322, 06a380099220229f
   * - scorpius_ce_func.sdc
     - 2133f592a3d9c54f
   * - scorpius_ce_scan_shift.sdc
     - c4563b065fa35750

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Reason
   * - Mutants (``mutants``)
     - 25 of 30, against 26 needed; control 19 of 20
     - The five survivors of Release 1.0, for the reasons given below. The ici_doppler case and the bist run's reset rounds added for the mends reach none of them.
   * - Clean rebuild (``signoff_run``)
     - not run
     - Release 1.1 comes from resumed runs on flow-18's route, which a clean clone rebuilt byte for byte up to the fill, as above.
   * - Kit's extra DRC rules in ``make signoff``
     - left out
     - A release of over 10,000 cells leaves them out. ``make decks`` runs them, and they pass on flow-20's GDS.

Release 1.0
-----------

Release 1.0 hands Scorpius-CE to chip integration as the routed database of
run flow-17, ``make signoff`` from a clean checkout, and its views. The
database is byte for byte that of run flow-16 (build variant ``s26``). Setup and hold in both
modes at every corner, slew, capacitance, routing, antennas, the grid and
its IR drop, DRC and LVS pass on this database, and so do the power targets.
The block is released with one miss open and is not signed off: the bench
catches 25 of 30 drawn mutants where the bar asks for 26.

Release 1.0 is built from the RTL before the three mends of Release 1.1, so
its layout and views do not match the present RTL. Its views are at commit
4edd5be.

Source
~~~~~~

flow-17 ran ``make signoff`` in a fresh clone with ``build/`` empty. It
started at commit f1a0b24 and stopped after the first finish on a fault of
the Makefile (the ``eco`` rule stood above the default of ``ECO_STAGE``).
Commit 3e44c47 fixed it, and the run went on in the same build folder, where
make found synthesis through the first finish up to date. Commit 4edd5be
made the sign-off step a release run before that step began. The RTL,
constraints, flow scripts and sign-off configuration are the same at all
three commits. The run took 3 h 34 min and is recorded in
``runs/flow-17-clean-signoff.rst``.

flow-16 had built the same database stage by stage, with the three ECO
rounds run as separate make calls on copies of the variant. Its route, its
first ECO round and its final database have the same SHA-256 digests as
flow-17's.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - What it gave
   * - ``make signoff`` in a clean clone (flow-17), whose sign-off step is ``signoff run signoff/scorpius_ce.toml --release``
     - SIGNOFF FAIL: 29 checks pass, ``mutants`` fails, ``lock`` not applicable in the clone; scan-shift, xcheck, power, gated, tie-check and check-views pass
   * - ``signoff run signoff/scorpius_ce.toml --release -D variant=s26`` in the main checkout
     - SIGNOFF FAIL: 30 checks pass, ``mutants`` fails (``build/signoff/release_s26``)
   * - ``make decks`` on flow-17's database
     - all 862 rules of the main and extra decks pass, 5,251 s on five threads
   * - ``signoff run signoff/scorpius_ce.toml --only drc -D variant=s26``, the same command on flow-16's database
     - pass, 5,317 s on three threads (``build/signoff/s26_decks``)
   * - ``signoff run signoff/scorpius_ce.toml --record -D variant=s26``
     - ``runs/signoff.csv`` written (``build/signoff/record_s26``)
   * - ``make power`` on the views' netlist and typical SPEF
     - idle 12.77% and one-branch 2K 57.19% of full load (55.40 mW), PASS
   * - ``make gated``
     - 95.36% of 6,546 flip-flops behind clock gates, PASS
   * - ``make check-views``
     - abstract and the three timing models read back, VIEWS PASS
   * - ``make scan-shift``
     - all eight chains shift, SCAN PASS
   * - ``bash .ci/run`` on a clean clone
     - 8 of 8 steps pass at commit d4e6a61 in 776 s, among them ``make tie-check`` and ``make xcheck``

The run records are ``runs/flow-16-eco-routes.rst`` and
``runs/flow-17-clean-signoff.rst``, and the table of runs is
``runs/runs.csv``. The record check of the flow-17 sign-off found
``runs/signoff.csv``, written from ``s26``, equal to its figures.

Views
~~~~~

``make views`` wrote the views from ``6_final.odb`` (SHA-256 beginning
28098e6b4da26fc1) in flow-16 and again in flow-17. The LEF, the Liberty files
and the SDC were committed under ``views/`` at commit 4edd5be, and the
release run's ``rebuilt`` check found them equal to the ones built. The GDS, netlists and SPEF are not kept in the repository.
The SPEF files are one extraction written under each corner's name, because
the platform's extraction rules hold one corner. The digests below are
flow-16's. flow-17's files are the same, except that its GDS
(c97f5f826033e4a2) and SPEF (a50deef27c385849) carry other time stamps.

.. list-table:: SHA-256, first 16 hexadecimal digits
   :header-rows: 1

   * - File
     - Digest
   * - scorpius_ce.gds
     - dc13b058ebbb32c0
   * - scorpius_ce.lef
     - b9913d2dc83e12e7
   * - scorpius_ce.v
     - d5f4259223e34a0a
   * - scorpius_ce_lvs.v
     - 2323ce0fe3c05639
   * - scorpius_ce_slow.spef, scorpius_ce_typ.spef, scorpius_ce_fast.spef
     - 6d562184bf0e39a3
   * - scorpius_ce_slow.lib
     - 4ab985965bf9755f
   * - scorpius_ce_typ.lib
     - 581448a8ad33b3f8
   * - scorpius_ce_fast.lib
     - 3dee0fe5452d9716
   * - scorpius_ce_func.sdc
     - eb8cc590d02ef498
   * - scorpius_ce_scan_shift.sdc
     - 064ebba4ed31343e

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Reason
   * - Mutants (``mutants``)
     - 25 of 30, against 26 needed; control 19 of 20
     - Two inverted clocks that a zero-delay simulation cannot see, a reset that the minimum reset length makes redundant, and two changes that no input can see at the outputs. The bench's README gives each. The bist and numeric_edges runs caught three earlier survivors, and neither they, the core reset at its minimum length with ``bist_en`` held, nor RTL copies around ``noise_base[8]`` reach these five. Sign-off's proof of mutant 28, a compare that is equal for every input, stopped at its limit of eight time frames. The design and the draw stay as they are.
   * - Kit's extra DRC rules in ``make signoff``
     - left out
     - A release of over 10,000 cells leaves them out. ``make decks`` runs them, and they passed on flow-17's GDS.

The SDC sets no slew limit on clock paths, so the project has no clock-slew
check of its own, and sign-off's clock checks pass.
