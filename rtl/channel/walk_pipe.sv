// ---------------------------------------------------------------------------
// walk_pipe.sv
// Thread loop from read return to context write-back
// ---------------------------------------------------------------------------

module walk_pipe
  import lpm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rd_valid,
  input  logic        return_valid,
  input  logic [7:0]  rd_tag,
  input  logic [71:0] rd_data,

  input  logic        drain_valid,
  input  logic [7:0]  drain_thread,
  input  logic        drain_pending,
  output logic        drain_launch,
  output logic        drain_repark,
  input  logic        res_full,

  output logic        ctx_renable,
  output logic [7:0]  ctx_raddr,
  input  logic [31:0] key_rdata,
  input  logic [31:0] walk_rdata,

  input  logic        alloc_valid,
  input  logic [7:0]  alloc_thread,
  input  logic [28:0] alloc_key,
  input  logic [16:0] alloc_l0,
  input  logic [15:0] alloc_best,
  input  logic        alloc_best_valid,
  output logic        alloc_allowed,

  output logic        key_wenable,
  output logic [7:0]  key_waddr,
  output logic [31:0] key_wdata,
  output logic        walk_wenable,
  output logic [7:0]  walk_waddr,
  output logic [31:0] walk_wdata,
  output logic        next_wenable,
  output logic [7:0]  next_waddr,
  output logic [31:0] next_wdata,

  output logic        set_valid,
  output logic [2:0]  set_group,
  output logic [7:0]  set_thread,
  output logic        park_valid,
  output logic [7:0]  park_thread,
  output logic        free_valid,
  output logic [7:0]  free_thread,

  output logic        res_push,
  output logic [31:0] res_data,
  input  logic        done_valid,
  input  logic [2:0]  done_slot,
  output logic        done_taken
);

  // ctx_walk word
  localparam int WALK_BEST_LSB      = 0;
  localparam int WALK_VALID_BIT     = 16;
  localparam int WALK_LEVEL_LSB     = 17;
  localparam int WALK_CORRECTED_BIT = 20;
  localparam int WALK_STATUS_LSB    = 21;
  localparam int WALK_NIBBLE_LSB    = 24;

  // ctx_key word
  localparam int KEY_TAG_LSB   = 20;
  localparam int KEY_EPOCH_BIT = 28;

  // -------------------------------------------------------------------------
  // Edge 2: syndrome, context read address
  // -------------------------------------------------------------------------

  logic       s2_valid;
  logic       s2_drain;
  logic [7:0] s2_thread;

  logic       s3_drain;
  logic       s4_drain;

  // A parked result uses the context read port in a cycle without a return.
  // One drain at a time is in flight, so that only a push from elsewhere can
  // fill res_fifo ahead of it.
  assign drain_launch = ~rd_valid & drain_valid & ~res_full & ~s2_drain & ~s3_drain & ~s4_drain;
  assign ctx_renable  = rd_valid | drain_launch;
  assign ctx_raddr    = rd_valid ? rd_tag : drain_thread;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid  <= 1'b0;
      s2_drain  <= 1'b0;
      s2_thread <= 8'd0;
    end else begin
      s2_valid  <= return_valid;
      s2_drain  <= drain_launch;
      s2_thread <= ctx_raddr;
    end
  end

  // -------------------------------------------------------------------------
  // Edge 3: corrected node, context read data
  // -------------------------------------------------------------------------

  logic        s3_valid;
  logic [7:0]  s3_thread;
  logic [31:0] s3_key;
  logic [31:0] s3_walk;
  logic [63:0] corrected;
  logic        corrected_single;
  logic        corrected_double;
  logic [63:0] node;
  logic [12:0] child_above;
  logic [10:0] result_above;
  logic        single_error;
  logic        double_error;

  ecc_check u_ecc_check (
    .clk          (clk),
    .word         (rd_data),
    .corrected    (corrected),
    .single_error (corrected_single),
    .double_error (corrected_double)
  );

  // The pointers' upper parts are incremented here, a cycle ahead of the
  // node evaluation, which then only selects them by its low carry
  always_ff @(posedge clk) begin
    node         <= corrected;
    child_above  <= corrected[NODE_RESULT_LSB-1:NODE_CHILD_LSB+4] + 13'd1;
    result_above <= corrected[63:NODE_RESULT_LSB+5] + 11'd1;
    single_error <= corrected_single;
    double_error <= corrected_double;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid  <= 1'b0;
      s3_drain  <= 1'b0;
      s3_thread <= 8'd0;
    end else begin
      s3_valid  <= s2_valid;
      s3_drain  <= s2_drain;
      s3_thread <= s2_thread;
    end
  end

  // SRAM outputs go straight into these registers
  always_ff @(posedge clk) begin
    s3_key  <= key_rdata;
    s3_walk <= walk_rdata;
  end

  // -------------------------------------------------------------------------
  // Edge 4: node evaluation
  // -------------------------------------------------------------------------

  logic [2:0]  level;
  logic [3:0]  nibble;
  logic [15:0] key_rest;
  logic        result_valid;
  logic [15:0] result;
  logic        child_valid;
  logic [16:0] child;

  assign level    = s3_walk[WALK_CORRECTED_BIT-1:WALK_LEVEL_LSB];
  assign nibble   = s3_walk[WALK_NIBBLE_LSB+3:WALK_NIBBLE_LSB];
  assign key_rest = s3_key[15:0];

  child_index u_child_index (
    .node         (node),
    .child_above  (child_above),
    .result_above (result_above),
    .nibble       (nibble),
    .last_level   (level == 3'd4),
    .result_valid (result_valid),
    .result       (result),
    .child_valid  (child_valid),
    .child        (child)
  );

  logic [15:0] best;
  logic        best_valid;
  logic        walk_done;
  logic [2:0]  walk_status;
  logic [2:0]  depth;
  logic [3:0]  next_nibble;
  logic [31:0] walk_word;

  assign best        = result_valid ? result : s3_walk[WALK_VALID_BIT-1:WALK_BEST_LSB];
  assign best_valid  = result_valid | s3_walk[WALK_VALID_BIT];
  assign walk_done   = double_error | ~child_valid;
  assign depth       = level + 3'd1;

  always_comb begin
    if (double_error) begin
      walk_status = ST_ECC_ERROR;
    end else if (best_valid) begin
      walk_status = ST_HIT;
    end else begin
      walk_status = ST_MISS;
    end
  end

  always_comb begin
    case (level)
      3'd0:    next_nibble = key_rest[15:12];
      3'd1:    next_nibble = key_rest[11:8];
      3'd2:    next_nibble = key_rest[7:4];
      default: next_nibble = key_rest[3:0];
    endcase
  end

  // A drained entry carries its parked word unchanged
  always_comb begin
    if (s3_drain) begin
      walk_word = s3_walk;
    end else begin
      walk_word = {4'd0, next_nibble, walk_status, s3_walk[WALK_CORRECTED_BIT] | single_error,
                   depth, best_valid, best};
    end
  end

  logic        s4_valid;
  logic        s4_done;
  logic [7:0]  s4_thread;
  logic [31:0] s4_walk;
  logic [19:0] s4_next_addr;
  logic [7:0]  s4_tag;
  logic        s4_epoch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid  <= 1'b0;
      s4_drain  <= 1'b0;
      s4_done   <= 1'b0;
      s4_thread <= 8'd0;
    end else begin
      s4_valid  <= s3_valid;
      s4_drain  <= s3_drain;
      s4_done   <= walk_done;
      s4_thread <= s3_thread;
    end
  end

  always_ff @(posedge clk) begin
    s4_walk      <= walk_word;
    s4_next_addr <= {depth, child};
    s4_tag       <= s3_key[KEY_EPOCH_BIT-1:KEY_TAG_LSB];
    s4_epoch     <= s3_key[KEY_EPOCH_BIT];
  end

  // -------------------------------------------------------------------------
  // Edge 5: write-back, result push or park
  // -------------------------------------------------------------------------

  logic        finish;
  logic        finish_held;
  logic        finish_push;
  logic        loop_walk_write;
  logic        loop_next_write;
  logic        hit;
  logic [31:0] result_word;
  logic [31:0] done_word;

  // A new result parks behind the parked ones, so that the space that the
  // host frees in res_fifo goes to the oldest results first
  assign finish          = (s4_valid & s4_done) | s4_drain;
  assign finish_held     = res_full | (drain_pending & ~s4_drain);
  assign finish_push     = finish & ~finish_held;
  assign loop_walk_write = s4_valid & (~s4_done | finish_held);
  assign loop_next_write = s4_valid & ~s4_done;
  assign alloc_allowed   = ~loop_walk_write;

  assign set_valid  = loop_next_write;
  assign set_group  = s4_next_addr[19:17];
  assign set_thread = s4_thread;

  // A finished thread is freed once its result is in res_fifo, else parked
  assign free_valid  = finish_push;
  assign free_thread = s4_thread;
  assign park_valid   = finish & finish_held;
  assign park_thread  = s4_thread;
  assign drain_repark = s4_drain & finish_held;

  assign hit         = s4_walk[WALK_NIBBLE_LSB-1:WALK_STATUS_LSB] == ST_HIT;
  assign result_word = {s4_walk[WALK_NIBBLE_LSB-1:WALK_STATUS_LSB], s4_epoch,
                        s4_walk[WALK_CORRECTED_BIT], s4_walk[WALK_CORRECTED_BIT-1:WALK_LEVEL_LSB],
                        s4_tag, hit ? s4_walk[WALK_VALID_BIT-1:WALK_BEST_LSB] : 16'd0};
  assign done_word   = {ST_WRITE_DONE, 1'b0, 1'b0, 3'd0, 5'd0, done_slot, 16'd0};

  assign done_taken = ~finish_push & done_valid & ~res_full;
  assign res_push   = finish_push | done_taken;
  assign res_data   = finish_push ? result_word : done_word;

  // -------------------------------------------------------------------------
  // Context write ports, loop ahead of allocation
  // -------------------------------------------------------------------------

  assign key_wenable = alloc_valid;
  assign key_waddr   = alloc_thread;
  assign key_wdata   = {3'd0, alloc_key};

  assign walk_wenable = loop_walk_write | alloc_valid;
  assign walk_waddr   = loop_walk_write ? s4_thread : alloc_thread;
  assign walk_wdata   = loop_walk_write ? s4_walk
                      : {4'd0, alloc_key[19:16], 3'd0, 1'b0, 3'd0, alloc_best_valid, alloc_best};

  assign next_wenable = loop_next_write | alloc_valid;
  assign next_waddr   = loop_next_write ? s4_thread : alloc_thread;
  assign next_wdata   = loop_next_write ? {12'd0, s4_next_addr} : {12'd0, 3'd0, alloc_l0};

endmodule
