`timescale 1ns/1ps
module tb_regs;
  logic hclk = 0;
  logic clk = 0;
  logic hresetn = 1;
  logic rst_n = 1;
  logic core_reset_n;
  real  clk_half_period = 4.255;

  always #10 hclk = ~hclk;
  always #(clk_half_period) clk = ~clk;

  logic        hsel = 0;
  logic [7:0]  haddr = 0;
  logic [1:0]  htrans = 0;
  logic        hwrite = 0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = 0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;

  logic        config_mode_4k;
  logic        config_two_branch;
  logic        config_restart_toggle;
  logic        config_valid;
  logic [1:0]  config_interp_force;
  logic [7:0]  config_ds_threshold;

  // core model
  // Every status field is cut from one counter, so a torn snapshot shows as
  // fields that disagree.
  logic [15:0] count = 0;
  logic        fft_ready_model;
  logic        count_step = 0;

  always @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      count <= 0;
      fft_ready_model <= 0;
    end else begin
      fft_ready_model <= config_valid;
      if (count_step) begin
        count <= count + 1;
      end
    end
  end

  sce_reset_sync u_reset_sync (.clock(clk), .reset_n(rst_n), .test_mode(1'b0), .reset_n_out(core_reset_n));

  sce_regs dut (
    .hclk(hclk), .hresetn(hresetn), .clk(clk), .core_reset_n(core_reset_n), .scan_en(1'b0),
    .ahb_hsel(hsel), .ahb_haddr(haddr), .ahb_htrans(htrans), .ahb_hwrite(hwrite), .ahb_hsize(hsize),
    .ahb_hwdata(hwdata), .ahb_hready(hreadyout), .ahb_hreadyout(hreadyout), .ahb_hresp(hresp),
    .ahb_hrdata(hrdata), .irq(irq),
    .config_mode_4k(config_mode_4k), .config_two_branch(config_two_branch),
    .config_interp_force(config_interp_force), .config_ds_threshold(config_ds_threshold),
    .config_restart_toggle(config_restart_toggle), .config_valid(config_valid),
    .doppler_index(count[2:0]), .multi_tap_b0(count[3]), .multi_tap_b1(count[4]),
    .fft_ready(fft_ready_model), .bist_active(count[5]),
    .accepted_count(count), .truncated_count(count[7:0]), .refused_count(count[7:0])
  );

  int errors = 0;
  int checks = 0;

  task automatic fail(input string what);
    errors++;
    $display("FAIL %0t: %s", $time, what);
  endtask

  // register model
  logic [12:0] model_word;
  logic        model_restart;
  bit          seen [0:8191];
  logic [12:0] reset_word = {1'b0, 8'hE0, 2'd0, 1'b1, 1'b0};

  function automatic logic [31:0] model_ctrl();
    return {28'd0, model_word[3:2], model_word[1], model_word[0]};
  endfunction

  // configuration word monitor
  // Every word that the core loads must be one that the registers have held
  // since the current sweep step began, so a mix of old, new and reset bits
  // fails.
  logic [12:0] config_word;
  logic [12:0] config_word_last;
  logic        valid_last = 0;
  assign config_word = {config_restart_toggle, config_ds_threshold, config_interp_force, config_two_branch, config_mode_4k};

  always @(posedge clk) begin
    if (core_reset_n && config_valid && (config_word !== config_word_last || !valid_last)) begin
      checks++;
      if (!seen[config_word]) begin
        fail($sformatf("torn or unknown config word %h", config_word));
      end
    end

    // first word after a core reset
    if (core_reset_n && config_valid && !valid_last) begin
      checks++;
      if (config_word !== model_word) begin
        fail($sformatf("config_valid rose with %h, registers hold %h", config_word, model_word));
      end
    end
    config_word_last <= config_word;
    valid_last <= config_valid;
  end

  // AHB master, one transfer at a time
  task automatic ahb(input bit write, input [7:0] address, input [2:0] size, input [31:0] data,
                     output [31:0] read_value, output bit error);
    @(posedge hclk);
    #1;
    hsel = 1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    @(posedge hclk);
    #1;
    hsel = 0;
    htrans = 2'b00;
    hwdata = write ? data : 32'hDEAD_BEEF;
    @(negedge hclk);
    error = 0;
    read_value = hrdata;
    if (!hreadyout) begin
      if (!hresp) fail("wait state without error");
      error = 1;
      @(negedge hclk);
      if (!hreadyout || !hresp) fail("second error cycle wrong");
    end else if (hresp) begin
      fail("OKAY cycle with hresp high");
    end
    @(posedge hclk);
  endtask

  task automatic write_ctrl_model(input [31:0] data, input bit error);
    if (!error) begin
      if (data[8]) model_restart = !model_restart;
      model_word = {model_restart, model_word[11:4], data[3:2], data[1], data[0]};
      seen[model_word] = 1;
    end
  endtask

  task automatic write_reg(input [7:0] address, input [31:0] data, output bit error);
    logic [31:0] unused;
    ahb(1, address, 3'b010, data, unused, error);
    if (address == 8'h04) write_ctrl_model(data, error);
    if (address == 8'h08 && !error) begin
      model_word[11:4] = data[7:0];
      seen[model_word] = 1;
    end
  endtask

  task automatic read_reg(input [7:0] address, output [31:0] data, output bit error);
    ahb(0, address, 3'b010, 0, data, error);
  endtask

  task automatic expect_read(input [7:0] address, input [31:0] value, input bit error_expected, input string what);
    logic [31:0] data;
    bit error;
    read_reg(address, data, error);
    checks++;
    if (error != error_expected) fail($sformatf("%s: response %0d, expected %0d", what, error, error_expected));
    else if (!error && data !== value) fail($sformatf("%s: read %h, expected %h", what, data, value));
  endtask

  task automatic forget_words();
    for (int word = 0; word < 8192; word++) begin
      seen[word] = 0;
    end
    seen[model_word] = 1;
    if (config_valid) begin
      seen[config_word] = 1;
    end
  endtask

  task automatic model_reset();
    model_word = reset_word;
    model_restart = 0;
    seen[model_word] = 1;
  endtask

  // wait until core-backed registers answer
  task automatic wait_ready(input int limit, input string what);
    logic [31:0] data;
    bit error;
    int tries = 0;
    error = 1;
    while (error && tries < limit) begin
      read_reg(8'h04, data, error);
      tries++;
    end
    if (error) fail($sformatf("%s: core registers never became ready", what));
  endtask

  task automatic wait_config(input string what);
    int n = 0;
    while (!(config_valid && config_word === model_word) && n < 2000) begin
      @(posedge clk);
      n++;
    end
    checks++;
    if (n >= 2000) fail($sformatf("%s: core word %h valid %0d, registers %h", what, config_word, config_valid, model_word));
  endtask

  task automatic check_bursts(input string what);
    logic [31:0] data;
    bit error;
    read_reg(8'h10, data, error);
    checks++;
    if (error) fail($sformatf("%s: BURSTS error", what));
    else if (data[7:0] !== data[23:16] || data[7:0] !== data[31:24]) fail($sformatf("%s: torn BURSTS %h", what, data));
  endtask

  // release hresetn just after an hclk edge, as the fabric does
  task automatic pulse_reset(input bit fabric, input bit core, input real length);
    if (fabric) hresetn = 0;
    if (core) rst_n = 0;
    if (core && !fabric) begin
      #(length);
      rst_n = 1;
    end else begin
      #(length);
      @(posedge hclk);
      #0.5;
      if (core) rst_n = 1;
      hresetn = 1;
    end
  endtask

  logic [31:0] data;
  bit error;
  int offset;
  int kind;
  int i;

  initial begin
    for (i = 0; i < 8192; i++) begin
      seen[i] = 0;
    end
    model_reset();

    // power-up with both resets
    // The resets fall after time zero, so that every flip-flop sees an edge.
    #1;
    hresetn = 0;
    rst_n = 0;
    #94;
    rst_n = 1;
    @(posedge hclk);
    #0.5;
    hresetn = 1;

    // address phase at the first hclk edge after release
    hsel = 1;
    haddr = 8'h18;
    htrans = 2'b10;
    hwrite = 1;
    hsize = 3'b010;
    @(posedge hclk);
    #1;
    hsel = 0;
    htrans = 0;
    hwdata = 32'h5;
    @(negedge hclk);
    if (!hreadyout || hresp) fail("first write after hresetn not OKAY");
    @(posedge hclk);
    expect_read(8'h18, 32'h5, 0, "IRQ_ENABLE written in the first cycle after hresetn");
    expect_read(8'h00, 32'h5CE0_0100, 0, "ID");
    checks++;
    if (((^{hreadyout, hresp, hrdata, irq, config_valid, config_word}) === 1'bx))
      fail("an output is unknown after reset");

    // core-backed registers answer ERROR until the word has been loaded
    wait_ready(200, "power-up");
    wait_config("power-up");
    expect_read(8'h04, 32'h2, 0, "CTRL reset value");
    expect_read(8'h08, 32'hE0, 0, "DS_THRESHOLD reset value");

    // size, unmapped and read-only errors
    ahb(0, 8'h04, 3'b001, 0, data, error);
    checks++;
    if (!error) fail("halfword read not ERROR");
    ahb(1, 8'h04, 3'b000, 32'hF, data, error);
    checks++;
    if (!error) fail("byte write not ERROR");
    ahb(0, 8'h00, 3'b011, 0, data, error);
    checks++;
    if (!error) fail("doubleword read of ID not ERROR");
    expect_read(8'h04, 32'h2, 0, "CTRL after refused byte write");
    expect_read(8'h1C, 0, 0, "unmapped 0x1C");
    expect_read(8'h80, 0, 0, "unmapped 0x80");
    write_reg(8'h20, 32'hFFFF_FFFF, error);
    write_reg(8'h00, 32'h0, error);
    expect_read(8'h00, 32'h5CE0_0100, 0, "ID after write");

    // write and read back, RESTART reads 0
    write_reg(8'h04, 32'h10D, error);
    expect_read(8'h04, 32'hD, 0, "CTRL read back");
    write_reg(8'h08, 32'h1234_5677, error);
    expect_read(8'h08, 32'h77, 0, "DS_THRESHOLD read back");
    wait_config("after writes");

    // writes during transfers, the last one wins
    for (i = 0; i < 40; i++) begin
      write_reg(($urandom % 2) ? 8'h04 : 8'h08, $urandom, error);
    end
    wait_config("back-to-back writes");
    expect_read(8'h04, model_ctrl(), 0, "CTRL after burst of writes");

    // pipelined write then read of the same register
    @(posedge hclk);
    #1;
    hsel = 1;
    haddr = 8'h08;
    htrans = 2'b10;
    hwrite = 1;
    @(posedge hclk);
    #1;
    hwdata = 32'h3C;
    haddr = 8'h08;
    hwrite = 0;
    @(posedge hclk);
    #1;
    hsel = 0;
    htrans = 0;
    @(negedge hclk);
    checks++;
    if (hrdata !== 32'h3C || hresp) fail($sformatf("read after write same register got %h", hrdata));
    model_word[11:4] = 8'h3C;
    seen[model_word] = 1;
    @(posedge hclk);
    wait_config("pipelined write");

    // status snapshot and interrupt
    write_reg(8'h14, 32'h7, error);
    write_reg(8'h18, 32'h1, error);
    checks++;
    if (irq) fail("irq high with status clear");
    @(posedge clk);
    #1;
    count_step = 1;
    @(posedge clk);
    #1;
    count_step = 0;
    repeat (20) @(posedge hclk);
    checks++;
    if (!irq) fail("irq not raised by a new burst count");
    expect_read(8'h14, 32'h7, 0, "IRQ_STATUS all counts moved");
    write_reg(8'h14, 32'h1, error);
    expect_read(8'h14, 32'h6, 0, "IRQ_STATUS after W1C of bit 0");
    checks++;
    if (irq) fail("irq still high after W1C");
    expect_read(8'h10, {count[7:0], count[7:0], count}, 0, "BURSTS snapshot");
    expect_read(8'h0C, {25'd0, count[5], 1'b1, count[4:0]}, 0, "STATUS snapshot");
    write_reg(8'h14, 32'h7, error);

    // snapshots with the counters moving every clk cycle
    @(posedge clk);
    #1;
    count_step = 1;
    for (i = 0; i < 60; i++) check_bursts("moving counters");
    @(posedge clk);
    #1;
    count_step = 0;

    // resets swept across a configuration transfer
    // Kinds 0 to 2 are hresetn alone, rst_n alone and both at the minimum
    // length. Kind 3 is rst_n alone for 12 ns, below the minimum, as a margin.
    // The offset runs in steps of 0.5 ns from the hclk edge that ends the
    // second write, so the reset also falls exactly at each hclk edge of the
    // transfer, including the one that loads the word in flight.
    for (kind = 0; kind < 4; kind++) begin
      for (offset = 0; offset < 240; offset++) begin
        forget_words();
        write_reg(8'h04, $urandom | 32'h100, error);
        write_reg(8'h08, $urandom, error);
        #(offset * 0.5);
        if (kind == 3) begin
          pulse_reset(0, 1, 12.0);
        end else begin
          pulse_reset(kind != 1, kind != 0, 60.0);
        end
        if (kind == 0 || kind == 2) begin
          model_reset();

          // address phase at the first hclk edge after hresetn rises
          hsel = 1;
          haddr = 8'h18;
          htrans = 2'b10;
          hwrite = 1;
          hsize = 3'b010;
          @(posedge hclk);
          #1;
          hsel = 0;
          htrans = 0;
          hwdata = offset[2:0];
          @(negedge hclk);
          checks++;
          if (!hreadyout || hresp) fail("first write after hresetn not OKAY");
          @(posedge hclk);
          expect_read(8'h18, {29'd0, offset[2:0]}, 0, "IRQ_ENABLE written in the first cycle after hresetn");
        end
        if (kind == 0) begin
          // the core keeps its word through hresetn alone
          checks++;
          if (!config_valid) fail("config_valid dropped on hresetn alone");
        end
        if (kind == 1 || kind == 2) begin
          expect_read(8'h04, 0, 1, "CTRL right after core reset");
        end
        if (kind == 1) begin
          write_reg(8'h04, 32'h3, error);
          checks++;
          if (!error) fail("CTRL write accepted during core reset");
        end
        expect_read(8'h00, 32'h5CE0_0100, 0, "ID after reset");
        wait_ready(400, "after reset");
        wait_config($sformatf("reset kind %0d offset %0d", kind, offset));
        expect_read(8'h04, model_ctrl(), 0, "CTRL after reset");
        expect_read(8'h08, {24'd0, model_word[11:4]}, 0, "DS_THRESHOLD after reset");
        expect_read(8'h10, {count[7:0], count[7:0], count}, 0, "BURSTS after reset");
      end
    end

    // resets swept across a status transfer with the counters moving
    for (kind = 0; kind < 3; kind++) begin
      for (offset = 0; offset < 160; offset += 3) begin
        @(posedge clk);
        #1;
        count_step = 1;
        @(posedge clk);
        #1;
        count_step = 0;
        #(offset * 0.613);
        pulse_reset(kind != 1, kind != 0, 60.0);
        if (kind != 1) model_reset();
        wait_ready(400, "status sweep");
        repeat (10) @(posedge hclk);
        expect_read(8'h10, {count[7:0], count[7:0], count}, 0, $sformatf("BURSTS after reset kind %0d offset %0d", kind, offset));
        wait_config("status sweep");
      end
    end

    // config_valid is low from a core reset until a fresh word arrives
    rst_n = 0;
    #3;
    checks++;
    if (config_valid) fail("config_valid high in core reset");
    #60;
    rst_n = 1;
    repeat (3) @(posedge clk);
    checks++;
    if (config_valid) fail("config_valid high right after core reset release");
    wait_config("config_valid after core reset");

    repeat (20) @(posedge hclk);
    $display("tb_regs: %0d checks, %0d failures", checks, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end
endmodule
