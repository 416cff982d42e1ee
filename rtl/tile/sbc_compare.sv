// Unsigned less-than and equality of two values as a balanced tree.
module sbc_compare #(
  parameter int WIDTH = 32    // power of two
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic             less,
  output logic             equal
);

  function automatic int levels_for(int width);
    int levels = 0;
    while ((1 << levels) < width) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = levels_for(WIDTH);

  // node n of level l covers bits [(n+1)*2^l-1 : n*2^l]
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int NODES = WIDTH >> l;

    logic [NODES-1:0] node_less;
    logic [NODES-1:0] node_equal;

    if (l == 0) begin : g_bits
      assign node_less = ~a & b;
      assign node_equal = ~(a ^ b);
    end else begin : g_merge
      for (genvar n = 0; n < NODES; n++) begin : g_node
        assign node_less[n] = g_level[l-1].node_less[2*n+1] | (g_level[l-1].node_equal[2*n+1] & g_level[l-1].node_less[2*n]);
        assign node_equal[n] = g_level[l-1].node_equal[2*n+1] & g_level[l-1].node_equal[2*n];
      end
    end
  end

  assign less = g_level[LEVELS].node_less[0];
  assign equal = g_level[LEVELS].node_equal[0];

endmodule
