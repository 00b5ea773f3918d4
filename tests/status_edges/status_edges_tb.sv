// ---------------------------------------------------------------------------
// status_edges_tb.sv
// Unit testbench of ring_node STATUS stop request timing
// ---------------------------------------------------------------------------

module status_edges_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import lpm_pkg::*;

  // -------------------------------------------------------------------------
  // Constants
  // -------------------------------------------------------------------------

  localparam logic [7:0] ADDRESS_ID        = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL   = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS    = 8'h02;
  localparam logic [7:0] ADDRESS_RELEASE   = 8'h03;
  localparam logic [7:0] ADDRESS_LOST      = 8'h04;
  localparam logic [7:0] ADDRESS_CORRECTED = 8'h08;
  localparam logic [7:0] ADDRESS_ECCERR    = 8'h0C;

  localparam logic [31:0] ID_VALUE      = 32'h4C50_4D01;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0100;

  localparam int RESPONSE_LIMIT = 16;
  localparam int RESPONSE_WAIT  = 64;
  localparam int PLACE_WAIT     = 64;
  localparam int RANDOM_READS   = 2000;
  localparam int FAIL_LINES     = 10;

  // Edge cases, by the edge of the stop_request change relative to the taking edge
  localparam int READ_AT_RISE    = 0;
  localparam int READ_AFTER_RISE = 1;
  localparam int READ_AT_FALL    = 2;
  localparam int READ_AFTER_FALL = 3;

  localparam int OTHERS_CLEAR    = 0;
  localparam int OTHERS_SET      = 1;
  localparam int OTHERS_OPPOSITE = 2;

  // -------------------------------------------------------------------------
  // Clocks and resets
  // -------------------------------------------------------------------------

  logic clk_ring = 1'b0;
  logic clk_core = 1'b0;
  logic rst_n    = 1'b0;
  logic rst_n_ring;
  logic rst_n_core;

  initial begin
    forever #20 clk_ring = ~clk_ring;
  end

  // clk_core starts at a phase set by the seed. 3.571 ns high and 3.572 ns
  // low give the 7.143 ns period at 1 ps resolution.
  initial begin
    int unsigned start_ps;
    int unsigned phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    start_ps = 1 + (phase_seed * 2741) % 7000;
    #(start_ps / 1000.0);
    forever begin
      #3.571 clk_core = 1'b1;
      #3.572 clk_core = 1'b0;
    end
  end

  lpm_reset_sync u_reset_sync_ring (
    .clk       (clk_ring),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (rst_n_ring)
  );

  lpm_reset_sync u_reset_sync_core (
    .clk       (clk_core),
    .rst_n_in  (rst_n),
    .test_mode (1'b0),
    .rst_n_out (rst_n_core)
  );

  // -------------------------------------------------------------------------
  // Node under test
  // -------------------------------------------------------------------------

  logic                      ring_in_valid = 1'b0;
  logic [RING_W-1:0]         ring_in_data  = '0;
  logic                      ring_out_valid;
  logic [RING_W-1:0]         ring_out_data;
  logic                      ring_pending;

  logic [CHANNELS-1:0]       stop_bit;
  logic [CHANNELS-1:0]       reset_request;
  logic [CHANNELS-1:0]       release_channel;
  logic                      gating_enable;
  logic [CHANNELS-1:0]       reset_done  = '0;

  logic [CHANNELS-1:0]       stopped;
  logic [CHANNELS-1:0]       in_reset;
  logic [CHANNELS-1:0]       out_of_service;
  logic [CHANNELS-1:0]       running;
  logic [CHANNELS-1:0]       stop_request;
  logic [3:0]                occupancy;
  logic [CHANNELS-1:0]       lost_valid  = '0;
  logic [CHANNELS-1:0][8:0]  lost_amount = '0;
  logic [CHANNELS-1:0]       corrected   = '0;
  logic [CHANNELS-1:0]       ecc_error   = '0;
  logic                      core_busy;

  ring_node dut (
    .clk_ring        (clk_ring),
    .rst_n_ring      (rst_n_ring),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .ring_pending    (ring_pending),
    .clk_core        (clk_core),
    .rst_n_core      (rst_n_core),
    .stop_bit        (stop_bit),
    .reset_request   (reset_request),
    .release_channel (release_channel),
    .gating_enable   (gating_enable),
    .reset_done      (reset_done),
    .stopped         (stopped),
    .in_reset        (in_reset),
    .out_of_service  (out_of_service),
    .running         (running),
    .stop_request    (stop_request),
    .occupancy       (occupancy),
    .lost_valid      (lost_valid),
    .lost_amount     (lost_amount),
    .corrected       (corrected),
    .ecc_error       (ecc_error),
    .core_busy       (core_busy)
  );

  // -------------------------------------------------------------------------
  // Status inputs
  // -------------------------------------------------------------------------

  // Registered on clk_core and cleared by the reset, as the top holds them.
  // Sequences set the next values between edges only.
  logic [CHANNELS-1:0] stop_next   = '0;
  logic [19:0]         fields_next = '0;

  always @(posedge clk_core or negedge rst_n_core) begin
    if (!rst_n_core) begin
      stop_request <= '0;
      {occupancy, running, out_of_service, in_reset, stopped} <= '0;
    end else begin
      stop_request <= stop_next;
      {occupancy, running, out_of_service, in_reset, stopped} <= fields_next;
    end
  end

  function automatic logic [31:0] status_now();
    return {8'd0, stop_request, occupancy, running, out_of_service, in_reset, stopped};
  endfunction

  // -------------------------------------------------------------------------
  // Taking edge monitor
  // -------------------------------------------------------------------------

  // Sampled between clk_core edges, where every register is settled. A read
  // is taken at the edge that ends a cycle with access high, and its model
  // value is the status held in that cycle.
  int unsigned edge_count = 0;

  always @(posedge clk_core) begin
    edge_count <= edge_count + 1;
  end

  int unsigned         taken_count   = 0;
  int unsigned         taken_edge    = 0;
  logic [31:0]         taken_status  = '0;
  logic [7:0]          taken_address = '0;
  logic                taken_write   = 1'b0;
  int unsigned         change_edge [CHANNELS];
  logic [CHANNELS-1:0] stop_seen     = '0;

  // Random-phase coverage, [channel][new value]
  logic cover_enable  = 1'b0;
  logic cover_pending = 1'b0;
  int   cover_at     [CHANNELS][2];
  int   cover_before [CHANNELS][2];

  initial begin
    for (int n = 0; n < CHANNELS; n++) begin
      change_edge[n] = '1;
      for (int v = 0; v < 2; v++) begin
        cover_at[n][v]     = 0;
        cover_before[n][v] = 0;
      end
    end
  end

  always @(negedge clk_core) begin
    for (int n = 0; n < CHANNELS; n++) begin
      if (stop_request[n] !== stop_seen[n]) begin
        change_edge[n] = edge_count;
      end
    end
    stop_seen = stop_request;

    if (cover_pending) begin
      for (int n = 0; n < CHANNELS; n++) begin
        if (change_edge[n] == taken_edge) begin
          cover_at[n][stop_request[n]]++;
        end
      end
      cover_pending = 1'b0;
    end

    if (dut.access === 1'b1) begin
      taken_edge    = edge_count + 1;
      taken_status  = status_now();
      taken_address = dut.access_address;
      taken_write   = dut.access_write;
      taken_count++;
      if (cover_enable) begin
        for (int n = 0; n < CHANNELS; n++) begin
          if (change_edge[n] == edge_count) begin
            cover_before[n][stop_request[n]]++;
          end
        end
        cover_pending = 1'b1;
      end
    end
  end

  // Release pulses
  int unsigned         release_cycles = 0;
  logic [CHANNELS-1:0] release_seen   = '0;

  always @(negedge clk_core) begin
    if (release_channel !== '0) begin
      release_cycles++;
      release_seen = release_seen | release_channel;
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

  // Own xorshift generator, so that a seed gives the same stream in every
  // simulator. Some Verilator releases return a poor $random(seed).
  int          seed         = 1;
  logic [31:0] random_state = 32'h1;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return random_word() % limit;
  endfunction

  function automatic logic [19:0] random_fields();
    logic [3:0] level;
    level = 4'(random_below(9));
    return {level, 16'(random_word())};
  endfunction

  // -------------------------------------------------------------------------
  // Ring master
  // -------------------------------------------------------------------------

  // Data is random while valid is low, so that the node must ignore it
  always @(posedge clk_ring) begin
    if (!ring_in_valid) begin
      ring_in_data <= RING_W'({random_word(), random_word()});
    end
  end

  // One request, its response and the access it caused. The request is
  // driven between ring edges and sampled at the next one. Protocol faults
  // are reported under the caller's name.
  task automatic ring_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                             input string name, output logic [31:0] reply, output logic ok);
    int unsigned count_before;
    int          elapsed;
    logic [RING_W-1:0] expected;

    count_before = taken_count;
    ok           = 1'b1;
    reply        = '0;

    @(negedge clk_ring);
    ring_in_valid = 1'b1;
    ring_in_data  = {1'b0, write, 6'd0, address, data};
    @(negedge clk_ring);
    ring_in_valid = 1'b0;

    // Cycles counted from the edge that took the request
    elapsed = 0;
    while (ring_out_valid !== 1'b1 && elapsed < RESPONSE_WAIT) begin
      @(negedge clk_ring);
      elapsed++;
    end

    if (ring_out_valid !== 1'b1) begin
      report(1'b0, name, $sformatf("no response within %0d clk_ring cycles", RESPONSE_WAIT));
      ok = 1'b0;
      return;
    end

    reply    = ring_out_data[31:0];
    expected = {1'b1, write, 6'd0, address, write ? data : reply};
    if (ring_out_data !== expected) begin
      report(1'b0, name, $sformatf("response %h, expected %h", ring_out_data, expected));
      ok = 1'b0;
    end
    if (elapsed > RESPONSE_LIMIT) begin
      report(1'b0, name, $sformatf("response after %0d clk_ring cycles", elapsed));
      ok = 1'b0;
    end
    if (taken_count != count_before + 1 || taken_address !== address || taken_write !== write) begin
      report(1'b0, name, $sformatf("%0d accesses taken, last to %h write %b", taken_count - count_before,
                                   taken_address, taken_write));
      ok = 1'b0;
    end

    @(negedge clk_ring);
    if (ring_out_valid !== 1'b0) begin
      report(1'b0, name, "response longer than one cycle");
      ok = 1'b0;
    end
  endtask

  task automatic read_check(input logic [7:0] address, input logic [31:0] expected, input string name);
    logic [31:0] reply;
    logic        ok;

    ring_access(1'b0, address, '0, name, reply, ok);
    if (ok) begin
      report(reply === expected, name, $sformatf("%h, expected %h", reply, expected));
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data, input string name);
    logic [31:0] reply;
    logic        ok;

    ring_access(1'b1, address, data, name, reply, ok);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  // -------------------------------------------------------------------------
  // Chip reset
  // -------------------------------------------------------------------------

  // The first request after the reset is sampled at the fourth clk_ring edge
  // after rst_n rises, the earliest at which a packet must be taken.
  task automatic chip_reset_and_read(input string name);
    @(negedge clk_ring);
    rst_n       = 1'b0;
    stop_next   = '0;
    fields_next = '0;
    repeat (3) @(negedge clk_ring);
    rst_n = 1'b1;
    repeat (2) @(negedge clk_ring);
    read_check(ADDRESS_STATUS, 32'd0, name);
  endtask

  // -------------------------------------------------------------------------
  // Other registers
  // -------------------------------------------------------------------------

  task automatic pulse_events(input logic [CHANNELS-1:0] lost, input logic [8:0] amount,
                              input logic [CHANNELS-1:0] corrections, input logic [CHANNELS-1:0] errors_in);
    @(negedge clk_core);
    lost_valid  = lost;
    lost_amount = {CHANNELS{amount}};
    corrected   = corrections;
    ecc_error   = errors_in;
    @(negedge clk_core);
    lost_valid  = '0;
    lost_amount = '0;
    corrected   = '0;
    ecc_error   = '0;
  endtask

  task automatic check_registers();
    logic [15:0] lost_expected [CHANNELS];
    logic [15:0] corrected_expected [CHANNELS];
    logic [15:0] ecc_expected [CHANNELS];

    // ID with stop request and every other field set, and with all clear
    stop_next   = 4'hF;
    fields_next = 20'h8_FFFF;
    core_cycles(2);
    read_check(ADDRESS_ID, ID_VALUE, "ID with STATUS inputs set");
    stop_next   = '0;
    fields_next = '0;
    core_cycles(2);
    read_check(ADDRESS_ID, ID_VALUE, "ID with STATUS inputs clear");
    write_register(ADDRESS_ID, 32'hFFFF_FFFF, "ID write");
    read_check(ADDRESS_ID, ID_VALUE, "ID after a write");

    // CONTROL fields and outputs
    read_check(ADDRESS_CONTROL, CONTROL_RESET, "CONTROL after reset");
    write_register(ADDRESS_CONTROL, 32'hFFFF_FE05, "CONTROL write stop 5, gating 0");
    read_check(ADDRESS_CONTROL, 32'h0000_0005, "CONTROL stop 5, gating 0");
    write_register(ADDRESS_CONTROL, 32'h0000_01A3, "CONTROL write stop 3, reset A, gating 1");
    read_check(ADDRESS_CONTROL, 32'h0000_01A3, "CONTROL stop 3, reset A, gating 1");
    report(stop_bit === 4'h3 && reset_request === 4'hA && gating_enable === 1'b1, "CONTROL outputs",
           $sformatf("stop %h, reset %h, gating %b", stop_bit, reset_request, gating_enable));
    write_register(ADDRESS_CONTROL, 32'h0000_0100, "CONTROL write reset 0");
    read_check(ADDRESS_CONTROL, 32'h0000_01A0, "CONTROL reset kept by a write of 0");
    @(negedge clk_core);
    reset_done = 4'h2;
    @(negedge clk_core);
    reset_done = 4'h0;
    read_check(ADDRESS_CONTROL, 32'h0000_0180, "CONTROL reset 1 done");
    @(negedge clk_core);
    reset_done = 4'hF;
    @(negedge clk_core);
    reset_done = 4'h0;
    read_check(ADDRESS_CONTROL, 32'h0000_0100, "CONTROL reset 3 done");

    // Other addresses
    write_register(8'h10, 32'h0000_01FF, "write to 0x10");
    write_register(ADDRESS_STATUS, 32'hFFFF_FFFF, "STATUS write");
    read_check(ADDRESS_CONTROL, 32'h0000_0100, "CONTROL after writes elsewhere");
    read_check(ADDRESS_STATUS, 32'd0, "STATUS after a write");
    read_check(8'h10, 32'd0, "read of 0x10");
    read_check(8'hFF, 32'd0, "read of 0xFF");

    // RELEASE pulses for one cycle and reads 0
    release_cycles = 0;
    release_seen   = '0;
    write_register(ADDRESS_RELEASE, 32'hFFFF_FFF5, "RELEASE write 5");
    core_cycles(2);
    report(release_cycles == 1 && release_seen === 4'h5, "RELEASE pulse",
           $sformatf("%0d cycles, channels %h", release_cycles, release_seen));
    read_check(ADDRESS_RELEASE, 32'd0, "RELEASE read");

    // Counters
    for (int c = 0; c < CHANNELS; c++) begin
      lost_expected[c]      = '0;
      corrected_expected[c] = '0;
      ecc_expected[c]       = '0;
    end
    pulse_events(4'h4, 9'd37, 4'h2, 4'h8);
    pulse_events(4'h4, 9'd5, 4'h2, 4'h9);
    pulse_events(4'h0, 9'd511, 4'h3, 4'h8);
    lost_expected[2]      = 16'd42;
    corrected_expected[0] = 16'd1;
    corrected_expected[1] = 16'd3;
    ecc_expected[0]       = 16'd1;
    ecc_expected[3]       = 16'd3;
    repeat (130) pulse_events(4'h1, 9'd511, 4'h0, 4'h0);
    lost_expected[0] = 16'hFFFF;

    for (int c = 0; c < CHANNELS; c++) begin
      read_check(ADDRESS_LOST + 8'(c), {16'd0, lost_expected[c]}, $sformatf("LOST%0d", c));
      read_check(ADDRESS_CORRECTED + 8'(c), {16'd0, corrected_expected[c]}, $sformatf("CORRECTED%0d", c));
      read_check(ADDRESS_ECCERR + 8'(c), {16'd0, ecc_expected[c]}, $sformatf("ECCERR%0d", c));
    end
    write_register(ADDRESS_LOST, 32'hFFFF_FFFF, "LOST0 clear");
    write_register(ADDRESS_CORRECTED + 8'd1, 32'd0, "CORRECTED1 clear");
    write_register(ADDRESS_ECCERR + 8'd3, 32'd0, "ECCERR3 clear");
    read_check(ADDRESS_LOST, 32'd0, "LOST0 after clear");
    read_check(ADDRESS_LOST + 8'd2, {16'd0, lost_expected[2]}, "LOST2 after LOST0 clear");
    read_check(ADDRESS_CORRECTED + 8'd1, 32'd0, "CORRECTED1 after clear");
    read_check(ADDRESS_ECCERR + 8'd3, 32'd0, "ECCERR3 after clear");
  endtask

  // -------------------------------------------------------------------------
  // Edge cases
  // -------------------------------------------------------------------------

  function automatic string case_name(int channel, int which, int others);
    string edge_text;
    string others_text;
    case (which)
      READ_AT_RISE:    edge_text = "read at rise";
      READ_AFTER_RISE: edge_text = "read at rise+1";
      READ_AT_FALL:    edge_text = "read at fall";
      default:         edge_text = "read at fall+1";
    endcase
    case (others)
      OTHERS_CLEAR: others_text = "others clear";
      OTHERS_SET:   others_text = "others set";
      default:      others_text = "others and 19:0 changing";
    endcase
    return $sformatf("channel %0d %s, %s", channel, edge_text, others_text);
  endfunction

  // stop_request[channel] changes at the taking edge (offset 0) or one edge
  // before it (offset 1). The placement watches the synchronizer: one cycle
  // with stage1 ahead of request_core comes before the cycle with access high.
  task automatic run_edge_case(input int channel, input int which, input int others);
    string               name;
    logic                rise;
    logic                offset;
    logic [CHANNELS-1:0] mask;
    logic [CHANNELS-1:0] stop_before;
    logic [CHANNELS-1:0] stop_after;
    logic [19:0]         fields_before;
    logic [19:0]         fields_after;
    logic [31:0]         expected;
    logic [31:0]         reply;
    logic                ok;
    logic                placed;
    int unsigned         planned_edge;

    name   = case_name(channel, which, others);
    rise   = (which == READ_AT_RISE) || (which == READ_AFTER_RISE);
    offset = (which == READ_AFTER_RISE) || (which == READ_AFTER_FALL);
    mask   = CHANNELS'(1) << channel;

    case (others)
      OTHERS_CLEAR: begin
        stop_before   = rise ? '0 : mask;
        stop_after    = rise ? mask : '0;
        fields_before = '0;
        fields_after  = '0;
      end
      OTHERS_SET: begin
        stop_before   = rise ? ~mask : '1;
        stop_after    = rise ? '1 : ~mask;
        fields_before = random_fields();
        fields_after  = fields_before;
      end
      default: begin
        stop_before   = rise ? ~mask : mask;
        stop_after    = ~stop_before;
        fields_before = random_fields();
        fields_after  = ~fields_before;
        fields_after[19:16] = 4'(random_below(9));
      end
    endcase
    expected = offset ? {8'd0, stop_after, fields_after} : {8'd0, stop_before, fields_before};

    @(negedge clk_core);
    stop_next   = stop_before;
    fields_next = fields_before;
    core_cycles(3);

    placed       = 1'b0;
    planned_edge = 0;
    fork
      ring_access(1'b0, ADDRESS_STATUS, '0, name, reply, ok);
      begin
        for (int wait_cycles = 0; wait_cycles < PLACE_WAIT && !placed; wait_cycles++) begin
          @(negedge clk_core);
          if (!offset ? (dut.access === 1'b1)
                          : (dut.u_request_sync.stage1 !== dut.request_core)) begin
            stop_next    = stop_after;
            fields_next  = fields_after;
            planned_edge = edge_count + 1;
            placed       = 1'b1;
          end
        end
      end
    join
    core_cycles(2);

    if (!placed || change_edge[channel] != planned_edge || taken_edge != planned_edge + 32'(offset)) begin
      report(1'b0, name, $sformatf("change not placed: planned edge %0d, changed at %0d, taken at %0d",
                                   planned_edge, change_edge[channel], taken_edge));
    end else if (ok) begin
      report(reply === expected && taken_status === expected, name,
             $sformatf("STATUS %h, expected %h", reply, expected));
    end
  endtask

  // -------------------------------------------------------------------------
  // Random reads
  // -------------------------------------------------------------------------

  logic random_done = 1'b0;

  task automatic random_reads();
    int          mismatches;
    int          status_reads;
    int          id_reads;
    int          fewest;
    logic [31:0] reply;
    logic        ok;
    logic [31:0] expected;
    logic [7:0]  address;

    mismatches   = 0;
    status_reads = 0;
    id_reads     = 0;
    random_done  = 1'b0;
    cover_enable = 1'b1;

    fork
      // Each channel's bit changes in about one cycle in six
      while (!random_done) begin
        @(negedge clk_core);
        if (random_below(3) == 0) begin
          stop_next = stop_next ^ 4'(random_word());
        end
        if (random_below(4) == 0) begin
          fields_next = random_fields();
        end
      end

      begin
        for (int i = 0; i < RANDOM_READS; i++) begin
          repeat (random_below(3)) @(negedge clk_ring);
          address = (random_below(10) == 0) ? ADDRESS_ID : ADDRESS_STATUS;
          ring_access(1'b0, address, '0, $sformatf("random read %0d", i), reply, ok);
          expected = (address == ADDRESS_ID) ? ID_VALUE : taken_status;
          if (address == ADDRESS_ID) begin
            id_reads++;
          end else begin
            status_reads++;
          end
          if (!ok || reply !== expected || (address == ADDRESS_STATUS && reply[31:24] !== 8'd0)) begin
            mismatches++;
            if (mismatches <= FAIL_LINES) begin
              $display("FAIL  random read %0d of %h: %h, expected %h", i, address, reply, expected);
            end
          end
        end
        random_done = 1'b1;
      end
    join
    core_cycles(2);
    cover_enable = 1'b0;

    report(mismatches == 0, "random reads against the taking-edge model",
           $sformatf("%0d STATUS and %0d ID reads, %0d wrong", status_reads, id_reads, mismatches));

    fewest = RANDOM_READS;
    for (int n = 0; n < CHANNELS; n++) begin
      for (int v = 0; v < 2; v++) begin
        if (cover_at[n][v] < fewest) begin
          fewest = cover_at[n][v];
        end
        if (cover_before[n][v] < fewest) begin
          fewest = cover_before[n][v];
        end
      end
      $display("INFO  random reads, channel %0d: at rise %0d, at rise+1 %0d, at fall %0d, at fall+1 %0d", n,
               cover_at[n][1], cover_before[n][1], cover_at[n][0], cover_before[n][0]);
    end
    report(fewest > 0, "random coverage of the four edge cases", $sformatf("fewest reads in one case %0d", fewest));
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  initial begin
    #5_000_000;
    report(1'b0, "time-out", "bench did not finish in 5 ms");
    $display("STATUS EDGES FAIL: time-out");
    $finish(0);
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'(seed) * 32'h9E37_79B9 | 32'h1;
    $display("INFO  seed %0d", seed);

    chip_reset_and_read("STATUS right after reset");
    check_registers();

    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int others = OTHERS_CLEAR; others <= OTHERS_OPPOSITE; others++) begin
        for (int which = READ_AT_RISE; which <= READ_AFTER_FALL; which++) begin
          run_edge_case(channel, which, others);
        end
      end
    end

    random_reads();

    // A second reset from a random state, with stop requests and CONTROL set
    stop_next   = 4'hB;
    fields_next = random_fields();
    write_register(ADDRESS_CONTROL, 32'h0000_0006, "CONTROL write before the second reset");
    chip_reset_and_read("STATUS right after a second reset");
    read_check(ADDRESS_CONTROL, CONTROL_RESET, "CONTROL after the second reset");

    if (errors == 0) begin
      $display("INFO  %0d checks passed", passes);
      $display("STATUS EDGES PASS");
    end else begin
      $display("STATUS EDGES FAIL: %0d failed checks, first: %s", errors, first_failure);
    end
    $finish(0);
  end

endmodule
