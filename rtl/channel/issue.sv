// ---------------------------------------------------------------------------
// issue.sv
// Ready vectors, pickers and bank-group selector
// ---------------------------------------------------------------------------

module issue #(
  parameter int THREADS = 128
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       set_valid,
  input  logic [2:0] set_group,
  input  logic [7:0] set_thread,
  input  logic       alloc_valid,
  input  logic [7:0] alloc_thread,

  input  logic       park_valid,
  input  logic [7:0] park_thread,
  input  logic       drain_launch,
  input  logic       drain_repark,
  input  logic       res_full,
  output logic       drain_valid,
  output logic [7:0] drain_thread,
  output logic       drain_pending,

  input  logic       rd_valid,
  input  logic [7:0] rd_tag,
  output logic       return_valid,

  input  logic       credit,
  output logic       next_renable,
  output logic [7:0] next_raddr,
  output logic       issue_valid,
  output logic [7:0] issue_thread,
  output logic [2:0] issue_group
);

  localparam int GROUPS = 5;

  logic [GROUPS-1:0][THREADS-1:0] ready;
  logic [THREADS-1:0]             finished;
  logic [THREADS-1:0]             waiting;
  logic [255:0]                   waiting_by_tag;

  logic [GROUPS-1:0]              cand_valid;
  logic [GROUPS-1:0][7:0]         cand_thread;
  logic [GROUPS-1:0]              eligible;
  logic [GROUPS-1:0]              grant;
  logic [GROUPS-1:0]              pick;
  logic [GROUPS-1:0]              last_group;
  logic                           issue_now;
  logic [7:0]                     select_thread;
  logic [2:0]                     select_group;

  logic                           finish_cand_valid;
  logic                           picker_valid;
  logic [7:0]                     picker_thread;
  logic                           retry_valid;
  logic [7:0]                     retry_thread;
  logic                           drain_recent;
  logic                           drain_hold;

  // -------------------------------------------------------------------------
  // Ready vectors and pickers
  // -------------------------------------------------------------------------

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic       set_here;
    logic [7:0] set_index;

    // Group 0 is set by allocation, the others by the loop write-back
    if (group == 0) begin : g_first
      assign set_here  = alloc_valid;
      assign set_index = alloc_thread;
    end else begin : g_later
      assign set_here  = set_valid & (set_group == 3'(group));
      assign set_index = set_thread;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ready[group] <= '0;
      end else begin
        for (int thread = 0; thread < THREADS; thread++) begin
          if (grant[group] && cand_thread[group] == 8'(thread)) begin
            ready[group][thread] <= 1'b0;
          end else if (set_here && set_index == 8'(thread)) begin
            ready[group][thread] <= 1'b1;
          end
        end
      end
    end

    rr_picker #(.WIDTH(THREADS)) u_picker (
      .clk        (clk),
      .rst_n      (rst_n),
      .request    (ready[group]),
      .advance    (grant[group]),
      .cand_valid (cand_valid[group]),
      .cand_index (cand_thread[group])
    );
  end

  rr_picker #(.WIDTH(THREADS)) u_finish_picker (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (finished),
    .advance    (drain_launch & ~retry_valid),
    .cand_valid (picker_valid),
    .cand_index (picker_thread)
  );

  // A drained result that finds res_fifo full parks again and is launched
  // next, ahead of the picker, which has already passed it. Otherwise the
  // results that a steady trickle of space keeps parking again could be
  // passed over on every sweep.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retry_valid  <= 1'b0;
      retry_thread <= 8'd0;
    end else if (drain_repark) begin
      retry_valid  <= 1'b1;
      retry_thread <= park_thread;
    end else if (drain_launch) begin
      retry_valid  <= 1'b0;
    end
  end

  assign finish_cand_valid = picker_valid | retry_valid;
  assign drain_thread      = retry_valid ? retry_thread : picker_thread;

  // The candidate loaded with a launch is stale for one cycle
  assign drain_valid   = finish_cand_valid & ~drain_recent;
  assign drain_pending = finish_cand_valid;

  // -------------------------------------------------------------------------
  // Bank-group selector
  // -------------------------------------------------------------------------

  // The group issued last is skipped, which also gives its picker a cycle
  // to see the bit that the issue cleared. The search starts after that
  // group. The credit from mc_if arrives late, so it only qualifies the
  // grant and never steers the address.
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      last_group[group] = issue_group == 3'(group);
      eligible[group]   = cand_valid[group] & ~(issue_valid & last_group[group]);
    end
  end

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      logic passed;
      logic found;
      found = 1'b0;
      for (int start = 0; start < GROUPS; start++) begin
        passed = last_group[(start + GROUPS - 1) % GROUPS];
        for (int step = start; step != group; step = (step + 1) % GROUPS) begin
          passed = passed & ~eligible[step];
        end
        found = found | passed;
      end
      pick[group] = eligible[group] & found;
    end
  end

  always_comb begin
    select_thread = 8'd0;
    select_group  = 3'd0;
    for (int group = 0; group < GROUPS; group++) begin
      select_thread = select_thread | ({8{pick[group]}} & cand_thread[group]);
      select_group  = select_group | ({3{pick[group]}} & 3'(group));
    end
  end

  // While a parked result waits and res_fifo has space, no read is issued.
  // The read returns then stop once those in flight are back, and the drain
  // gets the context read port.
  assign drain_hold   = finish_cand_valid & ~res_full;
  assign grant        = pick & {GROUPS{credit & ~drain_hold}};
  assign issue_now    = |grant;
  assign next_renable = issue_now;
  assign next_raddr   = select_thread;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid  <= 1'b0;
      issue_thread <= 8'd0;
      issue_group  <= 3'd0;
      drain_recent <= 1'b0;
    end else begin
      issue_valid  <= issue_now;
      drain_recent <= drain_launch;
      if (issue_now) begin
        issue_thread <= select_thread;
        issue_group  <= select_group;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Finished and waiting vectors
  // -------------------------------------------------------------------------

  // A read return is taken only for a thread that waits for one
  assign waiting_by_tag = 256'(waiting);
  assign return_valid   = rd_valid & waiting_by_tag[rd_tag];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finished <= '0;
      waiting  <= '0;
    end else begin
      for (int thread = 0; thread < THREADS; thread++) begin
        if (drain_launch && drain_thread == 8'(thread)) begin
          finished[thread] <= 1'b0;
        end else if (park_valid && park_thread == 8'(thread)) begin
          finished[thread] <= 1'b1;
        end

        if (issue_now && select_thread == 8'(thread)) begin
          waiting[thread] <= 1'b1;
        end else if (return_valid && rd_tag == 8'(thread)) begin
          waiting[thread] <= 1'b0;
        end
      end
    end
  end

endmodule
