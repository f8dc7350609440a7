flow-16: the ECO's routes kept off the die's edge
=================================================

flow-16 repeats flow-15's ECO on the same detailed route (``s19``'s
``5_3_fillcell.odb``, sign-off's parasitics of that route in
``build/signoff/eco_parasitics``) with the ECO's routing rules changed. The
placement, tree and main route are flow-15's, so the design before the ECO is
the same. ``s21`` was the first trial and ``s22`` the second.

Cause
-----

After flow-15's ECO, sign-off read setup -0.886 ns on
``u_pilot.early_valid_reg`` to ``u_group1.core_address[6]_reg`` and ten
capacitance misses on BIST write data. The wires of these nets, read from
the databases before and after the ECO:

.. list-table::
   :header-rows: 1

   * - Net
     - Before the ECO
     - After flow-15's ECO
   * - ``net22279`` (``place22279``, sg13g2_buf_1, 9 loads)
     - 856 um, 174 fF
     - 1,741 um, 277 fF, out to x = 2.4 um
   * - ``_04907_`` (``u_group1._212_``)
     - 736 um, 160 fF
     - 1,423 um, 239 fF, out to x = 2.9 um
   * - ``bist_write_data[21]``
     - 1,344 um
     - 2,769 um, out to x = 2.9 um
   * - ``bist_write_data[14]``
     - 1,335 um
     - 2,506 um, out to x = 2.4 um

The ECO had resized a driver or a load on each of them, so their wires were
destroyed and routed again. The route before the ECO took ``_04907_`` across
the middle pair's covariance macro on Metal4 and Metal5 (221 and 449 um).
flow-15's ECO barred Metal4 over every macro in its global and detailed
route, so no vertical wire could cross the column, and the only free
vertical capacity left near it was the 9.6 um strip between the die's west
edge and the macros. The rerouted nets ran west along the 5 um gaps between
the pairs on Metal3, north in that strip and back east.

Trial s21: Metal4 barred only at the pin edges
----------------------------------------------

The first trial barred Metal4 only in the 46 um band at each macro's pin
edge, where the VDD! stripes stand densest and where flow-14's ECO had left
its shorts, and it gave the port buffers that the electrical check asked for
(below). Sign-off of the result (``build/signoff/s21_timing``)::

   fail setup/func/slow_1p08V_125C: -0.82841 ns (at least 0), u_pilot.early_valid_reg/Q to u_group1.core_address[6]_reg/D; 6 of 14102 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 10 pins over; worst u_bist.bist_write_data[32]_reg/Q 931.5 fF (at most 600)
   fail slow_1p08V_125C: 3 of 78187 loaded nets have no or partial parasitics (unrouted or open?): port_buffer_net_027869, scan_in[5], scan_in[2]

``net22279`` was again 1,731 um long and still reached x = 2.4 um, and
``bist_write_data[32]`` grew from 2,205 to 4,755 um. Every macro's pin-edge
band spans its whole width, so a bar there still leaves no vertical track
across the column. The open nets came from the order of the ECO's steps: the
port buffers went in before the snapshot from which the ECO finds its
changed nets, so the port nets kept their old wires and the new nets got
none. The router reported no violation, because a net without guides is not
routed at all.

Fix
---

``flow/eco_bands.tcl`` now holds the ECO's own routing rules. The global
router of an ECO session gets no capacity in the strips between the die's
edge and a macro beside it, which hold no pin. The macros' Metal4 stays
open, as in the main route, and the bands at the pin edges get a Metal4
cover only if the first detailed route leaves violations, for a second route
in the same session. The port buffers go in after the snapshot. The antenna
loop may run six rounds, since ``s21`` needed all four (27, 3, 4 and 3 nets).

Trial s22: Metal4 open, die-edge strips closed
----------------------------------------------

