module sce_regs_core (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        scan_en,
  input  logic        sender_down,
  output logic [1:0]  receiver_state,
  input  logic        config_request,
  output logic        config_ack,
  input  logic [12:0] config_word_sent,
  output logic        status_request,
  input  logic        status_ack,
  output logic [38:0] status_word_sent,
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

  localparam logic [1:0] RECEIVER_DOWN    = 2'b00;
  localparam logic [1:0] RECEIVER_READY   = 2'b01;
  localparam logic [1:0] RECEIVER_LINK    = 2'b11;
  localparam logic [1:0] RECEIVER_LEAVING = 2'b10;

  // The sender's down flag resets to low here, so after a core reset the
  // receiver waits for a sample that really shows the sender down.
  logic sender_down_synced;
  logic config_request_synced;
  logic status_ack_synced;

  sce_sync u_sender_down_sync (
    .clock    (clk),
    .reset_n  (core_reset_n),
    .data_in  (sender_down),
    .data_out (sender_down_synced)
  );

  sce_sync u_config_request_sync (
    .clock    (clk),
    .reset_n  (core_reset_n),
    .data_in  (config_request),
    .data_out (config_request_synced)
  );

  sce_sync u_status_ack_sync (
    .clock    (clk),
    .reset_n  (core_reset_n),
    .data_in  (status_ack),
    .data_out (status_ack_synced)
  );

  // link state, receiver end, Gray coded
  logic link_up;
  logic receiver_up;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      receiver_state <= RECEIVER_DOWN;
    end else begin
      case (receiver_state)
        RECEIVER_DOWN: begin
          if (sender_down_synced) begin
            receiver_state <= RECEIVER_READY;
          end
        end
        RECEIVER_READY: begin
          if (!sender_down_synced) begin
            receiver_state <= RECEIVER_LINK;
          end
        end
        RECEIVER_LINK: begin
          if (sender_down_synced) begin
            receiver_state <= RECEIVER_LEAVING;
          end
        end
        default: begin
          receiver_state <= RECEIVER_DOWN;
        end
      endcase
    end
  end

  assign receiver_up = receiver_state[0];
  assign link_up     = receiver_state == RECEIVER_LINK;

  // configuration receiver
  // A word is loaded only after its request has been seen at two edges with
  // the sender seen up at both, so a word that hresetn caught as it was sent
  // is dropped.
  logic config_pending;
  logic config_wait;
  logic config_load;
  logic config_clock;

  assign config_pending = link_up && !sender_down_synced && (config_request_synced != config_ack);

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      config_ack  <= 1'b0;
      config_wait <= 1'b0;
      config_load <= 1'b0;
    end else if (!receiver_up) begin
      config_ack  <= 1'b0;
      config_wait <= 1'b0;
      config_load <= 1'b0;
    end else begin
      config_wait <= config_pending && !config_wait && !config_load;
      config_load <= config_wait && config_pending;
      if (config_load) begin
        config_ack <= !config_ack;
      end
    end
  end

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      config_valid <= 1'b0;
    end else if (config_load) begin
      config_valid <= 1'b1;
    end
  end

  sce_clock_gate u_config_gate (
    .clock       (clk),
    .enable      (config_load),
    .test_enable (scan_en),
    .gated_clock (config_clock)
  );

  always_ff @(posedge config_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      config_mode_4k        <= 1'b0;
      config_two_branch     <= 1'b1;
      config_interp_force   <= 2'd0;
      config_ds_threshold   <= 8'hE0;
      config_restart_toggle <= 1'b0;
    end else begin
      config_mode_4k        <= config_word_sent[0];
      config_two_branch     <= config_word_sent[1];
      config_interp_force   <= config_word_sent[3:2];
      config_ds_threshold   <= config_word_sent[11:4];
      config_restart_toggle <= config_word_sent[12];
    end
  end

  // status sender
  logic [38:0] status_now;
  logic        status_send;
  logic        status_force;
  logic        status_busy;
  logic        status_clock;

  assign status_now  = {refused_count, truncated_count, accepted_count, bist_active, fft_ready, multi_tap_b1, multi_tap_b0, doppler_index};
  assign status_busy = status_request != status_ack_synced;

  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      status_request <= 1'b0;
      status_send    <= 1'b0;
      status_force   <= 1'b1;
    end else if (!receiver_up) begin
      status_request <= 1'b0;
      status_send    <= 1'b0;
      status_force   <= 1'b1;
    end else begin
      status_send <= link_up && !status_send && !status_busy && (status_force || (status_now != status_word_sent));
      if (status_send) begin
        status_request <= !status_request;
        status_force   <= 1'b0;
      end
    end
  end

  // The word in flight is never reset. A word caught by the core reset as it
  // is loaded may be torn, but the receiver state falls with it and the
  // fabric side then drops it.
  sce_clock_gate u_status_gate (
    .clock       (clk),
    .enable      (status_send),
    .test_enable (scan_en),
    .gated_clock (status_clock)
  );

  always_ff @(posedge status_clock) begin
    status_word_sent <= status_now;
  end

endmodule
