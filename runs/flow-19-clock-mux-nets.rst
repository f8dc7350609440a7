flow-19: ECO rounds with the mended scripts
===========================================

flow-19 runs the three ECO rounds of ``make signoff`` again from flow-18's
detailed route, with the three ECO fixes that flow-18's sign-off called for
(the SDC read after sign-off's parasitics, hold repair at output port
buffers, and tree buffers ahead of early port registers). It runs in a copy
of flow-18's clone, so the route, the first finish and sign-off's
parasitics of it are reused, with the Makefile's pinning (6 threads on CPUs
0 to 5, 12 for detailed routing on CPUs 0 to 11).

First attempt: the BIST clock behind a detour
---------------------------------------------

The first attempt, at commit 0e5fb72, gave 12 clock buffers to six port
registers and 58 delay cells to output ports in its first round, and routed
clean with 229 diodes in 94 minutes. Sign-off's parasitics of its finish
showed both fixes at work and a new fault::

   clk mean 2.926 registers 6151 port registers 227
     early -0.419 u_tracker.start_pending_reg
   [INFO FLW-0760] ECO before: setup 0.062 ns (0 endpoints), TNS 0.000 ns, hold -1.443 ns (405 endpoints), 6 slew and 10 capacitance violators

The hold misses were at the macros' BIST pins, whose clock (``hclk_macro``)
came 1.12 ns later than in flow-18's final database::

     2    0.644    0.199    0.331    1.169 ^ clock_split_527371/X (sg13g2_buf_8)
     1    0.009    0.119    1.328    2.497 ^ u_clock_mux.u_mux/X (sg13g2_mux2_1)

The cause is in the ECO's clock net split. Each first round splits the
clock nets over eight loads or 500 um of spread, and it counted antenna
diodes as loads. ``clknet_leaf_2_hclk``, from the tree buffer at (796, 960)
to ``delaybuf_0_hclk`` beside it and to the clock mux's hclk input in the
middle channel at (399, 793), carries two diodes beside the mux from the
main route. With them it had four loads over 592 um and was halved by x:
one new buffer at the mux drove the two diodes alone, and another, moved
off the macro to the column's east side at (804, 884), took the mux input
and ``delaybuf_0_hclk``. The mux was thus fed by two new 400 um nets where
the main route had one, and the incremental global route took both out of
their pins' box, round the column's west end::

   detour clock_split_net_527371 over 550 pins 400,794-811,977 guides 126
   detour clknet_leaf_2_hclk over 756 pins 394,791-805,963 guides 160

