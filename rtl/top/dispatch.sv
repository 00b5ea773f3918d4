// ---------------------------------------------------------------------------
// dispatch.sv
// Least-loaded channel choice and outstanding-lookup counts
// ---------------------------------------------------------------------------

module dispatch
  import lpm_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             walk_valid,
  output logic                             walk_ready,
  input  logic                             walk_token,
  input  logic [19:0]                      walk_key,
  input  logic [TAG_W-1:0]                 walk_tag,
  input  logic                             walk_epoch,
  input  logic [16:0]                      walk_l0,
  input  logic [15:0]                      walk_best,
  input  logic                             walk_best_valid,

  output logic                             install,
  input  logic [CHANNELS-1:0]              write_waiting,
  input  logic [CHANNELS-1:0]              write_offer,
  input  logic [DSP_W-2:0]                 write_data,
  output logic [CHANNELS-1:0]              write_taken,

  input  logic [CHANNELS-1:0]              lookup_enable,
  input  logic [CHANNELS-1:0]              flush,
  output logic [CHANNELS-1:0]              out_empty,
  output logic [CHANNELS-1:0]              chan_idle,
  output logic [CHANNELS-1:0]              lost_valid,
  output logic [CHANNELS-1:0][8:0]         lost_amount,

  input  logic [CHANNELS-1:0]              pop_lookup,
  input  logic [CHANNELS-1:0]              pop_epoch,

  input  logic [1:0]                       req_held,
  input  logic [1:0]                       walk_held,
  input  logic [1:0]                       merge_held,
  output logic [1:0]                       idle_epoch,
  output logic                             busy,

  output logic [CHANNELS-1:0]              dsp_valid,
  input  logic [CHANNELS-1:0]              dsp_ready,
  output logic [CHANNELS-1:0][DSP_W-1:0]   dsp_data
);

  // -------------------------------------------------------------------------
  // Input skid buffer
  // -------------------------------------------------------------------------

  localparam int ENTRY_W = 64;

  logic               head_valid;
  logic [ENTRY_W-1:0] head;
  logic               skid_valid;
  logic [ENTRY_W-1:0] skid;
  logic [ENTRY_W-1:0] incoming;
  logic               accept;
  logic               pop;

  assign incoming   = {walk_token, walk_best_valid, walk_best, walk_l0, walk_epoch, walk_tag, walk_key};
  assign walk_ready = !skid_valid;
  assign accept     = walk_valid & walk_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (pop || !head_valid) begin
      head_valid <= skid_valid | accept;
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pop || !head_valid) begin
      if (skid_valid) begin
        head <= skid;
      end else if (accept) begin
        head <= incoming;
      end
    end
    // The empty skid slot follows the input, so that its clock gate's enable
    // comes from a register and not through the channels' ready inputs
    if (!skid_valid) begin
      skid <= incoming;
    end
  end

  logic        head_token;
  logic        head_epoch;
  logic [62:0] head_lookup_word;

  assign head_token       = head[63];
  assign head_epoch       = head[DSP_EPOCH_BIT];
  assign head_lookup_word = head[62:0];

  // -------------------------------------------------------------------------
  // Channel choice
  // -------------------------------------------------------------------------

  logic [8:0]                         total [CHANNELS];
  logic [CHANNELS-1:0]                prefer [CHANNELS];
  logic [CHANNELS-1:0]                out_valid;
  logic [CHANNELS-1:0]                can_load;
  logic [CHANNELS-1:0]                eligible;
  logic [CHANNELS-1:0]                chosen;
  logic                               lookup_sent;

  // Lowest count first, lowest channel on a tie
  always_comb begin
    for (int i = 0; i < CHANNELS; i++) begin
      for (int j = 0; j < CHANNELS; j++) begin
        prefer[i][j] = (total[i] < total[j]) | ((total[i] == total[j]) & (i < j));
      end
    end
  end

  // A channel's output register is loaded only while it is empty, so that
  // no choice, count or head update waits on dsp_ready, which comes from
  // the channel late in the cycle. A channel so takes at most one word in
  // two cycles.
  always_comb begin
    for (int i = 0; i < CHANNELS; i++) begin
      can_load[i] = !out_valid[i];
      eligible[i] = lookup_enable[i] & can_load[i] & !write_waiting[i];
    end
    for (int i = 0; i < CHANNELS; i++) begin
      chosen[i] = eligible[i] & head_valid & !head_token;
      for (int j = 0; j < CHANNELS; j++) begin
        if (j != i) begin
          chosen[i] = chosen[i] & (!eligible[j] | prefer[i][j]);
        end
      end
    end
  end

  assign lookup_sent = |chosen;
  assign install     = head_valid & head_token;
  assign pop         = install | lookup_sent;
  assign write_taken = write_offer & can_load;

  // -------------------------------------------------------------------------
  // Channel output registers
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      for (int i = 0; i < CHANNELS; i++) begin
        if (flush[i]) begin
          out_valid[i] <= 1'b0;
        end else if (write_taken[i] || chosen[i]) begin
          out_valid[i] <= 1'b1;
        end else if (dsp_ready[i]) begin
          out_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CHANNELS; i++) begin
      if (write_taken[i]) begin
        dsp_data[i] <= {1'b1, write_data};
      end else if (chosen[i]) begin
        dsp_data[i] <= {33'd0, head_lookup_word};
      end
    end
  end

  assign dsp_valid = out_valid;
  assign out_empty = ~out_valid;

  // -------------------------------------------------------------------------
  // Outstanding lookups per channel and epoch
  // -------------------------------------------------------------------------

  logic [8:0]          count [CHANNELS][2];
  logic [CHANNELS-1:0] pop_lookup_q;
  logic [CHANNELS-1:0] pop_epoch_q;

  // A pop is counted in the cycle after the result leaves its channel. The
  // result word comes from the channel's mclk side, and a register here
  // keeps it out of the counters' adders. The sequencer holds results back
  // for two cycles before a forced reset, so no pop is still waiting here
  // when flush takes the count as lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_lookup_q <= '0;
      pop_epoch_q  <= '0;
    end else begin
      pop_lookup_q <= pop_lookup;
      pop_epoch_q  <= pop_epoch;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < CHANNELS; i++) begin
        count[i][0]    <= 9'd0;
        count[i][1]    <= 9'd0;
        total[i]       <= 9'd0;
        lost_valid[i]  <= 1'b0;
        lost_amount[i] <= 9'd0;
      end
    end else begin
      for (int i = 0; i < CHANNELS; i++) begin
        lost_valid[i] <= flush[i];
        if (flush[i]) begin
          lost_amount[i] <= total[i];
          count[i][0]    <= 9'd0;
          count[i][1]    <= 9'd0;
          total[i]       <= 9'd0;
        end else begin
          count[i][0] <= count[i][0] + 9'(chosen[i] && !head_epoch) - 9'(pop_lookup_q[i] && !pop_epoch_q[i]);
          count[i][1] <= count[i][1] + 9'(chosen[i] && head_epoch) - 9'(pop_lookup_q[i] && pop_epoch_q[i]);
          total[i]    <= total[i] + 9'(chosen[i]) - 9'(pop_lookup_q[i]);
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < CHANNELS; i++) begin
      chan_idle[i] = total[i] == 9'd0;
    end
  end

  // -------------------------------------------------------------------------
  // Epoch state
  // -------------------------------------------------------------------------

  logic [1:0] queue_held;
  logic [1:0] channel_held;

  always_comb begin
    queue_held   = '0;
    channel_held = '0;
    if (head_valid && !head_token) begin
      queue_held[head_epoch] = 1'b1;
    end
    if (skid_valid && !skid[63]) begin
      queue_held[skid[DSP_EPOCH_BIT]] = 1'b1;
    end
    for (int i = 0; i < CHANNELS; i++) begin
      if (count[i][0] != 9'd0) begin
        channel_held[0] = 1'b1;
      end
      if (count[i][1] != 9'd0) begin
        channel_held[1] = 1'b1;
      end
    end
  end

  assign idle_epoch = ~(req_held | walk_held | queue_held | merge_held | channel_held);
  assign busy       = head_valid | (|out_valid) | ~(&chan_idle);

endmodule