With Metal4 open over the macros and the strips closed to the global
router, the detailed route of the ECO's nets ended with 0 violations, so the
fallback cover was not needed. The global router still guided ``net22279``
and ``_04907_`` to x = 0, into the closed strip: in the incremental route
the wires of the main route round these nets count as full, and with
``-allow_congestion`` the router accepts overflow in the strip rather than
none of the other paths. ``net22279`` stayed at 1,733 um and
``bist_write_data[32]`` at 4,399 um. Sign-off (``build/signoff/s22_timing``)
read setup -0.358 ns at 6 endpoints, hold -0.077 ns at fast, 17 slew and
9 capacitance pins, and no open net.

Trial s23: changed nets on their old paths
------------------------------------------

A net whose cells all stood there before the ECO, none moved by more than
two gcells, is now routed again along its old path: it keeps the main
route's guides, and every gcell round its pins is added on every signal
layer. Nets with a new cell on them keep the global router's guides. The
slow session routed 214 of its 373 changed nets on their old guides. The
fast session's 445 nets all carry a new delay cell, so none of them did::

   [INFO FLW-0761] ECO cells: 61 added, 74 resized, 44 moved, 271 with pins swapped, 0 removed
   [INFO FLW-0762] ECO nets: 373 of 77958 signal nets routed again (0.48%)
   [INFO FLW-0790] ECO nets: 214 routed again along their old guides
   [INFO FLW-0761] ECO cells: 255 added, 0 resized, 0 moved, 84 with pins swapped, 0 removed
   [INFO FLW-0762] ECO nets: 445 of 78213 signal nets routed again (0.57%)
   [INFO FLW-0766] ECO route: 0 router violations, 0 antenna nets, 74 diodes added

.. list-table:: Wire lengths (um)
   :header-rows: 1

   * - Net
     - Before the ECO
     - flow-15
     - s22
     - s23
   * - ``net22279``
     - 856
     - 1,741
     - 1,733
     - 860
   * - ``_04907_``
     - 736
     - 1,423
     - 1,424
     - 704
   * - ``bist_write_data[32]``
     - 2,205
     - 1,523
     - 4,399
     - 2,196
   * - ``bist_write_data[21]``
     - 1,344
     - 2,769
     - 2,759
     - 2,793

``bist_write_data[21]`` and ``[14]`` still run round the column's west end in
``s23``, because the fast session put a hold delay cell on each, which gives
the net a new cell and so the global router's guides.

Trial s24 also kept nets with new cells that lie within two gcells of the
old path, and added their pins' gcells to the old guides. Its detailed route
stopped at once with ``DRT-0218 Guide is not connected to design`` on two
clock nets (``clknet_3_1_0_hclk_regs``, ``clknet_3_1_0_u_interp.clock_window``)
that the ECO had split: a new buffer inside the old path's box need not touch
its guides. The rule went back to ``s23``'s.

Results
-------

Sign-off of each trial's final database, timing and electrical checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - flow-15
     - s21
     - s22
     - s23
   * - setup, slow, func
     - -0.886 ns, 6 endpoints
     - -0.828 ns, 6
     - -0.358 ns, 6
     - met
   * - hold, fast
     - -0.124 ns, 8 endpoints
     - -0.089 ns, 10
     - -0.077 ns, 4
     - -0.090 ns, 6
   * - slew and capacitance pins, slow
     - 20 and 10
     - 16 and 10
     - 17 and 9
     - 11 and 11
   * - ports without a buffer
     - 4
     - 0 (3 nets open)
     - 0
     - 0
   * - the flow's own extraction, setup
     - -0.184 ns
     - -0.132 ns
     - +0.294 ns
     - +0.347 ns

``s23``'s hold misses are all at A_BIST_DIN pins of the middle pair, on nets without a
delay cell. The ECO's fast session read them at +0.05 ns or better on the
parasitics of the route before the ECO, after its slow session had sized the
BIST write registers up (sg13g2_sdfrbpq_1 to _2) for capacitance. Sign-off
reads them up to 0.14 ns lower on the new route with the stronger drivers. The slew and
capacitance misses are the BIST write nets that the fast session's delay
cells sent round the column.

Second round: s25
-----------------

