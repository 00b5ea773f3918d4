// ---------------------------------------------------------------------------
// ring_node.sv
// Register-ring node and control registers
// ---------------------------------------------------------------------------

module ring_node
  import lpm_pkg::*;
(
  input  logic                      clk_ring,
  input  logic                      rst_n_ring,
  input  logic                      ring_in_valid,
  input  logic [RING_W-1:0]         ring_in_data,
  output logic                      ring_out_valid,
  output logic [RING_W-1:0]         ring_out_data,
  output logic                      ring_pending,

  input  logic                      clk_core,
  input  logic                      rst_n_core,
  output logic [CHANNELS-1:0]       stop_bit,
  output logic [CHANNELS-1:0]       reset_request,
  output logic [CHANNELS-1:0]       release_channel,
  output logic                      gating_enable,
  input  logic [CHANNELS-1:0]       reset_done,

  input  logic [CHANNELS-1:0]       stopped,
  input  logic [CHANNELS-1:0]       in_reset,
  input  logic [CHANNELS-1:0]       out_of_service,
  input  logic [CHANNELS-1:0]       running,
  input  logic [CHANNELS-1:0]       stop_request,
  input  logic [3:0]                occupancy,
  input  logic [CHANNELS-1:0]       lost_valid,
  input  logic [CHANNELS-1:0][8:0]  lost_amount,
  input  logic [CHANNELS-1:0]       corrected,
  input  logic [CHANNELS-1:0]       ecc_error,
  output logic                      core_busy
);

  localparam logic [31:0] ID_VALUE = 32'h4C50_4D01;

  localparam logic [7:0] ADDR_ID        = 8'h00;
  localparam logic [7:0] ADDR_CONTROL   = 8'h01;
  localparam logic [7:0] ADDR_STATUS    = 8'h02;
  localparam logic [7:0] ADDR_RELEASE   = 8'h03;
  localparam logic [7:0] ADDR_LOST      = 8'h04;
  localparam logic [7:0] ADDR_CORRECTED = 8'h08;
  localparam logic [7:0] ADDR_ECCERR    = 8'h0C;

  // Access held stable for clk_core while a request is pending
  logic        request_toggle;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_data;
  logic        acknowledge;
  logic [31:0] read_data;

  // -------------------------------------------------------------------------
  // Ring side
  // -------------------------------------------------------------------------

  logic              in_request;
  logic              for_node;
  logic              forward;
  logic              ack_ring;
  logic              response_ready;
  logic [RING_W-1:0] response;

  assign in_request = ring_in_valid & !ring_in_data[47];
  assign for_node   = in_request & (ring_in_data[45:40] == 6'd0);
  assign forward    = ring_in_valid & !for_node;

  lpm_sync u_ack_sync (
    .clk   (clk_ring),
    .rst_n (rst_n_ring),
    .d     (acknowledge),
    .q     (ack_ring)
  );

  // Forwarding
  always_ff @(posedge clk_ring or negedge rst_n_ring) begin
    if (!rst_n_ring) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else if (forward) begin
      ring_out_valid <= 1'b1;
      if (in_request) begin
        ring_out_data <= {ring_in_data[47:46], ring_in_data[45:40] - 6'd1, ring_in_data[39:0]};
      end else begin
        ring_out_data <= ring_in_data;
      end
    end else if (response_ready) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= response;
    end else begin
      ring_out_valid <= 1'b0;
    end
  end

  // A request for this node waits in the access registers until clk_core
  // has taken it. A second request while one is pending is dropped.
  always_ff @(posedge clk_ring or negedge rst_n_ring) begin
    if (!rst_n_ring) begin
      request_toggle <= 1'b0;
      ring_pending   <= 1'b0;
      response_ready <= 1'b0;
      access_write   <= 1'b0;
      access_address <= '0;
      access_data    <= '0;
      response       <= '0;
    end else begin
      if (for_node && !ring_pending && !response_ready) begin
        access_write   <= ring_in_data[46];
        access_address <= ring_in_data[39:32];
        access_data    <= ring_in_data[31:0];
        request_toggle <= !request_toggle;
        ring_pending   <= 1'b1;
      end else if (ring_pending && (ack_ring == request_toggle)) begin
        ring_pending   <= 1'b0;
        response_ready <= 1'b1;
        response       <= {1'b1, access_write, 6'd0, access_address, access_write ? access_data : read_data};
      end else if (response_ready && !forward) begin
        response_ready <= 1'b0;
      end
    end
  end

  // -------------------------------------------------------------------------
  // clk_core side
  // -------------------------------------------------------------------------

  logic request_core;
  logic access;
  logic write;

  lpm_sync u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_n_core),
    .d     (request_toggle),
    .q     (request_core)
  );

  assign access    = request_core != acknowledge;
  assign write     = access & access_write;
  assign core_busy = access;

  always_ff @(posedge clk_core or negedge rst_n_core) begin
    if (!rst_n_core) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= request_core;
    end
  end

  // -------------------------------------------------------------------------
  // Control registers
  // -------------------------------------------------------------------------

  logic write_control;

  assign write_control = write & (access_address == ADDR_CONTROL);

  always_ff @(posedge clk_core or negedge rst_n_core) begin
    if (!rst_n_core) begin
      stop_bit        <= '0;
      reset_request   <= '0;
      gating_enable   <= 1'b1;
      release_channel <= '0;
    end else begin
      if (write_control) begin
        stop_bit      <= access_data[3:0];
        gating_enable <= access_data[8];
      end
      reset_request   <= (reset_request & ~reset_done) | (write_control ? access_data[7:4] : 4'd0);
      release_channel <= (write && (access_address == ADDR_RELEASE)) ? access_data[3:0] : 4'd0;
    end
  end

  // -------------------------------------------------------------------------
  // Event counters
  // -------------------------------------------------------------------------

  function automatic logic [15:0] saturate_add(input logic [15:0] value, input logic [8:0] amount);
    logic [16:0] sum;
    sum = {1'b0, value} + {8'd0, amount};
    return sum[16] ? 16'hffff : sum[15:0];
  endfunction

  logic [CHANNELS-1:0][15:0] lost;
  logic [CHANNELS-1:0][15:0] corrected_count;
  logic [CHANNELS-1:0][15:0] ecc_error_count;

  // A write clears a counter, and an event in the same cycle still counts.
  // The clear selects after the adder, so that the address held from
  // clk_ring passes a comparator and a multiplexer only.
  logic [CHANNELS-1:0][8:0] lost_added;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      lost_added[c] = lost_valid[c] ? lost_amount[c] : 9'd0;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n_core) begin
    if (!rst_n_core) begin
      lost            <= '0;
      corrected_count <= '0;
      ecc_error_count <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        lost[c]            <= (write && (access_address == ADDR_LOST + 8'(c)))
                              ? 16'(lost_added[c]) : saturate_add(lost[c], lost_added[c]);
        corrected_count[c] <= (write && (access_address == ADDR_CORRECTED + 8'(c)))
                              ? 16'(corrected[c]) : saturate_add(corrected_count[c], 9'(corrected[c]));
        ecc_error_count[c] <= (write && (access_address == ADDR_ECCERR + 8'(c)))
                              ? 16'(ecc_error[c]) : saturate_add(ecc_error_count[c], 9'(ecc_error[c]));
      end
    end
  end

  // -------------------------------------------------------------------------
  // Read data
  // -------------------------------------------------------------------------

  logic [31:0] selected;

  always_comb begin
    selected = 32'd0;
    case (access_address)
      ADDR_ID:      selected = ID_VALUE;
      ADDR_CONTROL: selected = {23'd0, gating_enable, reset_request, stop_bit};
      ADDR_STATUS:  selected = {8'd0, stop_request, occupancy, running, out_of_service, in_reset, stopped};
      default:      selected = 32'd0;
    endcase
    for (int c = 0; c < CHANNELS; c++) begin
      if (access_address == ADDR_LOST + 8'(c)) begin
        selected = {16'd0, lost[c]};
      end
      if (access_address == ADDR_CORRECTED + 8'(c)) begin
        selected = {16'd0, corrected_count[c]};
      end
      if (access_address == ADDR_ECCERR + 8'(c)) begin
        selected = {16'd0, ecc_error_count[c]};
      end
    end
  end

  // Taken by clk_ring only after the acknowledge has crossed back.
  always_ff @(posedge clk_core) begin
    if (access) begin
      read_data <= selected;
    end
  end

endmodule
