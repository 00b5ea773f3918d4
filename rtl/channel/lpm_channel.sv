// ---------------------------------------------------------------------------
// lpm_channel.sv
// Channel partition: five-level trie walker on one controller
// ---------------------------------------------------------------------------

module lpm_channel
  import lpm_pkg::*;
#(
  parameter int THREADS = 128
) (
  input  logic        clk_core,
  input  logic        mclk,
  input  logic        clk_scan,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  input  logic        dsp_valid,
  output logic        dsp_ready,
  input  logic [95:0] dsp_data,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [31:0] res_data,

  input  logic        stop_req,
  output logic        stop_ack,

  output logic        mc_cmd_valid,
  input  logic        mc_cmd_ready,
  output logic        mc_cmd_write,
  output logic [19:0] mc_cmd_addr,
  output logic [7:0]  mc_cmd_tag,
  output logic [71:0] mc_cmd_wdata,
  input  logic        mc_rd_valid,
  input  logic [7:0]  mc_rd_tag,
  input  logic [71:0] mc_rd_data
);

  // Chains are stitched after synthesis
  assign scan_out = 4'd0;

  // -------------------------------------------------------------------------
  // Clocks, resets, stop
  // -------------------------------------------------------------------------

  logic mclk_gated;
  logic rst_core_n;
  logic rst_mclk_n;
  logic core_ready;
  logic dsp_write_empty;
  logic dsp_write_pending;
  logic work_pending;
  logic res_pending;

  chan_ctrl u_chan_ctrl (
    .clk_core          (clk_core),
    .mclk              (mclk),
    .clk_scan          (clk_scan),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .mclk_gated        (mclk_gated),
    .rst_core_n        (rst_core_n),
    .rst_mclk_n        (rst_mclk_n),
    .core_ready        (core_ready),
    .stop_req          (stop_req),
    .stop_ack          (stop_ack),
    .dsp_write_empty   (dsp_write_empty),
    .dsp_write_pending (dsp_write_pending),
    .work_pending      (work_pending),
    .res_pending       (res_pending)
  );

  // -------------------------------------------------------------------------
  // Crossing FIFOs
  // -------------------------------------------------------------------------

  logic        dsp_full;
  logic        dsp_empty;
  logic        dsp_pop;
  logic [95:0] dsp_rdata;
  logic        res_full;
  logic        res_empty;
  logic        res_empty_mclk;
  logic        res_push;
  logic [31:0] res_wdata;

  assign dsp_ready = ~dsp_full & core_ready;
  assign res_valid = ~res_empty & core_ready;

  lpm_async_fifo #(.WIDTH(DSP_W)) u_dsp_fifo (
    .wr_clk     (clk_core),
    .wr_rst_n   (rst_core_n),
    .wr_push    (dsp_valid & dsp_ready),
    .wr_data    (dsp_data),
    .wr_full    (dsp_full),
    .wr_empty   (dsp_write_empty),
    .wr_pending (dsp_write_pending),
    .rd_clk     (mclk_gated),
    .rd_rst_n   (rst_mclk_n),
    .rd_pop     (dsp_pop),
    .rd_data    (dsp_rdata),
    .rd_empty   (dsp_empty)
  );

  lpm_async_fifo #(.WIDTH(RES_W), .READ_REGISTER(1'b1)) u_res_fifo (
    .wr_clk     (mclk_gated),
    .wr_rst_n   (rst_mclk_n),
    .wr_push    (res_push),
    .wr_data    (res_wdata),
    .wr_full    (res_full),
    .wr_empty   (res_empty_mclk),
    .wr_pending (),
    .rd_clk     (clk_core),
    .rd_rst_n   (rst_core_n),
    .rd_pop     (res_valid & res_ready),
    .rd_data    (res_data),
    .rd_empty   (res_empty)
  );

  assign res_pending = ~res_empty_mclk;

  // -------------------------------------------------------------------------
  // Thread allocation
  // -------------------------------------------------------------------------

  logic        alloc_allowed;
  logic        alloc_valid;
  logic [7:0]  alloc_thread;
  logic [28:0] alloc_key;
  logic [16:0] alloc_l0;
  logic [15:0] alloc_best;
  logic        alloc_best_valid;
  logic        write_busy;
  logic        done_valid;
  logic [2:0]  done_slot;
  logic        done_taken;
  logic        write_valid;
  logic [19:0] write_addr;
  logic [71:0] write_data;
  logic [2:0]  write_slot;
  logic        free_valid;
  logic [7:0]  free_thread;
  logic        entry_valid;
  logic        any_busy;
  logic        queue_empty;

  thread_alloc #(.THREADS(THREADS)) u_thread_alloc (
    .clk              (mclk_gated),
    .rst_n            (rst_mclk_n),
    .dsp_empty        (dsp_empty),
    .dsp_rdata        (dsp_rdata),
    .dsp_pop          (dsp_pop),
    .alloc_allowed    (alloc_allowed),
    .alloc_valid      (alloc_valid),
    .alloc_thread     (alloc_thread),
    .alloc_key        (alloc_key),
    .alloc_l0         (alloc_l0),
    .alloc_best       (alloc_best),
    .alloc_best_valid (alloc_best_valid),
    .write_busy       (write_busy),
    .done_pending     (done_valid),
    .write_valid      (write_valid),
    .write_addr       (write_addr),
    .write_data       (write_data),
    .write_slot       (write_slot),
    .free_valid       (free_valid),
    .free_thread      (free_thread),
    .entry_valid      (entry_valid),
    .any_busy         (any_busy)
  );

  assign work_pending = any_busy | entry_valid | ~dsp_empty | ~queue_empty;

  // -------------------------------------------------------------------------
  // Context SRAMs
  // -------------------------------------------------------------------------

  logic        ctx_renable;
  logic [7:0]  ctx_raddr;
  logic [31:0] key_rdata;
  logic [31:0] walk_rdata;
  logic        key_wenable;
  logic [7:0]  key_waddr;
  logic [31:0] key_wdata;
  logic        walk_wenable;
  logic [7:0]  walk_waddr;
  logic [31:0] walk_wdata;
  logic        next_wenable;
  logic [7:0]  next_waddr;
  logic [31:0] next_wdata;
  logic        next_renable;
  logic [7:0]  next_raddr;
  logic [31:0] next_rdata;

  lpm_sram_dp256x32 u_ctx_key (
    .wclk    (mclk_gated),
    .wenable (key_wenable),
    .waddr   (key_waddr),
    .wdata   (key_wdata),
    .rclk    (mclk_gated),
    .renable (ctx_renable),
    .raddr   (ctx_raddr),
    .rdata   (key_rdata)
  );

  lpm_sram_dp256x32 u_ctx_walk (
    .wclk    (mclk_gated),
    .wenable (walk_wenable),
    .waddr   (walk_waddr),
    .wdata   (walk_wdata),
    .rclk    (mclk_gated),
    .renable (ctx_renable),
    .raddr   (ctx_raddr),
    .rdata   (walk_rdata)
  );

  lpm_sram_dp256x32 u_ctx_next (
    .wclk    (mclk_gated),
    .wenable (next_wenable),
    .waddr   (next_waddr),
    .wdata   (next_wdata),
    .rclk    (mclk_gated),
    .renable (next_renable),
    .raddr   (next_raddr),
    .rdata   (next_rdata)
  );

  // -------------------------------------------------------------------------
  // Thread loop
  // -------------------------------------------------------------------------

  logic        rd_valid;
  logic [7:0]  rd_tag;
  logic [71:0] rd_data;
  logic        return_valid;
  logic        drain_valid;
  logic [7:0]  drain_thread;
  logic        drain_launch;
  logic        drain_pending;
  logic        drain_repark;
  logic        set_valid;
  logic [2:0]  set_group;
  logic [7:0]  set_thread;
  logic        park_valid;
  logic [7:0]  park_thread;
  logic        credit;
  logic        issue_valid;
  logic [7:0]  issue_thread;
  logic [2:0]  issue_group;

  walk_pipe u_walk_pipe (
    .clk              (mclk_gated),
    .rst_n            (rst_mclk_n),
    .rd_valid         (rd_valid),
    .return_valid     (return_valid),
    .rd_tag           (rd_tag),
    .rd_data          (rd_data),
    .drain_valid      (drain_valid),
    .drain_thread     (drain_thread),
    .drain_pending    (drain_pending),
    .drain_launch     (drain_launch),
    .drain_repark     (drain_repark),
    .res_full         (res_full),
    .ctx_renable      (ctx_renable),
    .ctx_raddr        (ctx_raddr),
    .key_rdata        (key_rdata),
    .walk_rdata       (walk_rdata),
    .alloc_valid      (alloc_valid),
    .alloc_thread     (alloc_thread),
    .alloc_key        (alloc_key),
    .alloc_l0         (alloc_l0),
    .alloc_best       (alloc_best),
    .alloc_best_valid (alloc_best_valid),
    .alloc_allowed    (alloc_allowed),
    .key_wenable      (key_wenable),
    .key_waddr        (key_waddr),
    .key_wdata        (key_wdata),
    .walk_wenable     (walk_wenable),
    .walk_waddr       (walk_waddr),
    .walk_wdata       (walk_wdata),
    .next_wenable     (next_wenable),
    .next_waddr       (next_waddr),
    .next_wdata       (next_wdata),
    .set_valid        (set_valid),
    .set_group        (set_group),
    .set_thread       (set_thread),
    .park_valid       (park_valid),
    .park_thread      (park_thread),
    .free_valid       (free_valid),
    .free_thread      (free_thread),
    .res_push         (res_push),
    .res_data         (res_wdata),
    .done_valid       (done_valid),
    .done_slot        (done_slot),
    .done_taken       (done_taken)
  );

  issue #(.THREADS(THREADS)) u_issue (
    .clk           (mclk_gated),
    .rst_n         (rst_mclk_n),
    .set_valid     (set_valid),
    .set_group     (set_group),
    .set_thread    (set_thread),
    .alloc_valid   (alloc_valid),
    .alloc_thread  (alloc_thread),
    .park_valid    (park_valid),
    .park_thread   (park_thread),
    .drain_launch  (drain_launch),
    .drain_repark  (drain_repark),
    .res_full      (res_full),
    .drain_valid   (drain_valid),
    .drain_thread  (drain_thread),
    .drain_pending (drain_pending),
    .rd_valid      (rd_valid),
    .rd_tag        (rd_tag),
    .return_valid  (return_valid),
    .credit        (credit),
    .next_renable  (next_renable),
    .next_raddr    (next_raddr),
    .issue_valid   (issue_valid),
    .issue_thread  (issue_thread),
    .issue_group   (issue_group)
  );

  mc_if u_mc_if (
    .clk          (mclk_gated),
    .rst_n        (rst_mclk_n),
    .mc_cmd_valid (mc_cmd_valid),
    .mc_cmd_ready (mc_cmd_ready),
    .mc_cmd_write (mc_cmd_write),
    .mc_cmd_addr  (mc_cmd_addr),
    .mc_cmd_tag   (mc_cmd_tag),
    .mc_cmd_wdata (mc_cmd_wdata),
    .mc_rd_valid  (mc_rd_valid),
    .mc_rd_tag    (mc_rd_tag),
    .mc_rd_data   (mc_rd_data),
    .rd_valid     (rd_valid),
    .rd_tag       (rd_tag),
    .rd_data      (rd_data),
    .issue_valid  (issue_valid),
    .issue_thread (issue_thread),
    .issue_group  (issue_group),
    .next_rdata   (next_rdata[19:0]),
    .credit       (credit),
    .write_valid  (write_valid),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .write_slot   (write_slot),
    .write_busy   (write_busy),
    .done_valid   (done_valid),
    .done_slot    (done_slot),
    .done_taken   (done_taken),
    .queue_empty  (queue_empty)
  );

endmodule