``make signoff`` now runs a second ECO round (``ECO_STAGE=5_5_eco``) from
the first round's finished database on sign-off's parasitics of it. On
``s23`` (sign-off's parasitics from ``build/signoff/release_s23``) the round
sized 11 drivers and buffered two nets for slew and capacitance, and put
96 delay cells at the loads that read under the hold margin at fast::

   [INFO FLW-0760] ECO before: setup 0.099 ns (0 endpoints), TNS 0.000 ns, hold 0.023 ns (0 endpoints), 11 slew and 11 capacitance violators
   [INFO FLW-0761] ECO cells: 14 added, 13 resized, 7 moved, 57 with pins swapped, 0 removed
   [INFO FLW-0762] ECO nets: 80 of 78227 signal nets routed again (0.10%)
   [INFO FLW-0790] ECO nets: 49 routed again along their old guides
   [INFO FLW-0761] ECO cells: 96 added, 0 resized, 0 moved, 27 with pins swapped, 0 removed
   [INFO FLW-0762] ECO nets: 188 of 78323 signal nets routed again (0.24%)
   [INFO FLW-0766] ECO route: 0 router violations, 0 antenna nets, 14 diodes added

Sign-off of the result (``build/signoff/s25_timing``) passes every slew,
capacitance, fanout and port-buffer item and setup in both modes
(+0.104 ns at slow). One hold endpoint misses, by 3.4 ps at fast::

   fail hold/func/fast_1p32V_m40C: -0.003418 ns (at least 0), u_bist.bist_write_data[33]_reg/Q to u_group1.u_covariance.u_macro/A_BIST_DIN[33]; 1 of 14037 endpoints miss

.. list-table::
   :header-rows: 1

   * - Figure
     - s23, one round
     - s25, two rounds
   * - setup, slow, func
     - +0.099 ns
     - +0.104 ns
   * - hold, fast
     - -0.090 ns, 6 endpoints
     - -0.003 ns, 1 endpoint
   * - slew and capacitance pins, slow
     - 11 and 11
     - 0 and 0
   * - delay cells added by the ECO
     - 269
     - 370

Third round: s26
----------------

A third round (``ECO_STAGE=5_6_eco``) on sign-off's parasitics of ``s25``
(``build/signoff/s25_timing``) put seven delay cells in and routed 13 nets
again::

   [INFO FLW-0761] ECO cells: 1 added, 0 resized, 0 moved, 8 with pins swapped, 0 removed
   [INFO FLW-0762] ECO nets: 2 of 78324 signal nets routed again (0.00%)
   [INFO FLW-0761] ECO cells: 6 added, 0 resized, 0 moved, 4 with pins swapped, 0 removed
   [INFO FLW-0762] ECO nets: 11 of 78330 signal nets routed again (0.01%)
   [INFO FLW-0766] ECO route: 0 router violations, 0 antenna nets, 0 diodes added

Sign-off of the result (``build/signoff/s26_timing``) passes setup, hold,
slew, capacitance, fanout and the port buffers in both modes at every
corner: setup +0.104 ns at slow and hold +0.050 ns at fast. ``make signoff``
runs the three rounds. ``s26`` is flow-16's result and the database of the
release and its views (``build/signoff/release_s26``).

.. list-table::
   :header-rows: 1

   * - Figure
     - flow-15
     - s23, one round
     - s25, two rounds
     - s26, three rounds
   * - setup, slow, func
     - -0.886 ns
     - +0.099 ns
     - +0.104 ns
     - +0.104 ns
   * - hold, worst corner
     - -0.124 ns
     - -0.090 ns
     - -0.003 ns
     - +0.050 ns
   * - slew and capacitance pins
     - 20 and 10
     - 11 and 11
     - 0 and 0
     - 0 and 0

What was not checked: ``make signoff`` was not run from a clean checkout,
so the three rounds ran here as separate make calls on copies of the
variant (``s23``, ``s25``, ``s26``) rather than in one run, and the stages
before the ECO are flow-15's. The release run leaves the kit's extra DRC
rules out above 10,000 cells; they last ran on flow-15 and passed.
