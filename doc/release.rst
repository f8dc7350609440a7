Scorpius-CE Release 1.0
=======================

Release 1.0 hands Scorpius-CE to chip integration as the routed database of
run flow-16 (build variant ``s26``) and its views. Setup and hold in both
modes at every corner, slew, capacitance, routing, antennas, the grid and
its IR drop, DRC and LVS pass on this database, and so do the power targets.
The block is released with one miss open and is not signed off: the bench
catches 25 of 30 drawn mutants where the bar asks for 26.

Source
------

The figures come from commit 236cc24, whose RTL, constraints, flow scripts
and sign-off configuration built and judged the database. The commits after
it change documents and records only.

flow-16's database was made by the committed ECO (``make eco``, three
rounds) from the detailed route of flow-15, whose synthesis, placement,
clock tree and route the same commit's scripts build. ``make signoff`` was
not run from a clean checkout for this release, so the rebuild of every
stage in one run stands unchecked.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it gave
   * - ``signoff run signoff/scorpius_ce.toml --release -D variant=s26``
     - SIGNOFF FAIL: 30 checks pass, ``mutants`` fails (``build/signoff/release_s26``)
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
     - 8 of 8 steps pass at commit 236cc24, among them ``make tie-check`` and ``make xcheck``

The run record is ``runs/flow-16-eco-routes.rst``, and the table of runs is
``runs/runs.csv``.

Views
-----

``make views`` wrote the views from ``6_final.odb`` (SHA-256 beginning
28098e6b4da26fc1). The LEF, the Liberty files and the SDC are committed
under ``views/``, and the release run's ``rebuilt`` check found them equal to
the ones built. The GDS, netlists and SPEF are not kept in the repository.
The SPEF files are one extraction written under each corner's name, because
the platform's extraction rules hold one corner.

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
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Reason
   * - Mutants (``mutants``)
     - 25 of 30, against 26 needed; control 19 of 20
     - Two inverted clocks that a zero-delay simulation cannot see, a reset that the minimum reset length makes redundant, and two changes that no input can see at the outputs. The bench's README gives each. The design and the draw stay as they are.
   * - ``make signoff`` from a clean checkout
     - not run
     - The full flow with three ECO rounds takes most of a working day, and this release's database was built stage by stage on copies of the build variant.

The release run leaves the kit's extra DRC rules out above 10,000 cells.
They ran on flow-15's final database and passed (``build/signoff/flow15_decks``),
and flow-16 changes only the ECO's cells and wires. The SDC sets no slew
limit on clock paths, so the project has no clock-slew check of its own, and
sign-off's clock checks pass.
