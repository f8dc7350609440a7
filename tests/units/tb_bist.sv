`timescale 1ns/1ps
module tb_bist;
  logic hclk = 0;
  logic clk = 0;
  logic hresetn = 1;
  logic rst_n = 1;
  logic core_reset_n;

  // both clocks stop low while clocks_on is low
  bit clocks_on = 1;

  always #10 hclk = clocks_on ? ~hclk : 1'b0;
  always #4.255 clk = clocks_on ? ~clk : 1'b0;

  logic        bist_en = 0;
  logic        bist_ready;
  logic [5:0]  bist_men = 0;
  logic        bist_wen = 0;
  logic        bist_ren = 0;
  logic [8:0]  bist_addr = 0;
  logic [63:0] bist_din = 0;
  logic [63:0] bist_dout;
  logic        bist_hold;
  logic        core_idle;
  logic        bist_select;
  logic        bist_restart;
  logic [5:0]  bist_enable;
  logic        bist_write;
  logic [8:0]  bist_address;
  logic [63:0] bist_write_data;
  logic [63:0] read_data [0:5];
  logic [5:0]  read_macro;
  logic        read_load;
  logic [63:0] group_read [0:2];
  logic        clock_macro;

  logic [5:0]  core_enable;
  logic        core_write;
  logic [8:0]  core_address;
  logic [63:0] core_write_data;

  sce_reset_sync u_reset_sync (.clock(clk), .reset_n(rst_n), .test_mode(1'b0), .reset_n_out(core_reset_n));

  sce_bist dut (
    .clk(clk), .core_reset_n(core_reset_n), .hclk(hclk), .hresetn(hresetn), .scan_en(1'b0),
    .bist_en(bist_en), .bist_ready(bist_ready), .bist_men(bist_men), .bist_wen(bist_wen), .bist_ren(bist_ren),
    .bist_addr(bist_addr), .bist_din(bist_din), .bist_dout(bist_dout),
    .bist_hold(bist_hold), .core_idle(core_idle), .bist_select(bist_select), .bist_restart(bist_restart),
    .bist_enable(bist_enable), .bist_write(bist_write), .bist_address(bist_address), .bist_write_data(bist_write_data),
    .read_macro(read_macro), .read_load(read_load),
    .group_read_data_0(group_read[0]), .group_read_data_1(group_read[1]), .group_read_data_2(group_read[2])
  );

  // read registers of the three groups, as sce_sram_group holds them
  for (genvar group = 0; group < 3; group++) begin : g_group_read
    always_ff @(posedge hclk or negedge hresetn) begin
      if (!hresetn) begin
        group_read[group] <= 64'd0;
      end else if (read_load) begin
        group_read[group] <= (read_data[2 * group] & {64{read_macro[2 * group]}})
                           | (read_data[2 * group + 1] & {64{read_macro[2 * group + 1]}});
      end
    end
  end

  sce_clock_mux u_clock_mux (.clock_core(clk), .clock_bist(hclk), .select(bist_select), .clock_out(clock_macro));

  logic [5:0] gated;

  genvar g;
  generate
    for (g = 0; g < 6; g++) begin : g_macro
      sce_sram u_sram (
        .clock_macro(clock_macro), .test_enable(1'b0), .bist_select(bist_select),
        .core_enable(core_enable[g]), .core_write(core_write), .core_address(core_address),
        .core_write_data(core_write_data),
        .bist_enable(bist_enable[g]), .bist_write(bist_write), .bist_address(bist_address),
        .bist_write_data(bist_write_data), .read_data(read_data[g])
      );
      assign gated[g] = u_sram.gated_clock;
    end
  endgenerate

  int errors = 0;
  int checks = 0;

  task automatic fail(input string what);
    errors++;
    $display("FAIL %0t: %s", $time, what);
  endtask

  // checks of a BIST session that a reset in it may break
  bit relaxed = 0;
  task automatic soft_fail(input string what);
    if (!relaxed) fail(what);
  endtask

  // macro clock pulses
  // Every high and low phase of a macro clock must last at least 4.2 ns, a
  // phase of clk less a margin, and no macro clock may rise within 8 ns of a
  // change of bist_select.
  realtime rise_time [0:5];
  realtime fall_time [0:5];
  realtime last_access;
  realtime select_change = -1000;
  int      pulses = 0;

  generate
    for (g = 0; g < 6; g++) begin : g_pulse
      initial begin
        rise_time[g] = -1000;
        fall_time[g] = -1000;
      end
      always @(posedge gated[g]) if ($realtime > 100) begin
        if ($realtime - fall_time[g] < 4.2) fail($sformatf("macro %0d low phase %0.3f ns", g, $realtime - fall_time[g]));
        if ($realtime - select_change < 8.0) fail($sformatf("macro %0d clocked %0.3f ns after select changed", g, $realtime - select_change));
        rise_time[g] = $realtime;
        last_access = $realtime;
        pulses++;
      end
      always @(negedge gated[g]) if ($realtime > 100) begin
        if ($realtime - rise_time[g] < 4.2) fail($sformatf("macro %0d high phase %0.3f ns", g, $realtime - rise_time[g]));
        fall_time[g] = $realtime;
      end
    end
  endgenerate

  // bist_select changes only with every macro clock low
  // Judged once the power-up reset has acted, because bist_select has no reset.
  always @(bist_select) begin
    if ($realtime > 100) begin
      checks++;
      if (gated != 0) fail("bist_select changed with a macro clock high");
      if ($realtime - last_access < 8.0) fail($sformatf("bist_select changed %0.3f ns after a macro access", $realtime - last_access));
      select_change = $realtime;
    end
  end

  // core model
  // Bursts of random reads and writes to the macros, checked against a shadow
  // of what the core wrote. The shadow is forgotten at each restart.
  logic        traffic = 0;
  logic        fft_ready;
  logic        busy;
  int          remaining;
  logic [63:0] shadow [0:5][0:15];
  bit          shadow_valid [0:5][0:15];
  logic        check_pending;
  logic        check_access;
  int          access_macro;
  int          check_macro;
  logic [63:0] access_expected;
  logic [63:0] check_expected;
  int          core_reads = 0;
  int          restarts = 0;
  int          step = 0;

  function automatic logic [63:0] pattern(input int macro, input int index, input int seed);
    return {seed[15:0], 8'(macro), 8'(index), ~seed[15:0], 16'hC0DE};
  endfunction

  assign core_idle = !busy && (core_enable == 0);

  task automatic forget_shadow();
    for (int m = 0; m < 6; m++) begin
      for (int a = 0; a < 16; a++) begin
        shadow_valid[m][a] = 0;
      end
    end
  endtask

  always @(posedge clk or negedge core_reset_n) begin
    int macro;
    int index;
    if (!core_reset_n) begin
      fft_ready <= 0;
      busy <= 0;
      remaining <= 0;
      core_enable <= 0;
      core_write <= 0;
      core_address <= 0;
      core_write_data <= 0;
      check_pending <= 0;
      check_access <= 0;
      forget_shadow();
    end else begin
      fft_ready <= !bist_hold;
      if (bist_restart) begin
        restarts++;
        forget_shadow();
      end

      // read data is captured one edge after the access
      check_access <= 0;
      check_pending <= check_access;
      check_macro <= access_macro;
      check_expected <= access_expected;
      if (check_pending) begin
        core_reads++;
        if (read_data[check_macro] !== check_expected) begin
          fail($sformatf("core read macro %0d got %h expected %h", check_macro, read_data[check_macro], check_expected));
        end
      end

      core_enable <= 0;
      if (busy) begin
        macro = step % 6;
        index = ($urandom % 16);
        step++;
        core_address <= 9'(index);
        if (shadow_valid[macro][index] && ($urandom % 2)) begin
          core_enable[macro] <= 1;
          core_write <= 0;
          check_access <= 1;
          access_macro <= macro;
          access_expected <= shadow[macro][index];
        end else begin
          core_enable[macro] <= 1;
          core_write <= 1;
          core_write_data <= pattern(macro, index, step);
          shadow[macro][index] = pattern(macro, index, step);
          shadow_valid[macro][index] = 1;
        end
        remaining <= remaining - 1;
        if (remaining == 1) begin
          busy <= 0;
        end
      end else if (traffic && fft_ready && ($urandom % 4 == 0)) begin
        busy <= 1;
        remaining <= 20 + ($urandom % 60);
      end
    end
  end

  // fft_ready falls within four clk cycles of bist_en rising
  task automatic raise_bist_en();
    @(posedge hclk);
    #1;
    bist_en = 1;
    repeat (4) @(posedge clk);
    #0.1;
    checks++;
    if (fft_ready && core_reset_n) soft_fail("fft_ready still high four clk cycles after bist_en");
  endtask

  task automatic wait_ready_high(input int limit, input string what);
    int n = 0;
    while (!bist_ready && n < limit) begin
      @(posedge hclk);
      n++;
    end
    if (!bist_ready) soft_fail($sformatf("%s: bist_ready never rose", what));
  endtask

  // one command, presented for one hclk edge
  task automatic bist_command(input [5:0] men, input bit write, input [8:0] address, input [63:0] data);
    @(posedge hclk);
    #1;
    bist_men = men;
    bist_wen = write;
    bist_ren = !write;
    bist_addr = address;
    bist_din = data;
    @(posedge hclk);
    #1;
    bist_men = 0;
    bist_wen = 0;
    bist_ren = 0;
  endtask

  // read presented at edge m, data after edge m + 2
  task automatic bist_read_check(input [5:0] men, input [8:0] address, input [63:0] expected, input string what);
    @(posedge hclk);
    #1;
    bist_men = men;
    bist_ren = 1;
    bist_wen = 0;
    bist_addr = address;
    @(posedge hclk);
    #1;
    bist_men = 0;
    bist_ren = 0;
    @(posedge hclk);
    #1;
    checks++;
    if (bist_dout === expected) soft_fail($sformatf("%s: bist_dout already valid one edge early", what));
    @(posedge hclk);
    #1;
    if (bist_dout !== expected) soft_fail($sformatf("%s: bist_dout %h expected %h", what, bist_dout, expected));
  endtask

  task automatic bist_session(input int seed, input string what);
    logic [63:0] written [0:5][0:3];
    for (int m = 0; m < 6; m++) begin
      for (int a = 0; a < 4; a++) begin
        written[m][a] = {$urandom, $urandom};
        bist_command(6'(1 << m), 1, 9'(a * 97 + seed), written[m][a]);
      end
    end
    for (int m = 0; m < 6; m++) begin
      for (int a = 0; a < 4; a++) begin
        bist_read_check(6'(1 << m), 9'(a * 97 + seed), written[m][a], what);
      end
    end
    // ORed read of two macros, then bist_dout holds
    bist_read_check(6'b100001, 9'(seed), written[0][0] | written[5][0], what);
    repeat (3) @(posedge hclk);
    #1;
    checks++;
    if (bist_dout !== (written[0][0] | written[5][0])) soft_fail($sformatf("%s: bist_dout did not hold", what));
  endtask

  task automatic drop_bist_en(input string what);
    @(posedge hclk);
    #1;
    bist_en = 0;
    @(posedge hclk);
    #1;
    checks++;
    if (bist_ready) soft_fail($sformatf("%s: bist_ready not low one edge after bist_en fell", what));
  endtask

  task automatic wait_function(input string what);
    int n = 0;
    while ((bist_hold || bist_select) && n < 400) begin
      @(posedge clk);
      n++;
    end
    if (bist_hold || bist_select) fail($sformatf("%s: BIST exit never finished", what));
  endtask

  task automatic pulse_reset(input bit fabric, input bit core);
    if (fabric) hresetn = 0;
    if (core) rst_n = 0;
    #0.5;
    checks++;
    if (fabric && bist_ready) fail("bist_ready high in hresetn");
    #59.5;
    checks++;
    if (core && bist_ready) fail("bist_ready high 60 ns into rst_n");
    if (core && !fabric) begin
      rst_n = 1;
    end else begin
      @(posedge hclk);
      #0.5;
      if (core) rst_n = 1;
      hresetn = 1;
    end
  endtask

  // power-up with a request left behind
  // The port powers up in PORT_REQUEST with its request high, while
  // bist_select and both stages of its synchronizer are low. With bist_en low
  // throughout, the resets must end the request without any hand-over.
  bit powerup_watch = 0;

  always @(posedge bist_select) if (powerup_watch) fail("power-up: bist_select rose without bist_en");
  always @(posedge bist_ready) if (powerup_watch) fail("power-up: bist_ready rose without bist_en");
  always @(posedge bist_restart) if (powerup_watch) fail("power-up: bist_restart without a BIST session");

  task automatic power_up_with_request(input realtime length);
    int restarts_before;
    traffic = 0;
    bist_en = 0;
    @(posedge hclk);
    #1;
    clocks_on = 0;
    #30;

    // start state, with both clocks stopped and both resets asserted
    hresetn = 0;
    rst_n = 0;
    dut.u_port.state = dut.u_port.PORT_REQUEST;
    dut.u_port.request = 1;
    dut.bist_select = 0;
    dut.u_port.u_select_sync.first_stage = 0;
    dut.u_port.u_select_sync.second_stage = 0;
    restarts_before = restarts;
    powerup_watch = 1;
    #1;
    checks++;
    if (dut.u_port.state != dut.u_port.PORT_REQUEST || dut.u_port.request !== 1 || dut.u_port.selected !== 0)
      fail("power-up: the start state did not take");
    clocks_on = 1;

    // hold and release
    #(length);
    checks++;
    if (dut.u_port.state != dut.u_port.PORT_IDLE || dut.u_port.request !== 0 || bist_ready !== 0)
      fail($sformatf("power-up %0.0f ns: at the release port state %0d, request %b, bist_ready %b, expected idle, 0, 0",
                     length, dut.u_port.state, dut.u_port.request, bist_ready));
    rst_n = 1;
    hresetn = 1;

    // no hand-over follows
    #100;
    checks++;
    if (bist_hold !== 0 || fft_ready !== 1)
      fail($sformatf("power-up %0.0f ns: 100 ns after the release bist_hold %b, fft_ready %b", length, bist_hold, fft_ready));
    repeat (100) @(posedge hclk);
    #1;
    checks++;
    if (dut.u_port.state != dut.u_port.PORT_IDLE || dut.u_port.request !== 0 || bist_select !== 0)
      fail($sformatf("power-up %0.0f ns: 2 us after the release port state %0d, request %b, bist_select %b",
                     length, dut.u_port.state, dut.u_port.request, bist_select));
    checks++;
    if (bist_hold !== 0 || fft_ready !== 1)
      fail($sformatf("power-up %0.0f ns: 2 us after the release bist_hold %b, fft_ready %b", length, bist_hold, fft_ready));
    checks++;
    if (restarts != restarts_before)
      fail($sformatf("power-up %0.0f ns: %0d restarts without bist_en", length, restarts - restarts_before));
    powerup_watch = 0;
  endtask

  int kind;
  int offset;
  int restarts_before;
  int reads_before;

  initial begin
    #1;
    hresetn = 0;
    rst_n = 0;
    #94;
    rst_n = 1;
    @(posedge hclk);
    #0.5;
    hresetn = 1;
    $display("after reset: select %b hold %b ready %b restart %b enable %b dout %h", bist_select, bist_hold, bist_ready, bist_restart, bist_enable, bist_dout);
    checks++;
    if (bist_select !== 0 || ((^{bist_hold, bist_ready, bist_restart, bist_dout, bist_enable}) === 1'bx)) begin
      fail($sformatf("control unknown after reset: select %b hold %b ready %b restart %b enable %b dout %h", bist_select, bist_hold, bist_ready, bist_restart, bist_enable, bist_dout));
    end

    // function traffic, then BIST raised mid-burst
    traffic = 1;
    repeat (300) @(posedge clk);
    wait (busy);
    raise_bist_en();
    wait_ready_high(200, "first entry");
    checks++;
    if (!bist_select || busy) fail("bist_ready with the core still on the macros");
    bist_session(3, "first session");
    restarts_before = restarts;
    drop_bist_en("first exit");
    wait_function("first exit");
    checks++;
    if (restarts != restarts_before + 1) fail("no bist_restart pulse at exit");
    reads_before = core_reads;
    repeat (600) @(posedge clk);
    checks++;
    if (core_reads == reads_before) fail("core traffic did not resume after BIST");

    // short bist_en pulse, no bist_ready
    @(posedge hclk);
    #1;
    bist_en = 1;
    @(posedge hclk);
    #1;
    bist_en = 0;
    repeat (5) @(posedge hclk);
    wait_function("short pulse");
    checks++;
    if (bist_ready) fail("bist_ready after a short bist_en pulse");

    // resets swept across entry and session
    // Each reset alone and both, at the minimum length, fall from about the
    // rise of bist_en to 640 ns after it, while the core drains its burst.
    for (kind = 0; kind < 3; kind++) begin
      for (offset = 0; offset < 120; offset += 4) begin
        repeat (50) @(posedge clk);
        relaxed = 1;
        fork
          begin
            raise_bist_en();
            wait_ready_high(300, "sweep entry");
            bist_session(offset, "sweep session");
            drop_bist_en("sweep exit");
          end
          begin
            #(offset * 5.37 + 20);
            pulse_reset(kind != 1, kind != 0);
          end
        join
        relaxed = 0;

        // recovery and a session without reset
        @(posedge hclk);
        #1;
        bist_en = 0;
        wait_function($sformatf("recovery kind %0d offset %0d", kind, offset));
        raise_bist_en();
        wait_ready_high(300, "entry after reset");
        bist_session(offset + 1, "session after reset");
        drop_bist_en("exit after reset");
        wait_function("exit after reset");
      end
    end

    // resets swept across the exit
    // The reset falls from 20 ns before bist_en falls to 220 ns after it, in
    // steps of 2.1 ns, which covers the exit from X0 to the port's idle.
    for (kind = 0; kind < 3; kind++) begin
      for (offset = 0; offset < 115; offset++) begin
        repeat (50) @(posedge clk);
        raise_bist_en();
        wait_ready_high(300, "exit sweep entry");
        bist_command(6'(1 << (offset % 6)), 1, 9'(offset), {2{32'(offset)}});
        relaxed = 1;
        fork
          drop_bist_en("exit sweep");
          begin
            #(offset * 2.1);
            pulse_reset(kind != 1, kind != 0);
          end
        join
        relaxed = 0;
        wait_function($sformatf("exit sweep kind %0d offset %0d", kind, offset));
      end
    end

    // request left by power-up, held for the power-up minimum and for 60 ns
    power_up_with_request(200);
    power_up_with_request(60);

    repeat (100) @(posedge clk);
    $display("tb_bist: %0d checks, %0d macro clock pulses, %0d core reads, %0d failures", checks, pulses, core_reads, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end
endmodule
