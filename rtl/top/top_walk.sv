// ---------------------------------------------------------------------------
// top_walk.sv
// Direct table and TBM level walk
// ---------------------------------------------------------------------------

module top_walk
  import lpm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [2:0]       in_kind,
  input  logic [REQ_W-1:0] in_data,
  input  logic             in_epoch,
  input  logic [2:0]       in_slot,

  output logic             dir_write_done,
  output logic [2:0]       dir_write_slot,
  output logic             tbm_write_done,
  output logic [2:0]       tbm_write_slot,

  output logic             walk_valid,
  input  logic             walk_ready,
  output logic             walk_token,
  output logic [19:0]      walk_key,
  output logic [TAG_W-1:0] walk_tag,
  output logic             walk_epoch,
  output logic [16:0]      walk_l0,
  output logic [15:0]      walk_best,
  output logic             walk_best_valid,

  output logic             answer_valid,
  input  logic             answer_ready,
  output logic [2:0]       answer_status,
  output logic [TAG_W-1:0] answer_tag,
  output logic [15:0]      answer_result,
  output logic             answer_lookup,
  output logic             answer_epoch,

  output logic [1:0]       held_lookup,
  output logic             busy
);

  // Stage 1, direct-table access
  logic        s1_valid;
  logic [2:0]  s1_kind;
  logic [79:0] s1_data;
  logic        s1_epoch;
  logic [2:0]  s1_slot;

  // Stage 2, direct-table read in flight
  logic        s2_valid;
  logic [2:0]  s2_kind;
  logic [79:0] s2_data;
  logic        s2_epoch;
  logic [2:0]  s2_slot;

  // Stage 3, direct-table entry, TBM access
  logic        s3_valid;
  logic [2:0]  s3_kind;
  logic [79:0] s3_data;
  logic        s3_epoch;
  logic [2:0]  s3_slot;
  logic [25:0] dir_entry;

  // Stage 4, TBM read in flight
  logic        s4_valid;
  logic [2:0]  s4_kind;
  logic [23:0] s4_key;
  logic [7:0]  s4_tag;
  logic        s4_epoch;
  logic [15:0] s4_dir_result;
  logic        s4_dir_hit;
  logic        s4_tbm_valid;

  // Stage 5, TBM node
  logic        s5_valid;
  logic [2:0]  s5_kind;
  logic [23:0] s5_key;
  logic [7:0]  s5_tag;
  logic        s5_epoch;
  logic [15:0] s5_dir_result;
  logic        s5_dir_hit;
  logic        s5_tbm_valid;
  logic [63:0] tbm_node;

  // Stage 6, ranks
  logic        s6_valid;
  logic [2:0]  s6_kind;
  logic [19:0] s6_key;
  logic [7:0]  s6_tag;
  logic        s6_epoch;
  logic [15:0] s6_dir_result;
  logic        s6_dir_hit;
  logic        s6_internal_hit;
  logic [3:0]  s6_internal_rank;
  logic        s6_child_hit;
  logic [3:0]  s6_child_rank;
  logic [15:0] s6_result_pointer;
  logic [16:0] s6_child_pointer;

  // Stage 7, outcome
  logic        s7_valid;
  logic        s7_to_dispatch;
  logic        s7_token;
  logic        s7_lookup;
  logic [19:0] s7_key;
  logic [7:0]  s7_tag;
  logic        s7_epoch;
  logic [16:0] s7_l0;
  logic [15:0] s7_best;
  logic        s7_best_valid;
  logic [2:0]  s7_status;

  logic        advance;

  // -------------------------------------------------------------------------
  // Pipeline control
  // -------------------------------------------------------------------------

  // Every stage moves together. The SRAMs are accessed only on an advancing
  // edge, and each holds its read data until the next access, so a stalled
  // stage 2 or 4 still finds its data at the macro's output.
  assign advance  = !s7_valid | (s7_to_dispatch ? walk_ready : answer_ready);
  assign in_ready = advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      s7_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= in_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
      s7_valid <= s6_valid;
    end
  end

  // -------------------------------------------------------------------------
  // Direct table
  // -------------------------------------------------------------------------

  logic        dir_enable;
  logic        dir_write;
  logic [7:0]  dir_address;
  logic [63:0] dir_rdata;

  assign dir_write   = s1_kind == ITEM_WRITE_DIR;
  assign dir_enable  = advance & s1_valid & (dir_write | (s1_kind == ITEM_LOOKUP));
  assign dir_address = dir_write ? s1_data[79:72] : s1_data[31:24];

  lpm_sram_sp256x64 u_dir_table (
    .clk    (clk),
    .enable (dir_enable),
    .write  (dir_write),
    .addr   (dir_address),
    .wdata  (s1_data[63:0]),
    .rdata  (dir_rdata)
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      s1_kind  <= in_kind;
      s1_data  <= in_data[79:0];
      s1_epoch <= in_epoch;
      s1_slot  <= in_slot;
      s2_kind  <= s1_kind;
      s2_data  <= s1_data;
      s2_epoch <= s1_epoch;
      s2_slot  <= s1_slot;
      s3_kind  <= s2_kind;
      s3_data  <= s2_data;
      s3_epoch <= s2_epoch;
      s3_slot  <= s2_slot;
    end
  end

  // Read register at the macro pins
  always_ff @(posedge clk) begin
    if (advance) begin
      dir_entry <= dir_rdata[25:0];
    end
  end

  // -------------------------------------------------------------------------
  // TBM table
  // -------------------------------------------------------------------------

  logic        tbm_enable;
  logic        tbm_write;
  logic [7:0]  tbm_address;
  logic [63:0] tbm_rdata;

  assign tbm_write   = s3_kind == ITEM_WRITE_TBM;
  assign tbm_enable  = advance & s3_valid & (tbm_write | ((s3_kind == ITEM_LOOKUP) & dir_entry[DIR_TBM_VALID_BIT]));
  assign tbm_address = tbm_write ? s3_data[79:72] : dir_entry[DIR_TBM_LSB +: 8];

  lpm_sram_sp256x64 u_tbm_table (
    .clk    (clk),
    .enable (tbm_enable),
    .write  (tbm_write),
    .addr   (tbm_address),
    .wdata  (s3_data[63:0]),
    .rdata  (tbm_rdata)
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      s4_kind       <= s3_kind;
      s4_key        <= s3_data[23:0];
      s4_tag        <= s3_data[71:64];
      s4_epoch      <= s3_epoch;
      s4_dir_result <= dir_entry[DIR_RESULT_LSB +: 16];
      s4_dir_hit    <= dir_entry[DIR_VALID_BIT];
      s4_tbm_valid  <= dir_entry[DIR_TBM_VALID_BIT];
      s5_kind       <= s4_kind;
      s5_key        <= s4_key;
      s5_tag        <= s4_tag;
      s5_epoch      <= s4_epoch;
      s5_dir_result <= s4_dir_result;
      s5_dir_hit    <= s4_dir_hit;
      s5_tbm_valid  <= s4_tbm_valid;
    end
  end

  // Read register at the macro pins
  always_ff @(posedge clk) begin
    if (advance) begin
      tbm_node <= tbm_rdata;
    end
  end

  // Top-table writes performed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dir_write_done <= 1'b0;
      tbm_write_done <= 1'b0;
    end else begin
      dir_write_done <= advance & s1_valid & dir_write;
      tbm_write_done <= advance & s3_valid & tbm_write;
    end
  end

  always_ff @(posedge clk) begin
    dir_write_slot <= s1_slot;
    tbm_write_slot <= s3_slot;
  end

  // -------------------------------------------------------------------------
  // Node evaluation
  // -------------------------------------------------------------------------

  function automatic logic [4:0] popcount(input logic [15:0] bits);
    logic [4:0] count;
    count = '0;
    for (int i = 0; i < 16; i++) begin
      count = count + 5'(bits[i]);
    end
    return count;
  endfunction

  logic [3:0]  nibble;
  logic [14:0] internal_bitmap;
  logic [15:0] external_bitmap;
  logic [3:0]  match;
  logic [3:0]  internal_index;
  logic [14:0] internal_below;
  logic [15:0] external_below;
  logic [4:0]  internal_count;
  logic [4:0]  external_count;

  assign nibble          = s5_key[23:20];
  assign internal_bitmap = tbm_node[NODE_IBM_LSB +: 15];
  assign external_bitmap = tbm_node[NODE_EBM_LSB +: 16];

  // Prefix of length l sits at bit 2^l - 1 plus the top l nibble bits
  assign match[0] = internal_bitmap[0];
  assign match[1] = internal_bitmap[4'd1 + {3'd0, nibble[3]}];
  assign match[2] = internal_bitmap[4'd3 + {2'd0, nibble[3:2]}];
  assign match[3] = internal_bitmap[4'd7 + {1'd0, nibble[3:1]}];

  always_comb begin
    if (match[3]) begin
      internal_index = 4'd7 + {1'd0, nibble[3:1]};
    end else if (match[2]) begin
      internal_index = 4'd3 + {2'd0, nibble[3:2]};
    end else if (match[1]) begin
      internal_index = 4'd1 + {3'd0, nibble[3]};
    end else begin
      internal_index = 4'd0;
    end
  end

  always_comb begin
    for (int i = 0; i < 15; i++) begin
      internal_below[i] = internal_bitmap[i] & (4'(i) < internal_index);
    end
    for (int i = 0; i < 16; i++) begin
      external_below[i] = external_bitmap[i] & (4'(i) < nibble);
    end
  end

  assign internal_count = popcount({1'b0, internal_below});
  assign external_count = popcount(external_below);

  always_ff @(posedge clk) begin
    if (advance) begin
      s6_kind           <= s5_kind;
      s6_key            <= s5_key[19:0];
      s6_tag            <= s5_tag;
      s6_epoch          <= s5_epoch;
      s6_dir_result     <= s5_dir_result;
      s6_dir_hit        <= s5_dir_hit;
      s6_internal_hit   <= s5_tbm_valid & (|match);
      s6_internal_rank  <= internal_count[3:0];
      s6_child_hit      <= s5_tbm_valid & external_bitmap[nibble];
      s6_child_rank     <= external_count[3:0];
      s6_result_pointer <= tbm_node[NODE_RESULT_LSB +: 16];
      s6_child_pointer  <= tbm_node[NODE_CHILD_LSB +: 17];
    end
  end

  // -------------------------------------------------------------------------
  // Outcome
  // -------------------------------------------------------------------------

  logic [15:0] internal_result;
  logic [16:0] child_index;
  logic        best_valid;
  logic [15:0] best;
  logic        s6_lookup;

  assign internal_result = s6_result_pointer + {12'd0, s6_internal_rank};
  assign child_index     = s6_child_pointer + {13'd0, s6_child_rank};
  assign best_valid      = s6_internal_hit | s6_dir_hit;
  assign best            = s6_internal_hit ? internal_result : s6_dir_result;
  assign s6_lookup       = s6_kind == ITEM_LOOKUP;

  always_ff @(posedge clk) begin
    if (advance) begin
      s7_lookup      <= s6_lookup;
      s7_token       <= (s6_kind == ITEM_WRITE_DIR) | (s6_kind == ITEM_WRITE_TBM) | (s6_kind == ITEM_WRITE_NODE);
      s7_to_dispatch <= s6_lookup ? s6_child_hit : (s6_kind != ITEM_RETRY) & (s6_kind != ITEM_BAD);
      s7_key         <= s6_key;
      s7_tag         <= s6_tag;
      s7_epoch       <= s6_epoch;
      s7_l0          <= child_index;
      s7_best        <= (s6_lookup & best_valid) ? best : 16'd0;
      s7_best_valid  <= s6_lookup & best_valid;
      if (s6_lookup) begin
        s7_status <= best_valid ? ST_HIT : ST_MISS;
      end else if (s6_kind == ITEM_RETRY) begin
        s7_status <= ST_WRITE_RETRY;
      end else begin
        s7_status <= ST_BAD_COMMAND;
      end
    end
  end

  assign walk_valid      = s7_valid & s7_to_dispatch;
  assign walk_token      = s7_token;
  assign walk_key        = s7_key;
  assign walk_tag        = s7_tag;
  assign walk_epoch      = s7_epoch;
  assign walk_l0         = s7_l0;
  assign walk_best       = s7_best;
  assign walk_best_valid = s7_best_valid;

  assign answer_valid  = s7_valid & !s7_to_dispatch;
  assign answer_status = s7_status;
  assign answer_tag    = s7_tag;
  assign answer_result = s7_best;
  assign answer_lookup = s7_lookup;
  assign answer_epoch  = s7_epoch;

  // -------------------------------------------------------------------------
  // Occupancy
  // -------------------------------------------------------------------------

  logic [6:0] stage_lookup;
  logic [6:0] stage_epoch;

  assign stage_lookup[0] = s1_valid & (s1_kind == ITEM_LOOKUP);
  assign stage_lookup[1] = s2_valid & (s2_kind == ITEM_LOOKUP);
  assign stage_lookup[2] = s3_valid & (s3_kind == ITEM_LOOKUP);
  assign stage_lookup[3] = s4_valid & (s4_kind == ITEM_LOOKUP);
  assign stage_lookup[4] = s5_valid & (s5_kind == ITEM_LOOKUP);
  assign stage_lookup[5] = s6_valid & s6_lookup;
  assign stage_lookup[6] = s7_valid & s7_lookup;

  assign stage_epoch = {s7_epoch, s6_epoch, s5_epoch, s4_epoch, s3_epoch, s2_epoch, s1_epoch};

  assign held_lookup[0] = |(stage_lookup & ~stage_epoch);
  assign held_lookup[1] = |(stage_lookup & stage_epoch);

  assign busy = s1_valid | s2_valid | s3_valid | s4_valid | s5_valid | s6_valid | s7_valid;

endmodule
