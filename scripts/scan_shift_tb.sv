`timescale 1ns / 1ps

module scan_shift_tb;

  localparam time HALF_PERIOD = 20ns;

  // shift mode, resets held inactive
  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = 8'd0;
  wire  [7:0]  scan_out;

  // functional inputs held low
  logic        fft_valid = 1'b0;
  logic        fft_first = 1'b0;
  logic        fft_branch = 1'b0;
  logic [1:0]  fft_symbol = 2'd0;
  logic [11:0] fft_i = 12'd0;
  logic [11:0] fft_q = 12'd0;
  logic        ahb_hsel = 1'b0;
  logic [7:0]  ahb_haddr = 8'd0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd0;
  logic [31:0] ahb_hwdata = 32'd0;
  logic        ahb_hready = 1'b1;
  logic        bist_en = 1'b0;
  logic [5:0]  bist_men = 6'd0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [8:0]  bist_addr = 9'd0;
  logic [63:0] bist_din = 64'd0;

  wire         fft_ready;
  wire         eq_valid;
  wire         eq_first;
  wire         eq_branch;
  wire         eq_pilot;
  wire  [15:0] eq_chan_i;
  wire  [15:0] eq_chan_q;
  wire  [15:0] eq_data_i;
  wire  [15:0] eq_data_q;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  wire         irq;
  wire         bist_ready;
  wire  [63:0] bist_dout;

  scorpius_ce dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .test_mode     (test_mode),
    .fft_valid     (fft_valid),
    .fft_first     (fft_first),
    .fft_branch    (fft_branch),
    .fft_symbol    (fft_symbol),
    .fft_i         (fft_i),
    .fft_q         (fft_q),
    .fft_ready     (fft_ready),
    .eq_valid      (eq_valid),
    .eq_first      (eq_first),
    .eq_branch     (eq_branch),
    .eq_pilot      (eq_pilot),
    .eq_chan_i     (eq_chan_i),
    .eq_chan_q     (eq_chan_q),
    .eq_data_i     (eq_data_i),
    .eq_data_q     (eq_data_q),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .bist_en       (bist_en),
    .bist_ready    (bist_ready),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .bist_dout     (bist_dout),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // one stimulus byte in and one response byte out per shift cycle
  string stimulus_path;
  string response_path;
  int    stimulus;
  int    response;
  int    count;
  int    cycles = 0;
  logic [7:0] value;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("response=%s", response_path)) begin
      $display("SCAN_SHIFT_BENCH ERROR +stimulus= and +response= are needed");
      $finish;
    end
    stimulus = $fopen(stimulus_path, "r");
    response = $fopen(response_path, "w");
    if (stimulus == 0 || response == 0) begin
      $display("SCAN_SHIFT_BENCH ERROR cannot open %s or %s", stimulus_path, response_path);
      $finish;
    end

    // Both clocks shift in phase, as the tester drives them. scan_in changes at
    // the falling edge and scan_out is read just before the next rising edge.
    forever begin
      count = $fscanf(stimulus, "%h\n", value);
      if (count != 1) begin
        break;
      end
      scan_in = value;
      #(HALF_PERIOD);
      $fwrite(response, "%b\n", scan_out);
      clk = 1'b1;
      hclk = 1'b1;
      #(HALF_PERIOD);
      clk = 1'b0;
      hclk = 1'b0;
      cycles++;
    end

    $fclose(stimulus);
    $fclose(response);
    $display("SCAN_SHIFT_BENCH DONE cycles %0d", cycles);
    $finish;
  end

endmodule
