// ---------------------------------------------------------------------------
// drain_order_tb.sv
// Unit testbench of the parked result drain order
// ---------------------------------------------------------------------------

module drain_order_tb #(
  parameter int THREADS = 128
);

  // -------------------------------------------------------------------------
  // Constants
  // -------------------------------------------------------------------------

  localparam int FLIGHT       = 3;
  localparam int RESET_CYCLES = 4;
  localparam int DRAIN_LIMIT  = 8 * THREADS + 100;

  typedef struct {
    string name;
    int    park_percent;
    int    launch_percent;
    int    full_rise_percent;
    int    full_fall_percent;
    int    cycles;
  } setting_t;

  localparam int RANDOM_CASES = 6;

  setting_t settings [RANDOM_CASES] = '{
    '{"random, few parked",             8,  60,  10,  40, 4000},
    '{"random, most parked",           70,  25,  20,  30, 4000},
    '{"random, full in bursts",        40,  80,   3,   3, 6000},
    '{"random, space one cycle in 4",  30,  90, 100,  33, 6000},
    '{"random, drain at every chance", 25, 100,  30,  50, 4000},
    '{"random, full at random",        50,  50,  50,  50, 6000}
  };

  // -------------------------------------------------------------------------
  // Issue under test
  // -------------------------------------------------------------------------

  logic       clk   = 1'b0;
  logic       rst_n = 1'b0;

  logic       park_valid   = 1'b0;
  logic [7:0] park_thread  = 8'd0;
  logic       drain_launch = 1'b0;
  logic       drain_repark = 1'b0;
  logic       res_full     = 1'b0;
  logic       drain_valid;
  logic [7:0] drain_thread;
  logic       drain_pending;

  always #5 clk = ~clk;

  // The ready vectors and the read side stay idle
  issue #(.THREADS(THREADS)) u_issue (
    .clk           (clk),
    .rst_n         (rst_n),
    .set_valid     (1'b0),
    .set_group     (3'd0),
    .set_thread    (8'd0),
    .alloc_valid   (1'b0),
    .alloc_thread  (8'd0),
    .park_valid    (park_valid),
    .park_thread   (park_thread),
    .drain_launch  (drain_launch),
    .drain_repark  (drain_repark),
    .res_full      (res_full),
    .drain_valid   (drain_valid),
    .drain_thread  (drain_thread),
    .drain_pending (drain_pending),
    .rd_valid      (1'b0),
    .rd_tag        (8'd0),
    .return_valid  (),
    .credit        (1'b0),
    .next_renable  (),
    .next_raddr    (),
    .issue_valid   (),
    .issue_thread  (),
    .issue_group   ()
  );

  // -------------------------------------------------------------------------
  // Random numbers
  // -------------------------------------------------------------------------

  int unsigned random_state = 1;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic chance(int percent);
    return (random_next() % 100) < percent;
  endfunction

  // -------------------------------------------------------------------------
  // Drain order model
  // -------------------------------------------------------------------------

  // The finished picker registers its candidate, so in cycle n+1 it offers
  // the round-robin choice over the finished vector of cycle n. A result
  // parked with park_valid in cycle n sets its bit for cycle n+1 and is
  // offered, with drain_pending high, from cycle n+2. A launched result is
  // still offered in the cycle after its launch, where drain_valid is low.
  // A re-parked result is offered at once from the retry register.
  logic [THREADS-1:0] parked;
  logic [THREADS-1:0] flight_mask;
  int                 pointer;
  logic               offer_valid;
  int                 offer_thread;
  logic               retry_valid;
  int                 retry_thread;
  logic               recent;
  logic [FLIGHT:1]    flight_valid;
  int                 flight_thread [1:FLIGHT];

  function automatic int round_robin(logic [THREADS-1:0] request, int after);
    for (int step = 1; step <= THREADS; step++) begin
      int thread;
      thread = (after + step) % THREADS;
      if (request[thread]) begin
        return thread;
      end
    end
    return -1;
  endfunction

  function automatic void model_reset();
    parked       = '0;
    flight_mask  = '0;
    pointer      = THREADS - 1;
    offer_valid  = 1'b0;
    offer_thread = 0;
    retry_valid  = 1'b0;
    retry_thread = 0;
    recent       = 1'b0;
    flight_valid = '0;
    for (int stage = 1; stage <= FLIGHT; stage++) begin
      flight_thread[stage] = 0;
    end
  endfunction

  // -------------------------------------------------------------------------
  // Results
  // -------------------------------------------------------------------------

  int    cases_run     = 0;
  int    cases_failed  = 0;
  string first_failure = "";

  string case_name;
  string case_error;
  int    cycle;
  int    launches;
  int    retries;
  int    retries_passing;
  int    wraps;
  int    most_parked;
  int    launch_order [$];

  function automatic void fail_case(string detail);
    if (case_error == "") begin
      case_error = detail;
    end
  endfunction

  function automatic void report(logic ok, string name, string detail);
    cases_run++;
    if (ok) begin
      $display("PASS  %s: %s", name, detail);
    end else begin
      cases_failed++;
      if (first_failure == "") begin
        first_failure = $sformatf("%0d threads, %s, %s", THREADS, name, detail);
      end
      $display("FAIL  %s: %s", name, detail);
    end
  endfunction

  // -------------------------------------------------------------------------
  // Cycle
  // -------------------------------------------------------------------------

  // One mclk cycle as walk_pipe drives issue. A drain is launched only
  // while drain_valid is high, res_fifo has space and no other drain is in
  // flight. It reaches the write-back 3 cycles later and parks again, with
  // park_valid for its own thread, if res_fifo is full then. A new result
  // parks only in a cycle without a re-park, and only for a thread that is
  // neither parked nor being drained.
  task automatic step(input logic full, input logic launch_wanted, input int new_park);
    logic expected_valid;
    int   expected_thread;
    logic launch;
    logic repark;
    int   park;
    int   launched;
    logic offer_next_valid;
    int   offer_next_thread;

    // Outputs against the model
    expected_valid  = (retry_valid | offer_valid) & ~recent;
    expected_thread = retry_valid ? retry_thread : offer_thread;
    if (drain_valid !== expected_valid) begin
      fail_case($sformatf("cycle %0d drain_valid %b, expected %b", cycle, drain_valid, expected_valid));
    end else if (expected_valid && int'(drain_thread) != expected_thread) begin
      fail_case($sformatf("drain %0d offered thread %0d, expected %0d", launches + 1, drain_thread,
                          expected_thread));
    end
    if (drain_pending !== (retry_valid | offer_valid)) begin
      fail_case($sformatf("cycle %0d drain_pending %b, expected %b", cycle, drain_pending,
                          retry_valid | offer_valid));
    end

    // Inputs as walk_pipe forms them
    repark = flight_valid[FLIGHT] & full;
    launch = launch_wanted & (drain_valid === 1'b1) & ~full & ~(|flight_valid);
    park   = -1;
    if (repark) begin
      park = flight_thread[FLIGHT];
    end else if (new_park >= 0 && !parked[new_park] && !flight_mask[new_park]) begin
      park = new_park;
    end
    launched = int'(drain_thread);

    if (launch) begin
      if (launched >= THREADS || !parked[launched]) begin
        fail_case($sformatf("drain %0d launched thread %0d, whose result is not parked", launches + 1, launched));
      end
      launches++;
      launch_order.push_back(launched);
      if (retry_valid) begin
        retries++;
        if (offer_valid && offer_thread != retry_thread) begin
          retries_passing++;
        end
      end else if (launched <= pointer) begin
        wraps++;
      end
    end

    res_full     = full;
    drain_launch = launch;
    drain_repark = repark;
    park_valid   = park >= 0;
    park_thread  = 8'(park >= 0 ? park : 0);
    @(posedge clk);
    cycle++;

    // Model update, candidate from the state of the cycle just ended
    offer_next_thread = round_robin(parked, pointer);
    offer_next_valid  = offer_next_thread >= 0;

    // The picker keeps its place on a retry launch
    if (launch) begin
      parked[launched] = 1'b0;
      if (retry_valid) begin
        retry_valid = 1'b0;
      end else begin
        pointer = launched;
      end
    end
    if (park >= 0) begin
      parked[park] = 1'b1;
    end
    if (repark) begin
      retry_valid  = 1'b1;
      retry_thread = park;
    end
    offer_valid  = offer_next_valid;
    offer_thread = offer_next_valid ? offer_next_thread : 0;
    recent       = launch;

    for (int stage = FLIGHT; stage > 1; stage--) begin
      flight_valid[stage]  = flight_valid[stage-1];
      flight_thread[stage] = flight_thread[stage-1];
    end
    flight_valid[1]  = launch;
    flight_thread[1] = launched;
    flight_mask      = '0;
    for (int stage = 1; stage <= FLIGHT; stage++) begin
      if (flight_valid[stage]) begin
        flight_mask[flight_thread[stage]] = 1'b1;
      end
    end
    if ($countones(parked) > most_parked) begin
      most_parked = $countones(parked);
    end
    @(negedge clk);
  endtask

  // -------------------------------------------------------------------------
  // Cases
  // -------------------------------------------------------------------------

  task automatic case_start(input string name);
    case_name       = name;
    case_error      = "";
    cycle           = 0;
    launches        = 0;
    retries         = 0;
    retries_passing = 0;
    wraps           = 0;
    most_parked     = 0;
    launch_order.delete();

    park_valid   = 1'b0;
    drain_launch = 1'b0;
    drain_repark = 1'b0;
    res_full     = 1'b0;
    rst_n        = 1'b0;
    model_reset();
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  // Space returns, and every parked result must leave
  task automatic drain_all();
    int waited;
    waited = 0;
    while (case_error == "" && (parked != '0 || flight_valid != '0) && waited < DRAIN_LIMIT) begin
      step(1'b0, 1'b1, -1);
      waited++;
    end
    if (case_error == "" && (parked != '0 || flight_valid != '0)) begin
      fail_case($sformatf("%0d results still parked %0d cycles after space returned", $countones(parked),
                          DRAIN_LIMIT));
    end
    repeat (2) begin
      if (case_error == "") begin
        step(1'b0, 1'b1, -1);
      end
    end
  endtask

  // Threads 0 to 3 park, and the first drain of thread 0 finds res_fifo full
  task automatic directed_case();
    int    expected [5] = '{0, 0, 1, 2, 3};
    string order;

    case_start("directed, threads 0 to 3, thread 0 parks again");
    for (int thread = 0; thread < 4; thread++) begin
      step(1'b0, 1'b0, thread);
    end
    while (case_error == "" && launches < 5 && cycle < 100) begin
      step(flight_valid[FLIGHT] && launches == 1, 1'b1, -1);
    end
    drain_all();

    order = "";
    foreach (launch_order[i]) begin
      order = {order, $sformatf(" %0d", launch_order[i])};
    end
    if (case_error == "" && launch_order.size() != 5) begin
      fail_case($sformatf("launched%s, expected 0 0 1 2 3", order));
    end
    for (int i = 0; i < 5 && case_error == ""; i++) begin
      if (launch_order[i] != expected[i]) begin
        fail_case($sformatf("launched%s, expected 0 0 1 2 3", order));
      end
    end
    report(case_error == "", case_name, (case_error == "") ? {"launched", order} : case_error);
  endtask

  task automatic random_case(input setting_t setting);
    logic full;

    case_start(setting.name);
    full = 1'b0;
    for (int n = 0; n < setting.cycles && case_error == ""; n++) begin
      if (full) full = !chance(setting.full_fall_percent);
      else      full = chance(setting.full_rise_percent);
      step(full, chance(setting.launch_percent),
           chance(setting.park_percent) ? int'(random_next() % THREADS) : -1);
    end
    drain_all();

    if (case_error == "" && (retries == 0 || wraps == 0)) begin
      fail_case($sformatf("no retry or no wrap seen (%0d retries, %0d wraps)", retries, wraps));
    end
    report(case_error == "", case_name,
           (case_error == "") ? $sformatf("%0d drains, %0d retries, %0d passing the picker, %0d wraps, up to %0d parked",
                                          launches, retries, retries_passing, wraps, most_parked)
                              : case_error);
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  initial begin
    int seed;
    int passing;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'(seed) * 32'd2654435761 | 32'd1;
    $display("INFO  %0d threads, seed %0d", THREADS, seed);
    @(negedge clk);

    directed_case();
    passing = 0;
    foreach (settings[i]) begin
      random_case(settings[i]);
      passing += retries_passing;
    end

    // A retry that the picker had not passed cannot show a picker that
    // loses its place
    report(passing > 0, "retries ahead of the picker", $sformatf("%0d in the random cases", passing));

    if (cases_failed == 0) begin
      $display("DRAIN ORDER PASS");
    end else begin
      $display("DRAIN ORDER FAIL: %0d of %0d cases, first: %s", cases_failed, cases_run, first_failure);
    end
    $finish(0);
  end

endmodule
