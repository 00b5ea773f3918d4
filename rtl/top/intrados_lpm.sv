// ---------------------------------------------------------------------------
// intrados_lpm.sv
// Longest-prefix-match trie walker, top level
// ---------------------------------------------------------------------------

module intrados_lpm
  import lpm_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 clk_ring,
  input  logic                 clk_scan,
  input  logic                 mclk0,
  input  logic                 mclk1,
  input  logic                 mclk2,
  input  logic                 mclk3,
  input  logic                 rst_n,

  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic [19:0]          scan_in,
  output logic [19:0]          scan_out,

  input  logic                 req_valid,
  output logic                 req_ready,
  input  logic [REQ_W-1:0]     req_data,

  output logic                 rsp_valid,
  input  logic                 rsp_ready,
  output logic [RSP_W-1:0]     rsp_data,

  output logic                 mc0_cmd_valid,
  input  logic                 mc0_cmd_ready,
  output logic                 mc0_cmd_write,
  output logic [MC_ADDR_W-1:0] mc0_cmd_addr,
  output logic [TAG_W-1:0]     mc0_cmd_tag,
  output logic [WORD_W-1:0]    mc0_cmd_wdata,
  input  logic                 mc0_rd_valid,
  input  logic [TAG_W-1:0]     mc0_rd_tag,
  input  logic [WORD_W-1:0]    mc0_rd_data,

  output logic                 mc1_cmd_valid,
  input  logic                 mc1_cmd_ready,
  output logic                 mc1_cmd_write,
  output logic [MC_ADDR_W-1:0] mc1_cmd_addr,
  output logic [TAG_W-1:0]     mc1_cmd_tag,
  output logic [WORD_W-1:0]    mc1_cmd_wdata,
  input  logic                 mc1_rd_valid,
  input  logic [TAG_W-1:0]     mc1_rd_tag,
  input  logic [WORD_W-1:0]    mc1_rd_data,

  output logic                 mc2_cmd_valid,
  input  logic                 mc2_cmd_ready,
  output logic                 mc2_cmd_write,
  output logic [MC_ADDR_W-1:0] mc2_cmd_addr,
  output logic [TAG_W-1:0]     mc2_cmd_tag,
  output logic [WORD_W-1:0]    mc2_cmd_wdata,
  input  logic                 mc2_rd_valid,
  input  logic [TAG_W-1:0]     mc2_rd_tag,
  input  logic [WORD_W-1:0]    mc2_rd_data,

  output logic                 mc3_cmd_valid,
  input  logic                 mc3_cmd_ready,
  output logic                 mc3_cmd_write,
  output logic [MC_ADDR_W-1:0] mc3_cmd_addr,
  output logic [TAG_W-1:0]     mc3_cmd_tag,
  output logic [WORD_W-1:0]    mc3_cmd_wdata,
  input  logic                 mc3_rd_valid,
  input  logic [TAG_W-1:0]     mc3_rd_tag,
  input  logic [WORD_W-1:0]    mc3_rd_data,

  input  logic                 ring_in_valid,
  input  logic [RING_W-1:0]    ring_in_data,
  output logic                 ring_out_valid,
  output logic [RING_W-1:0]    ring_out_data
);

  logic clk;
  logic clk_ring_root;
  logic rst_n_core;
  logic rst_n_ring;
  logic gate_open;

  // Top scan chains 0 to 3 are stitched after synthesis
  assign scan_out[3:0] = 4'd0;

  // -------------------------------------------------------------------------
  // Request path
  // -------------------------------------------------------------------------

  logic             epoch;
  logic             write_buf_full;
  logic [2:0]       alloc_slot;
  logic             request_valid;
  logic             request_ready;
  logic [2:0]       request_kind;
  logic [REQ_W-1:0] request_data;
  logic             request_epoch;
  logic [1:0]       req_held;
  logic             alloc;

  req_in u_req_in (
    .clk            (clk),
    .rst_n          (rst_n_core),
    .gate_open      (gate_open),
    .epoch          (epoch),
    .write_buf_full (write_buf_full),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (req_data),
    .out_valid      (request_valid),
    .out_ready      (request_ready),
    .out_kind       (request_kind),
    .out_data       (request_data),
    .out_epoch      (request_epoch),
    .held_lookup    (req_held)
  );

  assign alloc = request_valid & request_ready & ((request_kind == ITEM_WRITE_DIR) | (request_kind == ITEM_WRITE_TBM) | (request_kind == ITEM_WRITE_NODE));

  logic             dir_write_done;
  logic [2:0]       dir_write_slot;
  logic             tbm_write_done;
  logic [2:0]       tbm_write_slot;
  logic             walk_valid;
  logic             walk_ready;
  logic             walk_token;
  logic [19:0]      walk_key;
  logic [TAG_W-1:0] walk_tag;
  logic             walk_epoch;
  logic [16:0]      walk_l0;
  logic [15:0]      walk_best;
  logic             walk_best_valid;
  logic             answer_valid;
  logic             answer_ready;
  logic [2:0]       answer_status;
  logic [TAG_W-1:0] answer_tag;
  logic [15:0]      answer_result;
  logic             answer_lookup;
  logic             answer_epoch;
  logic [1:0]       walk_held;
  logic             walk_busy;

  top_walk u_top_walk (
    .clk             (clk),
    .rst_n           (rst_n_core),
    .in_valid        (request_valid),
    .in_ready        (request_ready),
    .in_kind         (request_kind),
    .in_data         (request_data),
    .in_epoch        (request_epoch),
    .in_slot         (alloc_slot),
    .dir_write_done  (dir_write_done),
    .dir_write_slot  (dir_write_slot),
    .tbm_write_done  (tbm_write_done),
    .tbm_write_slot  (tbm_write_slot),
    .walk_valid      (walk_valid),
    .walk_ready      (walk_ready),
    .walk_token      (walk_token),
    .walk_key        (walk_key),
    .walk_tag        (walk_tag),
    .walk_epoch      (walk_epoch),
    .walk_l0         (walk_l0),
    .walk_best       (walk_best),
    .walk_best_valid (walk_best_valid),
    .answer_valid    (answer_valid),
    .answer_ready    (answer_ready),
    .answer_status   (answer_status),
    .answer_tag      (answer_tag),
    .answer_result   (answer_result),
    .answer_lookup   (answer_lookup),
    .answer_epoch    (answer_epoch),
    .held_lookup     (walk_held),
    .busy            (walk_busy)
  );

  // -------------------------------------------------------------------------
  // Dispatch and node writes
  // -------------------------------------------------------------------------

  logic                           install;
  logic [CHANNELS-1:0]            write_waiting;
  logic [CHANNELS-1:0]            write_offer;
  logic [DSP_W-2:0]               write_data;
  logic [CHANNELS-1:0]            write_taken;
  logic [CHANNELS-1:0]            run;
  logic [CHANNELS-1:0]            flush;
  logic [CHANNELS-1:0]            replay;
  logic [CHANNELS-1:0]            block;
  logic [CHANNELS-1:0]            out_empty;
  logic [CHANNELS-1:0]            chan_idle;
  logic [CHANNELS-1:0]            lost_valid;
  logic [CHANNELS-1:0][8:0]       lost_amount;
  logic [CHANNELS-1:0]            pop;
  logic [CHANNELS-1:0]            pop_lookup;
  logic [CHANNELS-1:0]            pop_epoch;
  logic [1:0]                     merge_held;
  logic [1:0]                     idle_epoch;
  logic                           dispatch_busy;
  logic [CHANNELS-1:0]            dsp_valid;
  logic [CHANNELS-1:0]            dsp_ready;
  logic [CHANNELS-1:0][DSP_W-1:0] dsp_data;

  dispatch u_dispatch (
    .clk             (clk),
    .rst_n           (rst_n_core),
    .walk_valid      (walk_valid),
    .walk_ready      (walk_ready),
    .walk_token      (walk_token),
    .walk_key        (walk_key),
    .walk_tag        (walk_tag),
    .walk_epoch      (walk_epoch),
    .walk_l0         (walk_l0),
    .walk_best       (walk_best),
    .walk_best_valid (walk_best_valid),
    .install         (install),
    .write_waiting   (write_waiting),
    .write_offer     (write_offer),
    .write_data      (write_data),
    .write_taken     (write_taken),
    .lookup_enable   (run),
    .flush           (flush),
    .out_empty       (out_empty),
    .chan_idle       (chan_idle),
    .lost_valid      (lost_valid),
    .lost_amount     (lost_amount),
    .pop_lookup      (pop_lookup),
    .pop_epoch       (pop_epoch),
    .req_held        (req_held),
    .walk_held       (walk_held),
    .merge_held      (merge_held),
    .idle_epoch      (idle_epoch),
    .busy            (dispatch_busy),
    .dsp_valid       (dsp_valid),
    .dsp_ready       (dsp_ready),
    .dsp_data        (dsp_data)
  );

  logic [3:0]                occupancy;
  logic [CHANNELS-1:0]       chan_done;
  logic [CHANNELS-1:0][2:0]  chan_done_slot;
  logic                      complete_valid;
  logic                      complete_ready;
  logic [TAG_W-1:0]          complete_tag;
  logic                      write_buf_busy;

  write_buf u_write_buf (
    .clk            (clk),
    .rst_n          (rst_n_core),
    .alloc          (alloc),
    .alloc_node     (request_kind == ITEM_WRITE_NODE),
    .alloc_address  (request_data[91:72]),
    .alloc_tag      (request_data[71:64]),
    .alloc_data     (request_data[63:0]),
    .full           (write_buf_full),
    .alloc_slot     (alloc_slot),
    .occupancy      (occupancy),
    .dir_write_done (dir_write_done),
    .dir_write_slot (dir_write_slot),
    .tbm_write_done (tbm_write_done),
    .tbm_write_slot (tbm_write_slot),
    .install        (install),
    .write_enable   (run),
    .write_waiting  (write_waiting),
    .write_offer    (write_offer),
    .write_data     (write_data),
    .write_taken    (write_taken),
    .chan_done      (chan_done),
    .chan_done_slot (chan_done_slot),
    .replay         (replay),
    .idle_epoch     (idle_epoch),
    .epoch          (epoch),
    .complete_valid (complete_valid),
    .complete_ready (complete_ready),
    .complete_tag   (complete_tag),
    .busy           (write_buf_busy)
  );

  // -------------------------------------------------------------------------
  // Response path
  // -------------------------------------------------------------------------

  logic [CHANNELS-1:0]            res_valid;
  logic [CHANNELS-1:0]            res_ready;
  logic [CHANNELS-1:0][RES_W-1:0] res_data;
  logic [CHANNELS-1:0]            corrected;
  logic [CHANNELS-1:0]            ecc_error;
  logic                           merge_busy;

  rsp_merge u_rsp_merge (
    .clk            (clk),
    .rst_n          (rst_n_core),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .block          (block),
    .pop            (pop),
    .pop_lookup     (pop_lookup),
    .pop_epoch      (pop_epoch),
    .chan_done      (chan_done),
    .chan_done_slot (chan_done_slot),
    .corrected      (corrected),
    .ecc_error      (ecc_error),
    .answer_valid   (answer_valid),
    .answer_ready   (answer_ready),
    .answer_status  (answer_status),
    .answer_tag     (answer_tag),
    .answer_result  (answer_result),
    .answer_lookup  (answer_lookup),
    .answer_epoch   (answer_epoch),
    .complete_valid (complete_valid),
    .complete_ready (complete_ready),
    .complete_tag   (complete_tag),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_data       (rsp_data),
    .held_lookup    (merge_held),
    .busy           (merge_busy)
  );

  // -------------------------------------------------------------------------
  // Clocks, resets and channel control
  // -------------------------------------------------------------------------

  logic                ring_pending;
  logic                ring_busy;
  logic                gating_enable;
  logic                activity;
  logic [CHANNELS-1:0] stop_bit;
  logic [CHANNELS-1:0] reset_request;
  logic [CHANNELS-1:0] release_channel;
  logic [CHANNELS-1:0] reset_done;
  logic [CHANNELS-1:0] stop_req;
  logic [CHANNELS-1:0] stop_ack;
  logic [CHANNELS-1:0] chan_rst_n;
  logic [CHANNELS-1:0] stopped;
  logic [CHANNELS-1:0] in_reset;
  logic [CHANNELS-1:0] out_of_service;

  assign activity = request_valid | walk_busy | dispatch_busy | write_buf_busy | merge_busy | ring_busy | (|res_valid);

  clock_reset_ctrl u_clock_reset_ctrl (
    .clk_core        (clk_core),
    .clk_ring        (clk_ring),
    .clk_scan        (clk_scan),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .clk_core_gated  (clk),
    .clk_ring_root   (clk_ring_root),
    .rst_n_core      (rst_n_core),
    .rst_n_ring      (rst_n_ring),
    .gate_open       (gate_open),
    .req_valid       (req_valid),
    .ring_pending    (ring_pending),
    .activity        (activity),
    .gating_enable   (gating_enable),
    .stop_bit        (stop_bit),
    .reset_request   (reset_request),
    .release_channel (release_channel),
    .stop_ack        (stop_ack),
    .res_valid       (res_valid),
    .pop             (pop),
    .out_empty       (out_empty),
    .chan_idle       (chan_idle),
    .stop_req        (stop_req),
    .chan_rst_n      (chan_rst_n),
    .run             (run),
    .replay          (replay),
    .flush           (flush),
    .block           (block),
    .reset_done      (reset_done),
    .stopped         (stopped),
    .in_reset        (in_reset),
    .out_of_service  (out_of_service)
  );

  ring_node u_ring_node (
    .clk_ring        (clk_ring_root),
    .rst_n_ring      (rst_n_ring),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .ring_pending    (ring_pending),
    .clk_core        (clk),
    .rst_n_core      (rst_n_core),
    .stop_bit        (stop_bit),
    .reset_request   (reset_request),
    .release_channel (release_channel),
    .gating_enable   (gating_enable),
    .reset_done      (reset_done),
    .stopped         (stopped),
    .in_reset        (in_reset),
    .out_of_service  (out_of_service),
    .running         (run),
    .stop_request    (stop_req),
    .occupancy       (occupancy),
    .lost_valid      (lost_valid),
    .lost_amount     (lost_amount),
    .corrected       (corrected),
    .ecc_error       (ecc_error),
    .core_busy       (ring_busy)
  );

  // -------------------------------------------------------------------------
  // Channels
  // -------------------------------------------------------------------------

  lpm_channel u_channel0 (
    .clk_core     (clk),
    .mclk         (mclk0),
    .clk_scan     (clk_scan),
    .rst_n        (chan_rst_n[0]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4]),
    .dsp_valid    (dsp_valid[0]),
    .dsp_ready    (dsp_ready[0]),
    .dsp_data     (dsp_data[0]),
    .res_valid    (res_valid[0]),
    .res_ready    (res_ready[0]),
    .res_data     (res_data[0]),
    .stop_req     (stop_req[0]),
    .stop_ack     (stop_ack[0]),
    .mc_cmd_valid (mc0_cmd_valid),
    .mc_cmd_ready (mc0_cmd_ready),
    .mc_cmd_write (mc0_cmd_write),
    .mc_cmd_addr  (mc0_cmd_addr),
    .mc_cmd_tag   (mc0_cmd_tag),
    .mc_cmd_wdata (mc0_cmd_wdata),
    .mc_rd_valid  (mc0_rd_valid),
    .mc_rd_tag    (mc0_rd_tag),
    .mc_rd_data   (mc0_rd_data)
  );

  lpm_channel u_channel1 (
    .clk_core     (clk),
    .mclk         (mclk1),
    .clk_scan     (clk_scan),
    .rst_n        (chan_rst_n[1]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8]),
    .dsp_valid    (dsp_valid[1]),
    .dsp_ready    (dsp_ready[1]),
    .dsp_data     (dsp_data[1]),
    .res_valid    (res_valid[1]),
    .res_ready    (res_ready[1]),
    .res_data     (res_data[1]),
    .stop_req     (stop_req[1]),
    .stop_ack     (stop_ack[1]),
    .mc_cmd_valid (mc1_cmd_valid),
    .mc_cmd_ready (mc1_cmd_ready),
    .mc_cmd_write (mc1_cmd_write),
    .mc_cmd_addr  (mc1_cmd_addr),
    .mc_cmd_tag   (mc1_cmd_tag),
    .mc_cmd_wdata (mc1_cmd_wdata),
    .mc_rd_valid  (mc1_rd_valid),
    .mc_rd_tag    (mc1_rd_tag),
    .mc_rd_data   (mc1_rd_data)
  );

  lpm_channel u_channel2 (
    .clk_core     (clk),
    .mclk         (mclk2),
    .clk_scan     (clk_scan),
    .rst_n        (chan_rst_n[2]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12]),
    .dsp_valid    (dsp_valid[2]),
    .dsp_ready    (dsp_ready[2]),
    .dsp_data     (dsp_data[2]),
    .res_valid    (res_valid[2]),
    .res_ready    (res_ready[2]),
    .res_data     (res_data[2]),
    .stop_req     (stop_req[2]),
    .stop_ack     (stop_ack[2]),
    .mc_cmd_valid (mc2_cmd_valid),
    .mc_cmd_ready (mc2_cmd_ready),
    .mc_cmd_write (mc2_cmd_write),
    .mc_cmd_addr  (mc2_cmd_addr),
    .mc_cmd_tag   (mc2_cmd_tag),
    .mc_cmd_wdata (mc2_cmd_wdata),
    .mc_rd_valid  (mc2_rd_valid),
    .mc_rd_tag    (mc2_rd_tag),
    .mc_rd_data   (mc2_rd_data)
  );

  lpm_channel u_channel3 (
    .clk_core     (clk),
    .mclk         (mclk3),
    .clk_scan     (clk_scan),
    .rst_n        (chan_rst_n[3]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:16]),
    .scan_out     (scan_out[19:16]),
    .dsp_valid    (dsp_valid[3]),
    .dsp_ready    (dsp_ready[3]),
    .dsp_data     (dsp_data[3]),
    .res_valid    (res_valid[3]),
    .res_ready    (res_ready[3]),
    .res_data     (res_data[3]),
    .stop_req     (stop_req[3]),
    .stop_ack     (stop_ack[3]),
    .mc_cmd_valid (mc3_cmd_valid),
    .mc_cmd_ready (mc3_cmd_ready),
    .mc_cmd_write (mc3_cmd_write),
    .mc_cmd_addr  (mc3_cmd_addr),
    .mc_cmd_tag   (mc3_cmd_tag),
    .mc_cmd_wdata (mc3_cmd_wdata),
    .mc_rd_valid  (mc3_rd_valid),
    .mc_rd_tag    (mc3_rd_tag),
    .mc_rd_data   (mc3_rd_data)
  );

endmodule
