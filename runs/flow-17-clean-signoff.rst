flow-17: make signoff from a clean checkout
===========================================

flow-17 is one ``make signoff`` in a fresh clone of the repository with
``build/`` empty, pinned as the Makefile sets it (6 threads on CPUs 0 to 5,
12 threads on CPUs 0 to 11 for detailed routing). It rebuilt synthesis,
floorplan, placement, clock tree, global and detailed route, the first
finish, the three ECO rounds on sign-off's parasitics, the views, the
sign-off run and the project's own checks. Its final database is byte for
byte the database of flow-16 (build variant ``s26``), which had been made
stage by stage on copies of the variant.

Stop and fix
------------

The run started at commit f1a0b24 and stopped after the first finish,
1 h 42 min in::

   make --no-print-directory eco ECO_SPEF_DIR=.../build/signoff/eco_parasitics/parasitics
   make[1]: *** No rule to make target '.../results/ihp-sg13g2/scorpius_ce/base/.odb', needed by 'eco'.  Stop.

make expands a rule's prerequisites where it reads the rule, and the ``eco``
rule stood above the default of ``ECO_STAGE``, so a call without
``ECO_STAGE`` on the command line asked for ``.odb``. Every ECO round of
flow-16 had named ``ECO_STAGE``, so the fault never showed there. Commit
3e44c47 moves the rule below the default. The run then went on in the same
build folder. The stages are kept by content stamps, and the change touches
no stage's inputs, so make found synthesis through the first finish up to
date and started at sign-off's parasitics of the route.

While the first ECO round ran, commit 4edd5be made ``make signoff`` judge
as a release (``--release``) and was pulled into the clone. The sign-off
step is a make call of its own, so it read the changed file. A run without it also runs the kit's
extra DRC rules, which took 5,317 s on three threads for ``s26`` (see below)
and would have doubled the run. A release of over 10,000 cells leaves them
out, so ``make decks`` now runs them apart on the same database.

Result
------

Every stage repeated flow-15 and flow-16 exactly:

.. list-table::
   :header-rows: 1

   * - Stage
     - flow-17 against the earlier run
   * - synthesis (``1_2_yosys.v``)
     - equal to flow-15's apart from the source paths in attributes
   * - global route
     - the same report, worst slack +0.20 ns at slow
   * - detailed route (``5_3_fillcell.odb``)
     - same SHA-256 as flow-15's (``s19``), d8895ab02ec4e370
   * - ECO round 1 (``5_4_eco_final.odb``)
     - same SHA-256 as ``s23``'s final database, 3bbf3c14ad0455c2
   * - ECO round 2
     - the same repair lines as ``s25``
   * - final database (``6_final.odb``)
     - same SHA-256 as ``s26``'s, 28098e6b4da26fc1
   * - views
     - LEF, Liberty, netlists and SDC equal to ``s26``'s; GDS and SPEF differ only in their time stamps

The round 1 repair, as in flow-16::

   [INFO FLW-0760] ECO before: setup -0.449 ns (13 endpoints), TNS -1.805 ns, hold 0.078 ns (0 endpoints), 61 slew and 55 capacitance violators
   [INFO FLW-0760] ECO after repair: setup 0.114 ns (0 endpoints), TNS 0.000 ns, hold 0.060 ns (0 endpoints), 2 slew and 0 capacitance violators
   [INFO FLW-0766] ECO route: 0 router violations, 0 antenna nets, 74 diodes added

The summary of the run::

   signoff     FAIL  SIGNOFF FAIL scorpius_ce (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, levels, faults
   scan-shift  PASS  SCAN PASS
   xcheck      PASS  xcheck PASS (19 RTL files, ...)
   power       PASS  idle/full_load 12.77% (target at most 15%) met; one_branch/full_load 57.19% (target at most 60%) met
   gated       PASS  gated_flops PASS: 95.36% of flip-flops gated (target at least 90%)
   tie-check   PASS  NEGATIVE TIE CHECK PASS
   check-views PASS  VIEWS PASS
   make signoff: 1 of 7 checks not passed

.. list-table::
   :header-rows: 1

   * - Figure
     - flow-16 release run (``s26``)
     - flow-17 release run
   * - setup, slow
     - +0.104 ns
     - +0.104 ns
   * - hold, fast
     - +0.050 ns
     - +0.050 ns
   * - router violations, antenna nets, DRC, LVS
     - 0, 0, pass, pass
     - 0, 0, pass, pass
   * - IR drop
     - 0.17%
     - 0.17% (2.02 mV)
   * - mutants
     - 25 of 30
     - 25 of 30
   * - checks passed
     - 30
     - 29, with lock not applicable

The ``lock`` check is not applicable in the clone, because the locked copy
of the limits that it compares against does not sit beside that checkout.
It passed in the flow-16 release run in the main checkout.

Time
----

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - synthesis, floorplan, placement, clock tree
     - 8 min
   * - global route with its hold repair
     - 10 min
   * - detailed route
     - 79 min
   * - first finish
     - 5 min
   * - ECO rounds 1, 2 and 3, each with sign-off's parasitics and a finish
     - 51, 22 and 10 min
   * - views
     - 2 min
   * - sign-off (release) and own checks
     - 26 min

The run took 3 h 34 min of work, 3 h 48 min from start to end with the
stop of 14 min.

Extra DRC rules
---------------

``make decks`` on flow-17's database ran all 862 rules of the kit's main
and extra decks without ``--release`` and passed in 5,251 s on five threads.
The same command on ``s26`` had passed in 5,317 s on three threads
(``build/signoff/s26_decks``).

What was not checked: the run was resumed after the Makefile fix rather
than started again from an empty folder, so the stages through the first
finish were built at f1a0b24 and the rest at 4edd5be. The scripts that those
stages read are the same at both commits. The mutant bar stays missed,
so the run is SIGNOFF FAIL.