(guides beyond the pins' box in um, read from ``5_4_eco_repaired.odb``.)
Sign-off's extraction at slow gave the two nets 0.74 and 0.63 pF of wire,
against 0.14 pF for ``clknet_leaf_2_hclk`` in the main route. flow-18 split
the same net in the same way, but its global route kept the new net within
31 um of its box, and the two nets came to 0.09 and 0.15 pF. The mouth of the middle
channel was no fuller in flow-19 (255 Metal3 and 187 Metal5 guides across
the channel at x = 780 against 258 and 187 in flow-18), so the detour is
the global router's choice at a mouth that stands at its capacity, not a
new blockage.

Fixes
-----

Commit f5001b5 makes two changes to the ECO.

- A clock net split leaves antenna diodes out of the load count and gives
  each diode to the part that holds its nearest load. ``clknet_leaf_2_hclk``
  then has two loads and is not split. On the route's database the first
  round's split gives 8 buffers instead of 10, and the mux net keeps its
  main route.
- A clock net that the incremental global route takes more than two gcells
  out of its pins' box gets guides of its own over that box, as a net that
  crosses a macro's blocked layers does. Replayed on the first attempt's
  database, this would have caught five clock nets, the two above among
  them.

Second attempt
--------------

The second attempt resumed the same clone at commit f5001b5, and make
reran the stages from the first ECO round. The first round split 8 clock
nets, gave two clock nets guides over their box, and routed clean in 49
minutes::

   [INFO FLW-0735] Clock nets: 8 buffers on nets over 8 loads or 500 um of spread
   [INFO FLW-0768] ECO nets: 7 nets given guides clear of the macros, 2 of them clock nets out of their pins' box
   [INFO FLW-0766] ECO route: 0 router violations, 0 antenna nets, 222 diodes added

On sign-off's parasitics of its finish the BIST clock was back in place,
and the second round began at +0.081 ns of setup with one hold endpoint
at slow. It added 783 cells, among them tree buffers for 19 port registers
that the first round had moved past the 0.38 ns bound, and the third round
began at -0.025 ns of setup at three endpoints and ended with 128 cells::

   [INFO FLW-0760] ECO before: setup 0.081 ns (0 endpoints), TNS 0.000 ns, hold -0.029 ns (1 endpoints), 0 slew and 6 capacitance violators
   [INFO FLW-0760] ECO before: setup -0.025 ns (3 endpoints), TNS -0.058 ns, hold 0.095 ns (0 endpoints), 12 slew and 2 capacitance violators
   [INFO FLW-0760] ECO after repair: setup 0.026 ns (0 endpoints), TNS 0.000 ns, hold 0.095 ns (0 endpoints), 0 slew and 0 capacitance violators

The final database's views were committed (75a73f1), and the checks stage
of ``make signoff`` ran the release sign-off and the project's own checks.
Setup, hold and output hold now pass at every corner, and 27 checks pass::

   FAIL  clocks       15 of 16 items passed, 1404 s
           fail port_skew/func/slow_1p08V_125C/clk: 0.51301 ns (at most 0.5), u_pilot.pilot_z_i[4]_reg/CLK at 3.44, mean 2.927; 1 of 226 port registers over
   SIGNOFF FAIL scorpius_ce (not signed off): 27 passed; failed: mutants, slack, clocks; not applicable: lock, frozen, levels, faults

The slack check failed only on its pending row, under which nothing fails
now. The lock check found nothing to compare with in the clone, and it passes
in CI.

.. list-table::
   :header-rows: 1

   * - Figure
     - flow-18
     - flow-19
   * - setup at slow
     - +0.091 ns
     - +0.022 ns (macro read of ``u_group0.state_data[0]_reg``)
   * - hold at fast, at typical
     - -0.012 ns at 13 outputs
     - +0.043 ns, +0.007 ns (``fft_q[0]``)
   * - port skew at slow, clk
     - 0.659 ns, 6 registers early
     - 0.513 ns, 1 register late
   * - cells placed, hold cells
     - 81,483, 3,690
     - 81,628, 3,782
   * - static IR drop, VDD and VSS
     - 0.09%, 0.09%
     - 0.083%, 0.083%
   * - idle and one-branch power
     - 13.10%, 57.35% of 56.05 mW
     - 13.51%, 57.55% of 56.46 mW
   * - ECO rounds' wall time
     - 73, 76 and 25 min
     - 49, 31 and 21 min

The last port register is late, not early. ``u_pilot.pilot_z_i[4]_reg``
sits behind ``clkbuf_1_0_0_clk``, whose input net is the clk trunk split
buffer's (``clock_split_net_4926355``), and that net, from the main route,
runs round the column's south-west corner to the clock mux and back, 585 um
out of its pins' box. The buffer took 0.57 ns at slow against 0.45 ns in
flow-18, and every register behind it came 0.12 ns later. The ECO
moves early registers only. Ten more clock nets of the final database leave
their box by 17 to 246 um. Commit ccd32cf routes each clock net that leaves
its box by more than two gcells again inside it. flow-20 ran the ECO
rounds with it from the same route and passes port skew
(``runs/flow-20-clock-box.rst``).

Not run on flow-19: ``make decks`` (the kit's extra DRC rules, which the
release sign-off leaves out above 10,000 cells), stopped after an hour to
give its CPUs to flow-20. The macros' clk branch also passes the detoured
trunk net, so the macro reads, the worst setup paths, start after their
capture registers' clock where the plan has them early (0.24 to 0.36 ns
between the latest arrivals at slow, read in the project's own session
after flow-20; flow-20 has them 0.50 to 0.64 ns early).
The ECO repairs hold at slow and fast only, and sign-off also times the
typical corner, where an input path (``fft_q[0]`` to
``u_pilot.boosted_q[0]_reg``) holds by 7 ps.
