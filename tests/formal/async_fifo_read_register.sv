// ---------------------------------------------------------------------------
// async_fifo_read_register.sv
// Formal harness for lpm_async_fifo with its read register
// ---------------------------------------------------------------------------

module async_fifo_read_register (
  input logic                      wr_clk,
  input logic                      rd_clk,
  input logic                      rst_n,
  input logic                      wr_push,
  input logic [lpm_pkg::RES_W-1:0] wr_data,
  input logic                      rd_pop,
  input logic                      choose
);

  localparam int WIDTH = lpm_pkg::RES_W;

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int bit_index = 2; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // -------------------------------------------------------------------------
  // Resets as in chan_ctrl
  // -------------------------------------------------------------------------

  logic wr_rst_n;
  logic rd_rst_n;

  lpm_reset_sync u_wr_reset_sync (
    .clk       (wr_clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (wr_rst_n)
  );

  lpm_reset_sync u_rd_reset_sync (
    .clk       (rd_clk),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (rd_rst_n)
  );

  // Traces start inside a reset, and every flop is free before it
  logic reset_seen = 1'b0;

  always_ff @(posedge wr_clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  always_comb begin
    assume (reset_seen);
  end

  // -------------------------------------------------------------------------
  // Design
  // -------------------------------------------------------------------------

  logic             wr_full;
  logic             wr_empty;
  logic             wr_pending;
  logic [WIDTH-1:0] rd_data;
  logic             rd_empty;

  lpm_async_fifo #(
    .WIDTH         (WIDTH),
    .READ_REGISTER (1'b1)
  ) dut (
    .wr_clk     (wr_clk),
    .wr_rst_n   (wr_rst_n),
    .wr_push    (wr_push),
    .wr_data    (wr_data),
    .wr_full    (wr_full),
    .wr_empty   (wr_empty),
    .wr_pending (wr_pending),
    .rd_clk     (rd_clk),
    .rd_rst_n   (rd_rst_n),
    .rd_pop     (rd_pop),
    .rd_data    (rd_data),
    .rd_empty   (rd_empty)
  );

  // -------------------------------------------------------------------------
  // Transfer counts and the chosen entry
  // -------------------------------------------------------------------------

  logic [3:0]       pushes;
  logic [3:0]       pops;
  logic             tracked;
  logic [3:0]       chosen_index;
  logic [WIDTH-1:0] chosen_data;
  logic             delivered;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      pushes  <= 4'd0;
      tracked <= 1'b0;
    end else if (wr_push && !wr_full) begin
      pushes <= pushes + 4'd1;
      if (choose) begin
        tracked <= 1'b1;
      end
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_rst_n && wr_push && !wr_full && choose && !tracked) begin
      chosen_index <= pushes;
      chosen_data  <= wr_data;
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      pops      <= 4'd0;
      delivered <= 1'b0;
    end else if (rd_pop && !rd_empty) begin
      pops <= pops + 4'd1;
      if (tracked && pops == chosen_index) begin
        delivered <= 1'b1;
      end
    end
  end

  // Read word and read reset before the last rd_clk edge
  logic [WIDTH-1:0] previous_data;
  logic             previous_rd_rst_n;
  logic             rd_edge_seen = 1'b0;

  always_ff @(posedge rd_clk) begin
    previous_data     <= rd_data;
    previous_rd_rst_n <= rd_rst_n;
    rd_edge_seen      <= 1'b1;
  end

  // -------------------------------------------------------------------------
  // Port properties
  // -------------------------------------------------------------------------

  logic [3:0] occupancy;
  logic       chosen_at_head;

  assign occupancy      = pushes - pops;
  assign chosen_at_head = tracked && !delivered && pops == chosen_index;

  always_comb begin
    if (reset_seen) begin
      never_overfilled: assert (occupancy <= 4'd8);

      if (rd_rst_n && !rd_empty) begin
        valid_only_when_written: assert (occupancy != 4'd0);
      end

      if (rd_rst_n && !rd_empty && chosen_at_head) begin
        chosen_word_in_order: assert (rd_data == chosen_data);
      end

      // A word may load only at the edge that makes it valid
      if (rd_edge_seen && previous_rd_rst_n && rd_rst_n && rd_empty) begin
        word_held_while_empty: assert (rd_data == previous_data);
      end

      // The edge at which the read reset asserts is left out, because the
      // reset sets rd_empty without stopping the load that edge started
      if (rd_edge_seen && !previous_rd_rst_n) begin
        word_held_in_reset: assert (rd_data == previous_data);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Reachability
  // -------------------------------------------------------------------------

  always_comb begin
    if (reset_seen) begin
      fifo_full: cover (wr_full && rd_rst_n);
      second_lap_delivered: cover (delivered && chosen_index == 4'd9);
      slot_changes_while_empty: cover (rd_rst_n && rd_edge_seen && rd_empty && dut.storage[dut.rd_binary[2:0]] != rd_data);
      load_as_reset_asserts: cover (rd_edge_seen && !rd_rst_n && previous_rd_rst_n && rd_data != previous_data);
      write_side_first: cover (!rd_rst_n && pushes == 4'd3);
    end
  end

  // -------------------------------------------------------------------------
  // Internal invariants for induction
  // -------------------------------------------------------------------------

  logic [3:0] wr_binary;
  logic [3:0] rd_binary;
  logic [3:0] rd_stage_gray;
  logic [3:0] rd_synced_gray;
  logic [3:0] wr_stage_gray;
  logic [3:0] wr_synced_gray;

  assign wr_binary = dut.wr_binary;
  assign rd_binary = dut.rd_binary;

  for (genvar position = 0; position < 4; position++) begin : g_stages
    assign rd_stage_gray[position]  = dut.g_rd_pointer_sync[position].u_sync.stage1;
    assign rd_synced_gray[position] = dut.g_rd_pointer_sync[position].u_sync.q;
    assign wr_stage_gray[position]  = dut.g_wr_pointer_sync[position].u_sync.stage1;
    assign wr_synced_gray[position] = dut.g_wr_pointer_sync[position].u_sync.q;
  end

  // Each side's pointer copies lie in order between the two pointers
  logic [3:0] rd_synced;
  logic [3:0] rd_stage;
  logic [3:0] wr_synced;
  logic [3:0] wr_stage;
  logic [5:0] wr_side_span;
  logic [5:0] rd_side_span;

  assign rd_synced    = gray_to_binary(rd_synced_gray);
  assign rd_stage     = gray_to_binary(rd_stage_gray);
  assign wr_synced    = gray_to_binary(wr_synced_gray);
  assign wr_stage     = gray_to_binary(wr_stage_gray);
  assign wr_side_span = 6'(4'(rd_stage - rd_synced)) + 6'(4'(rd_binary - rd_stage)) + 6'(4'(wr_binary - rd_binary));
  assign rd_side_span = 6'(4'(wr_synced - rd_binary)) + 6'(4'(wr_stage - wr_synced)) + 6'(4'(wr_binary - wr_stage));

  always_comb begin
    if (reset_seen) begin
      wr_reset_release_order: assert (!u_wr_reset_sync.stage2 || u_wr_reset_sync.stage1);
      rd_reset_release_order: assert (!u_rd_reset_sync.stage2 || u_rd_reset_sync.stage1);
      no_pop_before_write_release: assert (wr_rst_n || pops == 4'd0);
      write_pointer_count: assert (wr_binary == pushes);
      read_pointer_count: assert (rd_binary == pops);
      write_pointer_gray: assert (dut.wr_gray == (wr_binary ^ (wr_binary >> 1)));
      read_pointer_gray: assert (dut.rd_gray == (rd_binary ^ (rd_binary >> 1)));
      read_side_copies_in_order: assert (rd_side_span == 6'(occupancy));
      write_side_copies_in_order: assert (wr_side_span == 6'(4'(wr_binary - rd_synced)));
      write_side_distance: assert (4'(wr_binary - rd_synced) <= 4'd8);

      if (!wr_full) begin
        room_when_not_full: assert (4'(wr_binary - rd_synced) < 4'd8);
      end

      if (!rd_empty) begin
        entry_seen_when_valid: assert (wr_synced != rd_binary);
        word_matches_slot: assert (dut.g_read_register.word == dut.storage[rd_binary[2:0]]);
      end

      if (tracked && !delivered) begin
        chosen_in_flight: assert (4'(chosen_index - pops) < occupancy);
        chosen_slot_intact: assert (dut.storage[chosen_index[2:0]] == chosen_data);
      end
    end
  end

endmodule
