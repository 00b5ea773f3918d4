// ---------------------------------------------------------------------------
// thread_alloc.sv
// Free-thread list and dispatch entry handling
// ---------------------------------------------------------------------------

module thread_alloc
  import lpm_pkg::*;
#(
  parameter int THREADS = 128
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        dsp_empty,
  input  logic [95:0] dsp_rdata,
  output logic        dsp_pop,

  input  logic        alloc_allowed,
  output logic        alloc_valid,
  output logic [7:0]  alloc_thread,
  output logic [28:0] alloc_key,
  output logic [16:0] alloc_l0,
  output logic [15:0] alloc_best,
  output logic        alloc_best_valid,

  input  logic        write_busy,
  input  logic        done_pending,
  output logic        write_valid,
  output logic [19:0] write_addr,
  output logic [71:0] write_data,
  output logic [2:0]  write_slot,

  input  logic        free_valid,
  input  logic [7:0]  free_thread,

  output logic        entry_valid,
  output logic        any_busy
);

  logic [95:0]        entry;
  logic               entry_write;
  logic               consume;
  logic [THREADS-1:0] busy;
  logic               free_found;
  logic [7:0]         free_index;
  logic [7:0]         free_index_next;
  logic               free_cand_valid;
  logic               alloc_recent;

  // -------------------------------------------------------------------------
  // Dispatch entry
  // -------------------------------------------------------------------------

  assign entry_write = entry[DSP_KIND_BIT];
  assign consume     = alloc_valid | write_valid;
  // Refill only an empty entry register, which keeps the allocation
  // decision off the FIFO read pointer
  assign dsp_pop     = ~dsp_empty & ~entry_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= dsp_pop | (entry_valid & ~consume);
    end
  end

  always_ff @(posedge clk) begin
    if (dsp_pop) begin
      entry <= dsp_rdata;
    end
  end

  // -------------------------------------------------------------------------
  // Lookup allocation
  // -------------------------------------------------------------------------

  // A lookup behind a node write starts only after the controller has
  // accepted the write, so it reads the new node
  assign alloc_valid = entry_valid & ~entry_write & free_cand_valid & ~alloc_recent
                     & alloc_allowed & ~write_busy;

  assign alloc_thread     = free_index;
  assign alloc_key        = entry[DSP_EPOCH_BIT:DSP_KEY_LSB];
  assign alloc_l0         = entry[DSP_BEST_LSB-1:DSP_L0_LSB];
  assign alloc_best       = entry[DSP_BEST_VALID_BIT-1:DSP_BEST_LSB];
  assign alloc_best_valid = entry[DSP_BEST_VALID_BIT];

  // -------------------------------------------------------------------------
  // Node write
  // -------------------------------------------------------------------------

  assign write_valid = entry_valid & entry_write & ~write_busy & ~done_pending;
  assign write_addr  = entry[DSP_SLOT_LSB-1:DSP_ADDR_LSB];
  assign write_data  = entry[DSP_ADDR_LSB-1:0];
  assign write_slot  = entry[DSP_KIND_BIT-1:DSP_SLOT_LSB];

  // -------------------------------------------------------------------------
  // Free list
  // -------------------------------------------------------------------------

  first_one #(.WIDTH(THREADS)) u_free (
    .request (~busy),
    .found   (free_found),
    .index   (free_index_next)
  );

  // The candidate loaded with an allocation is stale for one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy            <= '0;
      free_cand_valid <= 1'b0;
      free_index      <= 8'd0;
      alloc_recent    <= 1'b0;
    end else begin
      for (int thread = 0; thread < THREADS; thread++) begin
        if (alloc_valid && alloc_thread == 8'(thread)) begin
          busy[thread] <= 1'b1;
        end else if (free_valid && free_thread == 8'(thread)) begin
          busy[thread] <= 1'b0;
        end
      end
      free_cand_valid <= free_found;
      free_index      <= free_index_next;
      alloc_recent    <= alloc_valid;
    end
  end

  assign any_busy = |busy;

endmodule
