// ---------------------------------------------------------------------------
// stop_control_tb.sv
// Unit testbench of stops withdrawn around stop_req
// ---------------------------------------------------------------------------

module stop_control_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import lpm_pkg::*;

  // -------------------------------------------------------------------------
  // Constants
  // -------------------------------------------------------------------------

  localparam logic [7:0]  ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0]  ADDRESS_STATUS  = 8'h02;
  localparam logic [31:0] GATING          = 32'h0000_0100;

  localparam int CORE_PERIOD_PS = 7143;
  localparam int RING_PERIOD_PS = 40000;
  localparam int RING_LEAD      = 4;
  localparam int RESPONSE_LIMIT = 16;
  localparam int RESPONSE_WAIT  = 64;
  localparam int SETTLE_LIMIT   = 3000;
  localparam int QUIET_CYCLES   = 100;
  localparam int LONG_DRAIN     = 300;
  localparam int RESET_CYCLES   = 16;

  localparam int PHASE_EARLY = 0;
  localparam int PHASE_LATE  = 1;

  localparam int PLAIN          = 0;
  localparam int OTHERS_STOPPED = 1;
  localparam int DRAIN_LONG     = 2;
  localparam int RESET_PENDING  = 3;
  localparam int SHORTEST       = 4;

  // -------------------------------------------------------------------------
  // Clocks and chip reset
  // -------------------------------------------------------------------------

  logic                clk_core = 1'b0;
  logic                clk_ring = 1'b0;
  logic                clk_scan = 1'b0;
  logic [CHANNELS-1:0] mclk     = '0;
  logic                rst_n    = 1'b0;

  // Times of the latest clk_ring fall and clk_core rise, counted here in
  // picoseconds, because $realtime came back in whole nanoseconds under
  // Verilator
  longint      ring_fall_ps = 0;
  longint      last_rise_ps = 0;
  int unsigned edge_count   = 0;

  initial begin
    forever begin
      #20 clk_ring = 1'b1;
      #20;
      ring_fall_ps += RING_PERIOD_PS;
      clk_ring = 1'b0;
    end
  end

  // clk_core starts at a phase set by the seed. 3.571 ns high and 3.572 ns
  // low give the 7.143 ns period at 1 ps resolution.
  initial begin
    int unsigned start_ps;
    int unsigned phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    start_ps = 1 + (phase_seed * 2741) % 7000;
    last_rise_ps = longint'(start_ps) + 3571 - CORE_PERIOD_PS;
    #(start_ps / 1000.0);
    forever begin
      #3.571;
      edge_count   = edge_count + 1;
      last_rise_ps = last_rise_ps + CORE_PERIOD_PS;
      clk_core     = 1'b1;
      #3.572 clk_core = 1'b0;
    end
  end

  // Each controller clock period is up to 17 ps off clk_core's, so that
  // stop_ack crosses at a phase that moves from case to case
  for (genvar c = 0; c < CHANNELS; c++) begin : g_mclk
    localparam int HIGH_PS = 3563 + 6 * c;
    localparam int LOW_PS  = 3564 + 5 * c;

    initial begin
      #((1 + 1733 * c) / 1000.0);
      forever begin
        #(HIGH_PS / 1000.0) mclk[c] = 1'b1;
        #(LOW_PS / 1000.0) mclk[c] = 1'b0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Stop control under test
  // -------------------------------------------------------------------------

  logic                      clk;
  logic                      clk_ring_root;
  logic                      rst_n_core;
  logic                      rst_n_ring;
  logic                      gate_open;
  logic                      req_valid = 1'b0;
  logic                      ring_pending;
  logic                      ring_busy;
  logic                      gating_enable;
  logic                      activity;

  logic [CHANNELS-1:0]       stop_bit;
  logic [CHANNELS-1:0]       reset_request;
  logic [CHANNELS-1:0]       release_channel;
  logic [CHANNELS-1:0]       reset_done;
  logic [CHANNELS-1:0]       stop_req;
  logic [CHANNELS-1:0]       stop_ack;
  logic [CHANNELS-1:0]       chan_rst_n;
  logic [CHANNELS-1:0]       run;
  logic [CHANNELS-1:0]       replay;
  logic [CHANNELS-1:0]       flush;
  logic [CHANNELS-1:0]       block;
  logic [CHANNELS-1:0]       stopped;
  logic [CHANNELS-1:0]       in_reset;
  logic [CHANNELS-1:0]       out_of_service;

  logic [CHANNELS-1:0]       out_empty;
  logic [CHANNELS-1:0]       chan_idle;
  logic [CHANNELS-1:0]       res_valid = '0;
  logic [CHANNELS-1:0]       pop       = '0;

  logic                      ring_in_valid = 1'b0;
  logic [RING_W-1:0]         ring_in_data  = '0;
  logic                      ring_out_valid;
  logic [RING_W-1:0]         ring_out_data;

  // As the top forms it, with dispatch busy while an output register is full
  // or lookups are outstanding
  assign activity = ring_busy | (|(~out_empty)) | (|(~chan_idle)) | (|res_valid);

  clock_reset_ctrl u_control (
    .clk_core        (clk_core),
    .clk_ring        (clk_ring),
    .clk_scan        (clk_scan),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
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
    .occupancy       (4'd0),
    .lost_valid      ('0),
    .lost_amount     ('0),
    .corrected       ('0),
    .ecc_error       ('0),
    .core_busy       (ring_busy)
  );

  // -------------------------------------------------------------------------
  // Channels
  // -------------------------------------------------------------------------

  // dispatch's output register, the channel's threads and the wake level of
  // dsp_fifo, all held on the gated clk_core as the top holds them.
  // Sequences set the next values between edges only.
  logic [CHANNELS-1:0] empty_next = '1;
  logic [CHANNELS-1:0] busy_next  = '0;
  logic [CHANNELS-1:0] wake_next  = '0;
  logic [CHANNELS-1:0] busy;
  logic [CHANNELS-1:0] wake;

  always @(posedge clk or negedge rst_n_core) begin
    if (!rst_n_core) begin
      out_empty <= '1;
      busy      <= '0;
      wake      <= '0;
    end else begin
      out_empty <= empty_next;
      busy      <= busy_next;
      wake      <= wake_next;
    end
  end

  assign chan_idle = ~busy;

  // The channel's own stop handshake. Its FIFO levels other than the wake
  // are tied to empty, because no entry is sent in these cases.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    chan_ctrl u_chan_ctrl (
      .clk_core          (clk),
      .mclk              (mclk[c]),
      .clk_scan          (clk_scan),
      .rst_n             (chan_rst_n[c]),
      .test_mode         (1'b0),
      .mclk_gated        (),
      .rst_core_n        (),
      .rst_mclk_n        (),
      .core_ready        (),
      .stop_req          (stop_req[c]),
      .stop_ack          (stop_ack[c]),
      .dsp_write_empty   (1'b1),
      .dsp_write_pending (wake[c]),
      .work_pending      (busy[c]),
      .res_pending       (1'b0)
    );
  end

  // Threads finish drain_length cycles after stop_req rises
  int drain_length [CHANNELS];
  int drain_count  [CHANNELS];

  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      drain_length[c] = 0;
      drain_count[c]  = 0;
    end
  end

  always @(negedge clk_core) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (stop_req[c] === 1'b1 && busy_next[c]) begin
        if (drain_count[c] >= drain_length[c]) begin
          busy_next[c] = 1'b0;
        end else begin
          drain_count[c]++;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Results
  // -------------------------------------------------------------------------

  int    errors = 0;
  int    passes = 0;
  string first_failure = "";

  function automatic void report(logic ok, string name, string detail);
    if (ok === 1'b1) begin
      passes++;
      $display("PASS  %s: %s", name, detail);
    end else begin
      errors++;
      if (first_failure == "") begin
        first_failure = name;
      end
      $display("FAIL  %s: %s", name, detail);
    end
  endfunction

  // -------------------------------------------------------------------------
  // Event trace
  // -------------------------------------------------------------------------

  // Edges at which each signal changed, sampled between edges. -1 is never.
  typedef struct {
    int bit_rise;
    int bit_fall;
    int empty_rise;
    int req_rise;
    int req_fall;
    int req_rises;
    int req_falls;
    int ack_rise;
    int ack_fall;
    int ack_rises;
    int run_fall;
    int run_rise;
    int run_changes;
    int stopped_rise;
    int stopped_cycles;
    int idle_rise;
    int reset_fall;
    int reset_cycles;
    int replay_cycles;
    int flush_cycles;
    int block_cycles;
  } trace_t;

  trace_t              trace [CHANNELS];
  logic [CHANNELS-1:0] seen_bit;
  logic [CHANNELS-1:0] seen_empty;
  logic [CHANNELS-1:0] seen_empty_before;
  logic [CHANNELS-1:0] seen_req;
  logic [CHANNELS-1:0] seen_ack;
  logic [CHANNELS-1:0] seen_run;
  logic [CHANNELS-1:0] seen_stopped;
  logic [CHANNELS-1:0] seen_idle;
  logic [CHANNELS-1:0] seen_reset;
  logic                monitor_on = 1'b0;

  // Rules that hold at every edge, counted as checked and broken under the
  // name of the running case
  string current_case = "chip reset";
  int rise_checks = 0;
  int fall_checks = 0;
  int run_checks  = 0;

  function automatic void trace_clear();
    for (int c = 0; c < CHANNELS; c++) begin
      trace[c] = '{bit_rise: -1, bit_fall: -1, empty_rise: -1, req_rise: -1, req_fall: -1, req_rises: 0,
                   req_falls: 0, ack_rise: -1, ack_fall: -1, ack_rises: 0, run_fall: -1, run_rise: -1,
                   run_changes: 0, stopped_rise: -1, stopped_cycles: 0, idle_rise: -1, reset_fall: -1,
                   reset_cycles: 0, replay_cycles: 0, flush_cycles: 0, block_cycles: 0};
    end
  endfunction

  function automatic int first_edge(int current, int value);
    return (current < 0) ? value : current;
  endfunction

  always @(negedge clk_core) begin
    int now;
    now = int'(edge_count);
    if (monitor_on) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (stop_bit[c] !== seen_bit[c]) begin
          if (stop_bit[c]) trace[c].bit_rise = now;
          else             trace[c].bit_fall = now;
        end
        if (out_empty[c] === 1'b1 && seen_empty[c] !== 1'b1) begin
          trace[c].empty_rise = now;
        end

        // stop_req rises only after two cycles with dispatch's register empty
        if (stop_req[c] === 1'b1 && seen_req[c] !== 1'b1) begin
          trace[c].req_rise = first_edge(trace[c].req_rise, now);
          trace[c].req_rises++;
          rise_checks++;
          if (!(seen_empty[c] === 1'b1 && seen_empty_before[c] === 1'b1)) begin
            report(1'b0, current_case,
                   $sformatf("stop_req of channel %0d rose at edge %0d less than two cycles after a transfer", c, now));
          end
        end

        // stop_req falls only from the stopped state
        if (stop_req[c] === 1'b0 && seen_req[c] === 1'b1) begin
          trace[c].req_fall = first_edge(trace[c].req_fall, now);
          trace[c].req_falls++;
          fall_checks++;
          if (seen_stopped[c] !== 1'b1) begin
            report(1'b0, current_case,
                   $sformatf("stop_req of channel %0d fell at edge %0d, and the channel was not stopped in the cycle before",
                             c, now));
          end
        end

        if (stop_ack[c] === 1'b1 && seen_ack[c] !== 1'b1) begin
          trace[c].ack_rise = first_edge(trace[c].ack_rise, now);
          trace[c].ack_rises++;
        end
        if (stop_ack[c] === 1'b0 && seen_ack[c] === 1'b1) begin
          trace[c].ack_fall = now;
        end

        // A channel returns to service with stop_req and stop_ack both low
        if (run[c] !== seen_run[c]) begin
          trace[c].run_changes++;
          if (run[c]) begin
            trace[c].run_rise = now;
            run_checks++;
            if (seen_ack[c] !== 1'b0 || seen_req[c] !== 1'b0) begin
              report(1'b0, current_case,
                     $sformatf("channel %0d running again at edge %0d with stop_req %b and stop_ack %b", c, now,
                               seen_req[c], seen_ack[c]));
            end
          end else begin
            trace[c].run_fall = now;
          end
        end

        if (stopped[c] === 1'b1) begin
          if (seen_stopped[c] !== 1'b1) begin
            trace[c].stopped_rise = first_edge(trace[c].stopped_rise, now);
          end
          trace[c].stopped_cycles++;
        end
        if (chan_idle[c] === 1'b1 && seen_idle[c] !== 1'b1) begin
          trace[c].idle_rise = now;
        end
        if (in_reset[c] === 1'b1) begin
          trace[c].reset_cycles++;
        end
        if (in_reset[c] === 1'b0 && seen_reset[c] === 1'b1) begin
          trace[c].reset_fall = now;
        end
        trace[c].replay_cycles += int'(replay[c] === 1'b1);
        trace[c].flush_cycles  += int'(flush[c] === 1'b1);
        trace[c].block_cycles  += int'(block[c] === 1'b1);
      end
    end
    seen_bit          = stop_bit;
    seen_empty_before = seen_empty;
    seen_empty        = out_empty;
    seen_req          = stop_req;
    seen_ack          = stop_ack;
    seen_run          = run;
    seen_stopped      = stopped;
    seen_idle         = chan_idle;
    seen_reset        = in_reset;
  end

  // -------------------------------------------------------------------------
  // Ring master
  // -------------------------------------------------------------------------

  // One request and its response. The request is driven between ring edges
  // and sampled at the next one.
  task automatic ring_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                             input string name, output logic [31:0] reply, output logic ok);
    int                elapsed;
    logic [RING_W-1:0] expected;

    ok    = 1'b1;
    reply = '0;

    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_data  = {1'b0, write, 6'd0, address, data};
    @(negedge clk_ring);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;

    elapsed = 0;
    while (ring_out_valid !== 1'b1 && elapsed < RESPONSE_WAIT) begin
      @(negedge clk_ring);
      elapsed++;
    end

    if (ring_out_valid !== 1'b1) begin
      report(1'b0, name, $sformatf("no ring response within %0d clk_ring cycles", RESPONSE_WAIT));
      ok = 1'b0;
      return;
    end

    reply    = ring_out_data[31:0];
    expected = {1'b1, write, 6'd0, address, write ? data : reply};
    if (ring_out_data !== expected || elapsed > RESPONSE_LIMIT) begin
      report(1'b0, name, $sformatf("ring response %h after %0d cycles, expected %h", ring_out_data, elapsed,
                                   expected));
      ok = 1'b0;
    end

    @(negedge clk_ring);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data, input string name);
    logic [31:0] reply;
    logic        ok;

    ring_access(1'b1, address, data, name, reply, ok);
  endtask

  task automatic read_register(input logic [7:0] address, input string name, output logic [31:0] reply,
                               output logic ok);
    ring_access(1'b0, address, '0, name, reply, ok);
  endtask

  // A CONTROL write taken at a chosen clk_core edge, with dispatch's
  // register for the channel emptied at that edge plus offset. The request
  // toggle crosses on the first clk_core edge after the ring edge that
  // takes it (edge A), and the write takes effect two edges later. The ring
  // cycle is chosen RING_LEAD cycles ahead, so that the release can come
  // before the write, and only where the ring edge falls in the wanted half
  // of the clk_core cycle before edge A.
  task automatic placed_write(input logic [31:0] data, input int channel, input int offset, input int phase,
                              input string name, output int crossing_edge, output logic ok);
    longint      request_ps;
    longint      distance;
    longint      margin;
    int          steps;
    int          target;
    logic [31:0] reply;

    crossing_edge = -1;
    ok            = 1'b0;
    for (int tries = 0; tries < 16 && crossing_edge < 0; tries++) begin
      @(negedge clk_ring);
      request_ps = ring_fall_ps + longint'(RING_LEAD * RING_PERIOD_PS + RING_PERIOD_PS / 2);
      distance   = request_ps - last_rise_ps;
      if (distance % CORE_PERIOD_PS != 0) begin
        steps  = int'(distance / CORE_PERIOD_PS) + 1;
        margin = longint'(steps) * CORE_PERIOD_PS - distance;
        if ((margin <= CORE_PERIOD_PS / 2) == (phase == PHASE_LATE)) begin
          crossing_edge = int'(edge_count) + steps;
        end
      end
    end

    target = crossing_edge + offset;
    if (crossing_edge < 0 || target < int'(edge_count) + 2) begin
      report(1'b0, name, $sformatf("no ring cycle found for the release at edge %0d", target));
      return;
    end

    fork
      begin
        automatic int when    = target;
        automatic int channel_index = channel;
        while (int'(edge_count) + 1 < when) begin
          @(negedge clk_core);
        end
        empty_next[channel_index] = 1'b1;
      end
    join_none

    repeat (RING_LEAD - 1) @(negedge clk_ring);
    ring_access(1'b1, ADDRESS_CONTROL, data, name, reply, ok);
  endtask

  // -------------------------------------------------------------------------
  // Waits
  // -------------------------------------------------------------------------

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_running(input int channel, input string name, output logic ok);
    int waited;
    waited = 0;
    while (!(run[channel] === 1'b1 && stop_req[channel] === 1'b0 && stop_ack[channel] === 1'b0)
           && waited < SETTLE_LIMIT) begin
      @(negedge clk_core);
      waited++;
    end
    ok = (waited < SETTLE_LIMIT);
    if (!ok) begin
      report(1'b0, name, $sformatf("channel %0d not running within %0d cycles", channel, SETTLE_LIMIT));
    end
  endtask

  task automatic wait_edge(input int edge_number);
    while (int'(edge_count) < edge_number) begin
      @(negedge clk_core);
    end
  endtask

  // -------------------------------------------------------------------------
  // STATUS
  // -------------------------------------------------------------------------

  // One channel in the given state, the others running or stopped
  function automatic logic [31:0] status_word(int channel, logic channel_running, logic channel_request,
                                              logic others_stopped);
    logic [3:0] stopped_field;
    logic [3:0] running_field;
    logic [3:0] request_field;
    for (int n = 0; n < CHANNELS; n++) begin
      if (n == channel) begin
        stopped_field[n] = 1'b0;
        running_field[n] = channel_running;
        request_field[n] = channel_request;
      end else begin
        stopped_field[n] = others_stopped;
        running_field[n] = !others_stopped;
        request_field[n] = others_stopped;
      end
    end
    return {8'd0, request_field, 4'd0, running_field, 4'd0, 4'd0, stopped_field};
  endfunction

  task automatic status_check(input logic [31:0] expected, input string name, input string when,
                              inout string failures);
    logic [31:0] reply;
    logic        ok;
    read_register(ADDRESS_STATUS, name, reply, ok);
    if (!ok || reply !== expected) begin
      failures = {failures, $sformatf("; STATUS %s %h, expected %h", when, reply, expected)};
    end
  endtask

  // -------------------------------------------------------------------------
  // Cases
  // -------------------------------------------------------------------------

  function automatic string case_name(int channel, int offset, int phase, int variant);
    string when;
    string extra;
    string half;
    if (variant == SHORTEST) begin
      return $sformatf("channel %0d withdrawn at the shortest ring spacing, nothing pending", channel);
    end
    if (offset > 1)       when = $sformatf("withdrawn %0d cycles before the rise", offset);
    else if (offset == 1) when = "withdrawn 1 cycle before the rise";
    else if (offset == 0) when = "withdrawn at the rise";
    else if (offset == -1) when = "withdrawn 1 cycle after the rise";
    else                  when = $sformatf("withdrawn %0d cycles after the rise", -offset);
    case (variant)
      OTHERS_STOPPED: extra = ", others stopped";
      DRAIN_LONG:     extra = ", long drain";
      RESET_PENDING:  extra = ", reset pending";
      default:        extra = "";
    endcase
    half = (phase == PHASE_LATE) ? "late" : "early";
    return $sformatf("channel %0d %s, %s phase%s", channel, when, half, extra);
  endfunction

  // Withdrawal coverage after the rise, by where the withdrawal edge lies
  int after_before_ack   = 0;
  int after_during_hold  = 0;
  int after_stopped      = 0;

  function automatic void failed_if(logic broken, inout string failures, input string text);
    if (broken) begin
      failures = {failures, "; ", text};
    end
  endfunction

  // Checks of the other channels, which no case may disturb
  function automatic string others_quiet(int channel);
    string failures;
    failures = "";
    for (int n = 0; n < CHANNELS; n++) begin
      if (n != channel && (trace[n].req_rises != 0 || trace[n].req_falls != 0 || trace[n].run_changes != 0
                           || trace[n].reset_cycles != 0 || trace[n].ack_fall >= 0)) begin
        failures = {failures, $sformatf("; channel %0d changed state", n)};
      end
    end
    return failures;
  endfunction

  // A stop set on a channel with a word held in dispatch's register, then
  // withdrawn by a ring write that takes effect at edge X, with the
  // register emptied at edge E = X + offset - 2. The stop_req rise would
  // come at E + 2, so offset is the number of cycles from the withdrawal
  // to that rise.
  task automatic run_case(input int channel, input int offset, input int phase, input int variant);
    string       name;
    string       failures;
    logic [3:0]  mask;
    logic [31:0] others;
    logic [31:0] control_set;
    logic [31:0] control_clear;
    logic        ok;
    int          crossing_edge;
    int          withdrawal;
    int          release_edge;
    int          rise_expected;
    int          write_edge;
    int          last_event;
    logic        before_rise;
    trace_t      t;

    name          = case_name(channel, offset, phase, variant);
    current_case  = name;
    failures      = "";
    mask          = 4'(1 << channel);
    others        = (variant == OTHERS_STOPPED) ? 32'(~mask & 4'hF) : 32'd0;
    control_set   = GATING | others | 32'(mask) | ((variant == RESET_PENDING) ? 32'(mask) << 4 : 32'd0);
    control_clear = GATING | others;
    before_rise   = (offset >= 1) && (variant != RESET_PENDING);

    // A word waits for the channel, and the channel holds threads
    drain_length[channel] = (variant == DRAIN_LONG) ? LONG_DRAIN : 0;
    drain_count[channel]  = 0;
    @(negedge clk_core);
    trace_clear();
    req_valid           = 1'b1;
    empty_next[channel] = 1'b0;
    busy_next[channel]  = 1'b1;
    wake_next[channel]  = 1'b1;
    core_cycles(4);
    req_valid = 1'b0;
    core_cycles(6);
    wake_next[channel] = 1'b0;
    if (out_empty[channel] !== 1'b0 || busy[channel] !== 1'b1) begin
      report(1'b0, name, "dispatch register or threads not set up");
      return;
    end

    // Stop, then the drain as STATUS shows it before the rise
    write_register(ADDRESS_CONTROL, control_set, name);
    status_check(status_word(channel, 1'b0, 1'b0, variant == OTHERS_STOPPED), name, "in the drain", failures);

    // Withdrawal
    placed_write(control_clear, channel, offset, phase, name, crossing_edge, ok);
    if (!ok) begin
      empty_next[channel] = 1'b1;
      busy_next[channel]  = 1'b0;
      return;
    end
    withdrawal    = crossing_edge + 2;
    release_edge  = withdrawal + offset - 2;
    rise_expected = release_edge + 2;

    if (variant == DRAIN_LONG) begin
      status_check(status_word(channel, 1'b0, 1'b1, 1'b0), name, "in the drain after the withdrawal", failures);
    end

    // Settle, then the threads finish if the drain has not ended them
    if (before_rise) begin
      wait_edge(rise_expected + QUIET_CYCLES);
    end else begin
      wait_running(channel, name, ok);
    end
    busy_next[channel] = 1'b0;
    core_cycles(QUIET_CYCLES);
    status_check(status_word(channel, 1'b1, 1'b0, variant == OTHERS_STOPPED), name, "at the end", failures);
    if (variant == RESET_PENDING) begin
      logic [31:0] reply;
      read_register(ADDRESS_CONTROL, name, reply, ok);
      failed_if(!ok || reply !== GATING, failures, $sformatf("CONTROL %h after the reset, expected %h", reply, GATING));
    end

    t          = trace[channel];
    write_edge = t.bit_rise;

    // Placement
    if (t.bit_fall != withdrawal || t.empty_rise != release_edge) begin
      report(1'b0, name, $sformatf("not placed: withdrawal at edge %0d, planned %0d; release at %0d, planned %0d",
                                   t.bit_fall, withdrawal, t.empty_rise, release_edge));
      return;
    end

    // The stop starts at the edge after the write
    failed_if(t.run_fall != write_edge + 1, failures,
              $sformatf("running fell at edge %0d, write at %0d", t.run_fall, write_edge));

    if (before_rise) begin
      // The channel runs again, and no stop takes place
      failed_if(t.req_rises != 0, failures, $sformatf("stop_req rose at edge %0d", t.req_rise));
      failed_if(t.ack_rises != 0, failures, $sformatf("stop_ack rose at edge %0d", t.ack_rise));
      failed_if(t.run_rise != withdrawal + 1 || t.run_changes != 2, failures,
                $sformatf("running back at edge %0d after %0d changes, withdrawal at %0d", t.run_rise,
                          t.run_changes, withdrawal));
      failed_if(t.stopped_cycles != 0, failures, $sformatf("stopped for %0d cycles", t.stopped_cycles));
    end else begin
      // The handshake runs to its end, and only then the restart
      failed_if(t.req_rises != 1 || t.req_rise != rise_expected, failures,
                $sformatf("stop_req rose %0d times, first at edge %0d, expected once at %0d", t.req_rises,
                          t.req_rise, rise_expected));
      failed_if(t.req_falls != 1, failures, $sformatf("stop_req fell %0d times", t.req_falls));
      failed_if(t.stopped_rise < 0, failures, "never stopped");
      if (variant == RESET_PENDING) begin
        failed_if(t.reset_cycles < RESET_CYCLES || t.replay_cycles != 1 || t.reset_fall < 0
                  || t.req_fall <= t.reset_fall || t.ack_rises != 2, failures,
                  $sformatf("reset for %0d cycles, released at edge %0d, %0d replays, stop_ack rose %0d times, stop_req fell at %0d",
                            t.reset_cycles, t.reset_fall, t.replay_cycles, t.ack_rises, t.req_fall));
      end else begin
        last_event = (t.stopped_rise > withdrawal) ? t.stopped_rise : withdrawal;
        failed_if(t.ack_rise < 0 || t.stopped_rise < t.ack_rise + 4 || t.idle_rise < 0
                  || t.stopped_rise < t.idle_rise + 4, failures,
                  $sformatf("stopped at edge %0d, stop_ack at %0d, threads idle at %0d", t.stopped_rise, t.ack_rise,
                            t.idle_rise));
        failed_if(t.req_fall != last_event + 1 || t.stopped_cycles != t.req_fall - t.stopped_rise, failures,
                  $sformatf("stop_req fell at edge %0d after %0d stopped cycles, stopped at %0d, withdrawal at %0d",
                            t.req_fall, t.stopped_cycles, t.stopped_rise, withdrawal));
        failed_if(t.reset_cycles != 0 || t.replay_cycles != 0, failures, "channel reset or replay");
      end
      failed_if(t.ack_fall <= t.req_fall || t.run_rise <= t.ack_fall || t.run_changes != 2, failures,
                $sformatf("stop_req fell at edge %0d, stop_ack at %0d, running back at %0d after %0d changes",
                          t.req_fall, t.ack_fall, t.run_rise, t.run_changes));
      if (variant != RESET_PENDING) begin
        if (withdrawal < t.ack_rise)            after_before_ack++;
        else if (withdrawal < t.stopped_rise)   after_during_hold++;
        else                                    after_stopped++;
      end
    end
    failed_if(t.flush_cycles != 0 || t.block_cycles != 0, failures, "flush or block asserted");
    failures = {failures, others_quiet(channel)};

    $display("INFO  %s: stop at edge %0d, withdrawal %0d, release %0d, stop_req %0d to %0d, stop_ack %0d to %0d, stopped %0d, running %0d",
             name, write_edge, withdrawal, release_edge, t.req_rise, t.req_fall, t.ack_rise, t.ack_fall,
             t.stopped_rise, t.run_rise);
    report(failures == "", name, (failures == "") ? (before_rise ? "stop_req never rose, running again"
                                                                 : "handshake completed, then the restart")
                                                  : failures.substr(2, failures.len() - 1));
  endtask

  // The top-level round's order: a stop and its withdrawal back to back
  // with nothing pending, from a gated top
  task automatic shortest_case(input int channel);
    string       name;
    string       failures;
    logic [3:0]  mask;
    logic        ok;
    int          waited;
    trace_t      t;

    name         = case_name(channel, 0, PHASE_EARLY, SHORTEST);
    current_case = name;
    failures     = "";
    mask     = 4'(1 << channel);
    drain_length[channel] = 0;
    drain_count[channel]  = 0;

    waited = 0;
    while (gate_open !== 1'b0 && waited < 200) begin
      @(negedge clk_core);
      waited++;
    end
    failed_if(gate_open !== 1'b0, failures, "top root gate still open before the case");

    trace_clear();
    write_register(ADDRESS_CONTROL, GATING | 32'(mask), name);
    write_register(ADDRESS_CONTROL, GATING, name);
    wait_running(channel, name, ok);
    core_cycles(QUIET_CYCLES);
    status_check(status_word(channel, 1'b1, 1'b0, 1'b0), name, "at the end", failures);

    t = trace[channel];
    failed_if(t.req_rises != 1 || t.req_rise != t.bit_rise + 3, failures,
              $sformatf("stop_req rose %0d times, at edge %0d, write at %0d", t.req_rises, t.req_rise, t.bit_rise));
    failed_if(t.bit_fall <= t.req_rise, failures,
              $sformatf("withdrawal at edge %0d, before the rise at %0d", t.bit_fall, t.req_rise));
    failed_if(t.stopped_rise < 0 || t.req_fall != ((t.stopped_rise > t.bit_fall) ? t.stopped_rise : t.bit_fall) + 1,
              failures, $sformatf("stopped at edge %0d, stop_req fell at %0d", t.stopped_rise, t.req_fall));
    failed_if(t.ack_fall <= t.req_fall || t.run_rise <= t.ack_fall, failures,
              $sformatf("stop_ack fell at edge %0d, running back at %0d", t.ack_fall, t.run_rise));
    failures = {failures, others_quiet(channel)};

    $display("INFO  %s: stop at edge %0d, withdrawal %0d (%0d cycles later), stop_req %0d to %0d, stop_ack %0d to %0d, stopped %0d, running %0d",
             name, t.bit_rise, t.bit_fall, t.bit_fall - t.bit_rise, t.req_rise, t.req_fall, t.ack_rise, t.ack_fall,
             t.stopped_rise, t.run_rise);
    report(failures == "", name, (failures == "") ? "stop_req rose three cycles after the stop, handshake completed"
                                                  : failures.substr(2, failures.len() - 1));
  endtask

  // Channels other than 0 are stopped and left stopped
  task automatic stop_others(input logic stop);
    logic [31:0] reply;
    logic        ok;
    int          waited;
    logic [3:0]  want;

    current_case = stop ? "channels 1 to 3 stopped" : "channels 1 to 3 restarted";
    write_register(ADDRESS_CONTROL, GATING | (stop ? 32'h0000_000E : 32'd0), current_case);
    want   = stop ? 4'hE : 4'h0;
    waited = 0;
    while (!(stopped === want && run === ~want) && waited < SETTLE_LIMIT) begin
      @(negedge clk_core);
      waited++;
    end
    core_cycles(QUIET_CYCLES);
    read_register(ADDRESS_STATUS, "STATUS with channels 1 to 3 stopped", reply, ok);
    report(ok && reply === (stop ? status_word(0, 1'b1, 1'b0, 1'b1) : 32'h0000_F000),
           stop ? "channels 1 to 3 stopped" : "channels 1 to 3 restarted", $sformatf("STATUS %h", reply));
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  int offsets_before [8] = '{40, 10, 6, 5, 4, 3, 2, 1};

  initial begin
    #20_000_000;
    $display("STOP CONTROL FAIL: time-out, bench did not finish in 20 ms");
    $finish(0);
  end

  initial begin
    logic [31:0] reply;
    logic        ok;
    int          seed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    $display("INFO  seed %0d", seed);

    // Chip reset, then every channel runs
    repeat (3) @(negedge clk_ring);
    rst_n = 1'b1;
    repeat (4) @(negedge clk_ring);
    monitor_on = 1'b1;
    read_register(ADDRESS_STATUS, "STATUS after reset", reply, ok);
    report(ok && reply === 32'h0000_F000, "STATUS after reset", $sformatf("%h, expected 0000f000", reply));

    // Channel 0 at every offset around the rise, in both halves of the
    // clk_core cycle where the ring write crosses
    for (int phase = PHASE_EARLY; phase <= PHASE_LATE; phase++) begin
      foreach (offsets_before[i]) begin
        run_case(0, offsets_before[i], phase, PLAIN);
      end
      for (int offset = 0; offset >= -16; offset--) begin
        run_case(0, offset, phase, PLAIN);
      end
    end

    // The other channels at the two offsets next to the rise
    for (int channel = 1; channel < CHANNELS; channel++) begin
      run_case(channel, 1, PHASE_EARLY, PLAIN);
      run_case(channel, 0, PHASE_EARLY, PLAIN);
    end

    stop_others(1'b1);
    run_case(0, 1, PHASE_LATE, OTHERS_STOPPED);
    run_case(0, 0, PHASE_LATE, OTHERS_STOPPED);
    stop_others(1'b0);

    run_case(0, 0, PHASE_EARLY, DRAIN_LONG);
    run_case(0, -2, PHASE_LATE, DRAIN_LONG);
    run_case(0, 2, PHASE_EARLY, RESET_PENDING);
    shortest_case(0);

    report(after_before_ack > 0 && after_during_hold > 0 && after_stopped > 0, "withdrawals after the rise",
           $sformatf("%0d before stop_ack, %0d while the top confirms it, %0d once stopped", after_before_ack,
                     after_during_hold, after_stopped));
    report(rise_checks > 0 && fall_checks > 0 && run_checks > 0, "rules at every edge",
           $sformatf("%0d stop_req rises, %0d falls and %0d returns to running checked", rise_checks, fall_checks,
                     run_checks));

    if (errors == 0) begin
      $display("INFO  %0d checks passed", passes);
      $display("STOP CONTROL PASS");
    end else begin
      $display("STOP CONTROL FAIL: %0d failed checks, first: %s", errors, first_failure);
    end
    $finish(0);
  end

endmodule
