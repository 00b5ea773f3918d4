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
  output logic       drain_valid,
  output logic [7:0] drain_thread,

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
  logic                           issue_now;
  logic [7:0]                     select_thread;
  logic [2:0]                     select_group;

  logic                           finish_cand_valid;
  logic                           drain_recent;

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
    .advance    (drain_launch),
    .cand_valid (finish_cand_valid),
    .cand_index (drain_thread)
  );

  // The candidate loaded with a launch is stale for one cycle
  assign drain_valid = finish_cand_valid & ~drain_recent;

  // -------------------------------------------------------------------------
  // Bank-group selector
  // -------------------------------------------------------------------------

  // The group issued last is skipped, which also gives its picker a cycle
  // to see the bit that the issue cleared
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      eligible[group] = cand_valid[group] & credit
                      & ~(issue_valid & (issue_group == 3'(group)));
    end
  end

  always_comb begin
    int group;
    grant = '0;
    for (int step = 1; step <= GROUPS; step++) begin
      group = int'(issue_group) + step;
      if (group >= GROUPS) begin
        group = group - GROUPS;
      end
      if (eligible[group] && grant == '0) begin
        grant[group] = 1'b1;
      end
    end
  end

  always_comb begin
    select_thread = 8'd0;
    select_group  = 3'd0;
    for (int group = 0; group < GROUPS; group++) begin
      if (grant[group]) begin
        select_thread = cand_thread[group];
        select_group  = 3'(group);
      end
    end
  end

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
