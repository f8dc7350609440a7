Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it. A second review of the plan added cases S1 to S4. A third review covered the
change of the floorplan to one column of three macro pairs, which the measured
cell area allowed, and added cases F1 to F8. A reading of flow-14's routed
and signed-off design added cases C1 to C10.
Each row gives the failing case, its severity, the fix now in the
specification or the reason for none, and the test or run that covers it.
Bench runs are named by their plusargs (``test=NAME``), model tests by their
function in ``model/test_model.py``, and flow runs by their record in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 25 18 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - A 70 um channel between two macros has 332 horizontal tracks on Metal3 and Metal5 for about 350 signals of one pair, and the middle channel would also carry the FFT wires.
     - high
     - Channels sized from their wire count at 70% of the Metal3 and Metal5 tracks (about 105 um), and the FFT pins placed below the column so that no input wire uses a channel.
     - global route of the placed design with no overflow, congestion map in its run record
     - passes on flow-14: the global route ends with no overflow after 49 extra iterations, and the detailed router with 0 violations (``runs/flow-14-clock-tree-and-synthesis.rst``). flow-13 had left 8 tracks at the mouths with Metal3 derated by 0.20
   * - R2
     - Three pairs with 105 um channels make a column of about 1,500 um, taller than the 1,420 um core.
     - high
     - Two pairs in a north-west column and the third pair on the south edge beyond a 120 um corridor, with the registers and AHB pins east of it. That floorplan overflowed in every global route (flow-01 to flow-08). The outline set from the measured cell area is over 1,520 um tall, so all three pairs now stand as one column on the west edge (reviewed as F1 to F8).
     - ``scripts/check_floorplan.py`` in CI and the placed layout picture
     - passes on the placed database of flow-13: three pairs in one column at the west edge, clear of the keep-out, channels of 107.3 um where 104.4 um are needed, picture in the README
   * - R3
     - The macro's Liberty times A_DOUT only from A_CLK, so a BIST read clocked by hclk shows as a false clk to hclk crossing, or goes untimed.
     - high
     - One clock multiplexer (clk in function, hclk in BIST) ahead of each macro's gate drives both macro clocks, with logically exclusive branches, and bist_dout is registered on hclk beside the memories.
     - sign-off timing of the ``bist_`` ports in func, and ``test=bist``
     - bench passes; sign-off of flow-13 passes crossings and times the bist_dout ports in func with 7.1 ns to spare at slow
   * - R4
     - bist_en switched A_BIST_EN on hclk while the core still accessed the macros, and after BIST the macros held test patterns that read as negative covariance.
     - high
     - Entry and exit sequenced in the clk domain with accesses finished and macro clocks stopped, bist_ready returned at the port, and the end of BIST a restart.
     - ``test=bist``
     - passes
   * - R5
     - rst_n alone left the core with a stale last-seen toggle, so it ran defaults while the registers read back the programmed mode. hresetn in a transfer's capture window gave a torn word. Writes were accepted while the core was in reset.
     - high
     - Either reset clears both ends of every handshake, the fabric side sends the whole configuration after the later release, core-backed registers answer ERROR while the core is in reset, and each reset lasts at least three hclk periods.
     - ``test=reset_core``, ``test=reset_fabric``, ``test=reset_both``
     - passes
   * - R6
     - A synchronized hresetn release lost a transfer in the first hclk cycle after the fabric's release.
     - high
     - Bus-facing flip-flops take hresetn directly, with recovery and removal timed from the port. Only the path into clk is synchronized.
     - ``test=registers``
     - passes
   * - R7
     - Entry 0 of a burst has no earlier carrier to trigger its read, so its gain arrives after its pilot and lengthens the latency.
     - high
     - Entries 0 to 2 are in different groups and are read together right after the first carrier. The specification's pipeline schedule shows that the late gain of entry 0 never limits an output.
     - latency of every carrier in every bench run, at the minimum gap and in both modes
     - passes, every carrier at 32 cycles
   * - R8
     - A setting applied between bursts reached the last carriers of the previous burst, which were still in the pipeline, and a change to 4K removed their band-edge clamp.
     - medium
     - The configuration is sampled with each burst's first carrier and travels with the burst.
     - ``test=config_change``, bit-exact against the model
     - passes
   * - R9
     - Four predictions after a restart from P = diag(4096, 4096) saturated P00 and gave a negative P11, and the filter diverged.
     - medium
     - P_INIT = 1024 and the largest process noise (1024, 256) keep P00 at most 9,728 after four predictions. P00 and P11 are clamped at zero and S at one.
     - ``test_r9_worst_case_predictions_do_not_saturate``, ``test_r9_restart_noise_case_reaches_four_predictions_at_largest_noise``, ``test=restart_noise`` (112 positions predicted four times at the largest entry before their first pilot)
     - passes
   * - R10
     - Updating P11 from the already updated P01 gives 0.75 where the filter needs 0.5.
     - medium
     - Every right-hand P of the update is the predicted value.
     - ``test_r10_update_uses_predicted_covariance``
     - passes
   * - R11
     - The window p - TAPS/2 + 1 to p + TAPS/2 used the wrong number of positions for odd TAPS.
     - medium
     - The window runs from p - floor((TAPS - 1) / 2) to p + floor(TAPS / 2), and the look-ahead is 1 + 3 floor(TAPS / 2).
     - ``test_r11_window_uses_taps_positions``
     - passes
   * - R12
     - Supply straps at one end of a macro leave most of its VDD! stripes unconnected.
     - medium
     - Metal5 straps across each macro's full width, with a VDD! and VSS! pair inside the pin-edge band and VDDARRAY! and VSS! straps above it.
     - sign-off grid and ir checks, and the strap check in ``scripts/check_floorplan.py``
     - passes: the floorplan check, and sign-off grid and ir on flow-13 (drop 1.05%)
   * - R13
     - The unit plan summed to 32,000 cells and left out the hold buffers at the macro inputs and the tie cells.
     - low
     - The plan sums to 31,000 synthesized cells, with hold and tie cells counted apart. TAPS is set from the first synthesis.
     - cell count by unit in the first synthesis record in ``runs/``
     - recorded in runs/flow-01-first-placement.rst: 69,349 cells, so TAPS is 3
   * - S1
     - After rst_n alone, a burst offered between the core's release and the arrival of the resent configuration ran with the core's reset values.
     - high
     - fft_ready stays low after a core reset until the configuration sent after the release has been loaded.
     - ``test=reset_core``, burst offered at the first cycle of fft_ready
     - passes
   * - S2
     - A static channel at 5 dB C/N gives C / E of about 0.85, the same as a fast-moving channel, so noise selected high process noise.
     - medium
     - E has the pilots' noise power removed with the per-position noise estimate R, which excludes the prediction error. Only pilots of entries that have had an update are accumulated, the slope starts with a small variance, and the first eight symbols after a restart give index 0.
     - ``test_static_low_snr_keeps_doppler_index_low``, ``test=static_noise``
     - passes
   * - S3
     - hresetn during a configuration transfer cleared the crossing word bit by bit while the core captured it, loading a torn word.
     - high
     - The crossing word is held in registers that hresetn does not clear asynchronously, and each handshake end takes the other domain's reset through a synchronizer.
     - ``test=reset_fabric``, and the unit bench ``tests/units/tb_regs.sv`` (each reset swept every 0.5 ns across a transfer, no torn word at the core)
     - passes
   * - S4
     - The macro clock gates switched from clk while clocked by hclk, so a short pulse could reach the macros at BIST entry or exit.
     - high
     - Each gate's enable comes from the domain of the selected clock, and the multiplexer switches only after that domain acknowledges the gate closed.
     - ``test=bist``, and the unit bench ``tests/units/tb_bist.sv`` (no macro clock phase under 4.2 ns, resets swept through entry and exit)
     - passes
   * - D1
     - The Doppler index of a symbol cannot reach the predictions of the next symbol, whose first entries are read in the gap before the last pilots of the symbol are accumulated.
     - medium
     - The index of symbol l sets the process noise of symbol l + 2, as the specification states.
     - ``test_doppler_index_delay``, and every bench run, bit-exact
     - passes
   * - D2
     - On a static channel at 25 dB the noise estimate fell to one LSB while the covariance decayed to zero, so S was one, K1 saturated and the estimate ran into saturation for good.
     - high
     - R has a floor of 16.
     - ``test_static_channel_tracking_does_not_diverge``
     - passes
   * - F1
     - A net with loads in two pairs, such as a BIST write data bit that reaches all six macros, has its shortest tree across the macros, where no vertical track is free. The tracker's write data and addresses reach all three groups the same way.
     - high
     - Each pair's loads of such a net get their own buffer, fixed in the rows east of the pair's channel mouth before global placement (``flow/channel_feeds.tcl``). The floorplan check fails on any signal net with pins in two pairs.
     - ``scripts/check_floorplan.py`` in CI, and the global route of the placed design
     - passes on flow-13 and flow-14, no signal net with pins in two pairs. flow-14's global route has no overflow
   * - F2
     - The column fits only while the cell area keeps the core over about 1,520 um tall. Below about 731,000 um2 of cells it does not fit at all.
     - high
     - The outline is frozen with the RTL at 845,961 um2 of cells, which leaves a strip of 49 um below the column. The floorplan stops with an error when the strip is under 30 um, and the floorplan check tests it.
     - ``scripts/check_floorplan.py`` in CI
     - passes on flow-13, strip of 49.1 um
   * - F3
     - BIST pins below the column put their registers in the strip, from which the wires to the lowest pair run up through its lower macro.
     - medium
     - All ``bist_`` pins are on the south edge east of the column.
     - ``scripts/check_floorplan.py`` in CI
     - passes on flow-13, every pin on its edge and span
   * - F4
     - The change explained only part of the earlier overflow and came without a trial route.
     - medium
     - Judged by a global route of the placed design before detailed routing.
     - run record of the column floorplan in ``runs/``
     - recorded in ``runs/flow-09-macro-column.rst``, global routes of the placed databases of flow-06 to flow-11 compared
   * - F5
     - A partial blockage does not hold the read-capture registers at the macro pins, and A_DOUT allows about 350 um of wire before it needs a buffer.
     - medium
     - None beyond the partial blockage. In the first column placement the capture registers sat a median of 175 um and at most 489 um from their pins, and repair buffers only the few over the limit.
     - sign-off slew and capacitance at A_DOUT, and timing of the read path
     - closed by C4: a buffer at every A_DOUT pin, fixed before global placement; no A_DOUT pin is among sign-off's misses on flow-15 or flow-16. On flow-14 one pin read 74.5 fF against 64 fF, and moving the read-data registers and BIST gates beside their pins had congested the global route (``runs/flow-14-clock-tree-and-synthesis.rst``)
   * - F6
     - A gap between pairs of 3.78 to 7.56 um can hold a row, whose cells reach a mouth only through a narrow passage.
     - low
     - Rows end 2 um from each macro, so a gap under 7.78 um keeps no row. The floorplan check tests the gap.
     - ``scripts/check_floorplan.py`` in CI
     - passes on flow-13, gaps of 5.22 um and no row between pairs
   * - F7
     - The macro clock travels 1.6 to 2.6 mm to the three pairs, so the pairs differ by up to 0.45 ns and the derate acts on long unshared paths.
     - low
     - None in the floorplan. The macros' lead is set on the tree as a whole (``flow/post_cts.tcl``), and hold at the macro inputs is repaired at both corners.
     - sign-off setup and hold at the macro pins
     - passes for hold at every corner on flow-13 (+0.042 ns); setup misses by 0.204 ns on a tracker path, not at the macro pins
   * - F8
     - A pair needs about 366 wires at its mouth against about 357 tracks at 70% of Metal3 and Metal5 in a 107 um channel.
     - low
     - Metal5 over the macros is free apart from the grid straps and adds to the channel's capacity. The global route judges it.
     - global route of the placed design with no overflow in the channels
     - passes on flow-14, no overflow (flow-13 left 8 tracks at the mouths)
   * - C1
     - Placement read -0.03 ns and the tree stage -0.00 ns, but sign-off's extraction of the route read -0.862 ns, so placement and tree repair worked on parasitics about 0.85 ns optimistic.
     - high
     - Wire models fitted to the extraction path by path (``flow/layer_rc.tcl``), a placement margin of 0.3 ns, setup repair at global route and hold repaired there one corner at a time.
     - correlation table and stage figures in ``runs/flow-15-closure.rst``
     - passes on flow-16: flow-15's global route read +0.20 ns after repair and sign-off's extraction of its route -0.449 ns, closer than flow-14's gap of 0.85 ns, and flow-16's ECO on that route, in three rounds on sign-off's parasitics, meets setup (+0.104 ns) and hold (+0.050 ns) at sign-off (``runs/flow-16-eco-routes.rst``)
   * - C2
     - The ECO destroyed every signal wire and routed the design again, which left 14 Metal4 shorts and 87 antenna nets on a route that had none.
     - high
     - The ECO changes only what it repairs (sizing first, then buffers and delay cells at the loads), locks the other cells, routes again only the nets whose pins changed, and repairs antennas in its route session.
     - ``make eco`` and sign-off's routing and antenna checks
     - passes on flow-15 and flow-16: the ECO routes about 1% of the nets again and ends with 0 router violations and 0 antenna nets. flow-15's rerouted nets went round the column's west end, and flow-16 routes a changed net without new cells along its old path (``runs/flow-16-eco-routes.rst``)
   * - C3
     - The tracker's R update ran a three-term difference, two adds, two compares and the clamp in one cycle, 0.715 ns short at sign-off, and eight more stages were under 0.3 ns in two runs.
     - high
     - R' is limited from the top bits of sums whose terms are registered two cycles ahead, the covariance products take their rounding in the multipliers' sums, the group choice has a copy per field, and the Doppler, slope and input stages are shortened. Latency, schedule and results are unchanged.
     - every bench run, mutants and coverage, and sign-off timing
     - all bench runs pass, and none of the changed stages is among flow-15's failing endpoints; holding the grid stream's predictions was dropped, because it drew tracker cells into the middle channel (``runs/flow-15-closure.rst``)
   * - C4
     - A_DOUT met its 64 fF limit only through the ECO's buffers (F5).
     - medium
     - One buffer at every A_DOUT pin, in the row at the pin, placed and fixed before global placement (``flow/dout_buffers.tcl``).
     - sign-off capacitance at the macro pins
     - passes on flow-15: no A_DOUT pin is among sign-off's capacitance misses
   * - C5
     - The A_DOUT macro_pin entry claimed a unit error that only the flow platform's copy of the Liberty has.
     - low
     - The entry is removed, and the flow reads the macro's Liberty from the kit.
     - sign-off electrical check
     - done
   * - C6
     - A hold buffer drove 375.8 fF against 300, because hold repair buffered a driver ahead of three loads 660 um apart.
     - medium
     - Hold is repaired by one delay cell at each failing load, at global route and in the ECO, and no longer in the tree stage.
     - sign-off capacitance, hold buffers counted by stage in the run record
     - flow-15's global route added 418 delay cells at slow and 691 at fast, and flow-16's ECO 14 and 255; no hold buffer is among sign-off's capacitance misses
   * - C7
     - The ECO's separate antenna repair stopped with DRT-1231 at a diode beside a macro pin.
     - medium
     - Antennas are repaired in the ECO's route session, and new diodes stay two rows clear of the macros' pin edges.
     - sign-off antenna check
     - passes on flow-15: three rounds in the ECO's route session (26, 3, 0 nets), sign-off's antenna check passes
   * - C8
     - The records, the README picture and the README's figures did not come from one signed-off layout.
     - medium
     - Each figure names its run, and runs/signoff.csv is written with ``--record`` from the passing layout.
     - sign-off record check
     - the README's figures and picture come from flow-17, ``make signoff`` from a clean checkout, whose database equals flow-16's; ``runs/signoff.csv`` was written with ``--record`` from flow-16's database, and flow-17's record check found it equal to its figures; the mutant bar is still missed, so neither run is a pass
   * - C9
     - The planned size of 31,000 cells stood beside a first synthesis of 61,349 cells at the smallest accepted TAPS.
     - low
     - The specification corrects the planned size to about 61,000 cells with its reason, and the limits carry 62,000.
     - sign-off size check
     - done
   * - C10
     - The bench could not see a one-LSB error of K1 on a negative predicted P01 at a rounding tie.
     - medium
     - numeric_edges reaches such a tie, found by a search in the model, and a tie of K0 P01p as well.
     - ``make tie-check``, which runs the bench on copies of the RTL that round either tie toward zero
     - both copies fail and the RTL passes
