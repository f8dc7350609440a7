# core clock, shifting chains 0 to 6
create_clock -name clk -period 40.0 [get_ports clk]

# fabric clock, shifting chain 7, asynchronous to clk
create_clock -name hclk -period 40.0 [get_ports hclk]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

set core_clocks {clk}
set fabric_clocks {hclk}

# macro clock multiplexer
# bist_select is a scanned flip-flop, so the mux stays live while shifting and
# both branches are generated clocks on its output, as in function. They are
# created only once the tree is built (CTS-0114).
if { [info exists ::clock_tree_built] && $::clock_tree_built } {
  set macro_clock_mux [get_cells -hierarchical -filter "ref_name == sg13g2_mux2_1" *clock_mux*]
  set macro_clock_pin [get_pins -of_objects $macro_clock_mux -filter "direction == output"]
  # core branch of the macro clock mux
  create_generated_clock -name clk_macro -source [get_ports clk] -master_clock clk \
    -divide_by 1 -combinational -add $macro_clock_pin
  # bist branch of the macro clock mux
  create_generated_clock -name hclk_macro -source [get_ports hclk] -master_clock hclk \
    -divide_by 1 -combinational -add $macro_clock_pin
  set_clock_uncertainty -setup 0.26 [get_clocks {clk_macro hclk_macro}]
  set_clock_uncertainty -hold 0.05 [get_clocks {clk_macro hclk_macro}]
  lappend core_clocks clk_macro
  lappend fabric_clocks hclk_macro
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# electrical limits
set_max_fanout 8 [current_design]

# drivers
set_driving_cell -lib_cell sg13g2_buf_8 [get_ports {clk hclk}]
set_driving_cell -lib_cell sg13g2_buf_2 [get_ports {rst_n hresetn test_mode scan_en scan_in*}]
set_driving_cell -lib_cell sg13g2_buf_4 [get_ports fft_* -filter "direction == input"]
set_driving_cell -lib_cell sg13g2_buf_2 [get_ports {ahb_* bist_*} -filter "direction == input"]

# loads
set_load 0.020 [get_ports fft_* -filter "direction == output"]
set_load 0.010 [get_ports eq_* -filter "direction == output"]
set_load 0.020 [get_ports {ahb_* bist_* irq} -filter "direction == output"]
set_load 0.020 [get_ports scan_out*]

# test controls
# reset synchronizers bypassed, resets straight from the ports
set_case_analysis 1 [get_ports test_mode]
# scan flip-flops shift and the clock gates stay open
set_case_analysis 1 [get_ports scan_en]
# the tester holds the core reset inactive while the chains shift
set_case_analysis 1 [get_ports rst_n]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# scan chains, 0 to 6 on clk and 7 on hclk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 4.0 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 4.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$fabric -max 4.0 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max 4.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[7]}]

# fft input, west edge, at its functional budget
set fft_inputs [get_ports fft_* -filter "direction == input"]
set fft_outputs [get_ports fft_* -filter "direction == output"]
set_input_delay {*}$core -max 4.3 $fft_inputs
set_input_delay {*}$core -min 0.0 $fft_inputs
set_output_delay {*}$core -max 4.3 $fft_outputs
set_output_delay {*}$core -min 0.0 $fft_outputs

# equalizer output, east edge, at its functional budget
set eq_outputs [get_ports eq_* -filter "direction == output"]
set_output_delay {*}$core -max 3.4 $eq_outputs
set_output_delay {*}$core -min 0.0 $eq_outputs

# ahb-lite, sram bist and interrupt, south edge, at their functional budget
set bus_inputs [get_ports {ahb_* bist_*} -filter "direction == input"]
set bus_outputs [get_ports {ahb_* bist_* irq} -filter "direction == output"]
set_input_delay {*}$fabric -max 9.0 $bus_inputs
set_input_delay {*}$fabric -min 0.0 $bus_inputs
set_output_delay {*}$fabric -max 9.0 $bus_outputs
set_output_delay {*}$fabric -min 0.0 $bus_outputs

# fabric reset
set_input_delay {*}$fabric -max 9.0 [get_ports hresetn]
set_input_delay {*}$fabric -min 0.0 [get_ports hresetn]

# clock domain crossings
# No chain mixes clocks, so the paths between clk and hclk here are the
# functional crossings and hresetn, which the bypassed synchronizers hand to
# the other domain's flip-flops directly. Both are static while shifting.
# core to fabric, within half the shift period
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks $core_clocks] -to [get_clocks $fabric_clocks]
# core to fabric, no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks $core_clocks] -to [get_clocks $fabric_clocks]
# fabric to core, within half the shift period
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks $fabric_clocks] -to [get_clocks $core_clocks]
# fabric to core, no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks $fabric_clocks] -to [get_clocks $core_clocks]
