`timescale 1ns / 1ps

module scorpius_ce_tb;

  // register map
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CTRL = 8'h04;
  localparam logic [7:0] DS_THRESHOLD = 8'h08;
  localparam logic [7:0] STATUS = 8'h0C;
  localparam logic [7:0] BURSTS = 8'h10;
  localparam logic [7:0] IRQ_STATUS = 8'h14;
  localparam logic [7:0] IRQ_ENABLE = 8'h18;
  localparam logic [31:0] ID_VALUE = 32'h5CE0_0100;

  // responses of the bus master
  localparam int OKAY = 0;
  localparam int ERROR = 1;

  localparam int LATENCY = 32;
  localparam int MIN_GAP = 16;
  localparam int CONFIG_SETTLE = 80;
  localparam int CARRIERS_2K = 1705;
  localparam int CARRIERS_4K = 3409;
  localparam int MACROS = 6;
  localparam int MACRO_WORDS = 512;
  localparam int CASE_DEPTH = 1 << 17;
  localparam int STATUS_DEPTH = 1 << 10;
  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // reset length of the interface description, three hclk periods
  localparam real RESET_LENGTH = 60.0;
  localparam real HCLK_PERIOD = 20.0;
  // hclk starts 3.7 ns in, so its edges never line up with clk
  localparam real HCLK_PHASE = 3.7;

  // clocks
  real clk_period = 8.51;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 8.51;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #(HCLK_PHASE);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  // design ports
  logic        fft_valid = 1'b0;
  logic        fft_first = 1'b0;
  logic        fft_branch = 1'b0;
  logic [1:0]  fft_symbol = '0;
  logic [11:0] fft_i = '0;
  logic [11:0] fft_q = '0;
  logic        fft_ready;
  logic        eq_valid;
  logic        eq_first;
  logic        eq_branch;
  logic        eq_pilot;
  logic [15:0] eq_chan_i;
  logic [15:0] eq_chan_q;
  logic [15:0] eq_data_i;
  logic [15:0] eq_data_q;
  logic        ahb_hsel;
  logic [7:0]  ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq;
  logic        bist_en = 1'b0;
  logic        bist_ready;
  logic [5:0]  bist_men = '0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [8:0]  bist_addr = '0;
  logic [63:0] bist_din = '0;
  logic [63:0] bist_dout;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        test_mode = 1'b0;

  // the only slave on the bus
  assign ahb_hready = ahb_hreadyout;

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

  sce_ahb_master ahb (
    .hclk    (hclk),
    .hresetn (hresetn),
    .hsel    (ahb_hsel),
    .haddr   (ahb_haddr),
    .htrans  (ahb_htrans),
    .hwrite  (ahb_hwrite),
    .hsize   (ahb_hsize),
    .hwdata  (ahb_hwdata),
    .hready  (ahb_hready),
    .hresp   (ahb_hresp),
    .hrdata  (ahb_hrdata)
  );

  // failures
  string test_name = "workload";
  int failures = 0;
  longint cycle = 0;
  longint hclk_cycle = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 25)
      $display("BENCH FAIL %0.3f ns, clk cycle %0d: %s", $realtime, cycle, message);
    if (failures == 25)
      $display("BENCH FAIL further failures are counted but not printed");
  endfunction

  function automatic void finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test %s: %0d failures", test_name, failures);
    end
    $finish;
  endfunction

  // a run that has gone wrong many times is stopped early
  always @(posedge clk) begin
    if (failures >= 200) finish_run();
  end

  // seeded random numbers (xorshift), the same in every simulator
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic bit random_percent(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [11:0] random_sample();
    return 12'(random_below(2048) - 1024);
  endfunction

  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  task automatic next_hclk();
    @(posedge hclk);
    #1;
  endtask

  // cycle counters
  int bist_edges = 0;
  bit core_reset_event = 1'b0;

  always @(posedge clk) begin
    cycle++;
    bist_edges = bist_en ? bist_edges + 1 : 0;
  end

  always @(posedge hclk) hclk_cycle++;

  always @(negedge rst_n) core_reset_event = 1'b1;

  // register shadows, the configuration the core holds, and when it is known
  logic [3:0] shadow_ctrl = 4'b0010;
  logic [7:0] shadow_ds = 8'hE0;
  logic [2:0] shadow_irq_enable = 3'b000;
  longint uncertain_until = 0;
  int completion_settle = CONFIG_SETTLE + 1;

  int fabric_resets = 0;

  always @(negedge hresetn) begin
    fabric_resets++;
    shadow_ctrl = 4'b0010;
    shadow_ds = 8'hE0;
    shadow_irq_enable = 3'b000;
    uncertain_until = NEVER;
  end

  always @(posedge hresetn) uncertain_until = cycle + CONFIG_SETTLE + 1;

  function automatic void shadow_write(logic [7:0] address, logic [31:0] data);
    case (address)
      CTRL: begin
        shadow_ctrl = data[3:0];
        if (completion_settle > 0 && cycle + completion_settle > uncertain_until)
          uncertain_until = cycle + completion_settle;
      end
      DS_THRESHOLD: begin
        shadow_ds = data[7:0];
        if (completion_settle > 0 && cycle + completion_settle > uncertain_until)
          uncertain_until = cycle + completion_settle;
      end
      IRQ_ENABLE: shadow_irq_enable = data[2:0];
      default: ;
    endcase
  endfunction

  function automatic bit shadow_mode_4k();
    return shadow_ctrl[0];
  endfunction

  function automatic bit shadow_two_branch();
    return shadow_ctrl[1] && !shadow_ctrl[0];
  endfunction

  // bus access
  task automatic bus_acquire();
    ahb.acquire();
  endtask

  task automatic bus_release();
    ahb.release_bus();
  endtask

  task automatic bus_request(int index, bit write, logic [7:0] address, logic [31:0] data,
                             logic [2:0] size = 3'd2);
    ahb.request_write[index] = write;
    ahb.request_address[index] = address;
    ahb.request_data[index] = data;
    ahb.request_size[index] = size;
  endtask

  // the caller holds the bus and has filled count requests
  task automatic bus_run(int count, bit aligned);
    int resets;
    resets = fabric_resets;
    ahb.run(count, aligned);
    // hresetn during the transfers clears whatever they wrote
    if (fabric_resets != resets) return;
    for (int n = 0; n < count; n++) begin
      if (ahb.request_write[n] && ahb.response[n] == OKAY && ahb.request_size[n] == 3'd2)
        shadow_write(ahb.request_address[n], ahb.request_data[n]);
    end
  endtask

  task automatic bus_write(logic [7:0] address, logic [31:0] data, output int response,
                           input logic [2:0] size = 3'd2);
    bus_acquire();
    bus_request(0, 1'b1, address, data, size);
    bus_run(1, 1'b0);
    response = ahb.response[0];
    bus_release();
  endtask

  task automatic bus_read(logic [7:0] address, output logic [31:0] data, output int response,
                          input logic [2:0] size = 3'd2);
    bus_acquire();
    bus_request(0, 1'b0, address, '0, size);
    bus_run(1, 1'b0);
    response = ahb.response[0];
    data = ahb.response_data[0];
    bus_release();
  endtask

  function automatic string response_name(int response);
    case (response)
      OKAY: return "OKAY";
      ERROR: return "ERROR";
      default: return "no response";
    endcase
  endfunction

  task automatic write_expect(logic [7:0] address, logic [31:0] data, int expected_response,
                              logic [2:0] size = 3'd2);
    int response;
    bus_write(address, data, response, size);
    if (response != expected_response)
      fail($sformatf("write of %h to 0x%02h (size %0d): expected %s, got %s", data, address,
                     size, response_name(expected_response), response_name(response)));
  endtask

  task automatic read_expect(logic [7:0] address, logic [31:0] expected, logic [31:0] mask = '1,
                             logic [2:0] size = 3'd2, int expected_response = OKAY);
    int response;
    logic [31:0] data;
    bus_read(address, data, response, size);
    if (response != expected_response) begin
      fail($sformatf("read of 0x%02h (size %0d): expected %s, got %s", address, size,
                     response_name(expected_response), response_name(response)));
    end else if (response == OKAY && (data & mask) != (expected & mask)) begin
      fail($sformatf("read of 0x%02h: expected %h, got %h (mask %h)", address, expected & mask,
                     data & mask, mask));
    end
  endtask

  function automatic logic [31:0] ctrl_word(bit mode_4k, bit two_branch, logic [1:0] force_mode,
                                            bit restart);
    return {23'd0, restart, 4'd0, force_mode, two_branch, mode_4k};
  endfunction

  // CTRL then DS_THRESHOLD, back to back, from the next hclk edge
  task automatic write_config(logic [31:0] ctrl, logic [7:0] ds, bit aligned);
    bus_acquire();
    bus_request(0, 1'b1, CTRL, ctrl);
    bus_request(1, 1'b1, DS_THRESHOLD, {24'd0, ds});
    bus_run(2, aligned);
    bus_release();
  endtask

  // configuration writes of the case player
  typedef struct packed {
    logic [31:0] ctrl;
    logic [7:0]  ds;
  } config_request_t;

  config_request_t config_requests[$];

  // STATUS reads of the case player, indices into status_checks
  int status_requests[$];

  initial begin
    forever begin
      @(posedge hclk);
      if (config_requests.size() == 0 && status_requests.size() > 0 && hresetn) begin
        int index;
        index = status_requests.pop_front();
        #1;
        check_status(index);
      end else if (config_requests.size() > 0 && hresetn) begin
        config_request_t request;
        request = config_requests.pop_front();
        #1;
        if (ahb.busy) begin
          fail("bench: the bus is busy when the case writes its configuration");
          bus_acquire();
          bus_request(0, 1'b1, CTRL, request.ctrl);
          bus_request(1, 1'b1, DS_THRESHOLD, {24'd0, request.ds});
          bus_run(2, 1'b0);
          bus_release();
        end else begin
          write_config(request.ctrl, request.ds, 1'b1);
        end
        if (ahb.response[0] != OKAY || ahb.response[1] != OKAY)
          fail($sformatf("configuration write of the case: responses %s, %s",
                         response_name(ahb.response[0]), response_name(ahb.response[1])));
      end
    end
  end

  // carrier driver
  task automatic drive_idle();
    fft_valid = 1'b0;
    fft_first = 1'b0;
    fft_branch = 1'b0;
    fft_symbol = '0;
    fft_i = '0;
    fft_q = '0;
  endtask

  task automatic drive_carrier(bit first, bit branch, logic [1:0] symbol, logic [11:0] sample_i,
                               logic [11:0] sample_q);
    fft_valid = 1'b1;
    fft_first = first;
    fft_branch = branch;
    fft_symbol = symbol;
    fft_i = sample_i;
    fft_q = sample_q;
  endtask

  // monitor: every carrier accepted at the ports, and every result
  typedef struct packed {
    longint cycle;
    int     burst;
    int     index;
    logic   first;
    logic   branch;
    logic   pilot;
    logic   compare;
    logic [11:0] sample_i;
    logic [11:0] sample_q;
  } carrier_t;

  carrier_t pending[$];

  bit monitor_on = 1'b0;
  bit reset_previous = 1'b0;
  bit reset_window = 1'b1;
  int reset_window_count = 0;
  bit accepted_now = 1'b0;
  bit ready_previous = 1'b0;

  bit in_burst = 1'b0;
  int burst_index = 0;
  int burst_carriers = 0;
  int burst_id = -1;
  int burst_lengths [int];
  bit burst_branch = 1'b0;
  logic [1:0] burst_symbol = '0;
  int gap = MIN_GAP;

  // counts since the last core reset, as BURSTS holds them
  int accepted_count = 0;
  int truncated_count = 0;
  int refused_count = 0;
  int bursts_ended = 0;
  int accepted_total = 0;

  // expected results of the case being played
  logic [63:0] stimulus [CASE_DEPTH];
  logic [67:0] expected [CASE_DEPTH];
  int stimulus_length = 0;
  int expected_length = 0;
  int expected_index = 0;
  bit compare_enabled = 1'b0;
  string case_name = "";

  // STATUS reads of the case: stimulus line, mask and value of STATUS[7:0]
  logic [39:0] status_checks [STATUS_DEPTH];
  int status_length = 0;
  int status_queued = 0;
  int status_done = 0;

  // ici_doppler error sums, in 1/256 of an input LSB squared
  localparam int ICI_FIRST_SYMBOL = 30;
  localparam int ICI_LAST_SYMBOL = 43;
  localparam int ICI_EDGE_CARRIERS = 12;

  logic [27:0] reference [CASE_DEPTH];
  int reference_length = 0;
  bit ici_measure = 1'b0;
  int ici_symbol = -1;
  int ici_carriers = 0;
  longint ici_output_error = 0;
  longint ici_input_error = 0;

  function automatic longint square(longint value);
    return value * value;
  endfunction

  function automatic void measure_ici(carrier_t carrier, int line);
    longint reference_i;
    longint reference_q;
    if (carrier.first) ici_symbol++;
    if (ici_symbol < ICI_FIRST_SYMBOL || ici_symbol > ICI_LAST_SYMBOL || carrier.pilot) return;
    if (carrier.index < ICI_EDGE_CARRIERS || carrier.index >= CARRIERS_2K - ICI_EDGE_CARRIERS)
      return;
    if (line >= reference_length) begin
      fail($sformatf("case %s: no reference carrier for result %0d", case_name, line));
      return;
    end
    reference_i = 16 * longint'($signed(reference[line][23:12]));
    reference_q = 16 * longint'($signed(reference[line][11:0]));
    ici_output_error += square(longint'($signed(eq_data_i)) - reference_i)
                        + square(longint'($signed(eq_data_q)) - reference_q);
    ici_input_error += square(16 * longint'($signed(carrier.sample_i)) - reference_i)
                       + square(16 * longint'($signed(carrier.sample_q)) - reference_q);
    ici_carriers++;
  endfunction

  // figures
  int latency_max = 0;
  int rate_min_pct = 100;
  int rate_bursts = 0;
  int output_burst = -1;
  longint output_first_cycle = 0;
  longint output_last_cycle = 0;
  int output_count = 0;

  function automatic void close_rate();
    longint span;
    int percent;
    if (output_burst >= 0 && output_count > 0) begin
      span = output_last_cycle - output_first_cycle + 1;
      percent = int'((longint'(output_count) * 100) / span);
      if (percent < rate_min_pct) rate_min_pct = percent;
      rate_bursts++;
    end
    output_burst = -1;
    output_count = 0;
  endfunction

  function automatic void push_carrier(int k);
    carrier_t carrier;
    carrier.cycle = cycle;
    carrier.burst = burst_id;
    carrier.index = k;
    carrier.first = k == 0;
    carrier.branch = burst_branch;
    carrier.pilot = (k % 12) == 3 * int'(burst_symbol);
    carrier.compare = compare_enabled;
    carrier.sample_i = fft_i;
    carrier.sample_q = fft_q;
    pending.push_back(carrier);
    accepted_now = 1'b1;
  endfunction

  function automatic void end_burst();
    in_burst = 1'b0;
    gap = 0;
    burst_lengths[burst_id] = burst_index;
    if (burst_index < burst_carriers) truncated_count = (truncated_count + 1) % 256;
    bursts_ended++;
  endfunction

  // channel estimates of the burst in progress at the output, by carrier
  int chan_burst = -1;
  int chan_count = 0;
  logic signed [15:0] chan_i [CARRIERS_4K];
  logic signed [15:0] chan_q [CARRIERS_4K];

  // rsat(x, 14, 16) of the specification
  function automatic logic signed [15:0] round_14(longint value);
    longint rounded;
    if (value >= 0) rounded = (value + 8192) / 16384;
    else rounded = -((-value + 8192) / 16384);
    if (rounded > 32767) rounded = 32767;
    if (rounded < -32768) rounded = -32768;
    return 16'(rounded);
  endfunction

  // Carriers of phi = 0 carry H of their own position unchanged, so every
  // other carrier of the burst must equal the interpolation of those values,
  // linear or multi-tap (TAPS = 3), clamped at p_last.
  function automatic void check_interpolation(int burst, int count);
    int p_last;
    int linear_first;
    int multi_first;
    p_last = (count - 1) / 3;
    linear_first = -1;
    multi_first = -1;
    for (int k = 0; k < count; k++) begin
      int p;
      int phi;
      int linear_at [2];
      int multi_at [3];
      longint linear_weight [2];
      longint multi_weight [3];
      longint linear_i, linear_q, multi_i, multi_q;
      p = k / 3;
      phi = k % 3;
      if (phi == 0) continue;
      linear_at = '{p, p + 1 > p_last ? p_last : p + 1};
      linear_weight = phi == 1 ? '{10923, 5461} : '{5461, 10923};
      multi_weight = phi == 1 ? '{-1820, 14564, 3641} : '{-1820, 9102, 9102};
      for (int t = 0; t < 3; t++) begin
        multi_at[t] = p - 1 + t;
        if (multi_at[t] < 0) multi_at[t] = 0;
        if (multi_at[t] > p_last) multi_at[t] = p_last;
      end
      linear_i = 0;
      linear_q = 0;
      multi_i = 0;
      multi_q = 0;
      for (int t = 0; t < 2; t++) begin
        linear_i += linear_weight[t] * longint'(chan_i[3 * linear_at[t]]);
        linear_q += linear_weight[t] * longint'(chan_q[3 * linear_at[t]]);
      end
      for (int t = 0; t < 3; t++) begin
        multi_i += multi_weight[t] * longint'(chan_i[3 * multi_at[t]]);
        multi_q += multi_weight[t] * longint'(chan_q[3 * multi_at[t]]);
      end
      if (linear_first < 0 && (chan_i[k] != round_14(linear_i) || chan_q[k] != round_14(linear_q)))
        linear_first = k;
      if (multi_first < 0 && (chan_i[k] != round_14(multi_i) || chan_q[k] != round_14(multi_q)))
        multi_first = k;
    end
    if (linear_first >= 0 && multi_first >= 0)
      fail($sformatf("burst %0d of %0d: eq_chan off linear from carrier %0d, multi-tap from %0d",
                     burst, count, linear_first, multi_first));
  endfunction

  function automatic void record_channel(carrier_t carrier);
    if (carrier.burst != chan_burst) begin
      chan_burst = carrier.burst;
      chan_count = 0;
    end
    if (carrier.index != chan_count) return;
    chan_i[chan_count] = eq_chan_i;
    chan_q[chan_count] = eq_chan_q;
    chan_count++;
    if (burst_lengths.exists(chan_burst) && chan_count == burst_lengths[chan_burst]) begin
      check_interpolation(chan_burst, chan_count);
      burst_lengths.delete(chan_burst);
    end
  endfunction

  function automatic void check_results(bit in_reset, bit first_reset_sample);
    logic [67:0] word;
    carrier_t carrier;
    longint latency;
    word = {eq_first, eq_branch, eq_pilot, 1'b0, eq_chan_i, eq_chan_q, eq_data_i, eq_data_q};
    if (!eq_valid) begin
      if (pending.size() > 0 && pending[0].cycle + LATENCY <= cycle) begin
        carrier = pending.pop_front();
        fail($sformatf("no result for the carrier of cycle %0d (burst %0d)", carrier.cycle,
                       carrier.burst));
      end
      return;
    end
    if (in_reset) begin
      if (!first_reset_sample) fail("eq_valid high while rst_n holds the core");
      return;
    end
    if (pending.size() == 0) begin
      fail("eq_valid high without an accepted carrier");
      return;
    end
    carrier = pending.pop_front();
    latency = cycle - carrier.cycle;
    if (latency > latency_max) latency_max = int'(latency);
    if (latency != LATENCY)
      fail($sformatf("result of the carrier of cycle %0d after %0d cycles", carrier.cycle,
                     latency));
    if (eq_first != carrier.first || eq_branch != carrier.branch || eq_pilot != carrier.pilot)
      fail($sformatf("result of cycle %0d: first, branch, pilot expected %b%b%b, got %b%b%b",
                     carrier.cycle, carrier.first, carrier.branch, carrier.pilot, eq_first,
                     eq_branch, eq_pilot));
    if (carrier.burst != output_burst) begin
      close_rate();
      output_burst = carrier.burst;
      output_first_cycle = cycle;
    end
    output_last_cycle = cycle;
    output_count++;
    record_channel(carrier);
    if (carrier.compare) begin
      if (ici_measure) measure_ici(carrier, expected_index);
      if (expected_index >= expected_length) begin
        fail($sformatf("case %s: result %0d is beyond the %0d expected lines", case_name,
                       expected_index, expected_length));
      end else if (word !== expected[expected_index]) begin
        fail($sformatf("case %s: result %0d (carrier of cycle %0d): expected %h, got %h",
                       case_name, expected_index, carrier.cycle, expected[expected_index], word));
      end
      expected_index++;
    end
  endfunction

  function automatic void check_ready(bit in_reset, bit first_reset_sample);
    if (in_reset && !first_reset_sample && fft_ready)
      fail("fft_ready high while rst_n holds the core");
    if (!in_reset && ready_previous && !fft_ready && !bist_en)
      fail("fft_ready fell with neither a core reset nor bist_en");
    if (!ready_previous && fft_ready && bist_en)
      fail("fft_ready rose while bist_en is high");
    if (bist_en && bist_edges >= 4 && fft_ready)
      fail("fft_ready still high four clk cycles after bist_en rose");
    if (fft_ready && bist_ready)
      fail("fft_ready and bist_ready high together");
    ready_previous = fft_ready;
  endfunction

  function automatic void accept_inputs();
    if (in_burst) begin
      if (fft_valid && !fft_first) begin
        push_carrier(burst_index);
        burst_index++;
        if (burst_index == burst_carriers) end_burst();
        return;
      end
      end_burst();
    end
    if (fft_valid && fft_first) begin
      if (fft_ready && gap >= MIN_GAP) begin
        if (cycle < uncertain_until)
          fail($sformatf("bench: a burst starts at cycle %0d with a configuration in flight",
                         cycle));
        burst_id++;
        burst_carriers = shadow_mode_4k() ? CARRIERS_4K : CARRIERS_2K;
        burst_branch = shadow_two_branch() ? fft_branch : 1'b0;
        burst_symbol = fft_symbol;
        accepted_count = (accepted_count + 1) % 65536;
        accepted_total++;
        in_burst = 1'b1;
        burst_index = 0;
        push_carrier(0);
        burst_index = 1;
      end else begin
        refused_count = (refused_count + 1) % 256;
      end
    end else if (!fft_valid) begin
      if (gap < MIN_GAP) gap++;
    end
  endfunction

  initial begin
    forever begin
      bit in_reset;
      bit first_reset_sample;
      @(posedge clk);
      #2;
      in_reset = !rst_n || core_reset_event;
      core_reset_event = 1'b0;
      first_reset_sample = in_reset && !reset_previous;
      reset_previous = in_reset;
      accepted_now = 1'b0;
      if (in_reset) begin
        pending.delete();
        burst_lengths.delete();
        in_burst = 1'b0;
        gap = MIN_GAP;
        accepted_count = 0;
        truncated_count = 0;
        refused_count = 0;
        reset_window = 1'b1;
        reset_window_count = 0;
      end else if (reset_window) begin
        reset_window_count++;
        if (reset_window_count > LATENCY + 2) reset_window = 1'b0;
      end
      if (monitor_on) begin
        check_results(in_reset, first_reset_sample);
        check_ready(in_reset, first_reset_sample);
      end
      if (!in_reset) accept_inputs();
    end
  end

  // protocol rules of the interface description
  assert property (@(posedge clk) disable iff (!monitor_on)
      !eq_valid |-> {eq_first, eq_branch, eq_pilot, eq_chan_i, eq_chan_q, eq_data_i,
                     eq_data_q} == '0)
    else fail("eq_ outputs not zero while eq_valid is low");

  assert property (@(posedge clk) disable iff (!rst_n || reset_window || !monitor_on)
      eq_valid |-> $past(accepted_now, LATENCY))
    else fail("eq_valid without a carrier accepted 32 cycles earlier");

  assert property (@(posedge clk) disable iff (!rst_n || reset_window || !monitor_on)
      $past(accepted_now, LATENCY) |-> eq_valid)
    else fail("no eq_valid 32 cycles after an accepted carrier");

  assert property (@(posedge hclk) disable iff (!hresetn)
      ahb_hresp && !ahb_hreadyout |=> ahb_hresp && ahb_hreadyout)
    else fail("ERROR response without its second cycle");

  assert property (@(posedge hclk) disable iff (!hresetn)
      ahb_hresp && ahb_hreadyout |-> $past(ahb_hresp && !ahb_hreadyout))
    else fail("ERROR response without its first cycle");

  assert property (@(posedge hclk) disable iff (!hresetn)
      !ahb_hreadyout |-> ahb_hresp)
    else fail("wait state on a transfer that is not an ERROR");

  assert property (@(posedge hclk) disable iff (!hresetn)
      !bist_en && bist_ready |=> !bist_ready)
    else fail("bist_ready did not fall at the hclk edge after bist_en fell");

  assert property (@(posedge hclk) disable iff (!hresetn)
      $changed(bist_dout) |-> $past(bist_ren && bist_ready, 3))
    else fail("bist_dout changed without a BIST read three hclk edges earlier");

  assert property (@(posedge hclk) !hresetn |-> !bist_ready)
    else fail("bist_ready high in fabric reset");

  // bist_ready in core reset, once the reset has crossed to hclk; it falls
  // at the third hclk edge, so it is read just after that edge
  int core_reset_hclk_edges = 0;

  always @(posedge hclk) begin
    core_reset_hclk_edges = rst_n ? 0 : core_reset_hclk_edges + 1;
    #2;
    if (core_reset_hclk_edges >= 3 && bist_ready) fail("bist_ready high in core reset");
  end

  // BIST port: shadow of the macros and the expected bist_dout
  logic [63:0] macro_shadow [MACROS][MACRO_WORDS];
  bit          macro_known [MACROS][MACRO_WORDS];

  typedef struct packed {
    longint      due;
    logic [63:0] data;
    logic [63:0] held;
    bit          held_known;
    logic [1:0]  mode;
  } bist_expectation_t;

  // modes of an expected read; a read in BIST_DIFFERENT must not return the
  // data of a write that was not taken, and returns the word held before it
  localparam logic [1:0] BIST_EXACT = 2'd0;
  localparam logic [1:0] BIST_DIFFERENT = 2'd1;
  localparam logic [1:0] BIST_UNKNOWN = 2'd2;

  bist_expectation_t bist_expectations[$];
  bit bist_dout_known = 1'b0;
  logic [63:0] bist_dout_expected = '0;
  int bist_reads_checked = 0;

  initial begin
    forever begin
      @(posedge hclk);
      #2;
      if (!hresetn) begin
        bist_expectations.delete();
        bist_dout_known = 1'b0;
      end
      while (bist_expectations.size() > 0 && bist_expectations[0].due <= hclk_cycle) begin
        bist_expectation_t expectation;
        expectation = bist_expectations.pop_front();
        bist_dout_known = 1'b0;
        bist_reads_checked++;
        case (expectation.mode)
          BIST_EXACT: begin
            bist_dout_known = 1'b1;
            bist_dout_expected = expectation.data;
          end
          BIST_DIFFERENT: begin
            if (bist_dout == expectation.data) begin
              fail($sformatf("BIST read returned %h, which was written while bist_ready was low",
                             bist_dout));
            end else if (expectation.held_known) begin
              bist_dout_known = 1'b1;
              bist_dout_expected = expectation.held;
            end
          end
          default: ;
        endcase
      end
      if (bist_dout_known && bist_dout !== bist_dout_expected)
        fail($sformatf("bist_dout: expected %h, got %h", bist_dout_expected, bist_dout));
    end
  end

  task automatic bist_idle();
    bist_men = '0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_addr = '0;
    bist_din = '0;
  endtask

  // presents one command in the current hclk cycle (1 ns after its edge) and
  // returns 1 ns after the next edge
  task automatic bist_command(logic [5:0] enables, bit write, logic [8:0] address,
                              logic [63:0] data, logic [1:0] mode = BIST_EXACT);
    bist_expectation_t expectation;
    bist_men = enables;
    bist_wen = write;
    bist_ren = !write;
    bist_addr = address;
    bist_din = data;
    #1;
    if (bist_ready) begin
      if (write) begin
        for (int m = 0; m < MACROS; m++) begin
          if (enables[m]) begin
            macro_shadow[m][address] = data;
            macro_known[m][address] = 1'b1;
          end
        end
      end else begin
        expectation.due = hclk_cycle + 3;
        expectation.data = '0;
        expectation.held_known = 1'b1;
        expectation.mode = mode;
        for (int m = 0; m < MACROS; m++) begin
          if (enables[m]) begin
            if (!macro_known[m][address]) expectation.held_known = 1'b0;
            if (!macro_known[m][address] && mode == BIST_EXACT) expectation.mode = BIST_UNKNOWN;
            expectation.data |= macro_shadow[m][address];
          end
        end
        expectation.held = expectation.data;
        if (mode == BIST_DIFFERENT) expectation.data = data;
        bist_expectations.push_back(expectation);
      end
    end
    @(posedge hclk);
    #1;
  endtask

  function automatic logic [63:0] bist_pattern(int macro, int address);
    logic [63:0] value;
    value = {random32(), random32()};
    value[63:55] = 9'(address);
    value[54:52] = 3'(macro);
    return value;
  endfunction

  // case files
  task automatic load_case(string name);
    string path;
    case_name = name;
    for (int n = 0; n < CASE_DEPTH; n++) begin
      stimulus[n] = '1;
      expected[n] = '1;
    end
    path = {"tests/cases/", name, ".stim.hex"};
    $readmemh(path, stimulus);
    path = {"tests/cases/", name, ".exp.hex"};
    $readmemh(path, expected);
    for (int n = 0; n < STATUS_DEPTH; n++) status_checks[n] = '1;
    path = {"tests/cases/", name, ".status.hex"};
    $readmemh(path, status_checks);
    stimulus_length = -1;
    expected_length = -1;
    status_length = -1;
    for (int n = 0; n < CASE_DEPTH; n++) begin
      if (stimulus_length < 0 && stimulus[n] == '1) stimulus_length = n;
      if (expected_length < 0 && expected[n] == '1) expected_length = n;
    end
    for (int n = 0; n < STATUS_DEPTH; n++) begin
      if (status_length < 0 && status_checks[n] == '1) status_length = n;
    end
    if (stimulus_length <= 0 || expected_length < 0 || status_length <= 0) begin
      fail($sformatf("case %s: files missing, empty or without their end line", name));
      finish_run();
    end else if (int'(status_checks[status_length - 1][39:16]) != stimulus_length) begin
      fail($sformatf("case %s: the last STATUS read is not at the end line", name));
      finish_run();
    end
    if (stimulus_length >= CASE_DEPTH - 1 || expected_length >= CASE_DEPTH - 1) begin
      fail($sformatf("case %s: longer than the bench reads", name));
      finish_run();
    end
  endtask

  // line of the n-th first carrier of the stimulus (the end line if there is none)
  function automatic int burst_line(int n);
    int count;
    count = 0;
    for (int line = 0; line < stimulus_length; line++) begin
      if (stimulus[line][28] && stimulus[line][27]) begin
        if (count == n) return line;
        count++;
      end
    end
    return stimulus_length;
  endfunction

  // expected lines of the first n output bursts
  function automatic int expected_lines_of(int n);
    int count;
    count = 0;
    for (int line = 0; line < expected_length; line++) begin
      if (expected[line][67]) begin
        if (count == n) return line;
        count++;
      end
    end
    return expected_length;
  endfunction

  // power windows
  int window_current = 7;
  string window_names[3] = '{"full_load", "one_branch", "idle"};

  function automatic void window_change(int window, realtime at);
    if (window == window_current || test_name != "workload") return;
    if (window_current < 3)
      $display("FIGURE window_%s_end_ns %0d", window_names[window_current], longint'(at));
    if (window < 3)
      $display("FIGURE window_%s_start_ns %0d", window_names[window], longint'(at));
    window_current = window;
  endfunction

  task automatic wait_ready(int cycles, int limit);
    int count;
    int waited;
    count = 0;
    waited = 0;
    while (count < cycles) begin
      next_cycle();
      count = fft_ready ? count + 1 : 0;
      waited++;
      if (waited > limit) begin
        fail($sformatf("fft_ready not high for %0d cycles within %0d cycles", cycles, limit));
        finish_run();
      end
    end
  endtask

  // reads STATUS and compares the fields that the case gives, and zero above bit 6
  task automatic check_status(int index);
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] value;
    int line;
    int response;
    line = int'(status_checks[index][39:16]);
    mask = {25'h1FF_FFFF, status_checks[index][14:8]};
    value = {25'd0, status_checks[index][6:0]};
    bus_read(STATUS, data, response);
    status_done++;
    if (response != OKAY)
      fail($sformatf("case %s: STATUS read for line %0d: %s", case_name, line,
                     response_name(response)));
    else if ((data & mask) != (value & mask))
      fail($sformatf("case %s: STATUS for line %0d: expected %h, got %h (mask %h)", case_name,
                     line, value & mask, data & mask, mask));
  endtask

  // plays lines 0 to last - 1 of the loaded case; mark_line raises player_mark
  bit player_mark = 1'b0;

  task automatic play_case(int last, int mark_line = -1);
    logic [63:0] word;
    int status_next;
    wait_ready(8, 2000);
    expected_index = 0;
    compare_enabled = 1'b1;
    completion_settle = 0;
    status_next = 0;
    status_queued = 0;
    status_done = 0;
    for (int line = 0; line < last; line++) begin
      next_cycle();
      word = stimulus[line];
      if (status_next < status_length && int'(status_checks[status_next][39:16]) == line) begin
        status_requests.push_back(status_next);
        status_queued++;
        status_next++;
      end
      if (word[28]) begin
        drive_carrier(word[27], word[26], word[25:24], word[23:12], word[11:0]);
      end else begin
        drive_idle();
      end
      if (word[32]) begin
        config_request_t request;
        request.ctrl = ctrl_word(word[33], word[34], word[36:35], word[37]);
        request.ds = word[45:38];
        config_requests.push_back(request);
        uncertain_until = cycle + CONFIG_SETTLE + 1;
      end
      window_change(int'(word[50:48]), $realtime - 1.0);
      if (line == mark_line) player_mark = 1'b1;
    end
    next_cycle();
    drive_idle();
    window_change(7, $realtime - 1.0);
  endtask

  task automatic drain(int limit = 200);
    int waited;
    waited = 0;
    while (pending.size() > 0 || in_burst) begin
      next_cycle();
      waited++;
      if (waited > limit + CARRIERS_4K) begin
        fail("results still pending long after the last carrier");
        break;
      end
    end
    repeat (4) next_cycle();
    compare_enabled = 1'b0;
    completion_settle = CONFIG_SETTLE + 1;
  endtask

  task automatic check_expected_count(int lines);
    if (expected_index != lines)
      fail($sformatf("case %s: %0d results compared, %0d expected", case_name, expected_index,
                     lines));
  endtask

  // resets
  task automatic power_on_reset();
    #1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (3) @(posedge clk);
    monitor_on = 1'b1;
    repeat (10) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    rst_n = 1'b1;
  endtask

  task automatic play_whole_case(string name);
    int waited;
    load_case(name);
    play_case(stimulus_length);
    drain();
    check_expected_count(expected_length);

    // STATUS once every read of the case is done and the last snapshot has crossed
    waited = 0;
    while (status_done < status_queued && waited < 1000) begin
      next_cycle();
      waited++;
    end
    settle_status();
    check_status(status_length - 1);
    if (status_done != status_length)
      fail($sformatf("case %s: %0d STATUS reads done, %0d in the case", case_name, status_done,
                     status_length));
  endtask

  // random traffic
  bit traffic_run = 1'b0;
  bit traffic_alive = 1'b0;
  bit traffic_hold = 1'b0;
  bit traffic_busy = 1'b0;
  bit traffic_interrupt = 1'b0;
  bit traffic_after_reset = 1'b0;
  int traffic_remaining = 0;
  int traffic_short_max = 240;
  int traffic_full_percent = 8;
  realtime traffic_interrupt_edge = 0.0;

  task automatic traffic_loop();
    int symbol;
    bit branch;
    symbol = 0;
    branch = 1'b0;
    traffic_alive = 1'b1;
    while (traffic_run) begin
      int target;
      int low;
      int length;
      int carriers;
      bit two;
      bit interrupted;

      // stray carriers, then the gap
      if (random_percent(8)) begin
        repeat (1 + random_below(3)) begin
          next_cycle();
          drive_carrier(1'b0, random_below(2) == 1, 2'(random_below(4)), random_sample(),
                        random_sample());
        end
      end
      if (random_percent(8)) target = 1 + random_below(MIN_GAP - 1);
      else if (random_percent(50)) target = MIN_GAP;
      else target = MIN_GAP + random_below(40);
      low = 0;
      traffic_busy = 1'b0;
      while (traffic_run) begin
        next_cycle();
        if (traffic_after_reset) begin
          traffic_after_reset = 1'b0;
          low = 0;
          if (target < MIN_GAP) target = MIN_GAP;
        end
        if (low >= target && !traffic_hold && cycle >= uncertain_until && fft_ready && rst_n)
          break;
        drive_idle();
        low++;
      end
      if (!traffic_run) break;

      // one burst
      carriers = shadow_mode_4k() ? CARRIERS_4K : CARRIERS_2K;
      two = shadow_two_branch();
      length = random_percent(traffic_full_percent) ? carriers
             : 1 + random_below(traffic_short_max);
      if (length > carriers) length = carriers;
      if (!two) branch = random_below(2) == 1;
      traffic_busy = 1'b1;
      interrupted = 1'b0;
      for (int k = 0; k < length; k++) begin
        if (k > 0) next_cycle();
        traffic_remaining = length - 1 - k;
        if (!traffic_run) break;
        if (k > 0 && traffic_interrupt) begin
          interrupted = 1'b1;
          break;
        end
        if (k == 0) drive_carrier(1'b1, branch, 2'(symbol), random_sample(), random_sample());
        else drive_carrier(1'b0, random_below(2) == 1, 2'(random_below(4)), random_sample(),
                           random_sample());
      end

      // a new first carrier in mid-burst, which is refused, and its carriers
      if (interrupted) begin
        drive_carrier(1'b1, random_below(2) == 1, 2'(random_below(4)), random_sample(),
                      random_sample());
        traffic_interrupt_edge = $realtime - 1.0 + clk_period;
        traffic_interrupt = 1'b0;
        repeat (40 + random_below(60)) begin
          next_cycle();
          drive_carrier(1'b0, random_below(2) == 1, 2'(random_below(4)), random_sample(),
                        random_sample());
        end
      end
      traffic_remaining = 0;
      if (two) begin
        if (branch) symbol = (symbol + 1) % 4;
        branch = !branch;
      end else begin
        symbol = (symbol + 1) % 4;
      end
    end
    next_cycle();
    drive_idle();
    traffic_busy = 1'b0;
    traffic_alive = 1'b0;
  endtask

  task automatic start_traffic();
    traffic_run = 1'b1;
    traffic_hold = 1'b0;
    fork
      traffic_loop();
    join_none
    wait (traffic_alive);
  endtask

  // lets the burst in progress end, then stops
  task automatic stop_traffic();
    traffic_hold = 1'b1;
    while (traffic_busy) next_cycle();
    traffic_run = 1'b0;
    while (traffic_alive) next_cycle();
    traffic_hold = 1'b0;
  endtask

  task automatic wait_accepted_bursts(int count, int limit);
    int target;
    int waited;
    target = accepted_total + count;
    waited = 0;
    while (accepted_total < target) begin
      next_cycle();
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic: fewer than %0d bursts accepted in %0d cycles", count, limit));
        return;
      end
    end
  endtask

  task automatic wait_mid_burst(int remaining);
    int waited;
    waited = 0;
    while (!(traffic_busy && traffic_remaining >= remaining && in_burst &&
             cycle >= uncertain_until && !ahb.busy)) begin
      next_cycle();
      waited++;
      if (waited > 20000) begin
        fail("traffic: no burst in progress for a reset");
        return;
      end
    end
  endtask


  // helpers of the register and reset runs
  function automatic logic [31:0] ctrl_read_value();
    return {28'd0, shadow_ctrl};
  endfunction

  function automatic logic [31:0] counts_value();
    return {8'(refused_count), 8'(truncated_count), 16'(accepted_count)};
  endfunction

  function automatic logic [7:0] random_core_backed();
    case (random_below(4))
      0: return CTRL;
      1: return DS_THRESHOLD;
      2: return STATUS;
      default: return BURSTS;
    endcase
  endfunction

  function automatic logic [31:0] random_ctrl();
    bit mode_4k;
    bit two_branch;
    int choice;
    choice = random_below(4);
    mode_4k = choice == 3;
    two_branch = choice < 2 || (mode_4k && random_percent(50));
    return ctrl_word(mode_4k, two_branch, 2'(random_below(4)), random_percent(50));
  endfunction

  function automatic realtime random_phase();
    return 0.2 + (clk_period - 0.4) * real'(random_below(1000)) / 1000.0;
  endfunction

  task automatic offer_burst(int length, bit branch, logic [1:0] symbol, int gap_cycles);
    repeat (gap_cycles) begin
      next_cycle();
      drive_idle();
    end
    for (int k = 0; k < length; k++) begin
      next_cycle();
      if (k == 0) drive_carrier(1'b1, branch, symbol, random_sample(), random_sample());
      else drive_carrier(1'b0, random_below(2) == 1, 2'(random_below(4)), random_sample(),
                         random_sample());
    end
    next_cycle();
    drive_idle();
  endtask

  // waits until every result has left and the status snapshot has crossed
  task automatic settle_status();
    drain();
    repeat (150) next_cycle();
  endtask

  task automatic check_counts();
    read_expect(BURSTS, counts_value());
  endtask

  task automatic check_irq(logic [2:0] status);
    // one hclk cycle is allowed for a registered irq
    next_hclk();
    if (irq !== |(status & shadow_irq_enable))
      fail($sformatf("irq is %b with IRQ_STATUS %b and IRQ_ENABLE %b", irq, status,
                     shadow_irq_enable));
  endtask

  // reads a core-backed register until it answers OKAY; ERROR first, then OKAY
  task automatic poll_core_backed(int limit);
    int response;
    logic [31:0] data;
    int count;
    count = 0;
    do begin
      bus_read(random_core_backed(), data, response);
      count++;
      if (count > limit) begin
        fail($sformatf("core-backed registers still answer ERROR after %0d reads", limit));
        return;
      end
    end while (response != OKAY);
    bus_read(CTRL, data, response);
    if (response != OKAY) fail("CTRL answers ERROR after a core-backed register answered OKAY");
  endtask

  task automatic read_back_registers();
    read_expect(ID, ID_VALUE);
    read_expect(CTRL, ctrl_read_value());
    read_expect(DS_THRESHOLD, {24'd0, shadow_ds});
    read_expect(IRQ_ENABLE, {29'd0, shadow_irq_enable});
  endtask

  task automatic wait_ready_rise(int limit);
    int waited;
    waited = 0;
    while (!fft_ready) begin
      next_cycle();
      waited++;
      if (waited > limit) begin
        fail($sformatf("fft_ready not high within %0d cycles", limit));
        return;
      end
    end
  endtask

  // resets of the reset runs
  localparam int CORE_RESET = 1;
  localparam int FABRIC_RESET = 2;
  localparam int BOTH_RESETS = 3;

  // first transfers after hresetn rises, issued in the hclk cycle of the release
  task automatic fabric_release_access(int kind);
    logic [31:0] enable_value;
    logic [7:0] address;
    logic [31:0] value;
    enable_value = {29'd0, 3'(random_below(8))};
    address = random_percent(50) ? CTRL : DS_THRESHOLD;
    value = address == CTRL ? random_ctrl() : {24'd0, 8'(random32())};
    bus_request(0, 1'b1, IRQ_ENABLE, enable_value);
    bus_request(1, 1'b1, address, value);
    bus_run(2, 1'b1);
    if (ahb.response[0] != OKAY)
      fail($sformatf("write to IRQ_ENABLE in the first hclk cycle after hresetn: %s",
                     response_name(ahb.response[0])));
    if (kind == FABRIC_RESET && ahb.response[1] != OKAY)
      fail($sformatf("write to 0x%02h after hresetn alone: %s", address,
                     response_name(ahb.response[1])));
    if (kind == BOTH_RESETS && ahb.response[1] != ERROR)
      fail($sformatf("write to 0x%02h with the core held: %s", address,
                     response_name(ahb.response[1])));
  endtask

  // hresetn rises 1 ns after an hclk edge, at least the minimum length after it fell
  function automatic realtime fabric_release_time(realtime asserted, bit aligned, int stagger);
    realtime earliest;
    longint edge_index;
    earliest = asserted + RESET_LENGTH + (stagger == 1 ? HCLK_PERIOD : 0.0);
    if (aligned) return earliest;
    edge_index = longint'($ceil((earliest - 1.0 - HCLK_PHASE) / HCLK_PERIOD));
    return HCLK_PHASE + HCLK_PERIOD * real'(edge_index) + 1.0;
  endfunction

  // stagger: 1 releases hresetn one hclk period after rst_n, 2 the other way round
  task automatic do_reset(int kind, bit aligned, int step, int stagger);
    realtime asserted;
    realtime core_release;
    asserted = $realtime;
    core_release = asserted + RESET_LENGTH + (stagger == 2 ? HCLK_PERIOD : 0.0);
    if (kind != FABRIC_RESET) begin
      rst_n = 1'b0;
      traffic_after_reset = 1'b1;
    end
    if (kind != CORE_RESET) hresetn = 1'b0;

    if (kind == CORE_RESET) begin
      fork
        begin
          #(RESET_LENGTH);
          rst_n = 1'b1;
        end
        begin
          if (!ahb.busy) begin
            bus_acquire();
            if (step % 2 == 0) begin
              // a write sampled at the third hclk edge of the reset, once it has crossed
              @(posedge hclk);
              @(posedge hclk);
              #1;
              bus_request(0, 1'b1, random_core_backed(), random32());
              bus_run(1, 1'b1);
              if (ahb.response[0] != ERROR)
                fail($sformatf("write to 0x%02h in core reset: %s", ahb.request_address[0],
                               response_name(ahb.response[0])));
            end else begin
              // a read whose address phase ends at the first hclk edge after the release
              do @(posedge hclk); while ($realtime + HCLK_PERIOD < core_release);
              #1;
              bus_request(0, 1'b0, random_core_backed(), '0);
              bus_run(1, 1'b1);
              if (ahb.response[0] != ERROR)
                fail($sformatf("read of 0x%02h in the first hclk cycle after rst_n: %s",
                               ahb.request_address[0], response_name(ahb.response[0])));
            end
            bus_release();
          end
        end
      join
    end else begin
      if (kind == BOTH_RESETS) begin
        fork
          begin
            #(core_release - $realtime);
            rst_n = 1'b1;
          end
        join_none
      end
      // the master drops an aborted transfer within one hclk cycle
      bus_acquire();
      #(fabric_release_time(asserted, aligned, stagger) - $realtime);
      hresetn = 1'b1;
      fabric_release_access(kind);
      bus_release();
      if (kind == BOTH_RESETS) wait (rst_n);
    end

    // recovery
    if (kind != FABRIC_RESET) poll_core_backed(200);
    read_back_registers();
    if (kind != FABRIC_RESET) wait_ready_rise(600);
  endtask

  // a reset in one cycle of a configuration transfer or of a status transfer
  task automatic reset_event(int kind, bit status_sweep, bit aligned, int step, int stagger);
    realtime base;
    realtime assert_at;
    wait_mid_burst(90);
    if (status_sweep) begin
      traffic_interrupt = 1'b1;
      while (traffic_interrupt) next_cycle();
      base = traffic_interrupt_edge;
      if (aligned) begin
        do @(posedge hclk); while ($realtime < base);
        base = $realtime + 1.0;
      end
    end else begin
      fork
        write_config(random_ctrl(), 8'(random32()), 1'b0);
      join_none
      @(posedge hclk);
      base = $realtime + 1.0;
    end
    if (aligned) assert_at = base + HCLK_PERIOD * step;
    else assert_at = base + clk_period * step + random_phase();
    if (assert_at > $realtime) #(assert_at - $realtime);
    $display("reset %0d %s, %s, step %0d, stagger %0d at %0.3f ns, clk cycle %0d", kind,
             status_sweep ? "status transfer" : "configuration transfer",
             aligned ? "on hclk" : "asynchronous", step, stagger, $realtime, cycle);
    do_reset(kind, aligned, step, stagger);
  endtask

  // a count check needs a burst that ended after the reset
  task automatic counts_after_event();
    int ended;
    int waited;
    ended = bursts_ended;
    waited = 0;
    while (bursts_ended <= ended) begin
      next_cycle();
      waited++;
      if (waited > 20000) begin
        fail("traffic: no burst ended after a reset");
        return;
      end
    end
    traffic_hold = 1'b1;
    while (traffic_busy) next_cycle();
    settle_status();
    check_counts();
    read_expect(STATUS, 32'h20, 32'h60);
    traffic_hold = 1'b0;
  endtask

  // an accepted burst after the last reset, so that the case's RESTART write restarts
  task automatic settle_burst();
    int accepted_before;
    while (cycle < uncertain_until) next_cycle();
    wait_ready(MIN_GAP + 4, 2000);
    accepted_before = accepted_total;
    offer_burst(100, 1'b0, 2'd0, 0);
    if (accepted_total != accepted_before + 1) fail("the burst ahead of the case was not accepted");
    drain();
  endtask

  // 4K held in the registers across a core reset, and a burst in the first cycle of fft_ready
  task automatic four_k_at_ready();
    int accepted_before;
    int waited;
    write_config(ctrl_word(1'b1, random_percent(50), 2'(random_below(4)), 1'b0),
                 8'(random32()), 1'b0);
    while (cycle < uncertain_until + 20) next_cycle();
    #(random_phase());
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    waited = 0;
    do begin
      next_cycle();
      waited++;
    end while (!fft_ready && waited < 600);
    accepted_before = accepted_total;
    for (int k = 0; k < CARRIERS_4K; k++) begin
      if (k > 0) next_cycle();
      drive_carrier(k == 0, random_below(2) == 1, 2'd0, random_sample(), random_sample());
    end
    next_cycle();
    drive_idle();
    if (accepted_total != accepted_before + 1)
      fail("the burst offered in the first cycle of fft_ready was refused");
    settle_status();
    check_counts();
  endtask

  // runs
  task automatic test_case(string name);
    power_on_reset();
    play_whole_case(name);
    settle_status();
    check_counts();
    read_expect(IRQ_STATUS, {29'd0, refused_count > 0, truncated_count > 0, accepted_count > 0});
  endtask

  task automatic load_references(string name);
    string path;
    for (int n = 0; n < CASE_DEPTH; n++) reference[n] = '1;
    path = {"tests/cases/", name, ".ref.hex"};
    $readmemh(path, reference);
    reference_length = -1;
    for (int n = 0; n < CASE_DEPTH && reference_length < 0; n++) begin
      if (reference[n] == '1) reference_length = n;
    end
    if (reference_length <= 0) begin
      fail($sformatf("case %s: reference file missing, empty or without its end line", name));
      finish_run();
    end
  endtask

  // The canceller must bring the data carriers closer to the ICI-free
  // carriers than the input was, once the tracker has settled.
  task automatic test_ici_doppler(bit after_case);
    real ratio_db;
    load_references("ici_doppler");
    ici_measure = 1'b1;
    if (after_case) begin
      settle_burst();
      play_whole_case("ici_doppler");
    end else begin
      test_case("ici_doppler");
    end
    ici_measure = 1'b0;
    if (reference_length != expected_length)
      fail($sformatf("case ici_doppler: %0d reference lines for %0d expected lines",
                     reference_length, expected_length));
    if (ici_symbol != ICI_LAST_SYMBOL || ici_carriers == 0 || ici_input_error == 0) begin
      fail($sformatf("case ici_doppler: %0d symbols and %0d carriers measured", ici_symbol + 1,
                     ici_carriers));
      return;
    end
    ratio_db = 10.0 * $log10(real'(ici_output_error) / real'(ici_input_error));
    $display("ici_doppler: symbols %0d to %0d, %0d data carriers", ICI_FIRST_SYMBOL,
             ICI_LAST_SYMBOL, ici_carriers);
    $display("ici_doppler: input error %0d, output error %0d (1/256 LSB squared)",
             ici_input_error, ici_output_error);
    $display("ici_doppler: output error %0.2f dB against the input error", ratio_db);
    if (ici_output_error >= ici_input_error)
      fail($sformatf("case ici_doppler: the canceller raises the error by %0.2f dB", ratio_db));
  endtask

  task automatic test_workload();
    power_on_reset();
    play_whole_case("workload");
    close_rate();
    if (rate_bursts == 0) fail("no burst to measure the output rate on");
    $display("FIGURE output_rate_pct %0d", rate_min_pct);
    $display("FIGURE latency_cycles %0d", latency_max);
    settle_status();
    check_counts();
  endtask

  task automatic test_registers();
    int response;
    logic [31:0] data;
    logic [31:0] expected_values [5];
    logic [2:0] sizes [7];

    // power-on reset, with transfers from the first hclk cycle after hresetn rises
    #1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (3) @(posedge clk);
    monitor_on = 1'b1;
    repeat (10) @(posedge hclk);
    #1;
    bus_acquire();
    hresetn = 1'b1;
    rst_n = 1'b1;
    bus_request(0, 1'b1, IRQ_ENABLE, 32'h5);
    bus_request(1, 1'b1, CTRL, ctrl_word(1'b1, 1'b0, 2'd2, 1'b0));
    bus_request(2, 1'b0, IRQ_ENABLE, '0);
    bus_run(3, 1'b1);
    if (ahb.response[0] != OKAY) fail("write in the first hclk cycle after hresetn refused");
    if (ahb.response[1] != ERROR) fail("write to CTRL with the core held not answered ERROR");
    if (ahb.response[2] != OKAY || ahb.response_data[2] != 32'h5)
      fail($sformatf("read-back of the first write: %s, %h", response_name(ahb.response[2]),
                     ahb.response_data[2]));
    bus_release();
    poll_core_backed(200);
    wait_ready(40, 2000);
    repeat (20) next_hclk();

    // reset values
    read_expect(ID, ID_VALUE);
    read_expect(CTRL, 32'h2);
    read_expect(DS_THRESHOLD, 32'hE0);
    read_expect(STATUS, 32'h20);
    read_expect(BURSTS, 32'h0);
    read_expect(IRQ_STATUS, 32'h0);
    read_expect(IRQ_ENABLE, 32'h5);
    write_expect(IRQ_ENABLE, 32'h0, OKAY);

    // access of each register
    write_expect(ID, '1, OKAY);
    read_expect(ID, ID_VALUE);
    write_expect(CTRL, '1, OKAY);
    read_expect(CTRL, 32'hF);
    write_expect(CTRL, 32'h0000_0105, OKAY);
    read_expect(CTRL, 32'h5);
    write_expect(CTRL, 32'hFFFF_FEF2, OKAY);
    read_expect(CTRL, 32'h2);
    write_expect(DS_THRESHOLD, 32'hFFFF_FF5A, OKAY);
    read_expect(DS_THRESHOLD, 32'h5A);
    write_expect(DS_THRESHOLD, 32'h0000_00E0, OKAY);
    read_expect(DS_THRESHOLD, 32'hE0);
    write_expect(STATUS, '1, OKAY);
    read_expect(STATUS, 32'h20);
    write_expect(BURSTS, '1, OKAY);
    read_expect(BURSTS, 32'h0);
    write_expect(IRQ_STATUS, '1, OKAY);
    read_expect(IRQ_STATUS, 32'h0);
    write_expect(IRQ_ENABLE, '1, OKAY);
    read_expect(IRQ_ENABLE, 32'h7);
    write_expect(IRQ_ENABLE, 32'h0, OKAY);
    read_expect(IRQ_ENABLE, 32'h0);

    // every size but a word gets ERROR and has no effect
    sizes = '{3'd0, 3'd1, 3'd3, 3'd4, 3'd5, 3'd6, 3'd7};
    foreach (sizes[n]) begin
      write_expect(IRQ_ENABLE, 32'h7, ERROR, sizes[n]);
      write_expect(CTRL, 32'h1, ERROR, sizes[n]);
      write_expect(8'h40, '1, ERROR, sizes[n]);
      read_expect(ID, '0, '0, sizes[n], ERROR);
      read_expect(8'h44, '0, '0, sizes[n], ERROR);
    end
    read_expect(IRQ_ENABLE, 32'h0);
    read_expect(CTRL, 32'h2);

    // unmapped addresses read as zero and ignore writes
    for (int address = 8'h1C; address <= 8'hFC; address += 16) begin
      int count;
      count = address + 12 <= 8'hFC ? 8 : 2 * ((8'hFC - address) / 4 + 1);
      bus_acquire();
      for (int n = 0; n < count / 2; n++) begin
        bus_request(2 * n, 1'b1, 8'(address + 4 * n), '1);
        bus_request(2 * n + 1, 1'b0, 8'(address + 4 * n), '0);
      end
      bus_run(count, 1'b0);
      for (int n = 0; n < count; n++) begin
        if (ahb.response[n] != OKAY || (n % 2 == 1 && ahb.response_data[n] != '0))
          fail($sformatf("unmapped 0x%02h: %s, %h", ahb.request_address[n],
                         response_name(ahb.response[n]), ahb.response_data[n]));
      end
      bus_release();
    end

    // a complete burst
    offer_burst(CARRIERS_2K, 1'b0, 2'd0, 20);
    settle_status();
    check_counts();
    read_expect(BURSTS, 32'h0000_0001);
    read_expect(IRQ_STATUS, 32'h1);
    check_irq(3'b001);
    write_expect(IRQ_ENABLE, 32'h1, OKAY);
    check_irq(3'b001);
    write_expect(IRQ_STATUS, 32'h6, OKAY);
    read_expect(IRQ_STATUS, 32'h1);
    check_irq(3'b001);
    write_expect(IRQ_STATUS, 32'h1, OKAY);
    read_expect(IRQ_STATUS, 32'h0);
    check_irq(3'b000);

    // a truncated burst
    offer_burst(300, 1'b1, 2'd0, 20);
    settle_status();
    read_expect(BURSTS, 32'h0001_0002);
    read_expect(IRQ_STATUS, 32'h3);
    check_irq(3'b011);
    write_expect(IRQ_ENABLE, 32'h2, OKAY);
    check_irq(3'b011);
    write_expect(IRQ_ENABLE, 32'h4, OKAY);
    check_irq(3'b011);

    // a refused burst, 5 cycles after a truncated one
    offer_burst(120, 1'b0, 2'd1, 20);
    offer_burst(40, 1'b1, 2'd1, 5);
    settle_status();
    read_expect(BURSTS, 32'h0102_0003);
    check_counts();
    read_expect(IRQ_STATUS, 32'h7);
    write_expect(IRQ_STATUS, 32'h2, OKAY);
    read_expect(IRQ_STATUS, 32'h5);
    for (int enable = 0; enable < 8; enable++) begin
      write_expect(IRQ_ENABLE, enable, OKAY);
      check_irq(3'b101);
    end
    write_expect(IRQ_STATUS, 32'h7, OKAY);
    read_expect(IRQ_STATUS, 32'h0);
    check_irq(3'b000);

    // interpolation mode of the last burst of each branch
    write_config(ctrl_word(1'b0, 1'b1, 2'd2, 1'b0), 8'hE0, 1'b0);
    while (cycle < uncertain_until) next_cycle();
    offer_burst(60, 1'b0, 2'd2, 20);
    offer_burst(60, 1'b1, 2'd2, 20);
    settle_status();
    read_expect(STATUS, 32'h38, 32'h78);
    write_config(ctrl_word(1'b0, 1'b1, 2'd1, 1'b0), 8'hE0, 1'b0);
    while (cycle < uncertain_until) next_cycle();
    offer_burst(60, 1'b0, 2'd3, 20);
    settle_status();
    read_expect(STATUS, 32'h30, 32'h78);
    check_counts();

    // hresetn alone, with a write in the first hclk cycle after it
    write_expect(IRQ_ENABLE, 32'h3, OKAY);
    write_expect(DS_THRESHOLD, 32'h33, OKAY);
    next_hclk();
    bus_acquire();
    hresetn = 1'b0;
    repeat (3) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    bus_request(0, 1'b1, DS_THRESHOLD, 32'h5A);
    bus_request(1, 1'b0, DS_THRESHOLD, '0);
    bus_request(2, 1'b0, CTRL, '0);
    bus_request(3, 1'b0, IRQ_ENABLE, '0);
    bus_request(4, 1'b0, IRQ_STATUS, '0);
    bus_run(5, 1'b1);
    bus_release();
    expected_values = '{32'h5A, 32'h5A, 32'h2, 32'h0, 32'h0};
    for (int n = 0; n < 5; n++) begin
      if (ahb.response[n] != OKAY || (n > 0 && ahb.response_data[n] != expected_values[n]))
        fail($sformatf("transfer %0d after hresetn alone: %s, %h, expected %h", n,
                       response_name(ahb.response[n]), ahb.response_data[n], expected_values[n]));
    end
    while (cycle < uncertain_until) next_cycle();

    // rst_n alone: core-backed registers answer ERROR and keep their values
    write_expect(CTRL, 32'h6, OKAY);
    while (cycle < uncertain_until) next_cycle();
    #(random_phase());
    fork
      begin
        rst_n = 1'b0;
        #(RESET_LENGTH);
        rst_n = 1'b1;
      end
      begin
        bus_acquire();
        @(posedge hclk);
        @(posedge hclk);
        #1;
        bus_request(0, 1'b1, CTRL, 32'h1);
        bus_request(1, 1'b0, ID, '0);
        bus_request(2, 1'b1, IRQ_ENABLE, 32'h2);
        bus_run(3, 1'b1);
        if (ahb.response[0] != ERROR) fail("write to CTRL in core reset not answered ERROR");
        if (ahb.response[1] != OKAY || ahb.response_data[1] != ID_VALUE)
          fail("read of ID in core reset");
        if (ahb.response[2] != OKAY) fail("write to IRQ_ENABLE in core reset not answered OKAY");
        bus_release();
      end
    join
    poll_core_backed(200);
    read_expect(CTRL, 32'h6);
    read_expect(IRQ_ENABLE, 32'h2);
    wait_ready_rise(600);
    settle_status();
    check_counts();
  endtask

  // Lowered 1 ns after an hclk edge, bist_en is seen low at the next edge
  // (X0) and the request drops at the one after (X1). bist_select then falls
  // at R5, bist_hold at R8 and fft_ready rises one edge later, where R1 is
  // the first clk edge after X1.
  task automatic check_bist_exit();
    @(posedge hclk);
    #2;
    if (bist_ready) fail("bist_ready still high at the hclk edge after bist_en fell");
    @(posedge hclk);
    for (int edge_count = 1; edge_count <= 9; edge_count++) begin
      @(posedge clk);
      #2;
      if (edge_count < 9 && fft_ready)
        fail($sformatf("fft_ready high at clk edge R%0d of the BIST exit, before R9", edge_count));
      if (edge_count == 9 && !fft_ready)
        fail("fft_ready not high at clk edge R9 of the BIST exit");
    end
  endtask

  task automatic wait_bist_ready(int limit);
    int edge_count;
    edge_count = 0;
    while (!bist_ready) begin
      next_hclk();
      edge_count++;
      if (edge_count > limit) begin
        fail($sformatf("bist_ready not high within %0d hclk cycles of bist_en", limit));
        finish_run();
      end
    end
  endtask

  // entry arithmetic of the specification, for the memory words that the core writes
  function automatic longint spec_rnd(longint value, int shift);
    if (shift == 0) return value;
    if (value >= 0) return (value + (64'sd1 << (shift - 1))) >>> shift;
    return -((-value + (64'sd1 << (shift - 1))) >>> shift);
  endfunction

  function automatic longint spec_sat(longint value, int width);
    longint high;
    high = (64'sd1 << (width - 1)) - 1;
    if (value > high) return high;
    if (value < -high - 1) return -high - 1;
    return value;
  endfunction

  function automatic longint spec_max(longint a, longint b);
    return a > b ? a : b;
  endfunction

  function automatic logic [63:0] covariance_word(bit updated, longint r, longint p11, longint p01,
                                                  longint p00);
    return {updated, 15'(r), 16'(p11), 16'(p01), 16'(p00)};
  endfunction

  // Covariance words of an entry predicted once from the initial state
  // (P_INIT 1024, P_INIT_SLOPE 64, R_INIT 256) with the process noise of
  // index 0, without a pilot and with a pilot whose z is zero, so that e = 0
  // and the state word stays zero.
  function automatic logic [63:0] initial_word(bit pilot);
    longint p00, p01, p11, r, v, s_value, exponent, index, reciprocal, k0, k1, r_next;
    p00 = spec_max(0, spec_sat(1024 + 2 * 0 + 64 + 0, 16));
    p01 = spec_sat(0 + 64, 16);
    p11 = spec_max(0, spec_sat(64 + 0, 16));
    r = 256;
    if (!pilot) return covariance_word(1'b0, r, p11, p01, p00);

    // gain from S = max(1, P00p + R) and recip[idx(S)]
    s_value = spec_max(1, p00 + r);
    exponent = 0;
    while ((64'sd1 << (exponent + 1)) <= s_value) exponent++;
    index = ((s_value << 8) >>> exponent) - 256;
    reciprocal = ((64'sd1 << 24) / (256 + index) + 1) >>> 1;
    k0 = spec_sat(spec_rnd(p00 * reciprocal, int'(exponent) + 1), 16);
    k1 = spec_sat(spec_rnd(p01 * reciprocal, int'(exponent) + 1), 16);

    // update with e = 0, so v = 0
    v = 0;
    r_next = spec_max(r + spec_rnd(v - p00 - r, 4), 16);
    if (r_next > 32767) r_next = 32767;
    return covariance_word(1'b1, r_next,
                           spec_max(0, spec_sat(p11 - spec_rnd(k1 * p01, 14), 16)),
                           spec_sat(p01 - spec_rnd(k0 * p01, 14), 16),
                           spec_max(0, spec_sat(p00 - spec_rnd(k0 * p00, 14), 16)));
  endfunction

  // A burst of ten carriers on branch 1, symbol 1, after a restart: entries 0
  // to 3 are written at addresses 256 and 257 of their groups, entry 1 with
  // its pilot, and the reads of entries 4 and 5 above p_last write nothing.
  task automatic check_burst_memory();
    int accepted_before;
    write_config(ctrl_word(1'b0, 1'b1, 2'd0, 1'b0), 8'hE0, 1'b0);
    while (cycle < uncertain_until) next_cycle();
    wait_ready(MIN_GAP + 4, 2000);
    accepted_before = accepted_total;
    for (int k = 0; k < 10; k++) begin
      next_cycle();
      if (k == 3) drive_carrier(1'b0, 1'b0, 2'd0, 12'd0, 12'd0);
      else drive_carrier(k == 0, 1'b1, 2'd1, random_sample(), random_sample());
    end
    next_cycle();
    drive_idle();
    if (accepted_total != accepted_before + 1)
      fail("the burst ahead of the memory check was refused");
    drain();

    // macro 2g holds the state bank of group g, 2g + 1 its covariance bank
    macro_shadow[0][256] = '0;
    macro_shadow[0][257] = '0;
    macro_shadow[2][256] = '0;
    macro_shadow[4][256] = '0;
    macro_shadow[1][256] = initial_word(1'b0);
    macro_shadow[1][257] = initial_word(1'b0);
    macro_shadow[3][256] = initial_word(1'b1);
    macro_shadow[5][256] = initial_word(1'b0);

    next_hclk();
    bist_en = 1'b1;
    wait_bist_ready(2000);
    for (int m = 0; m < MACROS; m++) begin
      bist_command(6'(1 << m), 1'b0, 9'd256, '0);
      bist_command(6'(1 << m), 1'b0, 9'd257, '0);
      bist_command(6'(1 << m), 1'b0, 9'd258, '0);
      bist_command(6'(1 << m), 1'b0, 9'd0, '0);
    end
    bist_idle();
    repeat (4) next_hclk();
    bist_en = 1'b0;
    check_bist_exit();
  endtask

  task automatic test_bist();
    int entry_line;
    int last_line;
    int bursts_before;
    int enable_edges;
    logic [63:0] hidden;

    foreach (macro_known[m, address]) macro_known[m][address] = 1'b0;
    power_on_reset();

    // a bist_en pulse that ends before bist_ready rises hands the macros back
    next_hclk();
    bist_en = 1'b1;
    repeat (2) next_hclk();
    bist_en = 1'b0;
    for (int edge_count = 0; edge_count < 300; edge_count++) begin
      next_hclk();
      if (bist_ready) fail("bist_ready rose after a bist_en pulse had ended");
    end
    wait_ready_rise(2000);
    if (!fft_ready) finish_run();

    load_case("workload");

    // bist_en in mid-burst 2, so burst 3 must be refused
    entry_line = burst_line(2) + 900;
    last_line = burst_line(3) + 200;
    hidden = {random32(), random32()};
    fork
      play_case(last_line, entry_line);
      begin
        wait (player_mark);
        next_hclk();
        bist_en = 1'b1;
        // a write while bist_ready is low is not taken
        bist_command(6'b000001, 1'b1, 9'h1FF, hidden);
        bist_idle();
      end
    join
    drain();
    check_expected_count(expected_lines_of(3));
    if (accepted_total != 3) fail($sformatf("%0d bursts accepted around bist_en, expected 3",
                                            accepted_total));
    if (refused_count != 1) fail("the burst after bist_en was not refused");

    // hand-over
    enable_edges = 0;
    while (!bist_ready) begin
      next_hclk();
      enable_edges++;
      if (enable_edges > 2000) begin
        fail("bist_ready not high after the last burst");
        finish_run();
      end
    end
    repeat (40) next_hclk();
    read_expect(STATUS, 32'h40, 32'h60);

    // every address of every macro
    next_hclk();
    bist_command(6'b000001, 1'b0, 9'h1FF, hidden, BIST_DIFFERENT);
    for (int m = 0; m < MACROS; m++) begin
      for (int address = 0; address < MACRO_WORDS; address++)
        bist_command(6'(1 << m), 1'b1, 9'(address), bist_pattern(m, address));
    end
    for (int m = 0; m < MACROS; m++) begin
      for (int address = 0; address < MACRO_WORDS; address++)
        bist_command(6'(1 << m), 1'b0, 9'(address), '0);
    end

    // several macros at once: writes to each, reads ORed
    bist_command(6'b110000, 1'b1, 9'd5, bist_pattern(7, 5));
    bist_command(6'b000011, 1'b1, 9'd300, bist_pattern(7, 300));
    for (int m = 0; m < MACROS; m++) bist_command(6'(1 << m), 1'b0, 9'd5, '0);
    bist_command(6'b111111, 1'b0, 9'd7, '0);
    bist_command(6'b000101, 1'b0, 9'd511, '0);
    bist_command(6'b000011, 1'b0, 9'd300, '0);
    bist_command(6'b101010, 1'b0, 9'd0, '0);
    bist_idle();
    repeat (12) next_hclk();
    if (bist_reads_checked != 6 * MACRO_WORDS + 11)
      fail($sformatf("%0d BIST reads checked", bist_reads_checked));

    // rst_n alone with bist_en held: the port closes, BIST is entered again
    // and the macros keep what BIST wrote
    #(random_phase());
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    next_hclk();
    wait_bist_ready(200);
    for (int m = 0; m < MACROS; m++) begin
      bist_command(6'(1 << m), 1'b0, 9'd5, '0);
      bist_command(6'(1 << m), 1'b0, 9'd300, '0);
    end
    bist_idle();
    repeat (4) next_hclk();

    // exit, a short burst whose memory words are read back, then a case after the restart
    bist_en = 1'b0;
    check_bist_exit();
    check_burst_memory();
    wait_ready_rise(2000);
    repeat (40) next_hclk();
    read_expect(STATUS, 32'h20, 32'h60);
    play_case(burst_line(6));
    drain();
    check_expected_count(expected_lines_of(6));
    bist_resets();
  endtask

  // BIST writes around hresetn
  // Each write has its own slot (macro slot % 6 at address 64 + slot / 6) and
  // its own data. It must be found in its macro exactly when bist_ready was
  // high at the hclk edge that ended its cycle. bist_ready is sampled 0.5 ns
  // before that edge, so hresetn never falls later in the cycle than that.
  localparam int ROUND_SLOTS = 40;
  localparam int SESSION_ROUNDS = 6;
  localparam int ENTRY_ROUNDS = 21;
  localparam int RESET_SLOTS = (SESSION_ROUNDS + ENTRY_ROUNDS) * ROUND_SLOTS;

  logic [63:0] slot_data [RESET_SLOTS];
  bit          slot_taken [RESET_SLOTS];
  int          slot_next = 0;
  bit          ready_at_fall = 1'b0;
  bit          round_released = 1'b0;
  int          writes_refused = 0;

  function automatic int slot_macro(int slot);
    return slot % MACROS;
  endfunction

  function automatic logic [8:0] slot_address(int slot);
    return 9'(64 + slot / MACROS);
  endfunction

  // bit 39 tells the writes of a round from the words written before it
  function automatic logic [63:0] slot_pattern(int slot, bit round);
    logic [63:0] value;
    value = bist_pattern(slot_macro(slot), int'(slot_address(slot)));
    value[51:40] = 12'(slot);
    value[39] = round;
    return value;
  endfunction

  task automatic slot_write(int slot);
    logic [63:0] data;
    data = slot_pattern(slot, 1'b1);
    bist_men = 6'(1 << slot_macro(slot));
    bist_wen = 1'b1;
    bist_ren = 1'b0;
    bist_addr = slot_address(slot);
    bist_din = data;
    #(HCLK_PERIOD - 1.5);
    slot_data[slot] = data;
    slot_taken[slot] = bist_ready;
    if (bist_ready) begin
      macro_shadow[slot_macro(slot)][slot_address(slot)] = data;
      macro_known[slot_macro(slot)][slot_address(slot)] = 1'b1;
    end else begin
      writes_refused++;
    end
    @(posedge hclk);
    #1;
  endtask

  // a write in every cycle until three have been taken after the release
  task automatic round_writes(int first);
    int taken_after;
    taken_after = 0;
    while (taken_after < 3 && slot_next < first + ROUND_SLOTS) begin
      slot_write(slot_next);
      if (round_released && slot_taken[slot_next]) taken_after++;
      slot_next++;
    end
    bist_idle();
  endtask

  // hresetn after the delay, held for the minimum length and released 1 ns after an hclk edge
  task automatic round_reset(realtime delay);
    #(delay);
    ready_at_fall = bist_ready;
    hresetn = 1'b0;
    #0.5;
    if (bist_ready) fail("bist_ready still high 0.5 ns after hresetn fell");
    #(RESET_LENGTH - 0.5);
    next_hclk();
    hresetn = 1'b1;
    round_released = 1'b1;
  endtask

  task automatic round_read_back(int first);
    for (int slot = first; slot < slot_next; slot++) begin
      if (slot_taken[slot])
        bist_command(6'(1 << slot_macro(slot)), 1'b0, slot_address(slot), '0);
      else
        bist_command(6'(1 << slot_macro(slot)), 1'b0, slot_address(slot), slot_data[slot],
                     BIST_DIFFERENT);
    end
    bist_idle();
    repeat (4) next_hclk();
  endtask

  task automatic bist_resets();
    int first;
    int reads_before;
    int early_falls;

    // entry, and every slot written while bist_ready is steady
    next_hclk();
    bist_en = 1'b1;
    wait_bist_ready(2000);
    for (int slot = 0; slot < RESET_SLOTS; slot++)
      bist_command(6'(1 << slot_macro(slot)), 1'b1, slot_address(slot), slot_pattern(slot, 1'b0));
    bist_idle();
    reads_before = bist_reads_checked;

    // hresetn in a session, at a later point of the hclk cycle in each round
    for (int round = 0; round < SESSION_ROUNDS; round++) begin
      first = slot_next;
      round_released = 1'b0;
      fork
        round_writes(first);
        round_reset((3 + round) * HCLK_PERIOD + 0.5 + 3.5 * round);
      join
      if (!ready_at_fall)
        fail($sformatf("bench: hresetn of session round %0d fell outside BIST", round));
      wait_bist_ready(200);
      round_read_back(first);
    end
    bist_en = 1'b0;
    check_bist_exit();

    // hresetn 2 to 8 hclk cycles after bist_en rises, at three points of the
    // cycle, which covers the grant of an entry from an idle core
    early_falls = 0;
    for (int round = 0; round < ENTRY_ROUNDS; round++) begin
      wait_ready(4, 2000);
      next_hclk();
      first = slot_next;
      round_released = 1'b0;
      bist_en = 1'b1;
      fork
        round_writes(first);
        round_reset((2 + round / 3) * HCLK_PERIOD + 2.5 + 6.5 * (round % 3));
      join
      if (!ready_at_fall) early_falls++;
      wait_bist_ready(200);
      round_read_back(first);
      bist_en = 1'b0;
      check_bist_exit();
    end
    if (early_falls == 0)
      fail("bench: bist_ready had risen before every hresetn of the entry rounds");
    if (bist_reads_checked != reads_before + slot_next)
      fail($sformatf("%0d BIST reads checked after hresetn, %0d writes",
                     bist_reads_checked - reads_before, slot_next));
    $display("BIST writes around hresetn: %0d, %0d with bist_ready low, %0d entries reset early",
             slot_next, writes_refused, early_falls);

    wait_ready_rise(2000);
    repeat (40) next_hclk();
    read_expect(STATUS, 32'h20, 32'h60);
  endtask

  task automatic test_reset(int kind);
    power_on_reset();
    wait_ready(8, 2000);
    start_traffic();
    wait_accepted_bursts(6, 40000);
    // A configuration write (CTRL then DS_THRESHOLD, so the word is sent
    // twice) is swept over 400 ns and a status transfer over 300 ns, in steps
    // of one hclk period and of one clk period. At the ports, core-backed
    // registers answer OKAY 280 to 360 ns after an rst_n release, which is
    // one configuration transfer and its acknowledgement with polling.
    for (int phase = 0; phase < 5; phase++) begin
      int steps;
      bit aligned;
      aligned = phase < 2;
      case (phase)
        0: steps = kind == CORE_RESET ? 0 : 20;
        1: steps = kind == CORE_RESET ? 0 : 15;
        2: steps = 48;
        3: steps = 36;
        default: steps = kind == BOTH_RESETS ? 4 : 0;
      endcase
      for (int step = 0; step < steps; step++) begin
        reset_event(kind, phase % 2 == 1, aligned || phase == 4, step,
                    phase == 4 ? 1 + step % 2 : 0);
        if (step % 4 == 3) counts_after_event();
      end
    end
    counts_after_event();
    stop_traffic();
    if (kind == CORE_RESET) four_k_at_ready();
    settle_burst();
    play_whole_case(kind == CORE_RESET ? "mode4k"
                    : kind == FABRIC_RESET ? "config_change" : "truncated");
  endtask

  // run selection and watchdog
  initial begin
    longint seed;
    longint limit;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) begin
      random_state ^= 64'(seed) * 64'h9E37_79B9_7F4A_7C15;
      if (random_state == 0) random_state = 64'h2545_F491_4F6C_DD1D;
    end
    $display("test %s, clk period %0.3f ns", test_name, clk_period);
    case (test_name)
      "workload": limit = 50000;
      "registers": limit = 40000;
      "ici_doppler": limit = 90000;
      "numeric_edges": limit = 120000;
      "bist": limit = 60000;
      "reset_core", "reset_fabric", "reset_both": limit = 400000;
      default: limit = 30000;
    endcase
    fork
      begin
        repeat (limit) @(posedge clk);
        fail($sformatf("watchdog: %s still running after %0d clk cycles", test_name, limit));
        finish_run();
      end
    join_none
    case (test_name)
      "workload": test_workload();
      "mode4k", "config_change", "truncated", "restart_noise", "static_noise":
        test_case(test_name);
      "numeric_edges": begin
        test_case(test_name);
        test_ici_doppler(1'b1);
      end
      "ici_doppler": test_ici_doppler(1'b0);
      "registers": test_registers();
      "bist": test_bist();
      "reset_core", "reset_fabric", "reset_both":
        test_reset(test_name == "reset_core" ? CORE_RESET
                   : test_name == "reset_fabric" ? FABRIC_RESET : BOTH_RESETS);
      default: fail($sformatf("no run named %s", test_name));
    endcase
    repeat (8) next_cycle();
    finish_run();
  end

endmodule
