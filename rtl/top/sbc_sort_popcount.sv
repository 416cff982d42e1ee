// Population count of 16 bits as an adder tree.
module sbc_sort_popcount (
  input  logic [15:0] bits,
  output logic [4:0]  count
);

  logic [1:0] pair [0:7];
  logic [2:0] quad [0:3];
  logic [3:0] octet [0:1];

  for (genvar i = 0; i < 8; i++) begin : g_pair
    assign pair[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
  end

  for (genvar i = 0; i < 4; i++) begin : g_quad
    assign quad[i] = {1'b0, pair[2*i]} + {1'b0, pair[2*i+1]};
  end

  for (genvar i = 0; i < 2; i++) begin : g_octet
    assign octet[i] = {1'b0, quad[2*i]} + {1'b0, quad[2*i+1]};
  end

  assign count = {1'b0, octet[0]} + {1'b0, octet[1]};

endmodule
