// ---------------------------------------------------------------------------
// write_buf.sv
// Node-write buffer, SEC-DED encoding and write completion
// ---------------------------------------------------------------------------

module write_buf
  import lpm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          alloc,
  input  logic                          alloc_node,
  input  logic [MC_ADDR_W-1:0]          alloc_address,
  input  logic [TAG_W-1:0]              alloc_tag,
  input  logic [NODE_W-1:0]             alloc_data,
  output logic                          full,
  output logic [2:0]                    alloc_slot,
  output logic [3:0]                    occupancy,

  input  logic                          dir_write_done,
  input  logic [2:0]                    dir_write_slot,
  input  logic                          tbm_write_done,
  input  logic [2:0]                    tbm_write_slot,

  input  logic                          install,

  input  logic [CHANNELS-1:0]           write_enable,
  output logic [CHANNELS-1:0]           write_waiting,
  output logic [CHANNELS-1:0]           write_offer,
  output logic [DSP_W-2:0]              write_data,
  input  logic [CHANNELS-1:0]           write_taken,

  input  logic [CHANNELS-1:0]           chan_done,
  input  logic [CHANNELS-1:0][2:0]      chan_done_slot,
  input  logic [CHANNELS-1:0]           replay,

  input  logic [1:0]                    idle_epoch,
  output logic                          epoch,

  output logic                          complete_valid,
  input  logic                          complete_ready,
  output logic [TAG_W-1:0]              complete_tag,

  output logic                          busy
);

  localparam int SLOTS = 8;

  // -------------------------------------------------------------------------
  // SEC-DED (72,64) encoder
  // -------------------------------------------------------------------------

  // Data bits fill code positions 3 to 71 that are not powers of two.
  // Check bit j covers the positions with bit j set, and bit 71 makes the
  // whole word even.
  function automatic logic [WORD_W-1:0] secded_encode(input logic [NODE_W-1:0] node);
    logic [6:0] check;
    int         index;
    check = '0;
    index = 0;
    for (int position = 3; position < WORD_W; position++) begin
      if ((position & (position - 1)) != 0) begin
        for (int j = 0; j < 7; j++) begin
          if (position[j]) begin
            check[j] = check[j] ^ node[index];
          end
        end
        index = index + 1;
      end
    end
    return {^{check, node}, check, node};
  endfunction

  // -------------------------------------------------------------------------
  // Entries
  // -------------------------------------------------------------------------

  logic [SLOTS-1:0]                     entry_node;
  logic [SLOTS-1:0]                     entry_top_done;
  logic [CHANNELS-1:0]                  entry_done [SLOTS];
  logic [TAG_W-1:0]                     entry_tag [SLOTS];
  logic [MC_ADDR_W-1:0]                 entry_address [SLOTS];
  logic [WORD_W-1:0]                    entry_word [SLOTS];
  logic [2:0]                           done_slot [CHANNELS];

  logic [3:0] head;
  logic [3:0] install_pointer;
  logic [3:0] tail;
  logic [3:0] head_next;
  logic       retire;

  assign occupancy  = tail - head;
  assign full       = occupancy[3];
  assign alloc_slot = tail[2:0];
  assign head_next  = head + 4'(retire);
  assign busy       = occupancy != 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head            <= '0;
      install_pointer <= '0;
      tail            <= '0;
    end else begin
      head            <= head_next;
      install_pointer <= install_pointer + 4'(install);
      tail            <= tail + 4'(alloc);
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      entry_node[alloc_slot]    <= alloc_node;
      entry_tag[alloc_slot]     <= alloc_tag;
      entry_address[alloc_slot] <= alloc_address;
      entry_word[alloc_slot]    <= secded_encode(alloc_data);
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_done_slot
    assign done_slot[c] = chan_done_slot[c];
  end

  // Progress flags, cleared when the slot is taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < SLOTS; k++) begin
        entry_done[k] <= '0;
      end
      entry_top_done <= '0;
    end else begin
      if (alloc) begin
        entry_done[alloc_slot]     <= '0;
        entry_top_done[alloc_slot] <= 1'b0;
      end
      if (dir_write_done) begin
        entry_top_done[dir_write_slot] <= 1'b1;
      end
      if (tbm_write_done) begin
        entry_top_done[tbm_write_slot] <= 1'b1;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (chan_done[c]) begin
          entry_done[done_slot[c]][c] <= 1'b1;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Sends to the channels
  // -------------------------------------------------------------------------

  logic [3:0]               send_pointer [CHANNELS];
  logic [CHANNELS-1:0]      pending;
  logic [CHANNELS-1:0]      needed;
  logic [CHANNELS-1:0]      skip;
  logic [CHANNELS-1:0]      want;
  logic [2:0]               read_slot;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      pending[c] = send_pointer[c] != install_pointer;
      needed[c]  = entry_node[send_pointer[c][2:0]] & !entry_done[send_pointer[c][2:0]][c];
      skip[c]    = pending[c] & !needed[c];
      want[c]    = pending[c] & needed[c] & write_enable[c];
    end
  end

  // One read port serves every channel whose pointer is at the same slot
  always_comb begin
    read_slot = send_pointer[0][2:0];
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      if (want[c]) begin
        read_slot = send_pointer[c][2:0];
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      write_offer[c] = want[c] & (send_pointer[c][2:0] == read_slot);
    end
  end

  assign write_data    = {read_slot, entry_address[read_slot], entry_word[read_slot]};
  assign write_waiting = pending;

  // A replay restarts from the oldest entry, and entries that the channel
  // has already completed are skipped on the way.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        send_pointer[c] <= 4'd0;
      end
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (replay[c]) begin
          send_pointer[c] <= head_next;
        end else if (write_taken[c] || skip[c] || (retire && (send_pointer[c] == head))) begin
          send_pointer[c] <= send_pointer[c] + 4'd1;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Completion
  // -------------------------------------------------------------------------

  typedef enum logic [1:0] {
    WAIT_PERFORMED = 2'd0,
    WAIT_OLD_EPOCH = 2'd1,
    RESPOND        = 2'd2
  } complete_state_t;

  complete_state_t state;
  logic            head_performed;
  logic [2:0]      head_slot;

  assign head_slot      = head[2:0];
  assign head_performed = (head != install_pointer) & (entry_node[head_slot] ? (&entry_done[head_slot]) : entry_top_done[head_slot]);

  // The epoch flips only once the lookups of the older epoch are gone, so
  // every lookup accepted before the write was performed carries the epoch
  // that is then waited for.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT_PERFORMED;
      epoch <= 1'b0;
    end else begin
      case (state)
        WAIT_PERFORMED: begin
          if (head_performed && idle_epoch[!epoch]) begin
            epoch <= !epoch;
            state <= WAIT_OLD_EPOCH;
          end
        end
        WAIT_OLD_EPOCH: begin
          if (idle_epoch[!epoch]) begin
            state <= RESPOND;
          end
        end
        RESPOND: begin
          if (complete_ready) begin
            state <= WAIT_PERFORMED;
          end
        end
        default: begin
          state <= WAIT_PERFORMED;
        end
      endcase
    end
  end

  assign complete_valid = state == RESPOND;
  assign complete_tag   = entry_tag[head_slot];
  assign retire         = complete_valid & complete_ready;

endmodule
