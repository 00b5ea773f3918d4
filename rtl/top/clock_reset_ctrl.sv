// ---------------------------------------------------------------------------
// clock_reset_ctrl.sv
// Clock roots, reset synchronizers and channel stop sequencers
// ---------------------------------------------------------------------------

module clock_reset_ctrl
  import lpm_pkg::*;
(
  input  logic                clk_core,
  input  logic                clk_ring,
  input  logic                clk_scan,
  input  logic                rst_n,
  input  logic                test_mode,

  output logic                clk_core_gated,
  output logic                clk_ring_root,
  output logic                rst_n_core,
  output logic                rst_n_ring,
  output logic                gate_open,

  input  logic                req_valid,
  input  logic                ring_pending,
  input  logic                activity,
  input  logic                gating_enable,

  input  logic [CHANNELS-1:0] stop_bit,
  input  logic [CHANNELS-1:0] reset_request,
  input  logic [CHANNELS-1:0] release_channel,
  input  logic [CHANNELS-1:0] stop_ack,
  input  logic [CHANNELS-1:0] res_valid,
  input  logic [CHANNELS-1:0] pop,
  input  logic [CHANNELS-1:0] out_empty,
  input  logic [CHANNELS-1:0] chan_idle,

  output logic [CHANNELS-1:0] stop_req,
  output logic [CHANNELS-1:0] chan_rst_n,
  output logic [CHANNELS-1:0] run,
  output logic [CHANNELS-1:0] replay,
  output logic [CHANNELS-1:0] flush,
  output logic [CHANNELS-1:0] block,
  output logic [CHANNELS-1:0] reset_done,
  output logic [CHANNELS-1:0] stopped,
  output logic [CHANNELS-1:0] in_reset,
  output logic [CHANNELS-1:0] out_of_service
);

  // -------------------------------------------------------------------------
  // Clock roots
  // -------------------------------------------------------------------------

  logic clk_core_root;
  logic gate_enable;

  lpm_clock_mux u_core_mux (
    .clk_func (clk_core),
    .clk_test (clk_scan),
    .select   (test_mode),
    .clk_out  (clk_core_root)
  );

  lpm_clock_gate u_core_gate (
    .clk_in      (clk_core_root),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .clk_out     (clk_core_gated)
  );

  // The ring node forwards every packet, so its root has no gate
  lpm_clock_mux u_ring_mux (
    .clk_func (clk_ring),
    .clk_test (clk_scan),
    .select   (test_mode),
    .clk_out  (clk_ring_root)
  );

  // -------------------------------------------------------------------------
  // Reset synchronizers
  // -------------------------------------------------------------------------

  logic rst_n_wake;

  lpm_reset_sync u_reset_sync_core (
    .clk       (clk_core_gated),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_core)
  );

  lpm_reset_sync u_reset_sync_wake (
    .clk       (clk_core_root),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_wake)
  );

  lpm_reset_sync u_reset_sync_ring (
    .clk       (clk_ring_root),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_ring)
  );

  // -------------------------------------------------------------------------
  // Root gate, ungated branch
  // -------------------------------------------------------------------------

  logic       request_seen;
  logic       ring_wake;
  logic       activity_q;
  logic [3:0] idle_count;
  logic       sequencer_busy;

  lpm_sync u_ring_wake_sync (
    .clk   (clk_core_root),
    .rst_n (rst_n_wake),
    .d     (ring_pending),
    .q     (ring_wake)
  );

  // The gate resets open, and activity_q holds it open while the gated
  // domain is in reset.
  always_ff @(posedge clk_core_root or negedge rst_n_wake) begin
    if (!rst_n_wake) begin
      request_seen <= 1'b0;
      idle_count   <= 4'd0;
      gate_enable  <= 1'b1;
    end else begin
      request_seen <= req_valid;
      if (request_seen || ring_wake || activity_q || !gating_enable) begin
        idle_count  <= 4'd0;
        gate_enable <= 1'b1;
      end else if (idle_count == 4'd15) begin
        gate_enable <= 1'b0;
      end else begin
        idle_count <= idle_count + 4'd1;
      end
    end
  end

  assign gate_open = gate_enable;

  always_ff @(posedge clk_core_gated or negedge rst_n_core) begin
    if (!rst_n_core) begin
      activity_q <= 1'b1;
    end else begin
      activity_q <= activity | sequencer_busy;
    end
  end

  // -------------------------------------------------------------------------
  // Channel sequencers
  // -------------------------------------------------------------------------

  typedef enum logic [2:0] {
    RUN        = 3'd0,
    DRAIN      = 3'd1,
    WAIT_ACK   = 3'd2,
    STOPPED    = 3'd3,
    FORCE      = 3'd4,
    RESET      = 3'd5,
    RESET_WAIT = 3'd6,
    RESTART    = 3'd7
  } sequence_state_t;

  sequence_state_t [CHANNELS-1:0] state;
  logic [CHANNELS-1:0]            ack;
  logic [CHANNELS-1:0]            reset_bit;
  logic [CHANNELS-1:0][1:0]       settle;
  logic [CHANNELS-1:0][3:0]       hold;
  logic [CHANNELS-1:0][11:0]      timer;
  logic [CHANNELS-1:0]            drained;
  logic [CHANNELS-1:0]            expired;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel

    lpm_sync u_ack_sync (
      .clk   (clk_core_gated),
      .rst_n (rst_n_core),
      .d     (stop_ack[c]),
      .q     (ack[c])
    );

    // The result FIFO's write pointer and stop_ack cross separately, so the
    // drained condition must hold for four cycles before it is believed.
    assign drained[c] = ack[c] & chan_idle[c] & !res_valid[c];
    assign expired[c] = (timer[c] == 12'hfff) & !res_valid[c] & !pop[c];

    always_ff @(posedge clk_core_gated or negedge rst_n_core) begin
      if (!rst_n_core) begin
        state[c]          <= RUN;
        stop_req[c]       <= 1'b0;
        reset_bit[c]      <= 1'b0;
        out_of_service[c] <= 1'b0;
        settle[c]         <= 2'd0;
        hold[c]           <= 4'd0;
        replay[c]         <= 1'b0;
        flush[c]          <= 1'b0;
      end else begin
        replay[c] <= 1'b0;
        flush[c]  <= 1'b0;

        if (release_channel[c]) begin
          out_of_service[c] <= 1'b0;
        end

        case (state[c])
          RUN: begin
            if (stop_bit[c] || reset_request[c]) begin
              settle[c] <= 2'd0;
              state[c]  <= DRAIN;
            end
          end

          // stop_req rises two cycles after the last transfer, one cycle
          // behind the channel's own "dsp_fifo holds an entry" level, so the
          // two synchronizers cannot reorder them.
          DRAIN: begin
            if (!stop_bit[c] && !reset_request[c]) begin
              state[c] <= RUN;
            end else if (reset_request[c] && expired[c]) begin
              state[c] <= FORCE;
              hold[c]  <= 4'd0;
            end else if (!out_empty[c]) begin
              settle[c] <= 2'd0;
            end else if (settle[c] == 2'd1) begin
              stop_req[c] <= 1'b1;
              settle[c]   <= 2'd0;
              state[c]    <= WAIT_ACK;
            end else begin
              settle[c] <= settle[c] + 2'd1;
            end
          end

          WAIT_ACK: begin
            if (reset_request[c] && expired[c]) begin
              state[c] <= FORCE;
              hold[c]  <= 4'd0;
            end else if (!drained[c]) begin
              settle[c] <= 2'd0;
            end else if (settle[c] == 2'd3) begin
              state[c] <= STOPPED;
            end else begin
              settle[c] <= settle[c] + 2'd1;
            end
          end

          STOPPED: begin
            if (reset_request[c]) begin
              reset_bit[c] <= 1'b1;
              replay[c]    <= 1'b1;
              hold[c]      <= 4'd0;
              state[c]     <= RESET;
            end else if (!stop_bit[c] && !out_of_service[c]) begin
              stop_req[c] <= 1'b0;
              state[c]    <= RESTART;
            end
          end

          // Results are held back for two cycles before the forced reset, so
          // the outstanding count is final when it is taken as lost.
          FORCE: begin
            if (hold[c] == 4'd1) begin
              stop_req[c]       <= 1'b1;
              reset_bit[c]      <= 1'b1;
              replay[c]         <= 1'b1;
              flush[c]          <= 1'b1;
              out_of_service[c] <= 1'b1;
              hold[c]           <= 4'd0;
              state[c]          <= RESET;
            end else begin
              hold[c] <= hold[c] + 4'd1;
            end
          end

          RESET: begin
            if (hold[c] != 4'd15) begin
              hold[c] <= hold[c] + 4'd1;
            end else if (!ack[c]) begin
              reset_bit[c] <= 1'b0;
              state[c]     <= RESET_WAIT;
            end
          end

          RESET_WAIT: begin
            if (ack[c]) begin
              state[c] <= STOPPED;
            end
          end

          RESTART: begin
            if (!ack[c]) begin
              state[c] <= RUN;
            end
          end

          default: begin
            state[c] <= RUN;
          end
        endcase
      end
    end

    // Drain time-out, paused while results wait on the host
    always_ff @(posedge clk_core_gated or negedge rst_n_core) begin
      if (!rst_n_core) begin
        timer[c] <= 12'd0;
      end else if (!reset_request[c] || ((state[c] != DRAIN) && (state[c] != WAIT_ACK)) || pop[c]) begin
        timer[c] <= 12'd0;
      end else if (!res_valid[c] && (timer[c] != 12'hfff)) begin
        timer[c] <= timer[c] + 12'd1;
      end
    end

    assign run[c]        = state[c] == RUN;
    assign block[c]      = state[c] == FORCE;
    assign reset_done[c] = (state[c] == RESET_WAIT) & ack[c];
    assign stopped[c]    = state[c] == STOPPED;
    assign in_reset[c]   = reset_bit[c];
    // Scan shift holds the channel reset inactive: reset_bit shifts with its
    // chain, and the channel's reset synchronizer stages are in chains too
    assign chan_rst_n[c] = rst_n & (!reset_bit[c] | test_mode);

  end

  always_comb begin
    sequencer_busy = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      if ((state[c] != RUN) && (state[c] != STOPPED)) begin
        sequencer_busy = 1'b1;
      end
    end
  end

endmodule
