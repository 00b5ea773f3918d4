// ---------------------------------------------------------------------------
// mc_if.sv
// Controller command queue, node writes and read port
// ---------------------------------------------------------------------------

module mc_if (
  input  logic        clk,
  input  logic        rst_n,

  output logic        mc_cmd_valid,
  input  logic        mc_cmd_ready,
  output logic        mc_cmd_write,
  output logic [19:0] mc_cmd_addr,
  output logic [7:0]  mc_cmd_tag,
  output logic [71:0] mc_cmd_wdata,
  input  logic        mc_rd_valid,
  input  logic [7:0]  mc_rd_tag,
  input  logic [71:0] mc_rd_data,

  output logic        rd_valid,
  output logic [7:0]  rd_tag,
  output logic [71:0] rd_data,

  input  logic        issue_valid,
  input  logic [7:0]  issue_thread,
  input  logic [2:0]  issue_group,
  input  logic [19:0] next_rdata,
  output logic        credit,

  input  logic        write_valid,
  input  logic [19:0] write_addr,
  input  logic [71:0] write_data,
  input  logic [2:0]  write_slot,
  output logic        write_busy,
  output logic        done_valid,
  output logic [2:0]  done_slot,
  input  logic        done_taken,

  output logic        queue_empty
);

  // -------------------------------------------------------------------------
  // Read port register
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_tag   <= 8'd0;
    end else begin
      rd_valid <= mc_rd_valid;
      rd_tag   <= mc_rd_tag;
    end
  end

  always_ff @(posedge clk) begin
    rd_data <= mc_rd_data;
  end

  // -------------------------------------------------------------------------
  // Command queue: the command register and two skid entries
  // -------------------------------------------------------------------------

  logic [2:0]       entry_valid;
  logic [2:0][19:0] entry_addr;
  logic [2:0][7:0]  entry_tag;
  logic             head_write;
  logic             write_queued;
  logic [19:0]      pending_addr;

  logic [2:0]       kept_valid;
  logic [2:0][19:0] kept_addr;
  logic [2:0][7:0]  kept_tag;
  logic [2:0]       next_valid;
  logic [2:0][19:0] next_addr;
  logic [2:0][7:0]  next_tag;
  logic [2:0]       head_group_next;
  logic             head_write_next;
  logic             load_write;
  logic             accept;
  logic             accept_read;
  logic             same_group;

  assign accept      = mc_cmd_valid & mc_cmd_ready;
  assign accept_read = accept & ~head_write;

  // Entries left after the head is accepted
  always_comb begin
    if (accept) begin
      kept_valid = {1'b0, entry_valid[2:1]};
      kept_addr  = {20'd0, entry_addr[2:1]};
      kept_tag   = {8'd0, entry_tag[2:1]};
    end else begin
      kept_valid = entry_valid;
      kept_addr  = entry_addr;
      kept_tag   = entry_tag;
    end
  end

  // A node write waits until the queue and the issue stage are empty
  assign load_write = write_busy & ~write_queued & ~kept_valid[0] & ~issue_valid;

  // Append the issued read at the first free entry
  always_comb begin
    next_valid      = kept_valid;
    next_addr       = kept_addr;
    next_tag        = kept_tag;
    head_group_next = kept_addr[0][19:17];
    head_write_next = head_write & ~accept;

    if (issue_valid) begin
      if (!kept_valid[0]) begin
        next_valid[0]   = 1'b1;
        next_addr[0]    = next_rdata;
        next_tag[0]     = issue_thread;
        head_group_next = issue_group;
      end else if (!kept_valid[1]) begin
        next_valid[1] = 1'b1;
        next_addr[1]  = next_rdata;
        next_tag[1]   = issue_thread;
      end else begin
        next_valid[2] = 1'b1;
        next_addr[2]  = next_rdata;
        next_tag[2]   = issue_thread;
      end
    end else if (load_write) begin
      next_valid[0]   = 1'b1;
      next_addr[0]    = pending_addr;
      next_tag[0]     = 8'd0;
      head_write_next = 1'b1;
    end
  end

  // Bank-group spacing: after a read is accepted, the next cycle presents
  // no read to the same group
  assign same_group = accept_read & ~head_write_next & (head_group_next == entry_addr[0][19:17]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid  <= 3'd0;
      entry_addr   <= '0;
      entry_tag    <= '0;
      head_write   <= 1'b0;
      mc_cmd_valid <= 1'b0;
    end else begin
      entry_valid  <= next_valid;
      entry_addr   <= next_addr;
      entry_tag    <= next_tag;
      head_write   <= head_write_next;
      mc_cmd_valid <= next_valid[0] & ~same_group;
    end
  end

  assign mc_cmd_write = head_write;
  assign mc_cmd_addr  = entry_addr[0];
  assign mc_cmd_tag   = entry_tag[0];

  // Room for one more read after every entry and the one in flight
  assign credit = ({1'b0, entry_valid[0]} + {1'b0, entry_valid[1]}
                 + {1'b0, entry_valid[2]} + {1'b0, issue_valid}) <= 3'd2
                & ~write_busy;

  // -------------------------------------------------------------------------
  // Node write and its completion
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_busy   <= 1'b0;
      write_queued <= 1'b0;
      pending_addr <= 20'd0;
      mc_cmd_wdata <= 72'd0;
      done_valid   <= 1'b0;
      done_slot    <= 3'd0;
    end else begin
      if (write_valid) begin
        write_busy   <= 1'b1;
        pending_addr <= write_addr;
        mc_cmd_wdata <= write_data;
        done_slot    <= write_slot;
      end else if (accept & head_write) begin
        write_busy <= 1'b0;
      end

      if (load_write) begin
        write_queued <= 1'b1;
      end else if (accept & head_write) begin
        write_queued <= 1'b0;
      end

      if (accept & head_write) begin
        done_valid <= 1'b1;
      end else if (done_taken) begin
        done_valid <= 1'b0;
      end
    end
  end

  assign queue_empty = ~entry_valid[0] & ~write_busy & ~done_valid;

endmodule
