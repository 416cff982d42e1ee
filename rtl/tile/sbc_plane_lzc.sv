// Leading-zero count of a 128-bit value as a balanced tree.
module sbc_plane_lzc (
  input  logic [127:0] value,
  output logic [6:0]   count,
  output logic         nonzero
);

  // node n of level k covers bits 127-n*2^k down to 128-(n+1)*2^k
  for (genvar k = 1; k <= 7; k++) begin : g_level
    localparam int NODES = 128 >> k;

    logic [NODES-1:0]   node_valid;
    logic [NODES*k-1:0] node_count;  // node n at [n*k +: k]

    for (genvar n = 0; n < NODES; n++) begin : g_node
      if (k == 1) begin : g_leaf
        assign node_valid[n] = value[127-2*n] | value[126-2*n];
        assign node_count[n] = ~value[127-2*n];
      end else begin : g_merge
        logic high_valid;

        assign high_valid = g_level[k-1].node_valid[2*n];
        assign node_valid[n] = high_valid | g_level[k-1].node_valid[2*n+1];
        assign node_count[n*k +: k] = high_valid ? {1'b0, g_level[k-1].node_count[2*n*(k-1) +: k-1]} : {1'b1, g_level[k-1].node_count[(2*n+1)*(k-1) +: k-1]};
      end
    end
  end

  assign count = g_level[7].node_count;
  assign nonzero = g_level[7].node_valid[0];

endmodule
