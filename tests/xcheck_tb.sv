`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CLK_PERIOD = 8.51;
  localparam real HCLK_PERIOD = 20.0;
  localparam real HCLK_PHASE = 3.7;
  localparam real RESET_LENGTH = 200.0;
  localparam int BURST_CARRIERS = 120;
  localparam int MIN_GAP = 16;
  localparam logic [31:0] ID_VALUE = 32'h5CE0_0100;

  // every input is driven from time 0 and both resets start low
  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        test_mode = 1'b0;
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
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = 32'd0;
  logic        bist_en = 1'b0;
  logic [5:0]  bist_men = 6'd0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [8:0]  bist_addr = 9'd0;
  logic [63:0] bist_din = 64'd0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'd0;

  wire         fft_ready;
  wire         eq_valid;
  wire         eq_first;
  wire         eq_branch;
  wire         eq_pilot;
  wire [15:0]  eq_chan_i;
  wire [15:0]  eq_chan_q;
  wire [15:0]  eq_data_i;
  wire [15:0]  eq_data_q;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [31:0]  ahb_hrdata;
  wire         irq;
  wire         bist_ready;
  wire [63:0]  bist_dout;
  wire [7:0]   scan_out;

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
    .ahb_hready    (ahb_hreadyout),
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

  // clocks
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(HCLK_PHASE);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  // control outputs, in the order of the names below
  wire [16:0] control = {fft_ready, eq_valid, eq_first, eq_branch, eq_pilot,
                         ahb_hreadyout, ahb_hresp, irq, bist_ready, scan_out};
  string control_names [17] = '{"fft_ready", "eq_valid", "eq_first", "eq_branch", "eq_pilot",
                                "ahb_hreadyout", "ahb_hresp", "irq", "bist_ready",
                                "scan_out[7]", "scan_out[6]", "scan_out[5]", "scan_out[4]",
                                "scan_out[3]", "scan_out[2]", "scan_out[1]", "scan_out[0]"};

  bit checking = 1'b0;
  int failures = 0;
  int edges_clk = 0;
  int edges_hclk = 0;
  int unknown_data = 0;
  int unknown_in_reset = 0;

  task automatic check_edge(input string clock_name);
    for (int n = 0; n < 17; n++) begin
      if (control[16 - n] !== 1'b0 && control[16 - n] !== 1'b1) begin
        failures++;
        if (failures <= 20)
          $display("XCHECK FAIL %0.3f ns, %s edge: %s is %b", $realtime, clock_name,
                   control_names[n], control[16 - n]);
      end
    end
    // data outputs are reported, not judged
    if (eq_valid === 1'b1 && ($isunknown(eq_chan_i) || $isunknown(eq_chan_q)
                              || $isunknown(eq_data_i) || $isunknown(eq_data_q)))
      unknown_data++;
  endtask

  always @(clk) begin
    if (!checking && $isunknown(control)) unknown_in_reset++;
    if (checking) begin
      edges_clk++;
      check_edge(clk ? "clk rising" : "clk falling");
    end
  end

  always @(hclk) begin
    if (checking) begin
      edges_hclk++;
      check_edge(hclk ? "hclk rising" : "hclk falling");
    end
  end

  // stimulus steps that must happen, or the run proves little
  bit seen_ready = 1'b0;
  bit seen_output = 1'b0;
  bit seen_irq = 1'b0;
  int stimulus_errors = 0;

  always @(posedge clk) begin
    if (checking && fft_ready === 1'b1) seen_ready = 1'b1;
    if (checking && eq_valid === 1'b1) seen_output = 1'b1;
  end

  always @(posedge hclk) begin
    if (checking && irq === 1'b1) seen_irq = 1'b1;
  end

  function automatic void stimulus_error(string message);
    stimulus_errors++;
    $display("XCHECK FAIL %0.3f ns, stimulus: %s", $realtime, message);
  endfunction

  // bus transfers, driven 1 ns after an hclk edge, sampled at the edge that ends the data phase
  task automatic bus_transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                              output bit error, output logic [31:0] read_data);
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    @(posedge hclk);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    error = 1'b0;
    forever begin
      @(posedge hclk);
      if (ahb_hreadyout === 1'b1) break;
      error = 1'b1;
    end
    error = error | (ahb_hresp === 1'b1);
    read_data = ahb_hrdata;
  endtask

  task automatic bus_read(input logic [7:0] address, output bit error, output logic [31:0] data);
    bus_transfer(1'b0, address, 32'd0, error, data);
  endtask

  task automatic bus_write(input logic [7:0] address, input logic [31:0] value, output bit error);
    logic [31:0] ignored;
    bus_transfer(1'b1, address, value, error, ignored);
  endtask

  // carriers, driven 1 ns after a clk edge
  logic [15:0] lfsr = 16'hACE1;

  task automatic drive_burst(input int carriers, input bit branch, input logic [1:0] symbol);
    for (int k = 0; k < carriers; k++) begin
      @(posedge clk);
      #1;
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      fft_valid = 1'b1;
      fft_first = (k == 0);
      fft_branch = branch;
      fft_symbol = symbol;
      fft_i = {lfsr[11:0]};
      fft_q = {lfsr[15:4]};
    end
    @(posedge clk);
    #1;
    fft_valid = 1'b0;
    fft_first = 1'b0;
    repeat (MIN_GAP + 2) @(posedge clk);
  endtask

  initial begin
    bit error;
    logic [31:0] data;
    int polls;

    // both resets held with both clocks running, then released: rst_n at any
    // time, hresetn just after an hclk edge as the fabric does
    #(RESET_LENGTH);
    #3.3;
    rst_n = 1'b1;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    checking = 1'b1;

    // bus reads from the first hclk cycle after the release
    bus_read(8'h00, error, data);
    if (error || data !== ID_VALUE) stimulus_error($sformatf("ID read gave %h, error %0d", data, error));
    polls = 0;
    do begin
      bus_read(8'h04, error, data);
      polls++;
    end while (error && polls < 200);
    if (error) stimulus_error("CTRL still answers ERROR after 200 reads");
    bus_write(8'h18, 32'h7, error);
    if (error) stimulus_error("IRQ_ENABLE write answered ERROR");

    // a truncated burst in each branch, then the outputs drain
    polls = 0;
    while (fft_ready !== 1'b1 && polls < 2000) begin
      @(posedge clk);
      polls++;
    end
    if (fft_ready !== 1'b1) stimulus_error("fft_ready did not rise");
    drive_burst(BURST_CARRIERS, 1'b0, 2'd0);
    drive_burst(BURST_CARRIERS, 1'b1, 2'd0);
    repeat (80) @(posedge clk);

    // status and interrupt
    bus_read(8'h10, error, data);
    if (error) stimulus_error("BURSTS read answered ERROR");
    bus_read(8'h14, error, data);
    bus_write(8'h14, 32'h7, error);
    bus_read(8'h0C, error, data);
    repeat (20) @(posedge hclk);

    if (!seen_ready) stimulus_error("fft_ready never seen high");
    if (!seen_output) stimulus_error("eq_valid never seen high");
    if (!seen_irq) stimulus_error("irq never seen high");
    $display("XCHECK edges checked: clk %0d, hclk %0d", edges_clk, edges_hclk);
    $display("XCHECK note: %0d clk edges before the release with an unknown control output", unknown_in_reset);
    $display("XCHECK note: %0d checked edges with eq_valid high and an unknown data output", unknown_data);
    if (failures == 0 && stimulus_errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d unknown control outputs, %0d stimulus errors", failures, stimulus_errors);
    $finish;
  end

  // watchdog
  initial begin
    #(200000.0);
    $display("XCHECK FAIL watchdog: the run did not end within 200 us");
    $finish;
  end

endmodule
