// ---------------------------------------------------------------------------
// first_one.sv
// Lowest set bit of a vector, as a tree
// ---------------------------------------------------------------------------

module first_one #(
  parameter int WIDTH = 128
) (
  input  logic [WIDTH-1:0] request,
  output logic             found,
  output logic [7:0]       index
);

  function automatic int ceil_log2(input int value);
    int bits;
    bits = 0;
    while ((1 << bits) < value) begin
      bits++;
    end
    return bits;
  endfunction

  localparam int LEVELS = ceil_log2(WIDTH);
  localparam int SIZE   = 1 << LEVELS;

  // Pairwise reduction, lower half wins
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int NODES = SIZE >> level;

    logic [NODES-1:0] node_found;
    logic [7:0]       node_index [NODES];

    for (genvar node = 0; node < NODES; node++) begin : g_node
      if (level == 0) begin : g_leaf
        if (node < WIDTH) begin : g_used
          assign node_found[node] = request[node];
        end else begin : g_padding
          assign node_found[node] = 1'b0;
        end
        assign node_index[node] = 8'd0;
      end else begin : g_pair
        logic low_found;
        assign low_found        = g_level[level-1].node_found[2*node];
        assign node_found[node] = low_found | g_level[level-1].node_found[2*node+1];
        assign node_index[node] = low_found ? g_level[level-1].node_index[2*node]
                                : g_level[level-1].node_index[2*node+1] | 8'(1 << (level - 1));
      end
    end
  end

  assign found = g_level[LEVELS].node_found[0];
  assign index = g_level[LEVELS].node_index[0];

endmodule
