// Kogge-Stone adder giving the sums for carry-in 0 and carry-in 1 from one prefix tree.
module sbc_prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] sum_plus_one
);

  function automatic int levels_for(int width);
    int levels = 0;
    while ((1 << levels) < width) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = levels_for(WIDTH);

  logic [WIDTH-1:0] half_sum;

  assign half_sum = a ^ b;

  // level l combines each bit with the group 2^(l-1) bits below it
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    logic [WIDTH-1:0] generate_group;
    logic [WIDTH-1:0] propagate_group;

    if (l == 0) begin : g_bits
      assign generate_group = a & b;
      assign propagate_group = half_sum;
    end else begin : g_combine
      for (genvar i = 0; i < WIDTH; i++) begin : g_node
        if (i >= (1 << (l - 1))) begin : g_merge
          assign generate_group[i] = g_level[l-1].generate_group[i] | (g_level[l-1].propagate_group[i] & g_level[l-1].generate_group[i-(1<<(l-1))]);
          assign propagate_group[i] = g_level[l-1].propagate_group[i] & g_level[l-1].propagate_group[i-(1<<(l-1))];
        end else begin : g_pass
          assign generate_group[i] = g_level[l-1].generate_group[i];
          assign propagate_group[i] = g_level[l-1].propagate_group[i];
        end
      end
    end
  end

  // carries into each bit
  logic [WIDTH-1:0] group_generate;
  logic [WIDTH-1:0] group_propagate;

  assign group_generate = g_level[LEVELS].generate_group;
  assign group_propagate = g_level[LEVELS].propagate_group;

  assign sum = half_sum ^ {group_generate[WIDTH-2:0], 1'b0};
  assign sum_plus_one = half_sum ^ {group_generate[WIDTH-2:0] | group_propagate[WIDTH-2:0], 1'b1};

endmodule
