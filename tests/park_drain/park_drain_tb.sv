// ---------------------------------------------------------------------------
// park_drain_tb.sv
// Parked results at the read peak, top-level testbench
// ---------------------------------------------------------------------------

module park_drain_tb;

  import lpm_ref_pkg::*;
  import lpm_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // -------------------------------------------------------------------------
  // Constants
  // -------------------------------------------------------------------------

  localparam int KIND_LOOKUP = 0;
  localparam int KIND_LOAD   = 1;
  localparam int KIND_WRITE  = 2;

  localparam int BASES          = 4;
  localparam int LONG_PREFIXES  = 48;
  localparam int SHORT_PREFIXES = 16;
  localparam int KEYS           = 400;

  localparam int LOAD_IN_FLIGHT = 8;
  localparam int LOAD_LIMIT     = 20000;
  localparam int RUN_UP         = 3000;
  localparam int HOLD_MIN       = 1000;
  localparam int HOLD_MAX       = 3000;
  localparam int WRITE_AFTER    = 500;
  localparam int END_AFTER      = 7000;
  localparam int PEAK_FROM      = 1000;

  // Periodic run. With rsp_ready high in one cycle of READY_PERIOD, a result
  // that the drain passes over on every sweep shows only in a phase of well
  // over READY_PERIOD times the answer bound. The write is planned
  // PERIODIC_WRITE cycles into the phase, while results wait for space.
  localparam int PERIODIC         = 3;
  localparam int READY_PERIOD     = 8;
  localparam int PERIODIC_CYCLES  = 48000;
  localparam int PERIODIC_WRITE   = 8000;

  // Reads returned in at least this share of mclk cycles, or the run does
  // not reach the read peak it is meant to test
  localparam real PEAK_SHARE = 0.9;

  // A response waiting in at least this share of the periodic rsp_ready
  // cycles, or the run does not keep results waiting for space
  localparam real BACKLOG_SHARE = 0.9;

  localparam int CORE_HIGH_PS = 3571;
  localparam int CORE_LOW_PS  = 3572;
  localparam real RESET_NS    = 200.0;

  // -------------------------------------------------------------------------
  // Configurations
  // -------------------------------------------------------------------------

  // Controller clock periods in ps (6,869 ps is 4% faster than clk_core)
  // and fixed read latencies in mclk cycles
  function automatic int mclk_period_ps(int configuration, int n);
    int periods [4][4] = '{'{7143, 7143, 7143, 7143},
                           '{7143, 6869, 7003, 6936},
                           '{6869, 7143, 6936, 7075},
                           '{7143, 7143, 7143, 7143}};
    return periods[configuration][n];
  endfunction

  function automatic int read_latency(int configuration, int n);
    int latencies [4][4] = '{'{8, 30, 14, 22},
                             '{30, 8, 22, 14},
                             '{11, 26, 8, 18},
                             '{8, 30, 14, 22}};
    return latencies[configuration][n];
  endfunction

  function automatic string configuration_name(int configuration);
    case (configuration)
      0:       return "equal clocks";
      1:       return "mclk1 to mclk3 fast";
      2:       return "mclk0, mclk2 and mclk3 fast";
      default: return "periodic rsp_ready";
    endcase
  endfunction

  function automatic int configuration_of();
    int configuration;
    if (!$value$plusargs("config=%d", configuration))
      configuration = 0;
    return configuration;
  endfunction

  function automatic bit configuration_known(int configuration);
    return configuration >= 0 && configuration <= PERIODIC;
  endfunction

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------

  logic        clk_core = 1'b0;
  logic        clk_ring = 1'b0;
  logic        clk_scan = 1'b0;
  logic [3:0]  mclk     = '0;
  logic        rst_n    = 1'b0;

  initial begin
    forever begin
      #(CORE_HIGH_PS / 1000.0) clk_core = 1'b1;
      #(CORE_LOW_PS / 1000.0) clk_core = 1'b0;
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_mclk
    initial begin
      int period;
      int high;
      period = configuration_known(configuration_of()) ? mclk_period_ps(configuration_of(), n) : 7143;
      high   = period / 2;
      #((1300 + 1450 * n) / 1000.0);
      forever begin
        #(high / 1000.0) mclk[n] = 1'b1;
        #((period - high) / 1000.0) mclk[n] = 1'b0;
      end
    end
  end

  initial begin
    #3.0;
    forever #20.0 clk_ring = ~clk_ring;
  end

  // -------------------------------------------------------------------------
  // Device under test
  // -------------------------------------------------------------------------

  logic        req_valid = 1'b0;
  logic        req_ready;
  logic [95:0] req_data  = '0;
  logic        rsp_valid;
  logic        rsp_ready = 1'b0;
  logic [31:0] rsp_data;
  logic [19:0] scan_out;

  logic [3:0]  mc_cmd_valid;
  logic [3:0]  mc_cmd_ready;
  logic [3:0]  mc_cmd_write;
  logic [19:0] mc_cmd_addr  [4];
  logic [7:0]  mc_cmd_tag   [4];
  logic [71:0] mc_cmd_wdata [4];
  logic [3:0]  mc_rd_valid;
  logic [7:0]  mc_rd_tag    [4];
  logic [71:0] mc_rd_data   [4];

  logic        ring_out_valid;
  logic [47:0] ring_out_data;

  intrados_lpm dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .clk_scan       (clk_scan),
    .mclk0          (mclk[0]),
    .mclk1          (mclk[1]),
    .mclk2          (mclk[2]),
    .mclk3          (mclk[3]),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (20'd0),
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
    .ring_in_valid  (1'b0),
    .ring_in_data   (48'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // -------------------------------------------------------------------------
  // Controllers
  // -------------------------------------------------------------------------

  // The sign-off bench's model, with cmd_ready held high and one read
  // latency per controller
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
  end

  // Read returns per mclk cycle in the window
  bit     peak_window = 1'b0;
  longint window_mclk    [4] = '{0, 0, 0, 0};
  longint window_returns [4] = '{0, 0, 0, 0};

  for (genvar n = 0; n < 4; n++) begin : g_peak
    always @(posedge mclk[n]) begin
      if (peak_window) begin
        window_mclk[n]++;
        window_returns[n] += longint'(mc_rd_valid[n] === 1'b1);
      end
    end
  end

  // -------------------------------------------------------------------------
  // Bench state
  // -------------------------------------------------------------------------

  typedef struct {
    int        kind;
    bit [3:0]  opcode;
    bit [19:0] address;
    bit [63:0] word;
  } request_t;

  typedef struct {
    bit        busy;
    int        kind;
    bit [31:0] key;
    longint    order;
    longint    accepted_cycle;
    longint    ready_mark;
  } pending_t;

  typedef struct {
    pending_t  entry;
    bit [31:0] data;
    longint    answered;
  } answer_t;

  int        configuration;
  int        seed;
  int        answer_bound;
  int        write_bound;
  int        hold_cycles;
  lpm_ref    ref_model;
  lpm_random random;

  longint    core_cycle     = 0;
  longint    ready_cycles   = 0;
  longint    accepted_count = 0;

  // Request side, driven at the falling edge
  request_t  queue [$];
  request_t  current;
  bit        presenting  = 1'b0;
  bit [7:0]  current_tag = '0;
  bit [7:0]  free_tags [$];
  bit        traffic_on  = 1'b0;
  bit [31:0] keys [$];
  bit        next_valid  = 1'b0;
  bit [95:0] next_data   = '0;
  bit        next_ready  = 1'b1;

  // Response side
  pending_t  pending [256];
  answer_t   deferred [$];
  int        loads_open = 0;

  // The direct-table write under test
  int        write_index      = -1;
  bit        write_accepted   = 1'b0;
  bit        write_done       = 1'b0;
  longint    write_ready_mark = 0;
  longint    write_cycles     = 0;

  // Periodic phase
  bit        periodic_on    = 1'b0;
  int        ready_pulses   = 0;
  int        empty_pulses   = 0;

  // Counts and findings
  int        errors              = 0;
  int        message_limit       = 20;
  int        loads_done          = 0;
  int        load_failures       = 0;
  int        lookups_sent        = 0;
  int        lookups_answered    = 0;
  int        lookups_checked     = 0;
  int        wrong_answers       = 0;
  int        stray_answers       = 0;
  int        late_answers        = 0;
  int        shallow_walks       = 0;
  int        rule_breaks         = 0;
  int        channels_below_peak = 0;
  int        backlog_missed      = 0;
  int        model_errors        = 0;
  longint    worst_cycles        = 0;
  bit [31:0] worst_key           = '0;
  int        answered_by_channel [4] = '{0, 0, 0, 0};

  function automatic void fail(string message);
    errors++;
    if (errors <= message_limit)
      $display("ERROR %0t %s", $time, message);
  endfunction

  // -------------------------------------------------------------------------
  // Tables and keys
  // -------------------------------------------------------------------------

  function automatic bit [31:0] key_under(bit [31:0] value, int length);
    return value | (32'(random.next()) & ~lpm_ref::mask_of(length));
  endfunction

  // /28 to /32 prefixes under a few /8s, each /8 with a route of its own,
  // and keys that share 28 bits with a long prefix, so every walk reads
  // all five RLDRAM levels
  function automatic void make_tables(ref bit [31:0] bases [$]);
    bit [31:0] long_prefixes [$];
    for (int i = 0; i < BASES; i++) begin
      bases.push_back({8'(8'h10 + 8'(37 * i) + 8'(random.below(30))), 24'd0});
      ref_model.add_prefix(bases[i], 8, 8'(random.next()));
    end
    for (int i = 0; i < LONG_PREFIXES; i++) begin
      bit [31:0] value;
      value = key_under(bases[random.below(BASES)], 8);
      ref_model.add_prefix(value, random.range(28, 32), 8'(random.next()));
      long_prefixes.push_back(value);
    end
    for (int i = 0; i < SHORT_PREFIXES; i++)
      ref_model.add_prefix(key_under(bases[random.below(BASES)], 8), random.range(9, 27), 8'(random.next()));
    ref_model.build();

    for (int i = 0; i < KEYS; i++) begin
      bit [31:0] key;
      outcome_t  walked;
      outcome_t  searched;
      key      = key_under(long_prefixes[random.below(long_prefixes.size())] & lpm_ref::mask_of(28), 28);
      walked   = ref_model.walk(key);
      searched = ref_model.search(key);
      if (walked.depth != 5)
        fail($sformatf("key %h walks %0d levels in the reference tables, not five", key, walked.depth));
      if (walked.status != searched.status || walked.result != searched.result)
        fail($sformatf("reference tables give %0d/%h for key %h, the prefix list %0d/%h", walked.status,
                       walked.result, key, searched.status, searched.result));
      keys.push_back(key);
    end
  endfunction

  // -------------------------------------------------------------------------
  // Host request port
  // -------------------------------------------------------------------------

  function automatic void push_request(int kind, int space, bit [19:0] address, bit [63:0] word);
    request_t item;
    item.kind    = kind;
    item.opcode  = 4'(space);
    item.address = address;
    item.word    = word;
    queue.push_back(item);
  endfunction

  function automatic void push_lookup();
    push_request(KIND_LOOKUP, 0, '0, {32'd0, keys[random.below(keys.size())]});
  endfunction

  function automatic bit [95:0] request_word(request_t item, bit [7:0] tag);
    bit [95:0] word;
    word        = '0;
    word[95:92] = item.opcode;
    word[91:72] = item.address;
    word[71:64] = tag;
    word[63:0]  = item.word;
    return word;
  endfunction

  function automatic void accept_request();
    pending_t entry;
    accepted_count++;
    entry.busy           = 1'b1;
    entry.kind           = current.kind;
    entry.key            = current.word[31:0];
    entry.order          = accepted_count;
    entry.accepted_cycle = core_cycle;
    entry.ready_mark     = ready_cycles;
    pending[current_tag] = entry;
    presenting = 1'b0;
    case (current.kind)
      KIND_LOOKUP: lookups_sent++;
      KIND_LOAD:   loads_open++;
      default: begin
        ref_model.write_accepted(write_index, accepted_count);
        write_accepted   = 1'b1;
        write_ready_mark = ready_cycles;
        $display("INFO direct-table write to entry %0d accepted at cycle %0d", current.address[7:0], core_cycle);
      end
    endcase
  endfunction

  // A new lookup is offered in every cycle that has a free tag
  function automatic void present_next();
    if (!presenting) begin
      if (queue.size() == 0 && traffic_on)
        push_lookup();
      if (queue.size() > 0 && free_tags.size() > 0) begin
        current     = queue.pop_front();
        current_tag = free_tags.pop_front();
        presenting  = 1'b1;
        next_data   = request_word(current, current_tag);
      end
    end
    next_valid = presenting;
  endfunction

  // -------------------------------------------------------------------------
  // Host response port
  // -------------------------------------------------------------------------

  function automatic void check_lookup(answer_t answer);
    outcome_queue_t outcomes;
    bit [2:0]       status;
    bit [2:0]       depth;
    bit [15:0]      result;
    bit             matched;
    status  = answer.data[31:29];
    depth   = answer.data[26:24];
    result  = answer.data[15:0];
    lookups_checked++;
    outcomes = ref_model.walk_all(answer.entry.key, answer.entry.order, answer.answered);
    matched  = 1'b0;
    foreach (outcomes[i])
      matched |= (outcomes[i].status == status && outcomes[i].result == result && outcomes[i].depth == depth);
    if (!matched) begin
      string expected;
      expected = "";
      foreach (outcomes[i])
        expected = {expected, $sformatf(" %0d/%h/%0d", outcomes[i].status, outcomes[i].result, outcomes[i].depth)};
      wrong_answers++;
      fail($sformatf("lookup tag %h key %h: status %0d result %h depth %0d, expected (status/result/depth)%s",
                     answer.data[23:16], answer.entry.key, status, result, depth, expected));
    end
    if (depth != 5)
      shallow_walks++;
  endfunction

  function automatic void check_deferred();
    longint oldest;
    oldest = ref_model.oldest_pending();
    while (deferred.size() > 0 && deferred[0].answered < oldest)
      check_lookup(deferred.pop_front());
  endfunction

  function automatic void handle_response(bit [31:0] data);
    bit [7:0] tag;
    bit [2:0] status;
    longint   cycles;
    pending_t entry;
    tag    = data[23:16];
    status = data[31:29];
    if (!pending[tag].busy) begin
      stray_answers++;
      fail($sformatf("response %h for tag %h, which is not outstanding", data, tag));
      return;
    end
    entry = pending[tag];
    pending[tag].busy = 1'b0;
    free_tags.push_back(tag);
    cycles = ready_cycles - entry.ready_mark;

    case (entry.kind)
      KIND_LOOKUP: begin
        answer_t answer;
        lookups_answered++;
        if (cycles > worst_cycles) begin
          worst_cycles = cycles;
          worst_key    = entry.key;
        end
        if (cycles > longint'(answer_bound)) begin
          late_answers++;
          fail($sformatf("lookup tag %h key %h answered after %0d cycles with rsp_ready high", tag, entry.key,
                         cycles));
        end
        if (!(status inside {STATUS_HIT, STATUS_MISS})) begin
          wrong_answers++;
          fail($sformatf("lookup tag %h answered with status %0d", tag, status));
        end else begin
          if (data[26:24] != 0)
            answered_by_channel[data[28:27]]++;
          answer.entry    = entry;
          answer.data     = data;
          answer.answered = accepted_count;
          if (ref_model.writes_resolved_up_to(accepted_count))
            check_lookup(answer);
          else
            deferred.push_back(answer);
        end
      end

      KIND_LOAD: begin
        loads_open--;
        if (status != STATUS_WRITE_DONE) begin
          load_failures++;
          fail($sformatf("table load tag %h answered with status %0d", tag, status));
        end else begin
          loads_done++;
        end
      end

      default: begin
        if (status != STATUS_WRITE_DONE) begin
          fail($sformatf("direct-table write answered with status %0d", status));
        end else begin
          write_done   = 1'b1;
          write_cycles = cycles;
          $display("INFO direct-table write done at cycle %0d, %0d cycles with rsp_ready high after its acceptance",
                   core_cycle, cycles);

          // Every lookup accepted ahead of the write is answered first
          for (int t = 0; t < 256; t++) begin
            if (pending[t].busy && pending[t].kind == KIND_LOOKUP && pending[t].order < entry.order) begin
              rule_breaks++;
              fail($sformatf("lookup tag %h accepted at cycle %0d is unanswered at the write done", 8'(t),
                             pending[t].accepted_cycle));
            end
          end
          ref_model.write_resolved(write_index, 1'b1);
          check_deferred();
        end
      end
    endcase
  endfunction

  // Outputs are sampled at the rising edge and inputs change at the falling
  // edge, so no ordering within a time step decides what the block sees
  always @(posedge clk_core) begin
    core_cycle++;
    if (rsp_ready === 1'b1)
      ready_cycles++;
    if (rst_n) begin
      if (periodic_on && rsp_ready === 1'b1) begin
        ready_pulses++;
        empty_pulses += int'(rsp_valid !== 1'b1);
      end
      if (rsp_valid === 1'b1 && rsp_ready === 1'b1)
        handle_response(rsp_data);
      if (req_valid === 1'b1 && req_ready === 1'b1 && presenting)
        accept_request();
      present_next();
    end
  end

  always @(negedge clk_core) begin
    req_valid = next_valid;
    req_data  = next_data;
    rsp_ready = next_ready;
  end

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Node writes through the request port, as many in flight as write_buf
  // holds, so that none is answered write retry
  task automatic load_tables();
    longint start;
    int     words;
    words = 0;
    foreach (ref_model.initial_word[key]) begin
      while (loads_open + queue.size() + int'(presenting) >= LOAD_IN_FLIGHT)
        @(posedge clk_core);
      push_request(KIND_LOAD, int'(key >> 20), 20'(key), ref_model.initial_word[key][63:0]);
      words++;
    end
    start = core_cycle;
    while ((loads_open > 0 || queue.size() > 0 || presenting) && core_cycle - start < longint'(LOAD_LIMIT))
      @(posedge clk_core);
    if (loads_done != words) begin
      load_failures++;
      fail($sformatf("%0d of %0d table words loaded", loads_done, words));
    end
    $display("INFO %0d table words loaded by cycle %0d", words, core_cycle);
  endtask

  // The /8 result of the first base changes, which the lookups under it
  // that match no longer prefix show once the write has taken effect
  function automatic void plan_write(bit [31:0] base);
    bit [19:0] address;
    bit [71:0] old_word;
    bit [63:0] entry;
    outcome_t  outcomes [$];
    int        changed;
    address  = 20'(base[31:24]);
    old_word = ref_model.read_current(SPACE_DIR, address);
    entry    = make_dir_entry(1'b1, ref_model.take_routes(1), old_word[25], old_word[24:17]);
    foreach (keys[i])
      outcomes.push_back(ref_model.walk(keys[i]));
    write_index = ref_model.add_write(SPACE_DIR, address, {8'd0, entry});
    changed = 0;
    foreach (keys[i])
      changed += int'(ref_model.walk(keys[i]) != outcomes[i]);
    $display("INFO direct-table write to entry %0d changes the result of %0d of %0d keys", address, changed,
             keys.size());
    push_request(KIND_WRITE, SPACE_DIR, address, entry);
  endfunction

  // rsp_ready high in one cycle of every READY_PERIOD
  task automatic take_periodic(bit [31:0] write_base);
    periodic_on = 1'b1;
    for (int cycle = 0; cycle < PERIODIC_CYCLES; cycle++) begin
      next_ready = (cycle % READY_PERIOD) == 0;
      if (cycle == PERIODIC_WRITE)
        plan_write(write_base);
      wait_cycles(1);
    end
    periodic_on = 1'b0;
  endtask

  function automatic string counted(int count, string noun);
    return $sformatf("%0d %s%s", count, noun, (count == 1) ? "" : "s");
  endfunction

  function automatic string verdict_reasons(int lookups_stuck);
    string reasons;
    reasons = "";
    if (lookups_stuck > 0)
      reasons = {reasons, ", ", counted(lookups_stuck, "lookup"), " unanswered past the bound"};
    if (late_answers > 0)
      reasons = {reasons, ", ", counted(late_answers, "lookup"), " answered past the bound"};
    if (!write_done)
      reasons = {reasons, ", write not done"};
    else if (write_cycles > longint'(write_bound))
      reasons = {reasons, $sformatf(", write done after %0d cycles", write_cycles)};
    if (wrong_answers > 0)
      reasons = {reasons, ", ", counted(wrong_answers, "wrong answer")};
    if (stray_answers > 0)
      reasons = {reasons, ", ", counted(stray_answers, "answer"), " for tags not outstanding"};
    if (rule_breaks > 0)
      reasons = {reasons, ", ", counted(rule_breaks, "lookup"), " unanswered at the write done"};
    if (shallow_walks > 0)
      reasons = {reasons, ", ", counted(shallow_walks, "lookup"), " walked fewer than five levels"};
    if (channels_below_peak > 0)
      reasons = {reasons, ", read peak missed on ", counted(channels_below_peak, "channel")};
    if (backlog_missed > 0)
      reasons = {reasons, ", no backlog in the periodic phase"};
    if (model_errors > 0)
      reasons = {reasons, ", ", counted(model_errors, "controller model error")};
    if (load_failures > 0)
      reasons = {reasons, ", table load failed"};
    if (reasons == "" && errors > 0)
      reasons = {", ", counted(errors, "other error")};
    return (reasons == "") ? "" : reasons.substr(2, reasons.len() - 1);
  endfunction

  task automatic run_configuration();
    bit [31:0] bases [$];
    int        stuck;
    int        waiting;
    string     reasons;

    random    = new(64'(seed) * 64'd7919 + 64'(configuration));
    ref_model = new(64'(seed));
    for (int n = 0; n < 4; n++) begin
      controllers[n] = new(n, 64'(seed) * 64'd104729 + 64'(n));
      controllers[n].latency_min = read_latency(configuration, n);
      controllers[n].latency_max = read_latency(configuration, n);
    end
    for (int t = 0; t < 256; t++) begin
      pending[t].busy = 1'b0;
      free_tags.push_back(8'(t));
    end
    hold_cycles = random.range(HOLD_MIN, HOLD_MAX);

    $display("INFO %s, seed %0d: mclk periods %0d %0d %0d %0d ps, read latencies %0d %0d %0d %0d cycles",
             configuration_name(configuration), seed, mclk_period_ps(configuration, 0),
             mclk_period_ps(configuration, 1), mclk_period_ps(configuration, 2), mclk_period_ps(configuration, 3),
             read_latency(configuration, 0), read_latency(configuration, 1), read_latency(configuration, 2),
             read_latency(configuration, 3));
    $display("INFO rsp_ready low for %0d cycles, answer bound %0d, write bound %0d", hold_cycles, answer_bound,
             write_bound);
    if (configuration == PERIODIC)
      $display("INFO then high in one cycle of %0d for %0d cycles, with the write after %0d of them", READY_PERIOD,
               PERIODIC_CYCLES, PERIODIC_WRITE);

    make_tables(bases);
    #(RESET_NS);
    rst_n = 1'b1;
    wait_cycles(10);
    load_tables();

    // Sustained lookups, then responses held and released
    traffic_on = 1'b1;
    wait_cycles(RUN_UP);
    next_ready = 1'b0;
    wait_cycles(hold_cycles);
    $display("INFO rsp_ready low from cycle %0d to %0d, %0d lookups accepted", core_cycle - longint'(hold_cycles),
             core_cycle, lookups_sent);

    if (configuration == PERIODIC) begin
      take_periodic(bases[0]);
      $display("INFO rsp_ready periodic to cycle %0d, %0d lookups accepted, no response waiting in %0d of %0d",
               core_cycle, lookups_sent, empty_pulses, ready_pulses);
      if (real'(ready_pulses - empty_pulses) < BACKLOG_SHARE * real'(ready_pulses)) begin
        backlog_missed++;
        fail($sformatf("no response waiting in %0d of %0d periodic rsp_ready cycles", empty_pulses, ready_pulses));
      end
    end

    next_ready = 1'b1;
    wait_cycles(1 + WRITE_AFTER);
    if (configuration != PERIODIC)
      plan_write(bases[0]);
    wait_cycles(PEAK_FROM - WRITE_AFTER);
    peak_window = 1'b1;
    wait_cycles(END_AFTER - PEAK_FROM);
    peak_window = 1'b0;

    // Lookups still open, and how long they have waited
    stuck   = 0;
    waiting = 0;
    for (int t = 0; t < 256; t++) begin
      if (pending[t].busy && pending[t].kind == KIND_LOOKUP) begin
        longint cycles;
        cycles = ready_cycles - pending[t].ready_mark;
        waiting++;
        if (cycles > worst_cycles) begin
          worst_cycles = cycles;
          worst_key    = pending[t].key;
        end
        if (cycles > longint'(answer_bound)) begin
          stuck++;
          if (stuck <= 5)
            fail($sformatf("lookup tag %h key %h accepted at cycle %0d unanswered after %0d cycles with rsp_ready high",
                           8'(t), pending[t].key, pending[t].accepted_cycle, cycles));
        end
      end
    end
    if (!write_done) begin
      fail(write_accepted ? $sformatf("direct-table write not done after %0d cycles with rsp_ready high",
                                      ready_cycles - write_ready_mark)
                          : "direct-table write never accepted");
      if (write_accepted)
        ref_model.write_resolved(write_index, 1'b1);
    end else if (write_cycles > longint'(write_bound)) begin
      fail($sformatf("direct-table write done after %0d cycles, bound %0d", write_cycles, write_bound));
    end
    check_deferred();
    if (deferred.size() > 0)
      fail($sformatf("%0d answers left unchecked", deferred.size()));

    // The load must reach the read peak, or the run tests nothing
    for (int n = 0; n < 4; n++) begin
      real share;
      share = (window_mclk[n] == 0) ? 0.0 : real'(window_returns[n]) / real'(window_mclk[n]);
      $display("INFO channel %0d: %0d lookups answered, %0.3f read returns per mclk cycle from %0d cycles after the rise",
               n, answered_by_channel[n], share, PEAK_FROM);
      if (share < PEAK_SHARE) begin
        channels_below_peak++;
        fail($sformatf("channel %0d returned reads in %0.3f of its mclk cycles, below %0.2f", n, share, PEAK_SHARE));
      end
    end
    for (int n = 0; n < 4; n++) begin
      model_errors += controllers[n].errors;
      if (controllers[n].errors > 0)
        fail($sformatf("controller %0d found %0d errors", n, controllers[n].errors));
    end

    $display("INFO %0d lookups accepted, %0d answered, %0d checked (%0d not five-level), %0d open at the end (%0d past the bound)",
             lookups_sent, lookups_answered, lookups_checked, shallow_walks, waiting, stuck);
    $display("INFO worst answer %0d cycles with rsp_ready high (key %h), direct-table write %s", worst_cycles,
             worst_key, write_done ? $sformatf("done after %0d cycles", write_cycles) : "not done");
    if (shallow_walks > 0)
      fail($sformatf("%0d lookups walked fewer than five levels", shallow_walks));

    reasons = verdict_reasons(stuck);
    if (errors == 0)
      $display("PARK DRAIN PASS");
    else
      $display("PARK DRAIN FAIL: %s", reasons);
  endtask

  // -------------------------------------------------------------------------
  // Main
  // -------------------------------------------------------------------------

  initial begin
    configuration = configuration_of();
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("answer_bound=%d", answer_bound))
      answer_bound = 0;
    if (!$value$plusargs("write_bound=%d", write_bound))
      write_bound = 0;
    if (!configuration_known(configuration))
      $display("PARK DRAIN FAIL: +config=%0d names no configuration", configuration);
    else if (answer_bound <= 0 || write_bound <= 0)
      $display("PARK DRAIN FAIL: +answer_bound=N and +write_bound=N must both be given");
    // A result passed over from the start of the periodic phase must exceed
    // the answer bound by a quarter
    else if (configuration == PERIODIC && PERIODIC_CYCLES / READY_PERIOD <= answer_bound + answer_bound / 4)
      $display("PARK DRAIN FAIL: the periodic phase has %0d cycles with rsp_ready high, too few for the answer bound",
               PERIODIC_CYCLES / READY_PERIOD);
    else
      run_configuration();
    $finish;
  end

  // Watchdog
  initial begin
    #(1.0e6);
    $display("PARK DRAIN FAIL: watchdog, the run did not end within 1 ms");
    $finish;
  end

endmodule
