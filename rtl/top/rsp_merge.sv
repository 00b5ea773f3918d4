// ---------------------------------------------------------------------------
// rsp_merge.sv
// Round-robin merge of results onto the response port
// ---------------------------------------------------------------------------

module rsp_merge
  import lpm_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic [CHANNELS-1:0]               res_valid,
  output logic [CHANNELS-1:0]               res_ready,
  input  logic [CHANNELS-1:0][RES_W-1:0]    res_data,
  input  logic [CHANNELS-1:0]               block,

  output logic [CHANNELS-1:0]               pop,
  output logic [CHANNELS-1:0]               pop_lookup,
  output logic [CHANNELS-1:0]               pop_epoch,
  output logic [CHANNELS-1:0]               chan_done,
  output logic [CHANNELS-1:0][2:0]          chan_done_slot,
  output logic [CHANNELS-1:0]               corrected,
  output logic [CHANNELS-1:0]               ecc_error,

  input  logic                              answer_valid,
  output logic                              answer_ready,
  input  logic [2:0]                        answer_status,
  input  logic [TAG_W-1:0]                  answer_tag,
  input  logic [15:0]                       answer_result,
  input  logic                              answer_lookup,
  input  logic                              answer_epoch,

  input  logic                              complete_valid,
  output logic                              complete_ready,
  input  logic [TAG_W-1:0]                  complete_tag,

  output logic                              rsp_valid,
  input  logic                              rsp_ready,
  output logic [RSP_W-1:0]                  rsp_data,

  output logic [1:0]                        held_lookup,
  output logic                              busy
);

  localparam int SOURCES  = CHANNELS + 2;
  localparam int TOP      = CHANNELS;
  localparam int COMPLETE = CHANNELS + 1;

  logic [SOURCES-1:0] request;
  logic [SOURCES-1:0] grant;
  logic               load;

  // -------------------------------------------------------------------------
  // Channel result buffers
  // -------------------------------------------------------------------------

  logic [RES_W-1:0]                    result [CHANNELS];
  logic [RES_W-1:0]                    channel_entry [CHANNELS][2];
  logic [CHANNELS-1:0][1:0]            channel_count;
  logic [CHANNELS-1:0]                 channel_write;
  logic [CHANNELS-1:0]                 channel_read;
  logic [CHANNELS-1:0]                 write_done;
  logic [CHANNELS-1:0]                 push;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_result
    assign result[c] = res_data[c];
  end

  // A write done is used here and never reaches the host
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      res_ready[c]  = (channel_count[c] != 2'd2) & !block[c];
      pop[c]        = res_valid[c] & res_ready[c];
      write_done[c] = result[c][RES_STATUS_LSB +: 3] == ST_WRITE_DONE;
      push[c]       = pop[c] & !write_done[c];
      pop_lookup[c] = push[c];
      pop_epoch[c]  = result[c][RES_EPOCH_BIT];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_count <= '0;
      channel_write <= '0;
      channel_read  <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (push[c]) begin
          channel_write[c] <= !channel_write[c];
        end
        if (load && grant[c]) begin
          channel_read[c] <= !channel_read[c];
        end
        channel_count[c] <= channel_count[c] + 2'(push[c]) - 2'(load && grant[c]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (push[c]) begin
        channel_entry[c][channel_write[c]] <= result[c];
      end
    end
  end

  // Write reports and error counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_done <= '0;
      corrected <= '0;
      ecc_error <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        chan_done[c] <= pop[c] & write_done[c];
        corrected[c] <= push[c] & result[c][RES_CORRECTED_BIT];
        ecc_error[c] <= push[c] & (result[c][RES_STATUS_LSB +: 3] == ST_ECC_ERROR);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      chan_done_slot[c] <= result[c][RES_TAG_LSB +: 3];
    end
  end

  // -------------------------------------------------------------------------
  // Top answer buffer
  // -------------------------------------------------------------------------

  localparam int ANSWER_W = 29;

  logic [ANSWER_W-1:0]      answer_entry [2];
  logic [1:0]               answer_count;
  logic                     answer_write;
  logic                     answer_read;
  logic                     answer_push;
  logic [ANSWER_W-1:0]      answer_head;

  assign answer_ready = answer_count != 2'd2;
  assign answer_push  = answer_valid & answer_ready;
  assign answer_head  = answer_entry[answer_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_count <= '0;
      answer_write <= 1'b0;
      answer_read  <= 1'b0;
    end else begin
      if (answer_push) begin
        answer_write <= !answer_write;
      end
      if (load && grant[TOP]) begin
        answer_read <= !answer_read;
      end
      answer_count <= answer_count + 2'(answer_push) - 2'(load && grant[TOP]);
    end
  end

  always_ff @(posedge clk) begin
    if (answer_push) begin
      answer_entry[answer_write] <= {answer_epoch, answer_lookup, answer_status, answer_tag, answer_result};
    end
  end

  // -------------------------------------------------------------------------
  // Arbitration
  // -------------------------------------------------------------------------

  logic [2:0] pointer;
  logic [2:0] grant_index;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      request[c] = channel_count[c] != 2'd0;
    end
    request[TOP]      = answer_count != 2'd0;
    request[COMPLETE] = complete_valid;
  end

  always_comb begin
    grant       = '0;
    grant_index = pointer;
    for (int k = SOURCES - 1; k >= 0; k--) begin
      int index;
      index = int'(pointer) + k;
      if (index >= SOURCES) begin
        index = index - SOURCES;
      end
      if (request[index]) begin
        grant       = '0;
        grant[index] = 1'b1;
        grant_index = 3'(index);
      end
    end
  end

  assign load           = !rsp_valid | rsp_ready;
  assign complete_ready = load & grant[COMPLETE];

  logic [RSP_W-1:0] merged;

  always_comb begin
    merged = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (grant[c]) begin
        merged                         = channel_entry[c][channel_read[c]];
        merged[RES_STATUS_LSB - 1 -: 2] = 2'(c);
      end
    end
    if (grant[TOP]) begin
      merged = {answer_head[26:24], 5'd0, answer_head[23:0]};
    end
    if (grant[COMPLETE]) begin
      merged = {ST_WRITE_DONE, 5'd0, complete_tag, 16'd0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      pointer   <= '0;
    end else if (load) begin
      rsp_valid <= |request;
      if (|request) begin
        pointer <= (grant_index == 3'(SOURCES - 1)) ? 3'd0 : grant_index + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load && (|request)) begin
      rsp_data <= merged;
    end
  end

  // -------------------------------------------------------------------------
  // Occupancy
  // -------------------------------------------------------------------------

  always_comb begin
    held_lookup = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < 2; k++) begin
        if (channel_count[c] > 2'(k)) begin
          held_lookup[channel_entry[c][channel_read[c] ^ k[0]][RES_EPOCH_BIT]] = 1'b1;
        end
      end
    end
    for (int k = 0; k < 2; k++) begin
      if ((answer_count > 2'(k)) && answer_entry[answer_read ^ k[0]][27]) begin
        held_lookup[answer_entry[answer_read ^ k[0]][28]] = 1'b1;
      end
    end
  end

  assign busy = rsp_valid | (|request) | (|chan_done);

endmodule
