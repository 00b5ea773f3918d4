// ---------------------------------------------------------------------------
// req_in.sv
// Host request register, skid buffer and decode
// ---------------------------------------------------------------------------

module req_in
  import lpm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             gate_open,
  input  logic             epoch,
  input  logic             write_buf_full,

  input  logic             req_valid,
  output logic             req_ready,
  input  logic [REQ_W-1:0] req_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [2:0]       out_kind,
  output logic [REQ_W-1:0] out_data,
  output logic             out_epoch,

  output logic [1:0]       held_lookup
);

  logic             ready_q;
  logic             main_valid;
  logic [REQ_W-1:0] main_data;
  logic             main_epoch;
  logic             skid_valid;
  logic [REQ_W-1:0] skid_data;
  logic             skid_epoch;
  logic             accept;
  logic             take;
  logic [3:0]       opcode;
  logic             main_lookup;
  logic             skid_lookup;

  // -------------------------------------------------------------------------
  // Skid buffer
  // -------------------------------------------------------------------------

  // The root gate is closed while gate_open is low, so no transfer may
  // complete on an edge that the gated registers never see.
  assign req_ready = ready_q & gate_open;
  assign accept    = req_valid & req_ready;
  assign take      = main_valid & out_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q    <= 1'b0;
    end else begin
      if (take || !main_valid) begin
        main_valid <= skid_valid | accept;
        skid_valid <= 1'b0;
        ready_q    <= 1'b1;
      end else if (accept) begin
        skid_valid <= 1'b1;
        ready_q    <= 1'b0;
      end else begin
        ready_q    <= !skid_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take || !main_valid) begin
      if (skid_valid) begin
        main_data  <= skid_data;
        main_epoch <= skid_epoch;
      end else if (accept) begin
        main_data  <= req_data;
        main_epoch <= epoch;
      end
    end
    if (accept && main_valid && !take) begin
      skid_data  <= req_data;
      skid_epoch <= epoch;
    end
  end

  // -------------------------------------------------------------------------
  // Decode
  // -------------------------------------------------------------------------

  assign opcode = main_data[95:92];

  always_comb begin
    case (opcode)
      OP_LOOKUP:     out_kind = ITEM_LOOKUP;
      OP_WRITE_DIR:  out_kind = write_buf_full ? ITEM_RETRY : ITEM_WRITE_DIR;
      OP_WRITE_TBM:  out_kind = write_buf_full ? ITEM_RETRY : ITEM_WRITE_TBM;
      OP_WRITE_NODE: out_kind = write_buf_full ? ITEM_RETRY : ITEM_WRITE_NODE;
      default:       out_kind = ITEM_BAD;
    endcase
  end

  assign out_valid = main_valid;
  assign out_data  = main_data;
  assign out_epoch = main_epoch;

  // Lookups held here, per epoch
  assign main_lookup = main_valid & (main_data[95:92] == OP_LOOKUP);
  assign skid_lookup = skid_valid & (skid_data[95:92] == OP_LOOKUP);

  assign held_lookup[0] = (main_lookup & !main_epoch) | (skid_lookup & !skid_epoch);
  assign held_lookup[1] = (main_lookup & main_epoch) | (skid_lookup & skid_epoch);

endmodule
