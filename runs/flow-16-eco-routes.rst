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
