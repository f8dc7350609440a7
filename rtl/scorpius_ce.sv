module scorpius_ce #(
  parameter int TAPS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        test_mode,

  input  logic        fft_valid,
  input  logic        fft_first,
  input  logic        fft_branch,
  input  logic [1:0]  fft_symbol,
  input  logic [11:0] fft_i,
  input  logic [11:0] fft_q,
  output logic        fft_ready,

  output logic        eq_valid,
  output logic        eq_first,
  output logic        eq_branch,
  output logic        eq_pilot,
  output logic [15:0] eq_chan_i,
  output logic [15:0] eq_chan_q,
  output logic [15:0] eq_data_i,
  output logic [15:0] eq_data_q,

  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,

  input  logic        bist_en,
  output logic        bist_ready,
  input  logic [5:0]  bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,
  output logic [63:0] bist_dout,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // chains are stitched after synthesis
  assign scan_out = 8'h00;

  // resets and memory clock
  logic core_reset_n;
  logic clock_macro;
  logic bist_select;

  sce_reset_sync u_reset_sync (
    .clock       (clk),
    .reset_n     (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_n)
  );

  sce_clock_mux u_clock_mux (
    .clock_core (clk),
    .clock_bist (hclk),
    .select     (bist_select),
    .clock_out  (clock_macro)
  );

  // configuration and status
  logic        config_mode_4k;
  logic        config_two_branch;
  logic [1:0]  config_interp_force;
  logic [7:0]  config_ds_threshold;
  logic        config_restart_toggle;
  logic        config_valid;
  logic [2:0]  doppler_index;
  logic        multi_tap_b0;
  logic        multi_tap_b1;
  logic [15:0] accepted_count;
  logic [7:0]  truncated_count;
  logic [7:0]  refused_count;

  sce_regs u_regs (
    .hclk                  (hclk),
    .hresetn               (hresetn),
    .clk                   (clk),
    .core_reset_n          (core_reset_n),
    .scan_en               (scan_en),
    .ahb_hsel              (ahb_hsel),
    .ahb_haddr             (ahb_haddr),
    .ahb_htrans            (ahb_htrans),
    .ahb_hwrite            (ahb_hwrite),
    .ahb_hsize             (ahb_hsize),
    .ahb_hwdata            (ahb_hwdata),
    .ahb_hready            (ahb_hready),
    .ahb_hreadyout         (ahb_hreadyout),
    .ahb_hresp             (ahb_hresp),
    .ahb_hrdata            (ahb_hrdata),
    .irq                   (irq),
    .config_mode_4k        (config_mode_4k),
    .config_two_branch     (config_two_branch),
    .config_interp_force   (config_interp_force),
    .config_ds_threshold   (config_ds_threshold),
    .config_restart_toggle (config_restart_toggle),
    .config_valid          (config_valid),
    .doppler_index         (doppler_index),
    .multi_tap_b0          (multi_tap_b0),
    .multi_tap_b1          (multi_tap_b1),
    .fft_ready             (fft_ready),
    .bist_active           (bist_select),
    .accepted_count        (accepted_count),
    .truncated_count       (truncated_count),
    .refused_count         (refused_count)
  );

  // memory test port
  logic        bist_hold;
  logic        bist_restart;
  logic        core_idle;
  logic [5:0]  bist_enable;
  logic        bist_write;
  logic [8:0]  bist_address;
  logic [63:0] bist_write_data;
  logic [5:0]  read_macro;
  logic        read_load;
  logic [63:0] group_read_data_0;
  logic [63:0] group_read_data_1;
  logic [63:0] group_read_data_2;

  sce_bist u_bist (
    .clk             (clk),
    .core_reset_n    (core_reset_n),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .scan_en         (scan_en),
    .bist_en         (bist_en),
    .bist_ready      (bist_ready),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_din        (bist_din),
    .bist_dout       (bist_dout),
    .bist_hold       (bist_hold),
    .core_idle       (core_idle),
    .bist_select     (bist_select),
    .bist_restart    (bist_restart),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .read_macro        (read_macro),
    .read_load         (read_load),
    .group_read_data_0 (group_read_data_0),
    .group_read_data_1 (group_read_data_1),
    .group_read_data_2 (group_read_data_2)
  );

  // pilot extractor
  logic        start_read;
  logic        start_address_high;
  logic        early_valid;
  logic        early_first;
  logic [1:0]  early_phase;
  logic [10:0] early_position;
  logic [1:0]  early_group;
  logic [8:0]  early_row;
  logic        early_symbol_start;
  logic        early_restart;
  logic        early_mode_4k;
  logic        early_branch;
  logic [1:0]  early_symbol;
  logic        input_active;
  logic        input_ended;
  logic [10:0] input_last_position;
  logic [11:0] pilot_z_i;
  logic [11:0] pilot_z_q;
  logic        carrier_valid;
  logic        carrier_first;
  logic        carrier_last;
  logic        carrier_branch;
  logic        carrier_pilot;
  logic [11:0] carrier_i;
  logic [11:0] carrier_q;
  logic [1:0]  burst_interp_force;
  logic [7:0]  burst_ds_threshold;
  logic        burst_restart;

  sce_pilot u_pilot (
    .clock                 (clk),
    .reset_n               (core_reset_n),
    .test_enable           (scan_en),
    .fft_valid             (fft_valid),
    .fft_first             (fft_first),
    .fft_branch            (fft_branch),
    .fft_symbol            (fft_symbol),
    .fft_i                 (fft_i),
    .fft_q                 (fft_q),
    .fft_ready             (fft_ready),
    .config_mode_4k        (config_mode_4k),
    .config_two_branch     (config_two_branch),
    .config_interp_force   (config_interp_force),
    .config_ds_threshold   (config_ds_threshold),
    .config_restart_toggle (config_restart_toggle),
    .config_valid          (config_valid),
    .bist_hold             (bist_hold),
    .bist_restart          (bist_restart),
    .start_read            (start_read),
    .start_address_high    (start_address_high),
    .early_valid           (early_valid),
    .early_first           (early_first),
    .early_phase           (early_phase),
    .early_position        (early_position),
    .early_group           (early_group),
    .early_row             (early_row),
    .early_symbol_start    (early_symbol_start),
    .early_restart         (early_restart),
    .early_mode_4k         (early_mode_4k),
    .early_branch          (early_branch),
    .early_symbol          (early_symbol),
    .input_active          (input_active),
    .input_ended           (input_ended),
    .input_last_position   (input_last_position),
    .pilot_z_i             (pilot_z_i),
    .pilot_z_q             (pilot_z_q),
    .carrier_valid         (carrier_valid),
    .carrier_first         (carrier_first),
    .carrier_last          (carrier_last),
    .carrier_branch        (carrier_branch),
    .carrier_pilot         (carrier_pilot),
    .carrier_i             (carrier_i),
    .carrier_q             (carrier_q),
    .burst_interp_force    (burst_interp_force),
    .burst_ds_threshold    (burst_ds_threshold),
    .burst_restart         (burst_restart),
    .accepted_count        (accepted_count),
    .truncated_count       (truncated_count),
    .refused_count         (refused_count)
  );

  // tracker and its memory groups
  logic [10:0] process_noise_h;
  logic [8:0]  process_noise_d;
  logic        doppler_strobe;
  logic [15:0] doppler_h_i;
  logic [15:0] doppler_h_q;
  logic [15:0] doppler_d_i;
  logic [15:0] doppler_d_q;
  logic [14:0] doppler_r;
  logic [2:0]  access_enable;
  logic [2:0]  access_write;
  logic [8:0]  access_address_0;
  logic [8:0]  access_address_1;
  logic [8:0]  access_address_2;
  logic [2:0]  write_load;
  logic [127:0] write_data;
  logic [63:0] state_data_0;
  logic [63:0] state_data_1;
  logic [63:0] state_data_2;
  logic [63:0] covariance_data_0;
  logic [63:0] covariance_data_1;
  logic [63:0] covariance_data_2;
  logic        grid_valid;
  logic [10:0] grid_position;
  logic        grid_branch;
  logic        grid_first;
  logic        grid_last;
  logic [15:0] grid_h_i;
  logic [15:0] grid_h_q;
  logic [15:0] grid_d_i;
  logic [15:0] grid_d_q;

  sce_tracker u_tracker (
    .clock               (clk),
    .reset_n             (core_reset_n),
    .test_enable         (scan_en),
    .start_read          (start_read),
    .start_address_high  (start_address_high),
    .early_valid         (early_valid),
    .early_first         (early_first),
    .early_phase         (early_phase),
    .early_position      (early_position),
    .early_group         (early_group),
    .early_row           (early_row),
    .early_restart       (early_restart),
    .early_mode_4k       (early_mode_4k),
    .early_branch        (early_branch),
    .early_symbol        (early_symbol),
    .input_active        (input_active),
    .input_ended         (input_ended),
    .input_last_position (input_last_position),
    .fft_ready           (fft_ready),
    .pilot_z_i           (pilot_z_i),
    .pilot_z_q           (pilot_z_q),
    .process_noise_h     (process_noise_h),
    .process_noise_d     (process_noise_d),
    .doppler_strobe      (doppler_strobe),
    .doppler_h_i         (doppler_h_i),
    .doppler_h_q         (doppler_h_q),
    .doppler_d_i         (doppler_d_i),
    .doppler_d_q         (doppler_d_q),
    .doppler_r           (doppler_r),
    .access_enable       (access_enable),
    .access_write        (access_write),
    .access_address_0    (access_address_0),
    .access_address_1    (access_address_1),
    .access_address_2    (access_address_2),
    .write_load          (write_load),
    .write_data          (write_data),
    .state_data_0        (state_data_0),
    .state_data_1        (state_data_1),
    .state_data_2        (state_data_2),
    .covariance_data_0   (covariance_data_0),
    .covariance_data_1   (covariance_data_1),
    .covariance_data_2   (covariance_data_2),
    .grid_valid          (grid_valid),
    .grid_position       (grid_position),
    .grid_branch         (grid_branch),
    .grid_first          (grid_first),
    .grid_last           (grid_last),
    .grid_h_i            (grid_h_i),
    .grid_h_q            (grid_h_q),
    .grid_d_i            (grid_d_i),
    .grid_d_q            (grid_d_q),
    .core_idle           (core_idle)
  );

  sce_sram_group u_group0 (
    .clock                (clk),
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .clock_macro          (clock_macro),
    .reset_n              (core_reset_n),
    .test_enable          (scan_en),
    .bist_select          (bist_select),
    .access_enable        (access_enable[0]),
    .access_write         (access_write[0]),
    .access_address       (access_address_0),
    .write_load           (write_load[0]),
    .write_data           (write_data),
    .state_data           (state_data_0),
    .covariance_data      (covariance_data_0),
    .bist_enable          (bist_enable[1:0]),
    .bist_write           (bist_write),
    .bist_address         (bist_address),
    .bist_write_data      (bist_write_data),
    .bist_read_select     (read_macro[1:0]),
    .bist_read_load       (read_load),
    .bist_read_data       (group_read_data_0)
  );

  sce_sram_group u_group1 (
    .clock                (clk),
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .clock_macro          (clock_macro),
    .reset_n              (core_reset_n),
    .test_enable          (scan_en),
    .bist_select          (bist_select),
    .access_enable        (access_enable[1]),
    .access_write         (access_write[1]),
    .access_address       (access_address_1),
    .write_load           (write_load[1]),
    .write_data           (write_data),
    .state_data           (state_data_1),
    .covariance_data      (covariance_data_1),
    .bist_enable          (bist_enable[3:2]),
    .bist_write           (bist_write),
    .bist_address         (bist_address),
    .bist_write_data      (bist_write_data),
    .bist_read_select     (read_macro[3:2]),
    .bist_read_load       (read_load),
    .bist_read_data       (group_read_data_1)
  );

  sce_sram_group u_group2 (
    .clock                (clk),
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .clock_macro          (clock_macro),
    .reset_n              (core_reset_n),
    .test_enable          (scan_en),
    .bist_select          (bist_select),
    .access_enable        (access_enable[2]),
    .access_write         (access_write[2]),
    .access_address       (access_address_2),
    .write_load           (write_load[2]),
    .write_data           (write_data),
    .state_data           (state_data_2),
    .covariance_data      (covariance_data_2),
    .bist_enable          (bist_enable[5:4]),
    .bist_write           (bist_write),
    .bist_address         (bist_address),
    .bist_write_data      (bist_write_data),
    .bist_read_select     (read_macro[5:4]),
    .bist_read_load       (read_load),
    .bist_read_data       (group_read_data_2)
  );

  // doppler estimator
  sce_doppler u_doppler (
    .clock              (clk),
    .reset_n            (core_reset_n),
    .test_enable        (scan_en),
    .early_symbol_start (early_symbol_start),
    .early_restart      (early_restart),
    .doppler_strobe     (doppler_strobe),
    .pilot_z_i          (pilot_z_i),
    .pilot_z_q          (pilot_z_q),
    .doppler_h_i        (doppler_h_i),
    .doppler_h_q        (doppler_h_q),
    .doppler_d_i        (doppler_d_i),
    .doppler_d_q        (doppler_d_q),
    .doppler_r          (doppler_r),
    .process_noise_h    (process_noise_h),
    .process_noise_d    (process_noise_d),
    .doppler_index      (doppler_index)
  );

  // slope, interpolation, ici and output
  logic               slope_shift;
  logic               slope_fill;
  logic signed [15:0] slope_h_i;
  logic signed [15:0] slope_h_q;
  logic signed [15:0] slope_s_i;
  logic signed [15:0] slope_s_q;
  logic               slope_multi_tap;
  logic               line_interp_valid;
  logic               line_interp_first;
  logic               line_product_valid;
  logic signed [11:0] line_product_i;
  logic signed [11:0] line_product_q;
  logic               line_sum_valid;
  logic signed [11:0] line_output_i;
  logic signed [11:0] line_output_q;
  logic signed [15:0] interp_h_i;
  logic signed [15:0] interp_h_q;
  logic signed [15:0] interp_s_i;
  logic signed [15:0] interp_s_q;
  logic signed [15:0] ici_data_i;
  logic signed [15:0] ici_data_q;

  sce_slope u_slope (
    .clock              (clk),
    .reset_n            (core_reset_n),
    .test_enable        (scan_en),
    .carrier_valid      (carrier_valid),
    .carrier_first      (carrier_first),
    .carrier_last       (carrier_last),
    .carrier_branch     (carrier_branch),
    .burst_interp_force (burst_interp_force),
    .burst_ds_threshold (burst_ds_threshold),
    .burst_restart      (burst_restart),
    .grid_valid         (grid_valid),
    .grid_position      (grid_position),
    .grid_branch        (grid_branch),
    .grid_first         (grid_first),
    .grid_last          (grid_last),
    .grid_h_i           (grid_h_i),
    .grid_h_q           (grid_h_q),
    .grid_d_i           (grid_d_i),
    .grid_d_q           (grid_d_q),
    .slope_shift        (slope_shift),
    .slope_fill         (slope_fill),
    .slope_h_i          (slope_h_i),
    .slope_h_q          (slope_h_q),
    .slope_s_i          (slope_s_i),
    .slope_s_q          (slope_s_q),
    .slope_multi_tap    (slope_multi_tap),
    .multi_tap_b0       (multi_tap_b0),
    .multi_tap_b1       (multi_tap_b1)
  );

  sce_interp #(
    .TAPS (TAPS)
  ) u_interp (
    .clock             (clk),
    .reset_n           (core_reset_n),
    .test_enable       (scan_en),
    .slope_shift       (slope_shift),
    .slope_fill        (slope_fill),
    .slope_h_i         (slope_h_i),
    .slope_h_q         (slope_h_q),
    .slope_s_i         (slope_s_i),
    .slope_s_q         (slope_s_q),
    .slope_multi_tap   (slope_multi_tap),
    .line_interp_valid (line_interp_valid),
    .line_interp_first (line_interp_first),
    .interp_h_i        (interp_h_i),
    .interp_h_q        (interp_h_q),
    .interp_s_i        (interp_s_i),
    .interp_s_q        (interp_s_q)
  );

  sce_ici u_ici (
    .clock              (clk),
    .reset_n            (core_reset_n),
    .test_enable        (scan_en),
    .interp_s_i         (interp_s_i),
    .interp_s_q         (interp_s_q),
    .line_product_valid (line_product_valid),
    .line_product_i     (line_product_i),
    .line_product_q     (line_product_q),
    .line_sum_valid     (line_sum_valid),
    .line_output_i      (line_output_i),
    .line_output_q      (line_output_q),
    .ici_data_i         (ici_data_i),
    .ici_data_q         (ici_data_q)
  );

  sce_align u_align (
    .clock              (clk),
    .reset_n            (core_reset_n),
    .test_enable        (scan_en),
    .carrier_valid      (carrier_valid),
    .carrier_first      (carrier_first),
    .carrier_branch     (carrier_branch),
    .carrier_pilot      (carrier_pilot),
    .carrier_i          (carrier_i),
    .carrier_q          (carrier_q),
    .line_interp_valid  (line_interp_valid),
    .line_interp_first  (line_interp_first),
    .line_product_valid (line_product_valid),
    .line_product_i     (line_product_i),
    .line_product_q     (line_product_q),
    .line_sum_valid     (line_sum_valid),
    .line_output_i      (line_output_i),
    .line_output_q      (line_output_q),
    .interp_h_i         (interp_h_i),
    .interp_h_q         (interp_h_q),
    .ici_data_i         (ici_data_i),
    .ici_data_q         (ici_data_q),
    .eq_valid           (eq_valid),
    .eq_first           (eq_first),
    .eq_branch          (eq_branch),
    .eq_pilot           (eq_pilot),
    .eq_chan_i          (eq_chan_i),
    .eq_chan_q          (eq_chan_q),
    .eq_data_i          (eq_data_i),
    .eq_data_q          (eq_data_q)
  );

endmodule
