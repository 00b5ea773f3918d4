// ---------------------------------------------------------------------------
// lpm_tb.sv
// Self-checking testbench of intrados_lpm
// ---------------------------------------------------------------------------

module lpm_tb;

  import lpm_ref_pkg::*;
  import lpm_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // -------------------------------------------------------------------------
  // Constants
  // -------------------------------------------------------------------------

  localparam int KIND_LOOKUP = 0;
  localparam int KIND_WRITE  = 1;
  localparam int KIND_LOAD   = 2;
  localparam int KIND_BAD    = 3;

  localparam bit [7:0] REG_ID        = 8'h00;
  localparam bit [7:0] REG_CONTROL   = 8'h01;
  localparam bit [7:0] REG_STATUS    = 8'h02;
  localparam bit [7:0] REG_RELEASE   = 8'h03;
  localparam bit [7:0] REG_LOST      = 8'h04;
  localparam bit [7:0] REG_CORRECTED = 8'h08;
  localparam bit [7:0] REG_ECCERR    = 8'h0C;

  localparam bit [31:0] ID_VALUE      = 32'h4C50_4D01;
  localparam bit [31:0] CONTROL_RESET = 32'h0000_0100;

  localparam bit [1:0] RING_READ      = 2'd0;
  localparam bit [1:0] RING_WRITE     = 2'd1;
  localparam bit [1:0] RING_READ_RSP  = 2'd2;
  localparam bit [1:0] RING_WRITE_RSP = 2'd3;

  // A packet driven after ring edge k is sampled at k+1 and forwarded, so the bench sees it at k+2
  localparam int RING_FORWARD_EDGES = 2;
  localparam int RING_ANSWER_EDGES  = 18;

  // Threads of each channel, and the rate of one channel with five-level walks
  localparam int  THREADS          = 128;
  localparam int  PARKED_FILL      = 10;
  localparam int  PARKED_BURST     = THREADS - 10;
  localparam int  PARKED_SKIP      = 2;
  localparam real CHANNEL_RATE_MIN = 0.15;

  localparam real MCLK_PERIOD     = 7.143;
  localparam int  GATE_TRIALS     = 8;
  localparam real CLK_RING_PERIOD = 40.0;
  localparam real CLK_SCAN_PERIOD = 50.0;
  localparam real RST_MIN_NS      = 100.0;

  // -------------------------------------------------------------------------
  // Ports
  // -------------------------------------------------------------------------

  logic        clk_core;
  logic        clk_ring;
  logic        clk_scan;
  logic [3:0]  mclk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  logic        req_valid;
  logic        req_ready;
  logic [95:0] req_data;
  logic        rsp_valid;
  logic        rsp_ready;
  logic [31:0] rsp_data;

  logic [3:0]  mc_cmd_valid;
  logic [3:0]  mc_cmd_ready;
  logic [3:0]  mc_cmd_write;
  logic [19:0] mc_cmd_addr  [4];
  logic [7:0]  mc_cmd_tag   [4];
  logic [71:0] mc_cmd_wdata [4];
  logic [3:0]  mc_rd_valid;
  logic [7:0]  mc_rd_tag    [4];
  logic [71:0] mc_rd_data   [4];

  logic        ring_in_valid;
  logic [47:0] ring_in_data;
  logic        ring_out_valid;
  logic [47:0] ring_out_data;

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------

  real core_period;
  real reset_fall_ns;

  initial begin
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.143;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // A held controller clock stays low from its next fall and resumes in phase
  bit [3:0] mclk_held;

  // Each controller clock runs within 0.3% of 7.143 ns, at its own phase
  for (genvar n = 0; n < 4; n++) begin : g_mclk
    localparam real PERIOD = (n == 0) ? 7.151 : (n == 1) ? 7.137 : (n == 2) ? 7.162 : 7.129;
    localparam real PHASE  = 1.3 + 1.45 * n;
    initial begin
      mclk[n] = 1'b0;
      #(PHASE);
      forever #(PERIOD / 2.0) mclk[n] = ~mclk[n] & ~mclk_held[n];
    end
  end

  initial begin
    clk_ring = 1'b0;
    #(3.0);
    forever #(CLK_RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  initial begin
    clk_scan  = 1'b0;
    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;
  end

  // -------------------------------------------------------------------------
  // Device under test
  // -------------------------------------------------------------------------

  intrados_lpm dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .clk_scan       (clk_scan),
    .mclk0          (mclk[0]),
    .mclk1          (mclk[1]),
    .mclk2          (mclk[2]),
    .mclk3          (mclk[3]),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (req_data),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_data       (rsp_data),
    .mc0_cmd_valid  (mc_cmd_valid[0]),
    .mc0_cmd_ready  (mc_cmd_ready[0]),
    .mc0_cmd_write  (mc_cmd_write[0]),
    .mc0_cmd_addr   (mc_cmd_addr[0]),
    .mc0_cmd_tag    (mc_cmd_tag[0]),
    .mc0_cmd_wdata  (mc_cmd_wdata[0]),
    .mc0_rd_valid   (mc_rd_valid[0]),
    .mc0_rd_tag     (mc_rd_tag[0]),
    .mc0_rd_data    (mc_rd_data[0]),
    .mc1_cmd_valid  (mc_cmd_valid[1]),
    .mc1_cmd_ready  (mc_cmd_ready[1]),
    .mc1_cmd_write  (mc_cmd_write[1]),
    .mc1_cmd_addr   (mc_cmd_addr[1]),
    .mc1_cmd_tag    (mc_cmd_tag[1]),
    .mc1_cmd_wdata  (mc_cmd_wdata[1]),
    .mc1_rd_valid   (mc_rd_valid[1]),
    .mc1_rd_tag     (mc_rd_tag[1]),
    .mc1_rd_data    (mc_rd_data[1]),
    .mc2_cmd_valid  (mc_cmd_valid[2]),
    .mc2_cmd_ready  (mc_cmd_ready[2]),
    .mc2_cmd_write  (mc_cmd_write[2]),
    .mc2_cmd_addr   (mc_cmd_addr[2]),
    .mc2_cmd_tag    (mc_cmd_tag[2]),
    .mc2_cmd_wdata  (mc_cmd_wdata[2]),
    .mc2_rd_valid   (mc_rd_valid[2]),
    .mc2_rd_tag     (mc_rd_tag[2]),
    .mc2_rd_data    (mc_rd_data[2]),
    .mc3_cmd_valid  (mc_cmd_valid[3]),
    .mc3_cmd_ready  (mc_cmd_ready[3]),
    .mc3_cmd_write  (mc_cmd_write[3]),
    .mc3_cmd_addr   (mc_cmd_addr[3]),
    .mc3_cmd_tag    (mc_cmd_tag[3]),
    .mc3_cmd_wdata  (mc_cmd_wdata[3]),
    .mc3_rd_valid   (mc_rd_valid[3]),
    .mc3_rd_tag     (mc_rd_tag[3]),
    .mc3_rd_data    (mc_rd_data[3]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // -------------------------------------------------------------------------
  // Controller models
  // -------------------------------------------------------------------------

  for (genvar n = 0; n < 4; n++) begin : g_controller
    lpm_mc_model u_mc (
      .mclk      (mclk[n]),
      .rst_n     (rst_n),
      .channel   (n),
      .cmd_valid (mc_cmd_valid[n]),
      .cmd_ready (mc_cmd_ready[n]),
      .cmd_write (mc_cmd_write[n]),
      .cmd_addr  (mc_cmd_addr[n]),
      .cmd_tag   (mc_cmd_tag[n]),
      .cmd_wdata (mc_cmd_wdata[n]),
      .rd_valid  (mc_rd_valid[n]),
      .rd_tag    (mc_rd_tag[n]),
      .rd_data   (mc_rd_data[n])
    );

    // Quiet command port while the chip is in reset
    always @(posedge mclk[n])
      if (!rst_n && $realtime > reset_fall_ns && mc_cmd_valid[n])
        fail($sformatf("mc%0d_cmd_valid high during rst_n", n));

    // First read command since the bench armed the watch
    always @(posedge mclk[n])
      if (read_armed[n] && mc_cmd_valid[n] && !mc_cmd_write[n]) begin
        read_seen_ns[n] = $realtime;
        read_armed[n] = 1'b0;
      end

    // A stopped channel holds no command
    always @(posedge mclk[n])
      if (rst_n && quiet_expected[n] && mc_cmd_valid[n])
        fail($sformatf("mc%0d_cmd_valid high while STATUS shows channel %0d stopped", n, n));
  end

  // -------------------------------------------------------------------------
  // Bench state
  // -------------------------------------------------------------------------

  typedef struct {
    int        kind;
    bit [3:0]  opcode;
    bit [19:0] address;
    bit [63:0] payload;
    int        write_index;
  } request_t;

  typedef struct {
    bit           busy;
    int           kind;
    bit [3:0]     opcode;
    bit [31:0]    key;
    longint       order;
    longint       accepted_cycle;
    real          accepted_ns;
    int           write_index;
    bit [3:0]     barred;
    bit [3:0][31:0] restart_mark;
    bit           closed;
    bit           timed_out;
    bit           loss_allowed;
  } pending_t;

  typedef struct {
    pending_t  entry;
    bit [31:0] data;
    longint    answered;
  } answer_t;

  typedef struct {
    longint due;
    int     write_index;
  } resend_t;

  string     test_name;
  int        seed;
  lpm_ref    ref_model;
  lpm_random random;
  int        errors;
  longint    core_cycle;
  longint    accepted_count;

  // Request side
  request_t  request_queue [$];
  request_t  current;
  bit [7:0]  current_tag;
  bit        presenting;
  bit [7:0]  free_tags [$];
  int        gap_percent;
  bit        traffic_on;
  int        traffic_left;
  bit [31:0] keys [$];
  bit [31:0] channel_keys [$];
  resend_t   resend_queue [$];
  bit        resend_retries;
  int        resend_delay;

  // Response side
  int        rsp_stall_percent;
  bit        hold_responses;
  bit        rsp_waiting;
  bit [31:0] rsp_waiting_data;
  pending_t  pending [256];
  int        outstanding;
  answer_t   deferred [$];
  longint    response_timeout;
  longint    last_answer_cycle;

  // Channel view of the bench
  bit [3:0]  barred_now;
  int        restarts [4];
  bit [31:0] control_shadow;
  longint    reset_request_cycle [4];

  // Channel states that STATUS must show
  lpm_status_model status_model;

  // Write commands each controller must see
  int        rldram_writes_done;
  bit [3:0]  write_count_exact;

  // Expected ring counters
  int        expected_corrected [4];
  int        expected_ecc [4];
  bit        counters_exact;

  // Check counts
  int        lookups_checked;
  int        lookup_answers;
  int        linear_checks;
  int        reference_checks;
  int        writes_done;
  int        writes_retried;
  int        loads_done;
  int        bad_checked;
  int        ring_checked;
  int        forward_checked;
  int        completion_checks;
  int        performed_checks;
  int        events;
  int        lost_declared;
  int        answered_by_channel [4];
  int        depth_count [6];
  int        status_count [8];

  // Response order of a parked burst
  bit        watch_drain;
  longint    drained_orders [$];

  // Sustained window
  bit        window_open;
  int        window_answers;

  // First read command after a lookup, per channel
  real       last_accept_ns;
  bit [3:0]  read_armed;
  real       read_seen_ns [4];

  // Shared next hop
  bit [31:0] shared_keys [$];
  bit [15:0] shared_routes [$];

  // Write done times by address and word, and stopped channels under watch
  real       done_at [bit [91:0]];
  bit [3:0]  quiet_expected;

  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit)
      $display("ERROR %0t %s", $time, message);
  endfunction

  // -------------------------------------------------------------------------
  // Host request port
  // -------------------------------------------------------------------------

  function automatic bit [95:0] request_word(request_t item, bit [7:0] tag);
    bit [95:0] word;
    word = '0;
    word[95:92] = item.opcode;
    word[71:64] = tag;
    case (item.kind)
      KIND_LOOKUP: begin
        word[91:72] = 20'(random.next());
        word[63:32] = 32'(random.next());
        word[31:0]  = item.payload[31:0];
      end
      KIND_BAD: begin
        word[91:72] = 20'(random.next());
        word[63:0]  = random.next();
      end
      default: begin
        if (item.opcode == OPCODE_WRITE_NODE)
          word[91:72] = item.address;
        else
          word[91:72] = {12'(random.next()), item.address[7:0]};
        word[63:0] = item.payload;
      end
    endcase
    return word;
  endfunction

  function automatic void accept_request();
    pending_t entry;
    accepted_count++;
    entry.busy           = 1'b1;
    entry.kind           = current.kind;
    entry.opcode         = current.opcode;
    entry.key            = current.payload[31:0];
    entry.order          = accepted_count;
    entry.accepted_cycle = core_cycle;
    entry.accepted_ns    = $realtime;
    entry.write_index    = current.write_index;
    last_accept_ns       = $realtime;
    entry.barred         = barred_now;
    entry.closed         = 1'b0;
    entry.timed_out      = 1'b0;
    entry.loss_allowed   = 1'b0;
    for (int n = 0; n < 4; n++)
      entry.restart_mark[n] = 32'(restarts[n]);
    if (current.kind == KIND_WRITE)
      ref_model.write_accepted(current.write_index, accepted_count);
    pending[current_tag] = entry;
    outstanding++;
    presenting = 1'b0;
  endfunction

  function automatic void present_next();
    if (!presenting && request_queue.size() > 0 && free_tags.size() > 0 && !random.chance(gap_percent)) begin
      int pick;
      current = request_queue.pop_front();
      pick = int'(random.below(free_tags.size()));
      current_tag = free_tags[pick];
      free_tags.delete(pick);
      presenting = 1'b1;
      req_data <= request_word(current, current_tag);
    end
    req_valid <= presenting;
  endfunction

  function automatic void feed_traffic();
    while (resend_queue.size() > 0 && resend_queue[0].due <= core_cycle) begin
      resend_t item;
      item = resend_queue.pop_front();
      push_write(ref_model.repeat_write(item.write_index));
    end
    if (traffic_on && traffic_left != 0 && request_queue.size() < 2 && keys.size() > 0) begin
      push_lookup(keys[random.below(keys.size())]);
      if (traffic_left > 0)
        traffic_left--;
    end
  endfunction

  function automatic void push_lookup(bit [31:0] key);
    request_t item;
    item.kind        = KIND_LOOKUP;
    item.opcode      = OPCODE_LOOKUP;
    item.address     = '0;
    item.payload     = {32'd0, key};
    item.write_index = -1;
    request_queue.push_back(item);
  endfunction

  function automatic void push_write(int write_index);
    request_t item;
    write_t   entry;
    if (write_index < 0)
      return;
    entry = ref_model.writes[write_index];
    item.kind        = KIND_WRITE;
    item.opcode      = 4'(entry.space);
    item.address     = entry.address;
    item.payload     = entry.word[63:0];
    item.write_index = write_index;
    request_queue.push_back(item);
  endfunction

  function automatic void push_load(int space, bit [19:0] address, bit [63:0] word);
    request_t item;
    item.kind        = KIND_LOAD;
    item.opcode      = 4'(space);
    item.address     = address;
    item.payload     = word;
    item.write_index = -1;
    request_queue.push_back(item);
  endfunction

  function automatic void push_bad();
    request_t item;
    item.kind        = KIND_BAD;
    item.opcode      = 4'(random.range(4, 15));
    item.address     = '0;
    item.payload     = '0;
    item.write_index = -1;
    request_queue.push_back(item);
  endfunction

  // -------------------------------------------------------------------------
  // Host response port
  // -------------------------------------------------------------------------

  function automatic void release_tag(bit [7:0] tag);
    pending[tag].busy = 1'b0;
    free_tags.push_back(tag);
    outstanding--;
  endfunction

  function automatic string outcome_text(outcome_queue_t outcomes);
    string text;
    text = "";
    foreach (outcomes[i])
      text = {text, $sformatf(" (status %0d result %h depth %0d)", outcomes[i].status, outcomes[i].result,
                              outcomes[i].depth)};
    return text;
  endfunction

  function automatic void check_lookup(answer_t answer);
    outcome_queue_t outcomes;
    outcome_t       linear;
    bit [2:0]       status;
    bit [1:0]       channel;
    bit [2:0]       depth;
    bit [15:0]      result;
    int             match_count;
    int             corrected_votes;
    status  = answer.data[31:29];
    channel = answer.data[28:27];
    depth   = answer.data[26:24];
    result  = answer.data[15:0];
    lookups_checked++;
    status_count[status]++;
    if (depth <= 5)
      depth_count[depth]++;

    // Reference walk over every table state the lookup could meet
    outcomes = ref_model.walk_all(answer.entry.key, answer.entry.order, answer.answered);
    match_count = 0;
    corrected_votes = 0;
    foreach (outcomes[i]) begin
      if (outcomes[i].status == status && outcomes[i].result == result && outcomes[i].depth == depth) begin
        match_count++;
        corrected_votes += int'(outcomes[i].corrected);
      end
    end
    if (match_count == 0)
      fail($sformatf("lookup tag %h key %h (accepted cycle %0d): status %0d result %h depth %0d, expected%s",
                     answer.data[23:16], answer.entry.key, answer.entry.accepted_cycle, status, result, depth,
                     outcome_text(outcomes)));

    // Linear search of the prefix list, where the outcome is unique
    if (outcomes.size() == 1 && outcomes[0].status != STATUS_ECC_ERROR) begin
      linear = ref_model.search_at(answer.entry.key, answer.entry.order);
      linear_checks++;
      if (linear.status != status || linear.result != result)
        fail($sformatf("lookup key %h: status %0d result %h, linear search gives status %0d result %h",
                       answer.entry.key, status, result, linear.status, linear.result));
    end

    // Channel field
    if (depth == 0) begin
      if (channel != 0)
        fail($sformatf("lookup key %h ended at the top but names channel %0d", answer.entry.key, channel));
    end else begin
      if (answer.entry.barred[channel] && 32'(restarts[channel]) == answer.entry.restart_mark[channel])
        fail($sformatf("lookup key %h walked by channel %0d, which was stopped or out of service", answer.entry.key,
                       channel));
    end

    // Expected ring counters
    if (depth != 0) begin
      if (status == STATUS_ECC_ERROR)
        expected_ecc[channel]++;
      if (match_count > 0 && corrected_votes == match_count)
        expected_corrected[channel]++;
      else if (corrected_votes != 0)
        counters_exact = 1'b0;
    end

    // Shared next hops
    foreach (shared_keys[i])
      if (shared_keys[i] == answer.entry.key && status == STATUS_HIT)
        shared_routes.push_back(result);
  endfunction

  // Deferred answers are queued in answer order, so the ready ones lead
  function automatic void process_deferred();
    longint oldest;
    oldest = ref_model.oldest_pending();
    while (deferred.size() > 0 && deferred[0].answered < oldest)
      check_lookup(deferred.pop_front());
  endfunction

  function automatic void check_zero_fields(bit [31:0] data, string what);
    if (data[28:24] != 0 || data[15:0] != 0)
      fail($sformatf("%s response %h has channel, depth or result set", what, data));
  endfunction

  // An RLDRAM write is performed when the last controller takes its command,
  // and every lookup accepted before that is answered ahead of its write done
  function automatic void check_performed(pending_t write_entry);
    write_t written;
    real    performed_ns;
    written = ref_model.writes[write_entry.write_index];
    performed_ns = 0.0;
    for (int n = 0; n < 4; n++) begin
      real taken_ns;
      taken_ns = controllers[n].write_accepted_at(written.address, written.word, write_entry.accepted_ns);
      if (taken_ns < 0.0) begin
        fail($sformatf("write to %h done before controller %0d took its command", written.address, n));
        return;
      end
      if (taken_ns > performed_ns)
        performed_ns = taken_ns;
    end
    performed_checks++;
    for (int t = 0; t < 256; t++)
      if (pending[t].busy && pending[t].kind == KIND_LOOKUP && pending[t].accepted_ns < performed_ns
          && !pending[t].loss_allowed)
        fail($sformatf("lookup tag %h key %h accepted at %0.1f ns is unanswered at the write done for %h, performed at %0.1f ns",
                       t, pending[t].key, pending[t].accepted_ns, written.address, performed_ns));
  endfunction

  function automatic void handle_response(bit [31:0] data);
    bit [7:0] tag;
    pending_t entry;
    bit [2:0] status;
    tag    = data[23:16];
    status = data[31:29];
    last_answer_cycle = core_cycle;
    if (!pending[tag].busy) begin
      fail($sformatf("response %h for tag %h, which is not outstanding", data, tag));
      return;
    end
    entry = pending[tag];
    release_tag(tag);
    if (entry.kind == KIND_LOOKUP) begin
      lookup_answers++;
      if (data[26:24] != 0)
        answered_by_channel[data[28:27]]++;
    end
    if (window_open && entry.kind == KIND_LOOKUP)
      window_answers++;
    if (watch_drain && entry.kind == KIND_LOOKUP)
      drained_orders.push_back(entry.order);

    case (entry.kind)
      KIND_LOOKUP: begin
        answer_t answer;
        if (entry.closed)
          fail($sformatf("lookup tag %h key %h answered after a later write was done", tag, entry.key));
        if (entry.timed_out)
          fail($sformatf("lookup tag %h answered after its time-out", tag));
        if (!(status inside {STATUS_HIT, STATUS_MISS, STATUS_ECC_ERROR})) begin
          fail($sformatf("lookup tag %h answered with status %0d", tag, status));
        end else begin
          answer.entry    = entry;
          answer.data     = data;
          answer.answered = accepted_count;
          if (ref_model.writes_resolved_up_to(accepted_count))
            check_lookup(answer);
          else
            deferred.push_back(answer);
        end
      end

      KIND_WRITE, KIND_LOAD: begin
        check_zero_fields(data, "write");
        if (status == STATUS_WRITE_DONE) begin
          if (entry.kind == KIND_WRITE) begin
            ref_model.write_resolved(entry.write_index, 1'b1);
            writes_done++;
            if (entry.opcode == OPCODE_WRITE_NODE) begin
              done_at[{ref_model.writes[entry.write_index].address, ref_model.writes[entry.write_index].word}] = $realtime;
              rldram_writes_done++;
              check_performed(entry);
            end
          end else begin
            loads_done++;
          end
          completion_checks++;
          for (int t = 0; t < 256; t++)
            if (pending[t].busy && pending[t].kind == KIND_LOOKUP && pending[t].order < entry.order)
              pending[t].closed = 1'b1;
        end else if (status == STATUS_WRITE_RETRY) begin
          writes_retried++;
          if (entry.kind == KIND_WRITE) begin
            ref_model.write_resolved(entry.write_index, 1'b0);
            if (resend_retries) begin
              resend_t item;
              item.due = core_cycle + longint'(resend_delay);
              item.write_index = entry.write_index;
              resend_queue.push_back(item);
            end
          end else begin
            fail("table load answered write retry");
          end
        end else begin
          fail($sformatf("write tag %h answered with status %0d", tag, status));
        end
        process_deferred();
      end

      KIND_BAD: begin
        bad_checked++;
        check_zero_fields(data, "bad command");
        if (status != STATUS_BAD_COMMAND)
          fail($sformatf("opcode %h answered with status %0d", entry.opcode, status));
      end

      default: ;
    endcase
  endfunction

  function automatic void check_timeouts();
    for (int t = 0; t < 256; t++) begin
      if (pending[t].busy && !pending[t].timed_out && core_cycle - pending[t].accepted_cycle > response_timeout) begin
        pending[t].timed_out = 1'b1;
        fail($sformatf("no response for tag %h (kind %0d, key %h) after %0d cycles", t, pending[t].kind,
                       pending[t].key, response_timeout));
      end
    end
  endfunction

  // Requests lost in a chip reset
  function automatic void flush_pending();
    for (int t = 0; t < 256; t++) begin
      if (pending[t].busy) begin
        if (pending[t].kind == KIND_WRITE) begin
          resend_t item;
          write_count_exact = '0;
          ref_model.write_resolved(pending[t].write_index, 1'b0);
          item.due = core_cycle + longint'(resend_delay);
          item.write_index = pending[t].write_index;
          resend_queue.push_back(item);
        end
        release_tag(8'(t));
      end
    end
    process_deferred();
    rsp_waiting = 1'b0;
  endfunction

  always @(posedge clk_core) begin
    core_cycle++;
    if (!rst_n) begin
      if (req_ready && $realtime > reset_fall_ns)
        fail("req_ready high during rst_n");
      if (rsp_valid && $realtime > reset_fall_ns)
        fail("rsp_valid high during rst_n");
      rsp_waiting = 1'b0;
      rsp_ready <= !hold_responses;
      present_next();
    end else begin

      // Response stability while rsp_ready is low
      if (rsp_waiting && (!rsp_valid || rsp_data != rsp_waiting_data))
        fail($sformatf("rsp_valid or rsp_data changed before the transfer (%h)", rsp_waiting_data));
      rsp_waiting = rsp_valid && !rsp_ready;
      rsp_waiting_data = rsp_data;
      if (rsp_valid && rsp_ready)
        handle_response(rsp_data);

      if (req_valid && req_ready && presenting)
        accept_request();

      feed_traffic();
      present_next();
      rsp_ready <= !hold_responses && !random.chance(rsp_stall_percent);
      if (core_cycle % 64 == 0)
        check_timeouts();
    end
  end

  // -------------------------------------------------------------------------
  // Ring master
  // -------------------------------------------------------------------------

  longint    ring_cycle;
  bit        ring_send;
  bit [47:0] ring_send_data;
  longint    ring_sent_cycle;
  bit [47:0] ring_seen [$];
  longint    ring_seen_cycle [$];
  int        ring_seen_resets [$];
  bit        ring_busy;
  int        chip_resets;
  longint    ring_taken_cycle;

  always @(posedge clk_ring) begin
    ring_cycle++;
    if (ring_in_valid)
      ring_taken_cycle = core_cycle;
    if (!rst_n) begin
      if (ring_out_valid && $realtime > reset_fall_ns)
        fail("ring_out_valid high during rst_n");
    end else if (ring_out_valid) begin
      ring_seen.push_back(ring_out_data);
      ring_seen_cycle.push_back(ring_cycle);
      ring_seen_resets.push_back(chip_resets);
    end
    ring_in_valid <= ring_send;
    ring_in_data  <= ring_send ? ring_send_data : 48'(random.next());
    if (ring_send)
      ring_sent_cycle = ring_cycle;
    ring_send = 1'b0;
  end

  task automatic ring_lock();
    while (ring_busy)
      @(posedge clk_ring);
    ring_busy = 1'b1;
    if (ring_seen.size() > 0) begin
      fail($sformatf("unexpected ring packet %h", ring_seen[0]));
      ring_seen.delete();
      ring_seen_cycle.delete();
      ring_seen_resets.delete();
    end
  endtask

  task automatic ring_transmit(bit [47:0] packet);
    ring_send_data = packet;
    ring_send = 1'b1;
    while (ring_send)
      @(posedge clk_ring);
  endtask

  // One request to this node. With may_drop set, a missing answer is allowed.
  task automatic ring_access(input bit write, input bit [7:0] address, input bit [31:0] data,
                             output bit [31:0] reply, input bit may_drop = 1'b0);
    bit [47:0] expected;
    bit        answered;
    longint    sent;
    int        resets_at_send;
    ring_lock();
    ring_transmit({write ? RING_WRITE : RING_READ, 6'd0, address, data});
    sent = ring_sent_cycle;
    resets_at_send = chip_resets;
    answered = 1'b0;
    reply = '0;
    while (!answered && ring_cycle - sent <= RING_ANSWER_EDGES) begin
      if (ring_seen.size() > 0) begin
        bit [47:0] packet;
        int        resets_at_arrival;
        packet = ring_seen.pop_front();
        void'(ring_seen_cycle.pop_front());
        resets_at_arrival = ring_seen_resets.pop_front();
        answered = 1'b1;
        reply = packet[31:0];
        expected = {write ? RING_WRITE_RSP : RING_READ_RSP, 6'd0, address, write ? data : packet[31:0]};
        ring_checked++;
        if (packet != expected)
          fail($sformatf("ring answer %h to request at address %h, expected %h", packet, address, expected));
        if (resets_at_arrival != resets_at_send)
          fail($sformatf("ring answer %h after a chip reset that followed its request", packet));
        else
          status_model.ring_access(write, address, data, packet[31:0]);
      end else begin
        @(posedge clk_ring);
      end
    end
    if (!answered && !may_drop)
      fail($sformatf("no ring answer within 16 clk_ring cycles (%s %h)", write ? "write" : "read", address));
    ring_busy = 1'b0;
  endtask

  task automatic ring_read(input bit [7:0] address, output bit [31:0] value);
    ring_access(1'b0, address, 32'd0, value);
  endtask

  task automatic ring_write(input bit [7:0] address, input bit [31:0] value);
    bit [31:0] reply;
    ring_access(1'b1, address, value, reply);
  endtask

  task automatic expect_register(input bit [7:0] address, input bit [31:0] value, input string name);
    bit [31:0] reply;
    ring_read(address, reply);
    if (reply != value)
      fail($sformatf("%s reads %h, expected %h", name, reply, value));
  endtask

  // -------------------------------------------------------------------------
  // Channel control
  // -------------------------------------------------------------------------

  // A stop is known to be in force once its ring write has been answered
  task automatic set_stop(int channel, bit stop);
    if (!stop) begin
      restarts[channel]++;
      barred_now[channel] = 1'b0;
    end
    control_shadow[channel] = stop;
    ring_write(REG_CONTROL, control_shadow);
    if (stop)
      barred_now[channel] = 1'b1;
    events++;
  endtask

  task automatic request_reset(int channel);
    controllers[channel].channel_reset_expected();
    reset_request_cycle[channel] = core_cycle;
    ring_write(REG_CONTROL, control_shadow | (32'd1 << (4 + channel)));
    events++;
  endtask

  task automatic wait_reset_done(int channel, int limit);
    bit [31:0] value;
    longint    start;
    start = core_cycle;
    do begin
      ring_read(REG_CONTROL, value);
    end while (value[4 + channel] && core_cycle - start < limit);
    if (value[4 + channel])
      fail($sformatf("reset of channel %0d not finished after %0d cycles", channel, limit));
  endtask

  task automatic wait_status(bit [31:0] mask, bit [31:0] value, int limit, string what);
    bit [31:0] reply;
    longint    start;
    start = core_cycle;
    do begin
      ring_read(REG_STATUS, reply);
    end while ((reply & mask) != value && core_cycle - start < limit);
    if ((reply & mask) != value)
      fail($sformatf("STATUS %h after %0d cycles, waiting for %s", reply, limit, what));
  endtask

  // -------------------------------------------------------------------------
  // Tables and traffic
  // -------------------------------------------------------------------------

  function automatic bit [31:0] key_under(bit [31:0] value, int length);
    return value | (32'(random.next()) & ~lpm_ref::mask_of(length));
  endfunction

  // Clusters of prefixes under a few /8s, so that walks run deep
  function automatic void make_mixed_prefixes(int count, int slash8_count);
    bit [31:0] bases [$];
    for (int i = 0; i < slash8_count; i++)
      bases.push_back({8'(random.next()), 24'd0});
    for (int i = 0; i < 12; i++)
      ref_model.add_prefix(32'(random.next()), random.range(1, 8), 8'(random.next()));
    for (int i = 0; i < count; i++) begin
      bit [31:0] value;
      int        length;
      value = key_under(bases[random.below(bases.size())], 8);
      if (random.chance(60))
        value[23:12] = 12'(random.below(6));
      length = random.chance(50) ? random.range(24, 32) : random.range(8, 23);
      ref_model.add_prefix(value, length, 8'(random.next()));
    end
    foreach (ref_model.prefixes[i]) begin
      keys.push_back(key_under(ref_model.prefixes[i].value, ref_model.prefixes[i].length));
      if (random.chance(50))
        keys.push_back(key_under(bases[random.below(bases.size())] | 32'(random.below(6) << 12), 20));
    end
    for (int i = 0; i < 40; i++)
      keys.push_back(32'(random.next()));
  endfunction

  // Only /28 to /32 below a few /8s, so every walk reads all five levels
  function automatic void make_deep_prefixes(int count);
    bit [31:0] bases [$];
    bit [31:0] long_prefixes [$];
    int        lengths [$];
    for (int i = 0; i < 4; i++)
      bases.push_back({8'(random.next()), 24'd0});
    for (int i = 0; i < count; i++) begin
      bit [31:0] value;
      int        length;
      value = key_under(bases[random.below(bases.size())], 8);
      length = random.range(28, 32);
      ref_model.add_prefix(value, length, 8'(random.next()));
      long_prefixes.push_back(value);
      lengths.push_back(length);
    end
    for (int i = 0; i < count / 3; i++)
      ref_model.add_prefix(key_under(bases[random.below(bases.size())], 8), random.range(8, 27), 8'(random.next()));
    for (int i = 0; i < 4 * count; i++) begin
      int pick;
      pick = int'(random.below(long_prefixes.size()));
      keys.push_back(key_under(long_prefixes[pick] & lpm_ref::mask_of(28), 28));
    end
  endfunction

  // Nested prefixes at every stride boundary and around it, /32 included
  function automatic void make_boundary_prefixes();
    int lengths [$] = '{0, 1, 7, 8, 9, 11, 12, 13, 15, 16, 17, 19, 20, 21, 23, 24, 25, 27, 28, 29, 31, 32};
    for (int b = 0; b < 6; b++) begin
      bit [31:0] base;
      base = 32'(random.next());
      foreach (lengths[i])
        if (random.chance(75) || lengths[i] % 4 == 0)
          ref_model.add_prefix(base, lengths[i], 8'(random.next()));
      for (int n = 0; n < 4; n++)
        ref_model.add_prefix({base[31:4], 4'(random.next())}, 32, 8'(random.next()));
      keys.push_back(base);
      for (int length = 0; length < 32; length++) begin
        bit [31:0] key;
        key = base;
        key[31 - length] = ~key[31 - length];
        keys.push_back(key);
        keys.push_back(key_under(base, length));
      end
    end

    // Prefixes that share one next hop get their own route indices
    begin
      bit [31:0] base;
      base = 32'(random.next());
      ref_model.add_prefix(base, 16, 8'd77);
      ref_model.add_prefix(base, 24, 8'd77);
      ref_model.add_prefix(base, 30, 8'd77);
      ref_model.add_prefix(base, 32, 8'd77);
      for (int length = 16; length <= 32; length += 1) begin
        bit [31:0] key;
        key = key_under(base, length);
        shared_keys.push_back(key);
        keys.push_back(key);
      end
    end
  endfunction

  // Reference tables against the linear search
  function automatic void check_reference();
    foreach (keys[i]) begin
      outcome_t walked;
      outcome_t searched;
      walked   = ref_model.walk(keys[i]);
      searched = ref_model.search(keys[i]);
      reference_checks++;
      if (walked.depth != 0)
        channel_keys.push_back(keys[i]);
      if (walked.status != searched.status || walked.result != searched.result)
        fail($sformatf("reference tables give %0d/%h for key %h, the prefix list %0d/%h", walked.status,
                       walked.result, keys[i], searched.status, searched.result));
    end
  endfunction

  function automatic void preload_controllers();
    foreach (ref_model.initial_word[key]) begin
      if ((key >> 20) == longint'(SPACE_NODE)) begin
        for (int n = 0; n < 4; n++)
          controllers[n].memory[20'(key)] = ref_model.initial_word[key];
      end
    end
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // A burst sent back to back spreads over every running channel
  task automatic expect_every_channel_serves(int count, string when);
    expect_every_channel_serves_except(4'b0000, count, when);
  endtask

  task automatic expect_every_channel_serves_except(bit [3:0] stopped, int count, string when);
    int served_before [4];
    int saved_gap;
    served_before = answered_by_channel;
    saved_gap = gap_percent;
    gap_percent = 0;
    for (int i = 0; i < count; i++)
      push_lookup(channel_keys[random.below(channel_keys.size())]);
    wait_lookups_answered(6000, when);
    gap_percent = saved_gap;
    for (int n = 0; n < 4; n++)
      if (!stopped[n] && answered_by_channel[n] == served_before[n])
        fail($sformatf("channel %0d served none of %0d lookups %s", n, count, when));
  endtask

  task automatic wait_lookups_answered(int limit, string what);
    longint start;
    int     waiting;
    start = core_cycle;
    do begin
      @(posedge clk_core);
      waiting = request_queue.size() + int'(presenting);
      for (int t = 0; t < 256; t++)
        waiting += int'(pending[t].busy && pending[t].kind == KIND_LOOKUP);
    end while (waiting > 0 && core_cycle - start < limit);
    if (waiting > 0)
      fail($sformatf("%s: %0d lookups unanswered after %0d cycles", what, waiting, limit));
  endtask

  task automatic wait_writes_done(int count, int limit, string what);
    longint start;
    start = core_cycle;
    while (writes_done < count && core_cycle - start < limit)
      @(posedge clk_core);
    if (writes_done < count)
      fail($sformatf("%s: %0d writes short after %0d cycles", what, count - writes_done, limit));
  endtask

  // Every request answered
  task automatic wait_quiet(int limit, string what);
    longint start;
    start = core_cycle;
    while ((request_queue.size() > 0 || presenting || outstanding > 0 || resend_queue.size() > 0)
           && core_cycle - start < limit)
      @(posedge clk_core);
    if (request_queue.size() > 0 || presenting || outstanding > 0 || resend_queue.size() > 0)
      fail($sformatf("%s: %0d requests outstanding and %0d queued after %0d cycles", what, outstanding,
                     request_queue.size(), limit));
    if (deferred.size() > 0)
      fail($sformatf("%s: %0d answers never checked", what, deferred.size()));
  endtask

  // At most eight writes in flight, so that no load meets a full write_buf
  task automatic load_word(int space, bit [19:0] address);
    while (outstanding + request_queue.size() + int'(presenting) >= 8)
      @(posedge clk_core);
    push_load(space, address, ref_model.initial_word[space_key(space, address)][63:0]);
  endtask

  task automatic load_top_tables();
    for (int entry = 0; entry < 256; entry++)
      load_word(SPACE_DIR, 20'(entry));
    foreach (ref_model.nodes[i])
      if (ref_model.nodes[i].stride == 0)
        load_word(SPACE_TBM, ref_model.nodes[i].address);
    wait_quiet(20000, "table load");
  endtask

  task automatic chip_reset(real length_ns);
    #(0.1 + real'(random.below(6900)) / 1000.0);
    reset_fall_ns = $realtime;
    rst_n = 1'b0;
    chip_resets++;
    status_model.chip_reset();
    flush_pending();
    for (int n = 0; n < 4; n++)
      controllers[n].reset_controller();
    barred_now = '0;
    control_shadow = CONTROL_RESET;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic start_up(bit built = 1'b0);
    if (!built) begin
      ref_model.build();
      check_reference();
    end
    preload_controllers();
    #(RST_MIN_NS + 100.0);
    rst_n = 1'b1;
    wait_cycles(10);
    load_top_tables();
  endtask

  function automatic void set_controllers(int latency_min, int latency_max, int stall);
    for (int n = 0; n < 4; n++) begin
      controllers[n].latency_min   = latency_min;
      controllers[n].latency_max   = latency_max;
      controllers[n].stall_percent = stall;
    end
  endfunction

  function automatic int writes_in_flight();
    int count;
    count = ref_model.pending_writes + resend_queue.size() + int'(presenting && current.kind == KIND_WRITE);
    foreach (request_queue[i])
      count += int'(request_queue[i].kind == KIND_WRITE);
    return count;
  endfunction

  function automatic int plan_any_write();
    int pick;
    pick = int'(random.below(10));
    if (pick < 6)
      return ref_model.plan_node_update();
    if (pick < 8)
      return ref_model.plan_dir_update();
    return ref_model.plan_spare_write();
  endfunction

  // -------------------------------------------------------------------------
  // End-of-run checks
  // -------------------------------------------------------------------------

  // Replays repeat no completed write, except after a forced reset
  task automatic compare_memories();
    bit [71:0] image [bit [19:0]];
    ref_model.final_image(image);
    for (int n = 0; n < 4; n++) begin
      int differences;
      if (write_count_exact[n] && controllers[n].writes != rldram_writes_done)
        fail($sformatf("controller %0d took %0d write commands for %0d RLDRAM writes", n, controllers[n].writes,
                       rldram_writes_done));
      differences = 0;
      foreach (image[address])
        if (!controllers[n].memory.exists(address) || controllers[n].memory[address] != image[address])
          differences++;
      foreach (controllers[n].memory[address])
        if (!image.exists(address))
          differences++;
      if (differences != 0)
        fail($sformatf("RLDRAM of channel %0d differs from the expected tables in %0d words", n, differences));
    end
  endtask

  task automatic expect_counters_zero(bit [7:0] base, string name);
    for (int n = 0; n < 4; n++)
      expect_register(base + 8'(n), 32'd0, $sformatf("%s%0d", name, n));
  endtask

  task automatic finish_run();
    int controller_errors;
    int spacing_checks;
    int fairness_checks;
    controller_errors = 0;
    spacing_checks = 0;
    fairness_checks = 0;
    for (int n = 0; n < 4; n++) begin
      controller_errors += controllers[n].errors;
      spacing_checks += controllers[n].spacing_checks;
      fairness_checks += controllers[n].fairness_checks;
    end
    errors += controller_errors;
    if (deferred.size() > 0)
      fail($sformatf("%0d lookup answers left unchecked", deferred.size()));
    $display("CHECKED lookups %0d (linear %0d, reference keys %0d), writes done %0d, retries %0d, loads %0d",
             lookups_checked, linear_checks, reference_checks, writes_done, writes_retried, loads_done);
    $display("CHECKED bad commands %0d, completion orders %0d (performed %0d), ring answers %0d, forwards %0d, events %0d",
             bad_checked, completion_checks, performed_checks, ring_checked, forward_checked, events);
    $display("CHECKED bank-group spacing %0d, round-robin order %0d, lost lookups %0d, by channel %0d %0d %0d %0d",
             spacing_checks, fairness_checks, lost_declared, answered_by_channel[0], answered_by_channel[1],
             answered_by_channel[2], answered_by_channel[3]);
    $display("CHECKED depths %0d %0d %0d %0d %0d %0d, hit %0d miss %0d ecc %0d", depth_count[0], depth_count[1],
             depth_count[2], depth_count[3], depth_count[4], depth_count[5], status_count[0], status_count[1],
             status_count[2]);
    status_model.report();
    errors += status_model.errors;
    $display("ERRORS %0d", errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // -------------------------------------------------------------------------
  // Run: workload
  // -------------------------------------------------------------------------

  task automatic run_workload();
    longint start_cycle;
    real    start_ns;
    real    end_ns;
    real    rate;
    make_deep_prefixes(160);
    set_controllers(32, 32, 0);
    start_up();

    // Sustained window
    gap_percent = 0;
    rsp_stall_percent = 0;
    for (int n = 0; n < 4; n++)
      controllers[n].fairness = 1'b1;
    traffic_on = 1'b1;
    wait_cycles(800);
    start_ns = $realtime;
    start_cycle = core_cycle;
    window_answers = 0;
    window_open = 1'b1;
    wait_cycles(3000);
    window_open = 1'b0;
    end_ns = $realtime;
    rate = real'(window_answers) / real'(core_cycle - start_cycle);
    traffic_on = 1'b0;
    wait_quiet(3000, "workload drain");

    // Idle window, long after every root gate has closed
    wait_cycles(200);
    $display("FIGURE lookups_per_cycle %0.3f", rate);
    $display("FIGURE sustained_start_ns %0.1f", start_ns);
    $display("FIGURE sustained_end_ns %0.1f", end_ns);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    wait_cycles(1500);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    if (depth_count[5] != lookups_checked)
      fail($sformatf("%0d of %0d workload lookups were not five-level walks", lookups_checked - depth_count[5],
                     lookups_checked));
  endtask

  // -------------------------------------------------------------------------
  // Run: stop storm
  // -------------------------------------------------------------------------

  bit storm_running;

  task automatic storm_writer();
    while (storm_running) begin
      wait_cycles(random.range(20, 70));
      if (random.chance(10))
        push_bad();
      else if (writes_in_flight() < 6)
        push_write(plan_any_write());
    end
  endtask

  task automatic storm_event();
    int channel;
    int stopped;
    channel = int'(random.below(4));
    stopped = $countones(control_shadow[3:0]);
    if (control_shadow[channel]) begin
      if (random.chance(65))
        set_stop(channel, 1'b0);
      else if (core_cycle - reset_request_cycle[channel] > 400)
        request_reset(channel);
      else
        set_stop(channel, 1'b0);
    end else begin
      if (random.chance(35) && core_cycle - reset_request_cycle[channel] > 400)
        request_reset(channel);
      else if (stopped < 3 || random.chance(10))
        set_stop(channel, 1'b1);
      else
        request_reset(channel);
    end
  endtask

  task automatic run_stop_storm();
    longint    start_cycle;
    bit [31:0] reply;
    make_mixed_prefixes(220, 6);
    set_controllers(8, 32, 10);
    start_up();
    gap_percent = 10;
    rsp_stall_percent = 10;
    response_timeout = 20000;
    traffic_on = 1'b1;
    wait_cycles(300);

    storm_running = 1'b1;
    fork
      storm_writer();
    join_none
    start_cycle = core_cycle;
    while (events < 420 && core_cycle - start_cycle < 38000) begin
      storm_event();
      if (random.chance(60))
        ring_read(REG_STATUS, reply);
      wait_cycles(random.range(0, 12));
    end
    storm_running = 1'b0;
    $display("INFO %0d stop, restart and reset events in %0d clk_core cycles", events, core_cycle - start_cycle);
    if (events < 400 || core_cycle - start_cycle > 40000)
      fail($sformatf("only %0d events in %0d cycles", events, core_cycle - start_cycle));

    // Every channel back, every request answered
    traffic_on = 1'b0;
    for (int n = 0; n < 4; n++)
      if (control_shadow[n])
        set_stop(n, 1'b0);
    for (int n = 0; n < 4; n++)
      wait_reset_done(n, 6000);
    wait_quiet(20000, "stop storm drain");
    wait_status(32'h000F_FFFF, 32'h0000_F000, 2000, "all channels running and write_buf empty");
    expect_counters_zero(REG_LOST, "LOST");
    compare_memories();
  endtask

  // -------------------------------------------------------------------------
  // Run: resets
  // -------------------------------------------------------------------------

  task automatic recover_after_chip_reset(int ring_edge, int stale_channel, int stale_delay);
    bit [31:0] reply;

    // Read data that no thread waits for, a few mclk cycles after rst_n rises
    controllers[stale_channel].inject_stale(stale_delay);

    // Ring packet sampled at a chosen clk_ring edge after rst_n rises. One before the fourth may be dropped.
    repeat (ring_edge - 2)
      @(posedge clk_ring);
    ring_access(1'b0, REG_ID, 32'd0, reply, ring_edge < 4);
    if (ring_edge < 4 && reply == 0)
      ring_read(REG_ID, reply);
    if (reply != ID_VALUE)
      fail($sformatf("ID reads %h after rst_n", reply));
    expect_register(REG_CONTROL, CONTROL_RESET, "CONTROL after rst_n");
    expect_register(REG_STATUS, 32'h0000_F000, "STATUS after rst_n");
  endtask

  // First access after a chip reset that met stop_req high
  int status_after_reset_reads;

  task automatic status_after_chip_reset();
    bit [31:0] reply;
    ring_read(REG_STATUS, reply);
    if (reply[23:20] != 4'd0)
      fail($sformatf("STATUS[23:20] reads %b right after a chip reset, expected 0000", reply[23:20]));
    if (reply != 32'h0000_F000)
      fail($sformatf("STATUS reads %h right after a chip reset, expected 0000f000", reply));
    if (status_model.high_at_reset != 0)
      status_after_reset_reads++;
  endtask

  // Controller clock stopped from the next fall of rst_n for a given time
  task automatic hold_mclk(int channel, real length_ns);
    @(negedge rst_n);
    mclk_held[channel] = 1'b1;
    #(length_ns);
    mclk_held[channel] = 1'b0;
  endtask

  task automatic run_resets();
    bit [31:0] reply;
    make_mixed_prefixes(160, 5);
    set_controllers(8, 32, 10);
    start_up();
    gap_percent = 15;
    rsp_stall_percent = 10;

    // Chip reset alone in mid-traffic, at its minimum length and a random phase
    for (int i = 0; i < 6; i++) begin
      traffic_on = 1'b1;
      wait_cycles(random.range(120, 400));
      traffic_on = 1'b0;
      push_lookup(keys[random.below(keys.size())]);
      chip_reset(RST_MIN_NS);
      events++;
      recover_after_chip_reset(2 + i % 4, i % 4, 1 + i % 4);
      expect_every_channel_serves(48, "after a chip reset in mid-traffic");
    end
    traffic_on = 1'b0;
    wait_quiet(4000, "after chip resets");

    // Chip reset in each clk_core cycle of a ring transfer
    for (int offset = 0; offset < 44; offset++) begin
      fork
        ring_access(1'b0, REG_STATUS, 32'd0, reply, 1'b1);
      join_none
      @(posedge clk_ring);
      wait_cycles(offset);
      push_lookup(keys[random.below(keys.size())]);
      chip_reset(RST_MIN_NS);
      events++;
      while (ring_busy)
        @(posedge clk_ring);
      repeat (4) @(posedge clk_ring);
      expect_register(REG_ID, ID_VALUE, "ID after a reset during a ring transfer");
      if (offset % 4 == 3)
        expect_every_channel_serves(32, "after a chip reset during a ring transfer");
    end

    // Chip resets while parked results drain
    for (int i = 0; i < 6; i++) begin
      traffic_on = 1'b1;
      wait_cycles(150);
      hold_responses = 1'b1;
      wait_cycles(random.range(200, 400));
      traffic_on = 1'b0;
      hold_responses = 1'b0;
      wait_cycles(random.range(0, 24));
      chip_reset(RST_MIN_NS);
      events++;
      repeat (4) @(posedge clk_ring);
      expect_every_channel_serves(48, "after a chip reset with parked results");
    end
    wait_quiet(4000, "after the ring-transfer sweep");

    // Chip reset with parked results and one controller clock stopped through
    // it, which the Intrados-LPM Integration Notes, section 2, allow while the
    // channel is in reset. The clock returns shortly before or after rst_n
    // rises, so the channel's registers see no edge for most of the reset.
    for (int n = 0; n < 4; n++) begin
      real restart_ns;
      traffic_on = 1'b1;
      wait_cycles(150);
      hold_responses = 1'b1;
      wait_cycles(random.range(200, 400));
      traffic_on = 1'b0;
      hold_responses = 1'b0;
      wait_cycles(random.range(0, 24));
      restart_ns = RST_MIN_NS + real'(random.range(-60, 60));
      fork
        hold_mclk(n, restart_ns);
      join_none
      chip_reset(RST_MIN_NS);
      events++;
      while (mclk_held[n])
        @(posedge clk_core);
      repeat (4) @(posedge clk_ring);
      expect_every_channel_serves(48, $sformatf("after a chip reset with mclk%0d stopped", n));
    end
    wait_quiet(4000, "after the resets with a stopped clock");

    // Each channel reset alone in mid-traffic, with STATUS read through it
    traffic_on = 1'b1;
    for (int n = 0; n < 4; n++) begin
      longint start;
      wait_cycles(random.range(100, 300));
      request_reset(n);
      start = core_cycle;
      do
        ring_read(REG_STATUS, reply);
      while (!reply[12 + n] && core_cycle - start < 6000);
      wait_reset_done(n, 6000);
    end

    // Read data on a drained channel during and after its reset, which must be dropped
    for (int n = 0; n < 4; n++) begin
      set_stop(n, 1'b1);
      wait_status(32'd1 << n, 32'd1 << n, 2000, "channel stopped before its reset");
      request_reset(n);
      for (int k = 1; k <= 40; k += 3)
        controllers[n].inject_stale(k);
      wait_reset_done(n, 6000);
      for (int k = 1; k <= 4; k++)
        controllers[n].inject_stale(k);
      wait_cycles(30);
      set_stop(n, 1'b0);
    end
    traffic_on = 1'b0;
    expect_every_channel_serves(48, "after the channel resets");

    // All channel resets together, then a chip reset in the middle of a channel sequence
    wait_cycles(200);
    for (int n = 0; n < 4; n++)
      controllers[n].channel_reset_expected();
    ring_write(REG_CONTROL, control_shadow | 32'h0000_00F0);
    events += 4;
    for (int n = 0; n < 4; n++)
      wait_reset_done(n, 6000);

    // Another channel stopped through each of these chip resets
    for (int offset = 0; offset < 40; offset += 3) begin
      int channel;
      channel = offset % 4;
      traffic_on = 1'b1;
      wait_cycles(random.range(50, 150));
      set_stop((channel + 2) % 4, 1'b1);
      ring_read(REG_STATUS, reply);
      request_reset(channel);
      wait_cycles(offset);
      traffic_on = 1'b0;
      chip_reset(RST_MIN_NS);
      events++;
      repeat (4) @(posedge clk_ring);
      status_after_chip_reset();
      expect_register(REG_CONTROL, CONTROL_RESET, "CONTROL after a chip reset during a channel reset");
      expect_every_channel_serves(32, "after a chip reset during a channel reset");
    end

    // Back-to-back chip resets at the minimum length and spacing
    for (int i = 0; i < 3; i++) begin
      chip_reset(RST_MIN_NS);
      #(RST_MIN_NS);
    end
    repeat (4) @(posedge clk_ring);
    expect_every_channel_serves(48, "after back-to-back chip resets");
    expect_counters_zero(REG_LOST, "LOST");
    $display("CHECKED STATUS first reads after a chip reset that met stop_req high %0d", status_after_reset_reads);
    if (status_after_reset_reads == 0)
      fail("no STATUS read followed a chip reset that met stop_req high");
    compare_memories();
  endtask

  // -------------------------------------------------------------------------
  // Run: review findings
  // -------------------------------------------------------------------------

  task automatic run_findings();
    int        answers_before;
    int        done_before;
    ref_model.route_base = 16'hFFE8;
    ref_model.tbm_base = 8'hFE;
    for (int level = 0; level < 5; level++)
      ref_model.level_base[level] = 17'h1FFFD - 17'(level);
    ref_model.tbm_slash8_percent = 50;
    make_boundary_prefixes();
    set_controllers(8, 32, 15);
    start_up();
    gap_percent = 10;
    rsp_stall_percent = 5;

    // Every stride boundary and /32
    foreach (keys[i])
      push_lookup(keys[i]);
    wait_quiet(8000, "boundary keys");
    if (shared_routes.size() < 2)
      fail("too few answers for the shared next hop");
    foreach (shared_routes[i])
      if (ref_model.next_hop(shared_routes[i]) != 8'd77)
        fail($sformatf("route %h maps to next hop %0d, not 77", shared_routes[i], ref_model.next_hop(shared_routes[i])));

    // Responses held back for several hundred cycles under load
    traffic_on = 1'b1;
    wait_cycles(300);
    hold_responses = 1'b1;
    wait_cycles(450);
    hold_responses = 1'b0;
    wait_cycles(200);
    traffic_on = 1'b0;
    wait_quiet(6000, "held responses");

    // Stop, reset and restart of idle-gated channels
    wait_cycles(300);
    set_stop(1, 1'b1);
    wait_status(32'h0000_0002, 32'h0000_0002, 400, "idle channel 1 stopped");
    request_reset(1);
    wait_reset_done(1, 1000);
    set_stop(2, 1'b1);
    request_reset(3);
    wait_reset_done(3, 1000);
    set_stop(1, 1'b0);
    set_stop(2, 1'b0);
    wait_status(32'h0000_F000, 32'h0000_F000, 400, "every channel running");
    for (int n = 0; n < 4; n++)
      answered_by_channel[n] = 0;
    traffic_on = 1'b1;
    wait_cycles(800);
    traffic_on = 1'b0;
    wait_quiet(6000, "after idle stops");
    for (int n = 0; n < 4; n++)
      if (answered_by_channel[n] == 0)
        fail($sformatf("channel %0d served no lookup after its idle stop and restart", n));

    // Writes while a channel is stopped
    set_stop(3, 1'b1);
    traffic_on = 1'b1;
    wait_cycles(100);
    done_before = writes_done;
    for (int i = 0; i < 6; i++)
      push_write(ref_model.plan_node_update(1'b1));
    answers_before = lookup_answers;
    wait_cycles(700);
    if (writes_done != done_before)
      fail("an RLDRAM write was done while channel 3 was stopped");
    if (lookup_answers - answers_before < 100)
      fail($sformatf("only %0d lookups answered while channel 3 was stopped", lookup_answers - answers_before));
    set_stop(3, 1'b0);
    wait_writes_done(done_before + 6, 8000, "writes replayed to channel 3");

    // One channel alone, with more lookups than it has threads
    traffic_on = 1'b0;
    wait_quiet(6000, "before single-channel bursts");
    set_controllers(32, 32, 30);
    gap_percent = 0;
    for (int n = 0; n < 4; n++) begin
      for (int other = 0; other < 4; other++)
        if (other != n)
          set_stop(other, 1'b1);
      answers_before = answered_by_channel[n];
      for (int i = 0; i < 250; i++)
        push_lookup(channel_keys[random.below(channel_keys.size())]);
      wait_quiet(12000, $sformatf("burst on channel %0d alone", n));
      if (answered_by_channel[n] - answers_before < 150)
        fail($sformatf("channel %0d walked only %0d lookups of its burst", n, answered_by_channel[n] - answers_before));
      for (int other = 0; other < 4; other++)
        if (other != n)
          set_stop(other, 1'b0);
    end
    set_controllers(8, 32, 15);
    gap_percent = 10;
    traffic_on = 1'b1;

    // Events at the shortest spacing the ring allows
    for (int i = 0; i < 40; i++) begin
      int channel;
      channel = int'(random.below(4));
      case (random.below(4))
        0: begin
          set_stop(channel, 1'b1);
          set_stop(channel, 1'b0);
        end
        1: begin
          control_shadow[channel] = 1'b1;
          barred_now[channel] = 1'b1;
          controllers[channel].channel_reset_expected();
          ring_write(REG_CONTROL, control_shadow | (32'd1 << (4 + channel)));
          events++;
          set_stop(channel, 1'b0);
        end
        2: begin
          request_reset(channel);
          set_stop(channel, 1'b1);
          set_stop(channel, 1'b0);
        end
        default: begin
          push_write(ref_model.plan_node_update());
          set_stop(channel, 1'b1);
          request_reset(channel);
          set_stop(channel, 1'b0);
        end
      endcase
    end
    traffic_on = 1'b0;
    for (int n = 0; n < 4; n++)
      wait_reset_done(n, 6000);
    wait_quiet(8000, "shortest spacing");
    wait_status(32'h000F_FFFF, 32'h0000_F000, 2000, "all channels running and write_buf empty");
    expect_counters_zero(REG_LOST, "LOST");
    compare_memories();
  endtask

  // -------------------------------------------------------------------------
  // Run: controller that stops answering
  // -------------------------------------------------------------------------

  // Two controllers stop answering, their channels are reset by the drain time-out and released
  task automatic mute_round(int first, int second);
    int        counts [4];
    int        lost;
    bit [31:0] lost_counts [4];
    bit [31:0] reply;
    bit [3:0]  muted;
    muted = 4'((1 << first) | (1 << second));
    traffic_on = 1'b1;
    wait_cycles(300);

    // Silent controllers; the others serve on
    controllers[first].holding = 1'b1;
    controllers[second].holding = 1'b1;
    wait_cycles(300);
    counts = answered_by_channel;
    wait_cycles(1200);
    for (int n = 0; n < 4; n++)
      if (!muted[n] && answered_by_channel[n] == counts[n])
        fail($sformatf("channel %0d stopped serving while channels %0d and %0d were silent", n, first, second));

    // Reset requests, drain time-out, out of service
    request_reset(first);
    request_reset(second);
    wait_status({20'd0, muted, 4'd0, muted}, {20'd0, muted, 4'd0, muted}, 6000, "silent channels out of service");
    barred_now |= muted;
    write_count_exact[first] = 1'b0;
    write_count_exact[second] = 1'b0;

    // Late read data while out of service
    for (int n = 0; n < 4; n++) begin
      if (muted[n]) begin
        controllers[n].holding = 1'b0;
        controllers[n].release_held();
      end
    end
    wait_cycles(300);
    counts = answered_by_channel;
    wait_cycles(600);
    traffic_on = 1'b0;
    for (int n = 0; n < 4; n++)
      if (!muted[n] && answered_by_channel[n] == counts[n])
        fail($sformatf("channel %0d served nothing while channels %0d and %0d were out of service", n, first,
                       second));

    // What is left unanswered was lost in the reset channels
    while (request_queue.size() > 0 || presenting)
      @(posedge clk_core);
    while (core_cycle - last_answer_cycle < 600)
      @(posedge clk_core);
    lost = 0;
    for (int t = 0; t < 256; t++)
      if (pending[t].busy && pending[t].kind == KIND_LOOKUP)
        lost++;
    for (int n = 0; n < 4; n++)
      ring_read(REG_LOST + 8'(n), lost_counts[n]);
    if (lost_counts[first] + lost_counts[second] != 32'(lost))
      fail($sformatf("LOST%0d and LOST%0d add to %0d, but %0d lookups are unanswered", first, second,
                     lost_counts[first] + lost_counts[second], lost));
    for (int n = 0; n < 4; n++)
      if (!muted[n] && lost_counts[n] != 0)
        fail($sformatf("LOST%0d reads %0d", n, lost_counts[n]));
    if (lost_counts[first] == 0 || lost_counts[second] == 0)
      fail("a forced reset lost no lookup, so the time-out was not shown");
    for (int t = 0; t < 256; t++) begin
      if (pending[t].busy && pending[t].kind == KIND_LOOKUP) begin
        release_tag(8'(t));
        lost_declared++;
      end
    end
    ring_write(REG_LOST + 8'(first), 32'd0);
    expect_register(REG_LOST + 8'(first), 32'd0, "LOST after its clear");
    ring_write(REG_LOST + 8'(second), 32'd0);

    // Writes wait for the channels out of service
    for (int i = 0; i < 3; i++)
      push_write(ref_model.plan_node_update(1'b1));
    wait_cycles(400);
    ring_read(REG_STATUS, reply);
    if (reply[19:16] != 4'd3)
      fail($sformatf("write_buf holds %0d writes with two channels out of service, expected 3", reply[19:16]));

    // Controller resets, RELEASE, and both channels serve again
    for (int n = 0; n < 4; n++) begin
      if (muted[n]) begin
        controllers[n].reset_controller();
        restarts[n]++;
      end
    end
    barred_now &= ~muted;
    ring_write(REG_RELEASE, {28'd0, muted});
    wait_status(32'h0000_0F0F, 32'h0000_0000, 2000, "channels back in service");
    wait_reset_done(first, 2000);
    wait_reset_done(second, 2000);
    wait_status(32'h000F_F000, 32'h0000_F000, 4000, "every channel running, write_buf empty");
    for (int n = 0; n < 4; n++)
      answered_by_channel[n] = 0;
    traffic_on = 1'b1;
    wait_cycles(1000);
    traffic_on = 1'b0;
    wait_quiet(6000, "after RELEASE");
    for (int n = 0; n < 4; n++)
      if (muted[n] && answered_by_channel[n] == 0)
        fail($sformatf("channel %0d served no lookup after RELEASE", n));
  endtask

  // Channel 0 alone, with every thread waiting on a silent controller and
  // dsp_fifo full, so a lookup waits in dispatch and stop_req stays low until
  // the drain time-out resets the channel and raises it
  int forced_low_reads;

  task automatic full_timeout_round();
    bit [31:0] reply;
    bit [31:0] lost_count;
    longint    taken;
    int        lost;
    traffic_on = 1'b0;
    wait_quiet(8000, "before the time-out of a full channel");
    for (int other = 1; other < 4; other++)
      set_stop(other, 1'b1);
    wait_status(32'h0000_000E, 32'h0000_000E, 2000, "channels 1 to 3 stopped");
    controllers[0].holding = 1'b1;
    for (int i = 0; i < THREADS + 12; i++)
      push_lookup(channel_keys[random.below(channel_keys.size())]);
    wait_cycles(2 * THREADS + 200);
    request_reset(0);
    taken = ring_taken_cycle;
    ring_read(REG_STATUS, reply);
    if (reply[20])
      fail("STATUS[23:20] shows channel 0's stop request while a lookup waits in dispatch for its full dsp_fifo");
    for (int other = 1; other < 4; other++)
      set_stop(other, 1'b0);

    // Read within the 16 cycles of the forced reset. Reads started 4,093 to
    // 4,108 cycles after the node took the reset request land there.
    while (core_cycle < taken + 4100)
      @(posedge clk_core);
    ring_read(REG_STATUS, reply);
    if (!reply[4] || !reply[8])
      fail($sformatf("STATUS %h: the read missed channel 0's forced reset", reply));
    else if (!reply[20])
      fail($sformatf("STATUS %h: STATUS[23:20] shows no stop request for channel 0 in the reset forced by the drain time-out",
                     reply));
    else
      forced_low_reads++;
    barred_now[0] = 1'b1;
    write_count_exact[0] = 1'b0;
    wait_status(32'h0000_0101, 32'h0000_0101, 2000, "channel 0 out of service");

    // Every lookup of channel 0 is lost, the one in dispatch included
    while (request_queue.size() > 0 || presenting)
      @(posedge clk_core);
    while (core_cycle - last_answer_cycle < 600)
      @(posedge clk_core);
    lost = 0;
    for (int t = 0; t < 256; t++)
      if (pending[t].busy && pending[t].kind == KIND_LOOKUP)
        lost++;
    ring_read(REG_LOST, lost_count);
    if (lost_count != 32'(lost))
      fail($sformatf("LOST0 reads %0d, but %0d lookups are unanswered after the time-out of a full channel", lost_count, lost));
    if (lost < THREADS)
      fail($sformatf("only %0d lookups were lost from a full channel", lost));
    for (int t = 0; t < 256; t++) begin
      if (pending[t].busy && pending[t].kind == KIND_LOOKUP) begin
        release_tag(8'(t));
        lost_declared++;
      end
    end
    ring_write(REG_LOST, 32'd0);

    // Controller reset, RELEASE, and channel 0 serves again
    controllers[0].reset_controller();
    controllers[0].holding = 1'b0;
    restarts[0]++;
    barred_now[0] = 1'b0;
    ring_write(REG_RELEASE, 32'h0000_0001);
    wait_status(32'h0000_1000, 32'h0000_1000, 4000, "channel 0 running after RELEASE");
    answered_by_channel[0] = 0;
    traffic_on = 1'b1;
    wait_cycles(600);
    traffic_on = 1'b0;
    wait_quiet(6000, "after the time-out of a full channel");
    if (answered_by_channel[0] == 0)
      fail("channel 0 served no lookup after RELEASE");
  endtask

  task automatic run_mute();
    make_mixed_prefixes(160, 5);
    set_controllers(8, 24, 0);
    start_up();
    gap_percent = 10;
    response_timeout = 30000;
    mute_round(1, 2);
    mute_round(3, 0);
    full_timeout_round();
    $display("CHECKED STATUS reads in a reset forced while stop_req was low %0d", forced_low_reads);
    compare_memories();
  endtask

  // -------------------------------------------------------------------------
  // Run: write order
  // -------------------------------------------------------------------------

  task automatic run_write_order();
    int        writes [9];
    bit [7:0]  tags [9];
    int        answers_before;
    int        older;
    int        writes_before;
    int        held_writes;
    bit [31:0] reply;
    make_mixed_prefixes(180, 5);
    set_controllers(16, 32, 20);
    start_up();
    gap_percent = 5;
    response_timeout = 12000;

    // Nine writes with channel 2 stopped
    set_stop(2, 1'b1);
    traffic_on = 1'b1;
    wait_cycles(100);
    resend_retries = 1'b0;
    for (int i = 0; i < 9; i++) begin
      writes[i] = ref_model.plan_node_update(1'b1);
      push_write(writes[i]);
    end
    answers_before = lookup_answers;
    wait_cycles(800);
    for (int i = 0; i < 9; i++) begin
      int state;
      state = ref_model.writes[writes[i]].state;
      if (i < 8 && state != WRITE_PENDING)
        fail($sformatf("write %0d of 9 answered (state %0d) while channel 2 was stopped", i + 1, state));
      if (i == 8 && state != WRITE_VOID)
        fail($sformatf("the ninth write was not answered write retry (state %0d)", state));
    end
    if (lookup_answers - answers_before < 150)
      fail($sformatf("only %0d lookups answered while write_buf was full", lookup_answers - answers_before));
    ring_read(REG_STATUS, reply);
    if (reply[19:16] != 4'd8)
      fail($sformatf("STATUS shows %0d writes in write_buf, expected 8", reply[19:16]));
    set_stop(2, 1'b0);
    wait_writes_done(writes_done + 8, 8000, "writes replayed to channel 2");
    for (int i = 0; i < 8; i++)
      if (ref_model.writes[writes[i]].state != WRITE_DONE)
        fail($sformatf("write %0d not done after the restart of channel 2", i + 1));
    resend_retries = 1'b1;
    push_write(ref_model.repeat_write(writes[8]));

    // A channel restarted while another is still stopped replays only what it lacks
    traffic_on = 1'b0;
    wait_quiet(8000, "before the overlapping stops");
    set_stop(1, 1'b1);
    push_write(ref_model.plan_node_update(1'b1));
    traffic_on = 1'b1;
    wait_cycles(300);
    set_stop(3, 1'b1);
    wait_status(32'h0000_000A, 32'h0000_000A, 2000, "channels 1 and 3 stopped");
    set_stop(3, 1'b0);
    wait_status(32'h0000_8000, 32'h0000_8000, 2000, "channel 3 running with channel 1 stopped");
    traffic_on = 1'b0;
    expect_every_channel_serves_except(4'b0010, 48, "with channel 1 stopped");
    set_stop(1, 1'b0);
    traffic_on = 1'b1;

    // Channel reset with responses held for 5,000 cycles
    wait_cycles(200);
    hold_responses = 1'b1;
    wait_cycles(50);
    request_reset(0);
    wait_cycles(5000);
    hold_responses = 1'b0;
    wait_reset_done(0, 3000);
    expect_register(REG_LOST, 32'd0, "LOST0 after the held reset");

    // A write behind a burst of slow lookups
    traffic_on = 1'b0;
    wait_quiet(8000, "before the burst");
    set_controllers(32, 32, 40);
    for (int i = 0; i < 120; i++)
      push_lookup(keys[random.below(keys.size())]);
    push_write(ref_model.plan_node_update());
    for (int i = 0; i < 40; i++)
      push_lookup(keys[random.below(keys.size())]);
    while (request_queue.size() > 39)
      @(posedge clk_core);
    older = outstanding;
    if (older < 50)
      fail($sformatf("only %0d lookups were outstanding behind the write", older));
    wait_quiet(12000, "burst");

    // Channel reset while write_buf holds a write that the channel has done and another lacks
    set_controllers(8, 32, 20);
    for (int channel = 0; channel < 4; channel++) begin
      int stopped;
      int done_before;
      stopped = (channel + 1) % 4;
      set_stop(stopped, 1'b1);
      wait_status(32'd1 << stopped, 32'd1 << stopped, 2000, "channel stopped before the write");
      done_before = writes_done;
      push_write(ref_model.plan_node_update(1'b1));
      wait_cycles(300);
      request_reset(channel);
      wait_reset_done(channel, 6000);
      wait_status(32'd1 << (12 + channel), 32'd1 << (12 + channel), 2000, "reset channel running");
      expect_every_channel_serves_except(4'(1 << stopped), 48,
                                         $sformatf("after the reset of channel %0d with a write held for channel %0d",
                                                   channel, stopped));
      set_stop(stopped, 1'b0);
      wait_writes_done(done_before + 1, 4000, "write held for a stopped channel");
    end

    // Write ahead of a lookup that waits in the request skid buffer. Eleven
    // answers fill the top's path with responses held, so the count of bad
    // commands sets what the skid buffer holds.
    wait_quiet(8000, "before the skid buffer rounds");
    set_controllers(8, 32, 80);
    gap_percent = 0;
    for (int round = 0; round < 8; round++) begin
      hold_responses = 1'b1;
      push_write(ref_model.plan_node_update(1'b1));
      for (int i = 0; i < 10 + round / 2; i++)
        push_bad();
      for (int i = 0; i < 4; i++)
        push_lookup(keys[random.below(keys.size())]);
      wait_cycles(300);
      hold_responses = 1'b0;
      wait_quiet(4000, "write ahead of the skid buffer");
    end

    // Two writes behind held results. Every channel's res_fifo is full, so
    // the first write done stays in the channel while the second write
    // reaches the head of its dispatch queue, and the second must wait.
    set_controllers(8, 32, 0);
    hold_responses = 1'b1;
    for (int i = 0; i < 80; i++)
      push_lookup(channel_keys[random.below(channel_keys.size())]);
    wait_cycles(1500);
    writes_before = writes_done;
    held_writes = 0;
    for (int i = 0; i < 2; i++) begin
      int write_index;
      write_index = ref_model.plan_node_update(1'b1);
      if (write_index >= 0)
        held_writes++;
      push_write(write_index);
    end
    if (held_writes != 2)
      fail($sformatf("only %0d node writes planned behind the held results", held_writes));
    wait_cycles(300);
    hold_responses = 1'b0;
    wait_writes_done(writes_before + held_writes, 4000, "writes behind held results");
    wait_quiet(8000, "after the writes behind held results");
    set_controllers(8, 32, 20);
    compare_memories();
  endtask

  // -------------------------------------------------------------------------
  // Run: SEC-DED errors
  // -------------------------------------------------------------------------

  task automatic run_ecc();
    make_mixed_prefixes(200, 4);
    ref_model.build();
    check_reference();

    // Stored errors, one or two bits, on nodes near the root and elsewhere
    for (int i = 0; i < 28; i++) begin
      node_info_t node;
      bit [71:0]  mask;
      int         tries;
      tries = 0;
      do begin
        node = ref_model.nodes[random.below(ref_model.nodes.size())];
        tries++;
      end while ((node.stride == 0 || (i < 12 && node.stride > 2) || ref_model.poison.exists(node.address))
                 && tries < 200);
      if (node.stride == 0 || ref_model.poison.exists(node.address))
        continue;
      mask = 72'd1 << random.below(72);
      if (i % 3 == 2)
        while ($countones(mask) < 2)
          mask |= 72'd1 << random.below(72);
      ref_model.poison[node.address] = mask;
      for (int n = 0; n < 4; n++)
        controllers[n].poison[node.address] = mask;
    end
    set_controllers(8, 32, 10);
    start_up(1'b1);
    gap_percent = 10;
    rsp_stall_percent = 10;
    foreach (keys[i])
      push_lookup(keys[i]);
    wait_quiet(12000, "ecc lookups");

    // A rewrite removes a stored error
    for (int i = 0; i < 6; i++)
      push_write(ref_model.plan_node_update());
    wait_quiet(4000, "ecc writes");
    foreach (keys[i])
      push_lookup(keys[i]);
    wait_quiet(12000, "ecc lookups after writes");
    if (status_count[STATUS_ECC_ERROR] == 0)
      fail("no lookup met a double-bit error");

    // Counters per channel, then their clear
    if (counters_exact) begin
      for (int n = 0; n < 4; n++) begin
        expect_register(REG_CORRECTED + 8'(n), 32'(expected_corrected[n]), $sformatf("CORRECTED%0d", n));
        expect_register(REG_ECCERR + 8'(n), 32'(expected_ecc[n]), $sformatf("ECCERR%0d", n));
      end
    end else begin
      fail("corrected counts could not be predicted");
    end
    for (int n = 0; n < 4; n++) begin
      ring_write(REG_CORRECTED + 8'(n), 32'hFFFF_FFFF);
      ring_write(REG_ECCERR + 8'(n), 32'h0);
    end
    expect_counters_zero(REG_CORRECTED, "CORRECTED");
    expect_counters_zero(REG_ECCERR, "ECCERR");
    compare_memories();
  endtask

  // -------------------------------------------------------------------------
  // Run: back-pressure on every port
  // -------------------------------------------------------------------------

  task automatic run_backpressure();
    bit [31:0] reply;
    make_mixed_prefixes(200, 6);
    set_controllers(8, 32, 35);
    start_up();
    for (int n = 0; n < 4; n++)
      controllers[n].fairness = 1'b1;
    gap_percent = 35;
    rsp_stall_percent = 45;
    traffic_on = 1'b1;
    for (int i = 0; i < 60; i++) begin
      wait_cycles(random.range(40, 120));
      case (random.below(5))
        0: push_bad();
        1: ring_read(REG_STATUS, reply);
        2: begin
          hold_responses = 1'b1;
          wait_cycles(random.range(100, 250));
          if (writes_in_flight() < 10)
            push_write(plan_any_write());
          wait_cycles(random.range(50, 150));
          hold_responses = 1'b0;
        end
        default: if (writes_in_flight() < 10) push_write(plan_any_write());
      endcase
      if (i == 30)
        set_controllers(8, 32, 70);
    end
    traffic_on = 1'b0;
    wait_quiet(12000, "backpressure drain");
    wait_status(32'h000F_FFFF, 32'h0000_F000, 1000, "write_buf empty");
    compare_memories();
  endtask

  // -------------------------------------------------------------------------
  // Run: every thread of a channel busy
  // -------------------------------------------------------------------------

  // One channel alone gets more five-level walks than it has threads. A slow
  // controller first lets every thread fill, then cmd_ready stays high.
  task automatic saturate_channel(int channel);
    bit [31:0] stopped_mask;
    int        answers_before;
    int        reads_before;
    longint    start_cycle;
    longint    start_mclk;
    real       rate;
    real       read_rate;
    stopped_mask = 32'hF & ~(32'd1 << channel);
    for (int other = 0; other < 4; other++)
      if (other != channel)
        set_stop(other, 1'b1);
    wait_status(32'h0000_000F, stopped_mask, 2000, "three channels stopped");
    controllers[channel].clear_threads();
    controllers[channel].stall_percent = 75;
    for (int i = 0; i < 700; i++)
      push_lookup(channel_keys[random.below(channel_keys.size())]);

    // Every thread busy
    start_cycle = core_cycle;
    while (controllers[channel].threads_used() < THREADS && core_cycle - start_cycle < 4000)
      @(posedge clk_core);
    if (controllers[channel].threads_used() != THREADS)
      fail($sformatf("channel %0d used %0d thread numbers of %0d", channel, controllers[channel].threads_used(),
                     THREADS));
    wait_cycles(200);

    // Rate with cmd_ready high
    controllers[channel].stall_percent = 0;
    wait_cycles(50);
    answers_before = answered_by_channel[channel];
    reads_before = controllers[channel].reads;
    start_cycle = core_cycle;
    start_mclk = controllers[channel].cycle;
    wait_cycles(1000);
    rate = real'(answered_by_channel[channel] - answers_before) / real'(core_cycle - start_cycle);
    read_rate = real'(controllers[channel].reads - reads_before) / real'(controllers[channel].cycle - start_mclk);
    wait_quiet(8000, $sformatf("burst on channel %0d alone", channel));
    $display("INFO channel %0d alone: %0.3f lookups per clk_core cycle, %0.3f reads per mclk cycle", channel, rate,
             read_rate);
    if (rate < CHANNEL_RATE_MIN)
      fail($sformatf("channel %0d alone walks %0.3f lookups per cycle, below %0.2f", channel, rate, CHANNEL_RATE_MIN));
    for (int other = 0; other < 4; other++)
      if (other != channel)
        set_stop(other, 1'b0);
  endtask

  // Walks of one channel run until its controller has no read left
  task automatic wait_reads_done(int channel, int limit);
    longint start;
    int     reads_seen;
    start = core_cycle;
    do begin
      reads_seen = controllers[channel].reads;
      wait_cycles(100);
    end while (controllers[channel].reads != reads_seen && core_cycle - start < limit);
  endtask

  // Nearly every thread of one channel parks its result behind held
  // responses. Ten earlier results leave room for one more in res_fifo and
  // the top's buffers, so all but the first of the burst park. Threads are
  // given out lowest first, so the k-th lookup of the burst runs on thread k.
  // The finished vector's picker starts at thread 0 after reset and is
  // round-robin, so the parked results leave in thread order, 116 and 117
  // last.
  task automatic parked_drain_round(int channel);
    longint first_order;
    int     previous;
    int     position;
    for (int other = 0; other < 4; other++)
      if (other != channel)
        set_stop(other, 1'b1);
    wait_status(32'h0000_000F, 32'hF & ~(32'd1 << channel), 2000, "three channels stopped");
    wait_quiet(4000, "before the parked burst");
    hold_responses = 1'b1;

    // Results that fill the path to the host
    for (int i = 0; i < PARKED_FILL; i++)
      push_lookup(channel_keys[random.below(channel_keys.size())]);
    while (request_queue.size() > 0 || presenting)
      @(posedge clk_core);
    wait_reads_done(channel, 4000);

    // Every thread of the burst allocated before any walk starts
    controllers[channel].stall_percent = 100;
    first_order = accepted_count;
    for (int i = 0; i < PARKED_BURST; i++)
      push_lookup(channel_keys[random.below(channel_keys.size())]);
    while (request_queue.size() > 0 || presenting)
      @(posedge clk_core);
    wait_cycles(40);
    controllers[channel].stall_percent = 0;
    wait_reads_done(channel, 6000);

    // Release and watch the order
    drained_orders.delete();
    watch_drain = 1'b1;
    hold_responses = 1'b0;
    wait_quiet(4000, $sformatf("parked results of channel %0d", channel));
    watch_drain = 1'b0;
    previous = -1;
    position = 0;
    foreach (drained_orders[i]) begin
      int thread;
      if (drained_orders[i] <= first_order)
        continue;
      thread = int'(drained_orders[i] - first_order - 1);
      if (position >= PARKED_SKIP && thread < previous)
        fail($sformatf("channel %0d drained parked thread %0d after thread %0d", channel, thread, previous));
      previous = thread;
      position++;
    end
    if (position != PARKED_BURST)
      fail($sformatf("channel %0d answered %0d of %0d parked lookups", channel, position, PARKED_BURST));

    // Read data for threads that no longer wait is dropped. Four walks on
    // threads 0 to 3 hold the gate open, since a closed gate would drop the
    // data before the read port.
    for (int i = 0; i < 4; i++)
      push_lookup(channel_keys[random.below(channel_keys.size())]);
    while (request_queue.size() > 0 || presenting)
      @(posedge clk_core);
    wait_cycles(20);
    for (int thread = 8; thread < PARKED_BURST; thread++)
      controllers[channel].inject_stale(thread - 7, thread);
    wait_quiet(4000, "lookups among stale read data");

    for (int other = 0; other < 4; other++)
      if (other != channel)
        set_stop(other, 1'b0);
  endtask

  // A key whose walk reads L0 alone
  function automatic bit [31:0] first_level_key();
    for (int tries = 0; tries < 4000; tries++) begin
      bit [31:0] key;
      key = channel_keys[random.below(channel_keys.size())];
      key[19:0] = 20'(random.next());
      if (ref_model.walk(key).depth == 1)
        return key;
    end
    fail("no key ends its walk at L0");
    return channel_keys[0];
  endfunction

  // One lookup of a burst walks one level and the others five, so its thread
  // ends first and the next lookup takes it again while every lower thread
  // still walks. Group 0's picker has by then passed that thread, and only
  // its search from thread 0 can find it.
  task automatic picker_wrap_round(int channel, int thread);
    bit [31:0] short_key;
    short_key = first_level_key();
    for (int other = 0; other < 4; other++)
      if (other != channel)
        set_stop(other, 1'b1);
    wait_status(32'h0000_000F, 32'hF & ~(32'd1 << channel), 2000, "three channels stopped");
    wait_quiet(4000, "before the picker wrap");
    controllers[channel].clear_threads();
    for (int i = 0; i < thread + 40; i++)
      push_lookup((i == thread) ? short_key : channel_keys[random.below(channel_keys.size())]);
    wait_quiet(8000, $sformatf("picker wrap at thread %0d of channel %0d", thread, channel));
    if (controllers[channel].first_level_reads[thread] < 2)
      fail($sformatf("channel %0d: thread %0d read L0 %0d times, so no lookup took it again", channel, thread,
                     controllers[channel].first_level_reads[thread]));
    for (int other = 0; other < 4; other++)
      if (other != channel)
        set_stop(other, 1'b0);
  endtask

  task automatic run_threads();
    make_deep_prefixes(160);
    set_controllers(32, 32, 0);
    start_up();
    gap_percent = 0;
    rsp_stall_percent = 0;
    for (int n = 0; n < 4; n++)
      parked_drain_round(n);
    for (int n = 0; n < 4; n++)
      controllers[n].fairness = 1'b1;
    for (int n = 0; n < 4; n++)
      saturate_channel(n);

    // Group 0's picker wraps to a thread inside the vector
    picker_wrap_round(0, 38);
    compare_memories();
  endtask

  // -------------------------------------------------------------------------
  // Run: ring registers and idle gating
  // -------------------------------------------------------------------------

  task automatic check_forward(bit [47:0] packet, bit [47:0] expected);
    bit     seen;
    longint sent;
    ring_lock();
    ring_transmit(packet);
    sent = ring_sent_cycle;
    seen = 1'b0;
    while (!seen && ring_cycle - sent <= RING_FORWARD_EDGES + 1) begin
      if (ring_seen.size() > 0) begin
        forward_checked++;
        if (ring_seen[0] != expected || ring_seen_cycle[0] - sent != RING_FORWARD_EDGES)
          fail($sformatf("packet %h left as %h after %0d edges, expected %h after %0d", packet, ring_seen[0],
                         ring_seen_cycle[0] - sent, expected, RING_FORWARD_EDGES));
        void'(ring_seen.pop_front());
        void'(ring_seen_cycle.pop_front());
        void'(ring_seen_resets.pop_front());
        seen = 1'b1;
      end else begin
        @(posedge clk_ring);
      end
    end
    if (!seen)
      fail($sformatf("packet %h was not forwarded", packet));
    ring_busy = 1'b0;
  endtask

  // Time from a lookup's acceptance to the first read command of its channel
  task automatic first_read_latency(int channel, output real latency);
    longint start;
    read_armed[channel] = 1'b1;
    push_lookup(channel_keys[random.below(channel_keys.size())]);
    start = core_cycle;
    while (read_armed[channel] && core_cycle - start < 400)
      @(posedge clk_core);
    latency = read_seen_ns[channel] - last_accept_ns;
    if (read_armed[channel]) begin
      fail($sformatf("no read command on channel %0d within 400 cycles of a lookup", channel));
      read_armed[channel] = 1'b0;
      latency = 0.0;
    end
  endtask

  // A channel that has closed its gate opens it only after the wake level has
  // passed two synchronizer stages and the enable register, so its first read
  // comes about three mclk cycles later than with the gate open. Each crossing
  // adds a cycle of scatter, so the means of several trials are compared.
  task automatic check_channel_gates();
    real gated_latency;
    real open_latency;
    real gated_sum;
    real open_sum;
    set_controllers(32, 32, 0);
    for (int n = 0; n < 4; n++) begin
      for (int other = 0; other < 4; other++)
        if (other != n)
          set_stop(other, 1'b1);
      gated_sum = 0.0;
      open_sum = 0.0;
      for (int trial = 0; trial < GATE_TRIALS; trial++) begin

        // Long idle, gate closed
        wait_quiet(2000, "before a lookup to an idle channel");
        wait_cycles(100 + random.range(0, 7));
        first_read_latency(n, gated_latency);

        // The first lookup's thread waits for its read and holds the gate open
        wait_quiet(2000, "before a lookup to a busy channel");
        first_read_latency(n, open_latency);
        wait_cycles(random.range(0, 7));
        first_read_latency(n, open_latency);

        gated_sum += gated_latency;
        open_sum += open_latency;
      end
      $display("INFO channel %0d first read %0.1f ns after a lookup with its gate closed, %0.1f ns with it open", n,
               gated_sum / GATE_TRIALS, open_sum / GATE_TRIALS);
      if (gated_sum - open_sum < GATE_TRIALS * 2.0 * MCLK_PERIOD)
        fail($sformatf("channel %0d: an idle lookup reads only %0.1f ns later than a busy one, so its gate stayed open", n,
                       (gated_sum - open_sum) / GATE_TRIALS));
      for (int other = 0; other < 4; other++)
        if (other != n)
          set_stop(other, 1'b0);
    end
    wait_quiet(2000, "after the gate trials");
    set_controllers(8, 32, 10);
  endtask

  task automatic run_ring_idle();
    bit [31:0] reply;
    bit        low_seen;
    int        high_cycles;
    make_mixed_prefixes(80, 3);
    set_controllers(8, 32, 10);

    // The scan clock runs at its own period here, which the functional mode must ignore
    fork
      forever #(CLK_SCAN_PERIOD / 2.0) clk_scan = ~clk_scan;
    join_none
    start_up();

    // Register values after reset
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_CONTROL, CONTROL_RESET, "CONTROL");
    expect_register(REG_STATUS, 32'h0000_F000, "STATUS");
    expect_register(REG_RELEASE, 32'd0, "RELEASE");
    expect_counters_zero(REG_LOST, "LOST");
    expect_counters_zero(REG_CORRECTED, "CORRECTED");
    expect_counters_zero(REG_ECCERR, "ECCERR");
    for (int i = 0; i < 6; i++) begin
      bit [7:0] address;
      address = 8'(random.range(16, 255));
      ring_write(address, 32'(random.next()));
      expect_register(address, 32'd0, $sformatf("unmapped address %h", address));
    end

    // Read-only registers ignore writes, CONTROL keeps what is written
    ring_write(REG_ID, 32'h1234_5678);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    ring_write(REG_STATUS, 32'hFFFF_FFFF);
    expect_register(REG_STATUS, 32'h0000_F000, "STATUS after a write");
    ring_write(REG_RELEASE, 32'h0000_000F);
    expect_register(REG_STATUS, 32'h0000_F000, "STATUS after RELEASE of channels in service");
    ring_write(REG_CONTROL, 32'hFFFF_FF05);
    barred_now = 4'b0101;
    control_shadow = 32'h0000_0105;
    wait_status(32'h0000_FFFF, 32'h0000_A005, 400, "channels 0 and 2 stopped");
    expect_register(REG_CONTROL, 32'h0000_0105, "CONTROL after a write");
    traffic_on = 1'b1;
    wait_cycles(300);
    traffic_on = 1'b0;
    wait_quiet(4000, "with two channels stopped");
    set_stop(0, 1'b0);
    set_stop(2, 1'b0);
    ring_write(REG_CONTROL, CONTROL_RESET);
    expect_register(REG_STATUS, 32'h0000_F000, "STATUS after the restart");

    // Forwarding
    for (int i = 0; i < 12; i++) begin
      bit [47:0] packet;
      packet = 48'(random.next());
      if (packet[47:46] inside {RING_READ, RING_WRITE}) begin
        if (packet[45:40] == 0)
          packet[45:40] = 6'd1;
        check_forward(packet, {packet[47:46], packet[45:40] - 6'd1, packet[39:0]});
      end else begin
        check_forward(packet, packet);
      end
    end

    // Forwarded packets back to back behind a request for this node
    ring_lock();
    ring_transmit({RING_READ, 6'd0, REG_ID, 32'd0});
    for (int i = 0; i < 6; i++)
      ring_transmit({RING_READ_RSP, 6'(i), 8'h40, 32'(i)});
    begin
      longint start;
      int     forwarded;
      bit     answered;
      start = ring_cycle;
      forwarded = 0;
      answered = 1'b0;
      while (ring_cycle - start < 24) begin
        @(posedge clk_ring);
        while (ring_seen.size() > 0) begin
          bit [47:0] packet;
          packet = ring_seen.pop_front();
          void'(ring_seen_cycle.pop_front());
          void'(ring_seen_resets.pop_front());
          if (packet == {RING_READ_RSP, 6'd0, REG_ID, ID_VALUE} && !answered) begin
            answered = 1'b1;
            ring_checked++;
          end else if (packet == {RING_READ_RSP, 6'(forwarded), 8'h40, 32'(forwarded)}) begin
            forwarded++;
            forward_checked++;
          end else begin
            fail($sformatf("unexpected ring packet %h in a forwarded stream", packet));
          end
        end
      end
      if (!answered || forwarded != 6)
        fail($sformatf("ring stream: answer %0d, %0d of 6 forwarded", answered, forwarded));
    end
    ring_busy = 1'b0;

    // Idle gating of the top
    wait_cycles(200);
    low_seen = 1'b0;
    for (int i = 0; i < 100; i++) begin
      @(posedge clk_core);
      low_seen |= !req_ready;
    end
    if (!low_seen || req_ready)
      fail("req_ready stayed high with the top idle and idle gating on");
    push_lookup(keys[0]);
    wait_quiet(400, "wake-up lookup");
    foreach (keys[i])
      push_lookup(keys[i]);
    wait_quiet(6000, "lookups after idle");

    // With CONTROL[8] cleared the top never gates
    ring_write(REG_CONTROL, 32'h0000_0000);
    control_shadow = 32'h0000_0000;
    high_cycles = 0;
    for (int i = 0; i < 300; i++) begin
      @(posedge clk_core);
      high_cycles += int'(req_ready);
    end
    if (high_cycles != 300)
      fail($sformatf("req_ready low in %0d idle cycles with idle gating off", 300 - high_cycles));

    // Each channel stops its clock when idle, whatever CONTROL[8] holds
    check_channel_gates();
    ring_write(REG_CONTROL, CONTROL_RESET);
    control_shadow = CONTROL_RESET;
    traffic_on = 1'b1;
    traffic_left = 300;
    wait_cycles(600);
    traffic_on = 1'b0;
    wait_quiet(6000, "ring_idle drain");
  endtask

  // -------------------------------------------------------------------------
  // Run: stop-protocol model cases
  // -------------------------------------------------------------------------

  longint command_drop_cycle;
  bit     command_valid_seen;

  always @(posedge clk_core) begin
    if (command_valid_seen && !mc_cmd_valid[0])
      command_drop_cycle = core_cycle;
    command_valid_seen = mc_cmd_valid[0];
  end

  // mclk0 stopped a set number of edges after controller 0 takes a write
  bit stop_after_write;
  int stop_edges;
  int edges_left;

  always @(posedge mclk[0]) begin
    if (edges_left > 0) begin
      edges_left--;
      if (edges_left == 0)
        mclk_held[0] = 1'b1;
    end else if (stop_after_write && mc_cmd_valid[0] && mc_cmd_ready[0] && mc_cmd_write[0]) begin
      stop_after_write = 1'b0;
      edges_left = stop_edges;
    end
  end

  // Each controller took every completed RLDRAM write exactly once
  function automatic void expect_commands_once(int first_write, string what);
    for (int w = first_write; w < ref_model.writes.size(); w++) begin
      write_t written;
      written = ref_model.writes[w];
      if (written.state != WRITE_DONE || written.space != SPACE_NODE)
        continue;
      for (int n = 0; n < 4; n++) begin
        int count;
        count = controllers[n].commands_for(written.address, written.word);
        if (count != 1)
          fail($sformatf("%s: controller %0d took the write to %h %0d times", what, n, written.address, count));
      end
    end
  endfunction

  function automatic void expect_nothing_after_done();
    for (int n = 0; n < 4; n++) begin
      for (int i = 0; i < controllers[n].write_log.size(); i++) begin
        write_record_t record;
        record = controllers[n].write_log[i];
        if (done_at.exists({record.address, record.data}) && record.time_ns > done_at[{record.address, record.data}])
          fail($sformatf("controller %0d took the write to %h at %0.1f ns, after its write done at %0.1f ns", n,
                         record.address, record.time_ns, done_at[{record.address, record.data}]));
      end
    end
  endfunction

  task automatic wait_write_state(int write_index, int limit, string what);
    longint start;
    start = core_cycle;
    while (write_index >= 0 && ref_model.writes[write_index].state != WRITE_DONE && core_cycle - start < limit)
      @(posedge clk_core);
    if (write_index >= 0 && ref_model.writes[write_index].state != WRITE_DONE)
      fail($sformatf("%s: write to %h not done after %0d cycles", what, ref_model.writes[write_index].address, limit));
  endtask

  // An L4 node with at least two prefixes and no write pending
  function automatic node_info_t pick_last_level_node();
    node_info_t node;
    for (int tries = 0; tries < 400; tries++) begin
      int held;
      node = ref_model.nodes[random.below(ref_model.nodes.size())];
      if (node.stride != 5 || ref_model.address_busy(SPACE_NODE, node.address))
        continue;
      held = 0;
      foreach (ref_model.prefixes[i])
        held += int'(ref_model.in_node(i, node));
      if (held >= 2)
        return node;
    end
    fail("no L4 node with two prefixes is free");
    return node;
  endfunction

  // The ring cannot clear a stop within the stop_req synchronizer latency,
  // because one ring access takes several clk_ring cycles. The busy form
  // stands in for it: channel 0 cannot drain while cmd_ready is low, so its
  // stop_ack is still to come when the stop is withdrawn.
  task automatic withdrawn_stop_round(bit busy, int delay);
    int     write_index;
    int     first_write;
    write_t written;
    first_write = ref_model.writes.size();
    write_index = ref_model.plan_node_update(1'b1);
    if (write_index < 0)
      return;
    written = ref_model.writes[write_index];

    if (busy) begin
      traffic_on = 1'b1;
      wait_cycles(150);
      controllers[0].stall_percent = 100;
      wait_cycles(40);
      set_stop(0, 1'b1);
      set_stop(0, 1'b0);
      push_write(write_index);
      wait_cycles(30);
      controllers[0].stall_percent = 10;
      wait_cycles(delay);
    end else begin
      traffic_on = 1'b0;
      wait_quiet(6000, "before the stop of an idle channel");
      wait_cycles(60);
      set_stop(0, 1'b1);
      fork
        set_stop(0, 1'b0);
      join_none
      @(posedge clk_core);
      wait_cycles(delay);
      push_write(write_index);
      @(posedge clk_core);
      while (ring_busy)
        @(posedge clk_core);
    end

    // Second stop with the write outstanding
    set_stop(0, 1'b1);
    wait_status(32'h0000_0001, 32'h0000_0001, 3000, "channel 0 stopped after a withdrawn stop");
    quiet_expected[0] = 1'b1;
    wait_cycles(60);
    if (controllers[0].commands_for(written.address, written.word) > 1)
      fail($sformatf("withdrawn stop, delay %0d: controller 0 took the write to %h twice before the restart", delay,
                     written.address));
    quiet_expected[0] = 1'b0;
    set_stop(0, 1'b0);
    wait_write_state(write_index, 6000, "write behind a withdrawn stop");
    expect_commands_once(first_write, $sformatf("withdrawn stop (%s, delay %0d)", busy ? "busy" : "idle", delay));
  endtask

  // Writes wait in dsp_fifo behind a write that cmd_ready holds in mc_if,
  // so the top side of dsp_fifo is not empty and stop_req stays low.
  task automatic withdrawn_early_round(bit alone);
    int first_write;
    first_write = ref_model.writes.size();
    traffic_on = 1'b0;
    wait_quiet(8000, "before a stop withdrawn early");
    if (alone)
      for (int other = 1; other < 4; other++)
        set_stop(other, 1'b1);
    controllers[0].stall_percent = 100;
    wait_cycles(10);
    for (int i = 0; i < 5; i++)
      push_write(ref_model.plan_node_update(1'b1));
    for (int i = 0; i < 6; i++)
      push_lookup(channel_keys[random.below(channel_keys.size())]);
    wait_cycles(60);
    set_stop(0, 1'b1);
    set_stop(0, 1'b0);
    controllers[0].stall_percent = 0;
    if (alone)
      for (int other = 1; other < 4; other++)
        set_stop(other, 1'b0);
    wait_quiet(8000, "after a stop withdrawn early");
    expect_commands_once(first_write, $sformatf("stop withdrawn early (%s)", alone ? "channel 0 alone" : "all running"));
  endtask

  // A node write held in mc_if by cmd_ready keeps a stop from finishing, and
  // a stop withdrawn meanwhile still completes its handshake before the
  // channel runs again.
  task automatic held_write_round(bit withdraw, int hold);
    int        write_index;
    int        first_write;
    bit [31:0] reply;
    first_write = ref_model.writes.size();
    traffic_on = 1'b0;
    wait_quiet(6000, "before a stop behind a held write");
    write_index = ref_model.plan_node_update(1'b1);
    if (write_index < 0)
      return;
    controllers[0].stall_percent = 100;
    wait_cycles(10);
    push_write(write_index);
    wait_cycles(60);
    set_stop(0, 1'b1);
    if (withdraw)
      set_stop(0, 1'b0);
    wait_cycles(hold);

    ring_read(REG_STATUS, reply);
    if (reply[0])
      fail($sformatf("channel 0 stopped after %0d cycles while its controller held a node write", hold));
    if (reply[12])
      fail($sformatf("channel 0 running after %0d cycles with a withdrawn stop still waiting for its drain", hold));

    // Write taken, then the stop finishes
    controllers[0].stall_percent = 0;
    if (withdraw) begin
      wait_status(32'h0000_1000, 32'h0000_1000, 2000, "channel 0 running after its withdrawn stop");
    end else begin
      wait_status(32'h0000_0001, 32'h0000_0001, 2000, "channel 0 stopped once its write was taken");
      quiet_expected[0] = 1'b1;
      wait_cycles(60);
      quiet_expected[0] = 1'b0;
      set_stop(0, 1'b0);
    end
    wait_write_state(write_index, 6000, "write held through a stop");
    expect_commands_once(first_write, $sformatf("stop behind a held write (%s, %0d cycles)",
                                                withdraw ? "withdrawn" : "kept", hold));
  endtask

  // Controller 0 takes the last write of a drain and stops mclk0 a few edges
  // later, while the write done is still in res_fifo. The channel cannot see
  // the top read it, so the stop must wait for the clock (Intrados-LPM
  // Specification, section 9.7). The Intrados-LPM Integration Notes, section
  // 2, let mclk stop only in reset, but give the same outcome when it stops
  // outside reset.
  task automatic stopped_clock_round(int edges);
    int        write_index;
    int        first_write;
    longint    start;
    bit [31:0] reply;
    first_write = ref_model.writes.size();
    traffic_on = 1'b0;
    wait_quiet(6000, "before a stop with mclk0 held");
    write_index = ref_model.plan_node_update(1'b1);
    if (write_index < 0)
      return;
    controllers[0].stall_percent = 100;
    wait_cycles(10);
    push_write(write_index);
    wait_cycles(60);
    set_stop(0, 1'b1);
    wait_cycles(40);

    // Write taken, then mclk0 held
    stop_edges = edges;
    stop_after_write = 1'b1;
    controllers[0].stall_percent = 0;
    start = core_cycle;
    while (!mclk_held[0] && core_cycle - start < 200)
      @(posedge clk_core);
    if (!mclk_held[0]) begin
      fail("controller 0 did not take the held write");
      stop_after_write = 1'b0;
    end
    wait_cycles(100);
    ring_read(REG_STATUS, reply);
    if (reply[0])
      fail($sformatf("channel 0 stopped with mclk0 held from %0d edges after it took the last write of its drain",
                     edges));
    mclk_held[0] = 1'b0;
    wait_status(32'h0000_0001, 32'h0000_0001, 2000, "channel 0 stopped once mclk0 ran again");
    set_stop(0, 1'b0);
    wait_write_state(write_index, 6000, "write taken before mclk0 stopped");
    expect_commands_once(first_write, $sformatf("stop with mclk0 held after %0d edges", edges));
  endtask

  // Reset request swept over the cycles around the dispatch of a write
  task automatic reset_after_dispatch_round(int offset, bit busy);
    int write_index;
    int first_write;
    first_write = ref_model.writes.size();
    traffic_on = busy;
    if (!busy)
      wait_quiet(6000, "before a reset behind a write");
    wait_cycles(busy ? 100 : 30);
    write_index = ref_model.plan_node_update(1'b1);
    fork
      request_reset(0);
    join_none
    @(posedge clk_core);
    wait_cycles(offset);
    push_write(write_index);
    @(posedge clk_core);
    while (ring_busy)
      @(posedge clk_core);
    wait_reset_done(0, 6000);
    wait_write_state(write_index, 6000, "write dispatched before a reset");
    expect_commands_once(first_write, $sformatf("reset behind a write (%s, offset %0d)", busy ? "busy" : "idle", offset));
  endtask

  // Two writes to one node, taken by a controller that returns no read data,
  // with cmd_ready released a chosen number of cycles before the drain time-out.
  // The first round holds cmd_ready low throughout and measures the time-out.
  task automatic lost_completion_round(int lead, bit replayed, ref int expiry);
    node_info_t node;
    int         older;
    int         newer;
    int         lost;
    int         served;
    longint     requested;
    bit [31:0]  lost_count;
    traffic_on = 1'b0;
    wait_quiet(8000, "before a forced reset with two writes");
    node = pick_last_level_node();
    older = ref_model.update_node(node);
    newer = ref_model.update_node(node);

    // Both writes sent normally, or replayed by a restart
    if (replayed) begin
      set_stop(0, 1'b1);
      wait_status(32'h0000_0001, 32'h0000_0001, 2000, "channel 0 stopped before two writes");
      push_write(older);
      push_write(newer);
      wait_cycles(100);
      controllers[0].holding = 1'b1;
      controllers[0].stall_percent = 100;
      set_stop(0, 1'b0);
    end else begin
      controllers[0].holding = 1'b1;
      controllers[0].stall_percent = 100;
      wait_cycles(10);
      push_write(older);
      push_write(newer);
    end
    traffic_on = 1'b1;
    wait_cycles(200);
    traffic_on = 1'b0;

    // Reset request and the release of cmd_ready. A forced reset withdraws
    // the command on offer and loses the lookups in channel 0, which count as
    // answered for the completion rule. Every lookup still outstanding here
    // is either in channel 0 or answered long before the time-out.
    for (int t = 0; t < 256; t++)
      if (pending[t].busy && pending[t].kind == KIND_LOOKUP)
        pending[t].loss_allowed = 1'b1;
    controllers[0].withdraw_allowed = 1'b1;
    request_reset(0);
    requested = core_cycle;
    if (expiry > 0) begin
      while (core_cycle < requested + longint'(expiry - lead))
        @(posedge clk_core);
      controllers[0].stall_percent = 0;
    end
    wait_status(32'h0000_0100, 32'h0000_0100, 6000, "channel 0 out of service after the drain time-out");
    if (expiry <= 0) begin
      expiry = int'(command_drop_cycle - requested);
      $display("INFO channel 0 withdrew its command %0d clk_core cycles after the reset request was answered", expiry);
      if (expiry < 3990 || expiry > 4150)
        fail($sformatf("drain time-out after %0d cycles, expected 4,096", expiry));
      controllers[0].stall_percent = 0;
    end
    barred_now[0] = 1'b1;
    write_count_exact[0] = 1'b0;
    controllers[0].withdraw_allowed = 1'b0;

    // Lookups left in channel 0 are lost
    while (request_queue.size() > 0 || presenting)
      @(posedge clk_core);
    while (core_cycle - last_answer_cycle < 600)
      @(posedge clk_core);
    lost = 0;
    for (int t = 0; t < 256; t++)
      if (pending[t].busy && pending[t].kind == KIND_LOOKUP)
        lost++;
    ring_read(REG_LOST, lost_count);
    if (lost_count != 32'(lost))
      fail($sformatf("LOST0 reads %0d, but %0d lookups are unanswered", lost_count, lost));
    for (int t = 0; t < 256; t++) begin
      if (pending[t].busy && pending[t].kind == KIND_LOOKUP) begin
        release_tag(8'(t));
        lost_declared++;
      end
    end
    ring_write(REG_LOST, 32'd0);

    // Controller reset, RELEASE and replay
    controllers[0].reset_controller();
    controllers[0].holding = 1'b0;
    restarts[0]++;
    barred_now[0] = 1'b0;
    ring_write(REG_RELEASE, 32'h0000_0001);
    wait_status(32'h0000_1000, 32'h0000_1000, 4000, "channel 0 running after RELEASE");
    wait_write_state(older, 4000, "older write to one node");
    wait_write_state(newer, 4000, "later write to one node");
    $display("INFO lead %0d%s: controller 0 took the older write %0d times and the later write %0d times", lead,
             replayed ? " after a restart" : "", controllers[0].commands_for(node.address, ref_model.writes[older].word),
             controllers[0].commands_for(node.address, ref_model.writes[newer].word));
    if (controllers[0].memory[node.address] != ref_model.writes[newer].word)
      fail($sformatf("lead %0d: channel 0 holds %h at %h, not the later write %h", lead,
                     controllers[0].memory[node.address], node.address, ref_model.writes[newer].word));

    // The node looked up in channel 0 alone
    for (int other = 1; other < 4; other++)
      set_stop(other, 1'b1);
    served = answered_by_channel[0];
    for (int nibble = 0; nibble < 16; nibble++)
      push_lookup({node.bits[27:0], 4'(nibble)});
    wait_quiet(6000, "lookups of the rewritten node");
    if (answered_by_channel[0] - served < 16)
      fail($sformatf("channel 0 walked %0d of 16 lookups of the rewritten node", answered_by_channel[0] - served));
    for (int other = 1; other < 4; other++)
      set_stop(other, 1'b0);
  endtask

  // Writes back to back, so that write_buf frees and refills its slots at once
  task automatic slot_reuse_burst();
    int first_write;
    first_write = ref_model.writes.size();
    traffic_on = 1'b1;
    for (int i = 0; i < 48; i++) begin
      push_write((i % 3 == 0) ? ref_model.plan_spare_write() : ref_model.plan_node_update(1'b1));
      wait_cycles(random.range(0, 6));
      if (i % 12 == 11) begin
        set_stop(i / 12, 1'b1);
        set_stop(i / 12, 1'b0);
      end
    end
    traffic_on = 1'b0;
    wait_quiet(20000, "write burst");
    expect_commands_once(first_write, "write burst");
  endtask

  task automatic run_model_cases();
    int expiry;
    make_mixed_prefixes(180, 5);
    set_controllers(8, 32, 10);
    start_up();
    gap_percent = 10;
    rsp_stall_percent = 5;
    response_timeout = 12000;

    // Withdrawn stop, then a second stop with a write outstanding
    for (int delay = 0; delay < 128; delay += 8)
      withdrawn_stop_round(1'b1, delay);
    for (int delay = 0; delay < 48; delay += 3)
      withdrawn_stop_round(1'b0, delay);

    // Stop withdrawn while writes wait in dsp_fifo
    for (int round = 0; round < 6; round++)
      withdrawn_early_round(round % 2 == 1);

    // Stops behind a write that the controller holds
    for (int round = 0; round < 6; round++)
      held_write_round(round % 2 == 1, 40 + 120 * round);

    // mclk0 stops just after the last write of a drain is taken
    for (int edges = 2; edges <= 4; edges++)
      stopped_clock_round(edges);

    // Reset requested as a write reaches channel 0
    set_controllers(8, 16, 0);
    for (int offset = 0; offset < 24; offset++)
      reset_after_dispatch_round(offset, 1'b0);
    for (int offset = 0; offset < 24; offset += 2)
      reset_after_dispatch_round(offset, 1'b1);
    traffic_on = 1'b0;

    // Two writes to one node across a forced reset
    set_controllers(8, 24, 0);
    expiry = 0;
    lost_completion_round(0, 1'b0, expiry);
    for (int lead = -2; lead <= 18; lead += 2)
      lost_completion_round(lead, lead % 4 == 0, expiry);

    // Slots reused at once
    set_controllers(8, 16, 0);
    slot_reuse_burst();

    wait_quiet(8000, "model cases");
    wait_status(32'h000F_FFFF, 32'h0000_F000, 2000, "all channels running and write_buf empty");
    expect_nothing_after_done();
    compare_memories();
  endtask

  // -------------------------------------------------------------------------
  // Main
  // -------------------------------------------------------------------------

  initial begin
    // rst_n may start low with no falling edge, and a register then resets
    // only at its own clock edges. Outputs are judged in reset once two edges
    // of the slowest clock have passed.
    status_model = new();
    rst_n = 1'b0;
    reset_fall_ns = 3.0 + 2.0 * CLK_RING_PERIOD;
    req_valid = 1'b0;
    req_data = '0;
    rsp_ready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("error_limit=%d", error_limit))
      error_limit = 30;
    status_model.error_limit = error_limit;
    random = new(64'(seed) * 64'd7919 + 64'd17);
    ref_model = new(64'(seed));
    for (int n = 0; n < 4; n++)
      controllers[n] = new(n, 64'(seed) * 64'd104729 + 64'(n));

    errors = 0;
    core_cycle = 0;
    accepted_count = 0;
    presenting = 1'b0;
    current_tag = '0;
    gap_percent = 0;
    traffic_on = 1'b0;
    traffic_left = -1;
    resend_retries = 1'b1;
    resend_delay = 200;
    rsp_stall_percent = 0;
    hold_responses = 1'b0;
    rsp_waiting = 1'b0;
    rsp_waiting_data = '0;
    outstanding = 0;
    response_timeout = 8000;
    last_answer_cycle = 0;
    barred_now = '0;
    control_shadow = CONTROL_RESET;
    counters_exact = 1'b1;
    rldram_writes_done = 0;
    write_count_exact = 4'hF;
    lookups_checked = 0;
    lookup_answers = 0;
    linear_checks = 0;
    reference_checks = 0;
    writes_done = 0;
    writes_retried = 0;
    loads_done = 0;
    bad_checked = 0;
    ring_checked = 0;
    forward_checked = 0;
    completion_checks = 0;
    performed_checks = 0;
    events = 0;
    lost_declared = 0;
    window_open = 1'b0;
    window_answers = 0;
    storm_running = 1'b0;
    ring_cycle = 0;
    ring_send = 1'b0;
    ring_send_data = '0;
    ring_sent_cycle = 0;
    ring_busy = 1'b0;
    chip_resets = 0;
    quiet_expected = '0;
    command_drop_cycle = 0;
    command_valid_seen = 1'b0;
    stop_after_write = 1'b0;
    stop_edges = 0;
    edges_left = 0;
    last_accept_ns = 0.0;
    read_armed = '0;
    mclk_held = '0;
    watch_drain = 1'b0;
    status_after_reset_reads = 0;
    forced_low_reads = 0;
    for (int t = 0; t < 256; t++) begin
      pending[t].busy = 1'b0;
      free_tags.push_back(8'(t));
    end
    for (int n = 0; n < 4; n++) begin
      restarts[n] = 0;
      reset_request_cycle[n] = -10000;
      expected_corrected[n] = 0;
      expected_ecc[n] = 0;
      answered_by_channel[n] = 0;
    end
    foreach (depth_count[i])
      depth_count[i] = 0;
    foreach (status_count[i])
      status_count[i] = 0;

    $timeformat(-9, 3, " ns", 0);
    $display("INFO run %s, seed %0d, clk_core period %0.3f ns", test_name, seed, core_period);
    case (test_name)
      "workload":     run_workload();
      "stop_storm":   run_stop_storm();
      "resets":       run_resets();
      "findings":     run_findings();
      "mute":         run_mute();
      "write_order":  run_write_order();
      "ecc":          run_ecc();
      "backpressure": run_backpressure();
      "ring_idle":    run_ring_idle();
      "threads":      run_threads();
      "model_cases":  run_model_cases();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Watchdog
  initial begin
    #(2_000_000.0);
    fail("watchdog: the run did not finish within 2 ms");
    $display("ERRORS %0d", errors + status_model.errors);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
