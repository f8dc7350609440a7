module sce_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        scan_en,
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
  output logic        config_mode_4k,
  output logic        config_two_branch,
  output logic [1:0]  config_interp_force,
  output logic [7:0]  config_ds_threshold,
  output logic        config_restart_toggle,
  output logic        config_valid,
  input  logic [2:0]  doppler_index,
  input  logic        multi_tap_b0,
  input  logic        multi_tap_b1,
  input  logic        fft_ready,
  input  logic        bist_active,
  input  logic [15:0] accepted_count,
  input  logic [7:0]  truncated_count,
  input  logic [7:0]  refused_count
);

  localparam logic [31:0] BLOCK_ID = 32'h5CE0_0100;

  localparam logic [2:0] INDEX_ID           = 3'd0;
  localparam logic [2:0] INDEX_CTRL         = 3'd1;
  localparam logic [2:0] INDEX_DS_THRESHOLD = 3'd2;
  localparam logic [2:0] INDEX_STATUS       = 3'd3;
  localparam logic [2:0] INDEX_BURSTS       = 3'd4;
  localparam logic [2:0] INDEX_IRQ_STATUS   = 3'd5;
  localparam logic [2:0] INDEX_IRQ_ENABLE   = 3'd6;

  // crossing state, both directions
  logic        sender_up;
  logic        sender_down;
  logic [1:0]  receiver_state;
  logic        config_request;
  logic        config_ack;
  logic        config_ack_synced;
  logic [12:0] config_word_sent;
  logic        status_request;
  logic        status_request_synced;
  logic        status_ack;
  logic [38:0] status_word_sent;

  // address phase decode
  logic       transfer;
  logic       mapped;
  logic [2:0] index;
  logic       core_backed;
  logic       core_ready;
  logic       core_held;
  logic       transfer_error;
  logic       transfer_ok;

  assign transfer    = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign index       = ahb_haddr[4:2];
  assign mapped      = (ahb_haddr[7:5] == 3'd0) && (index != 3'd7);
  assign core_backed = mapped && (index >= INDEX_CTRL) && (index <= INDEX_BURSTS);

  assign transfer_error = transfer && ((ahb_hsize != 3'b010) || (core_backed && core_held));
  assign transfer_ok    = transfer && !transfer_error;

  // data phase
  logic       error_first;
  logic       error_second;
  logic       read_valid;
  logic [2:0] read_index;
  logic       write_ctrl;
  logic       write_ds_threshold;
  logic       write_irq_status;
  logic       write_irq_enable;
  logic       write_ctrl_next;
  logic       write_ds_threshold_next;
  logic       write_irq_status_next;
  logic       write_irq_enable_next;

  assign write_ctrl_next         = transfer_ok && ahb_hwrite && mapped && (index == INDEX_CTRL);
  assign write_ds_threshold_next = transfer_ok && ahb_hwrite && mapped && (index == INDEX_DS_THRESHOLD);
  assign write_irq_status_next   = transfer_ok && ahb_hwrite && mapped && (index == INDEX_IRQ_STATUS);
  assign write_irq_enable_next   = transfer_ok && ahb_hwrite && mapped && (index == INDEX_IRQ_ENABLE);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      error_first        <= 1'b0;
      error_second       <= 1'b0;
      read_valid         <= 1'b0;
      read_index         <= 3'd0;
      write_ctrl         <= 1'b0;
      write_ds_threshold <= 1'b0;
      write_irq_status   <= 1'b0;
      write_irq_enable   <= 1'b0;
    end else begin
      error_first        <= transfer_error;
      error_second       <= error_first;
      read_valid         <= transfer_ok && !ahb_hwrite && mapped;
      read_index         <= index;
      write_ctrl         <= write_ctrl_next;
      write_ds_threshold <= write_ds_threshold_next;
      write_irq_status   <= write_irq_status_next;
      write_irq_enable   <= write_irq_enable_next;
    end
  end

  // two-cycle error response
  assign ahb_hreadyout = !error_first;
  assign ahb_hresp     = error_first || error_second;

  // control register
  logic       ctrl_clock;
  logic       ctrl_mode_4k;
  logic       ctrl_two_branch;
  logic [1:0] ctrl_interp_force;
  logic       ctrl_restart_toggle;

  sce_clock_gate u_ctrl_gate (
    .clock       (hclk),
    .enable      (write_ctrl),
    .test_enable (scan_en),
    .gated_clock (ctrl_clock)
  );

  always_ff @(posedge ctrl_clock or negedge hresetn) begin
    if (!hresetn) begin
      ctrl_mode_4k        <= 1'b0;
      ctrl_two_branch     <= 1'b1;
      ctrl_interp_force   <= 2'd0;
      ctrl_restart_toggle <= 1'b0;
    end else begin
      ctrl_mode_4k        <= ahb_hwdata[0];
      ctrl_two_branch     <= ahb_hwdata[1];
      ctrl_interp_force   <= ahb_hwdata[3:2];
      ctrl_restart_toggle <= ctrl_restart_toggle ^ ahb_hwdata[8];
    end
  end

  // delay-spread threshold
  logic       threshold_clock;
  logic [7:0] ds_threshold;

  sce_clock_gate u_threshold_gate (
    .clock       (hclk),
    .enable      (write_ds_threshold),
    .test_enable (scan_en),
    .gated_clock (threshold_clock)
  );

  always_ff @(posedge threshold_clock or negedge hresetn) begin
    if (!hresetn) begin
      ds_threshold <= 8'hE0;
    end else begin
      ds_threshold <= ahb_hwdata[7:0];
    end
  end

  // interrupt enable
  logic       irq_enable_clock;
  logic [2:0] irq_enable;

  sce_clock_gate u_irq_enable_gate (
    .clock       (hclk),
    .enable      (write_irq_enable),
    .test_enable (scan_en),
    .gated_clock (irq_enable_clock)
  );

  always_ff @(posedge irq_enable_clock or negedge hresetn) begin
    if (!hresetn) begin
      irq_enable <= 3'd0;
    end else begin
      irq_enable <= ahb_hwdata[2:0];
    end
  end

  // link state, sender end
  // The receiver state is Gray coded as {link, up}: down 00, ready 01, link 11,
  // leaving 10. The sender comes up only on ready, in which the receiver has
  // cleared its end, and goes down when hresetn falls or the receiver leaves.
  logic [1:0] receiver_state_synced;
  logic       receiver_ready;
  logic       receiver_linked;

  sce_sync #(.WIDTH(2)) u_receiver_sync (
    .clock    (hclk),
    .reset_n  (hresetn),
    .data_in  (receiver_state),
    .data_out (receiver_state_synced)
  );

  assign receiver_ready  = receiver_state_synced == 2'b01;
  assign receiver_linked = receiver_state_synced == 2'b11;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      sender_down <= 1'b1;
    end else if (sender_down) begin
      sender_down <= !receiver_ready;
    end else begin
      sender_down <= !receiver_state_synced[0];
    end
  end

  assign sender_up = !sender_down;

  // configuration sender
  logic config_dirty;
  logic config_send;
  logic config_sent;
  logic config_done;
  logic config_busy;
  logic config_write;
  logic config_word_clock;

  sce_sync u_config_ack_sync (
    .clock    (hclk),
    .reset_n  (hresetn),
    .data_in  (config_ack),
    .data_out (config_ack_synced)
  );

  assign config_busy  = config_request != config_ack_synced;
  assign config_write = write_ctrl || write_ds_threshold;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      config_request <= 1'b0;
      config_dirty   <= 1'b1;
      config_send    <= 1'b0;
      config_sent    <= 1'b0;
      config_done    <= 1'b0;
    end else if (!sender_up) begin
      config_request <= 1'b0;
      config_dirty   <= 1'b1;
      config_send    <= 1'b0;
      config_sent    <= 1'b0;
      config_done    <= 1'b0;
    end else begin
      config_send  <= config_dirty && !config_busy && !config_send;
      config_dirty <= config_write || (config_dirty && !config_send);
      if (config_send) begin
        config_request <= !config_request;
        config_sent    <= 1'b1;
      end
      if (config_sent && !config_busy && !config_send) begin
        config_done <= 1'b1;
      end
    end
  end

  // The word in flight is never reset. A word caught by hresetn as it is
  // loaded may be torn, but sender_down rises with it and the receiver then
  // drops it.
  sce_clock_gate u_config_word_gate (
    .clock       (hclk),
    .enable      (config_send),
    .test_enable (scan_en),
    .gated_clock (config_word_clock)
  );

  always_ff @(posedge config_word_clock) begin
    config_word_sent <= {ctrl_restart_toggle, ds_threshold, ctrl_interp_force, ctrl_two_branch, ctrl_mode_4k};
  end

  // status receiver
  // A snapshot is taken only after its request has been seen at two edges
  // with the receiver seen linked at both. The core reset clears the receiver
  // state at once, so a word that the core reset caught as it was sent is
  // dropped.
  logic        status_pending;
  logic        status_wait;
  logic        status_load;
  logic        status_load_next;
  logic        status_seen;
  logic        status_clock;
  logic [38:0] status_snapshot;

  sce_sync u_status_request_sync (
    .clock    (hclk),
    .reset_n  (hresetn),
    .data_in  (status_request),
    .data_out (status_request_synced)
  );

  assign status_pending   = sender_up && receiver_linked && (status_request_synced != status_ack);
  assign status_load_next = status_wait && status_pending;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      status_ack  <= 1'b0;
      status_wait <= 1'b0;
      status_load <= 1'b0;
      status_seen <= 1'b0;
    end else if (!sender_up) begin
      status_ack  <= 1'b0;
      status_wait <= 1'b0;
      status_load <= 1'b0;
      status_seen <= 1'b0;
    end else begin
      status_wait <= status_pending && !status_wait && !status_load;
      status_load <= status_load_next;
      if (status_load) begin
        status_ack  <= !status_ack;
        status_seen <= 1'b1;
      end
    end
  end

  sce_clock_gate u_status_gate (
    .clock       (hclk),
    .enable      (status_load),
    .test_enable (scan_en),
    .gated_clock (status_clock)
  );

  always_ff @(posedge status_clock or negedge hresetn) begin
    if (!hresetn) begin
      status_snapshot <= '0;
    end else begin
      status_snapshot <= status_word_sent;
    end
  end

  assign core_ready = receiver_linked && config_done && status_seen;

  // core reset seen from the bus
  // Only a core reset makes the core-backed registers answer ERROR. After
  // hresetn alone they answer at once, so a transfer in the first hclk cycle
  // after its release is served, and the word is sent once the link is up.
  // This synchronizer has no reset, so that it tracks rst_n through hresetn.
  logic core_reset_seen_n;
  logic core_waiting;

  sce_sync u_core_reset_sync (
    .clock    (hclk),
    .reset_n  (1'b1),
    .data_in  (core_reset_n),
    .data_out (core_reset_seen_n)
  );

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      core_waiting <= 1'b0;
    end else if (!core_reset_seen_n) begin
      core_waiting <= 1'b1;
    end else if (core_ready) begin
      core_waiting <= 1'b0;
    end
  end

  assign core_held = core_waiting || !core_reset_seen_n;

  // interrupt status, the first snapshot after a link-up sets no bit
  logic       irq_status_update;
  logic       irq_status_clock;
  logic [2:0] irq_status;
  logic [2:0] irq_set;
  logic [2:0] irq_clear;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq_status_update <= 1'b0;
    end else begin
      irq_status_update <= status_load_next || write_irq_status_next;
    end
  end

  sce_clock_gate u_irq_status_gate (
    .clock       (hclk),
    .enable      (irq_status_update),
    .test_enable (scan_en),
    .gated_clock (irq_status_clock)
  );

  assign irq_set[0] = status_load && status_seen && (status_word_sent[22:7] != status_snapshot[22:7]);
  assign irq_set[1] = status_load && status_seen && (status_word_sent[30:23] != status_snapshot[30:23]);
  assign irq_set[2] = status_load && status_seen && (status_word_sent[38:31] != status_snapshot[38:31]);
  assign irq_clear  = write_irq_status ? ahb_hwdata[2:0] : 3'd0;

  always_ff @(posedge irq_status_clock or negedge hresetn) begin
    if (!hresetn) begin
      irq_status <= 3'd0;
    end else begin
      irq_status <= irq_set | (irq_status & ~irq_clear);
    end
  end

  assign irq = |(irq_status & irq_enable);

  // read data
  logic [31:0] read_data;

  always_comb begin
    case (read_index)
      INDEX_ID:           read_data = BLOCK_ID;
      INDEX_CTRL:         read_data = {28'd0, ctrl_interp_force, ctrl_two_branch, ctrl_mode_4k};
      INDEX_DS_THRESHOLD: read_data = {24'd0, ds_threshold};
      INDEX_STATUS:       read_data = {25'd0, status_snapshot[6:0]};
      INDEX_BURSTS:       read_data = status_snapshot[38:7];
      INDEX_IRQ_STATUS:   read_data = {29'd0, irq_status};
      INDEX_IRQ_ENABLE:   read_data = {29'd0, irq_enable};
      default:            read_data = 32'd0;
    endcase
  end

  assign ahb_hrdata = read_valid ? read_data : 32'd0;

  // clk-domain end of both crossings
  sce_regs_core u_core (
    .clk                   (clk),
    .core_reset_n          (core_reset_n),
    .scan_en               (scan_en),
    .sender_down           (sender_down),
    .receiver_state        (receiver_state),
    .config_request        (config_request),
    .config_ack            (config_ack),
    .config_word_sent      (config_word_sent),
    .status_request        (status_request),
    .status_ack            (status_ack),
    .status_word_sent      (status_word_sent),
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
    .bist_active           (bist_active),
    .accepted_count        (accepted_count),
    .truncated_count       (truncated_count),
    .refused_count         (refused_count)
  );

endmodule
