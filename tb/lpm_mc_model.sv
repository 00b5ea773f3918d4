// ---------------------------------------------------------------------------
// lpm_mc_model.sv
// RLDRAM controller model for one channel
// ---------------------------------------------------------------------------

module lpm_mc_model (
  input  logic        mclk,
  input  logic        rst_n,
  input  int          channel,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic        cmd_write,
  input  logic [19:0] cmd_addr,
  input  logic [7:0]  cmd_tag,
  input  logic [71:0] cmd_wdata,
  output logic        rd_valid,
  output logic [7:0]  rd_tag,
  output logic [71:0] rd_data
);

  import lpm_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  lpm_tb_pkg::controller_outputs_t outputs;

  initial begin
    cmd_ready = 1'b1;
    rd_valid  = 1'b0;
    rd_tag    = '0;
    rd_data   = '0;
  end

  always @(posedge mclk) begin
    lpm_controller state;
    state = controllers[channel];

    // Bank-group spacing of reads in successive cycles
    if (rst_n && cmd_valid && cmd_ready && !cmd_write) begin
      state.spacing_checks++;
      bank_group_spacing: assert (!(state.last_read_valid && state.last_group == cmd_addr[19:17]
                                    && state.cycle + 1 - state.last_read_cycle == 1))
      else
        state.fail($sformatf("reads of bank group %0d in successive cycles, %0d cycles apart (address %h)", cmd_addr[19:17],
                             state.cycle + 1 - state.last_read_cycle, cmd_addr));
    end

    outputs = state.clock(!rst_n, cmd_valid, cmd_write, cmd_addr, cmd_tag, cmd_wdata);
    cmd_ready <= outputs.ready;
    rd_valid  <= outputs.valid;
    rd_tag    <= outputs.tag;
    rd_data   <= outputs.data;
  end

endmodule
