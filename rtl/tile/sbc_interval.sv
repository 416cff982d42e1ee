// Slab interval of one subtriangle clipped by the ray limits, with hit and sort key.
module sbc_interval (
  input  logic [31:0] entry_normal,
  input  logic [31:0] exit_normal,
  input  logic [95:0] edge_value,     // edge e at [32e+31:32e]
  input  logic [2:0]  edge_entry,     // 1 when the edge scale is negative
  input  logic [31:0] tmin,
  input  logic [31:0] tmax,
  output logic        hit,
  output logic [11:0] key
);

  // candidate order: tmin, tmax, normal entry, normal exit, edges 0 to 2
  localparam int TMIN = 0;
  localparam int TMAX = 1;
  localparam int ENTRY = 2;
  localparam int EXIT = 3;
  localparam int EDGE = 4;

  localparam logic [31:0] NEGATIVE_INFINITY = 32'hFF80_0000;
  localparam logic [31:0] POSITIVE_INFINITY = 32'h7F80_0000;

  // ====================================================================
  // LIMITS AND ORDERED CODES
  // ====================================================================

  logic tmin_nan;
  logic tmax_nan;
  logic [31:0] value [0:6];

  assign tmin_nan = (tmin[30:23] == 8'hFF) & (tmin[22:0] != 23'd0);
  assign tmax_nan = (tmax[30:23] == 8'hFF) & (tmax[22:0] != 23'd0);
  assign value[TMIN] = tmin_nan ? NEGATIVE_INFINITY : tmin;
  assign value[TMAX] = tmax_nan ? POSITIVE_INFINITY : tmax;
  assign value[ENTRY] = entry_normal;
  assign value[EXIT] = exit_normal;
  assign value[EDGE] = edge_value[31:0];
  assign value[EDGE+1] = edge_value[63:32];
  assign value[EDGE+2] = edge_value[95:64];

  // Map each value to an unsigned code in numeric order. Negative zero takes the code of
  // positive zero so that the two compare equal.
  logic [31:0] code [0:6];
  logic [6:0]  magnitude_nonzero;
  logic [11:0] candidate_key [0:6];

  for (genvar i = 0; i < 7; i++) begin : g_code
    assign magnitude_nonzero[i] = (value[i][30:0] != 31'd0);
    assign code[i] = (value[i][31] & magnitude_nonzero[i]) ? ~value[i] : {1'b1, value[i][30:0]};
    assign candidate_key[i] = (~value[i][31] & magnitude_nonzero[i]) ? value[i][30:19] : 12'd0;
  end

  // ====================================================================
  // PAIRWISE COMPARES
  // ====================================================================

  // less[i][j] and equal[i][j] are built only for the pairs that are used
  logic less [0:6][0:6];
  logic equal [0:6][0:6];

  for (genvar i = 0; i < 7; i++) begin : g_row
    for (genvar j = 0; j < 7; j++) begin : g_column
      if ((i == TMIN && j == TMAX) || (i == TMIN && j == EXIT) || (i == ENTRY && j == TMAX) || (i == ENTRY && j == EXIT) || (i == TMIN && j == ENTRY) || (i < EDGE && j >= EDGE) || (i >= EDGE && j > i)) begin : g_pair
        sbc_compare #(
          .WIDTH (32)
        ) u_compare (
          .a     (code[i]),
          .b     (code[j]),
          .less  (less[i][j]),
          .equal (equal[i][j])
        );
      end else begin : g_none
        assign less[i][j] = 1'b0;
        assign equal[i][j] = 1'b0;
      end
    end
  end

  // edges as entries and exits
  logic [2:0] edge_exit;

  assign edge_exit = ~edge_entry;

  // ====================================================================
  // HIT
  // ====================================================================

  // Every live entry must lie at or below every live exit.
  logic       limits_hit;
  logic [2:0] edge_limits_hit;
  logic [2:0] edge_pair_hit;

  assign limits_hit = (less[TMIN][TMAX] | equal[TMIN][TMAX]) & (less[TMIN][EXIT] | equal[TMIN][EXIT]) & (less[ENTRY][TMAX] | equal[ENTRY][TMAX]) & (less[ENTRY][EXIT] | equal[ENTRY][EXIT]);

  for (genvar e = 0; e < 3; e++) begin : g_edge_hit
    logic as_entry_hit;
    logic as_exit_hit;

    assign as_entry_hit = ~less[TMAX][EDGE+e] & ~less[EXIT][EDGE+e];
    assign as_exit_hit = (less[TMIN][EDGE+e] | equal[TMIN][EDGE+e]) & (less[ENTRY][EDGE+e] | equal[ENTRY][EDGE+e]);
    assign edge_limits_hit[e] = edge_entry[e] ? as_entry_hit : as_exit_hit;
  end

  // edge pairs (0,1), (0,2), (1,2)
  assign edge_pair_hit[0] = ~(edge_entry[0] & edge_exit[1] & ~(less[EDGE][EDGE+1] | equal[EDGE][EDGE+1])) & ~(edge_exit[0] & edge_entry[1] & less[EDGE][EDGE+1]);
  assign edge_pair_hit[1] = ~(edge_entry[0] & edge_exit[2] & ~(less[EDGE][EDGE+2] | equal[EDGE][EDGE+2])) & ~(edge_exit[0] & edge_entry[2] & less[EDGE][EDGE+2]);
  assign edge_pair_hit[2] = ~(edge_entry[1] & edge_exit[2] & ~(less[EDGE+1][EDGE+2] | equal[EDGE+1][EDGE+2])) & ~(edge_exit[1] & edge_entry[2] & less[EDGE+1][EDGE+2]);

  assign hit = limits_hit & (&edge_limits_hit) & (&edge_pair_hit);

  // ====================================================================
  // KEY OF THE LARGEST ENTRY
  // ====================================================================

  // Equal codes carry equal keys, so ties may select several candidates at once.
  logic [4:0] select;

  assign select[0] = ~less[TMIN][ENTRY] & (edge_exit[0] | ~less[TMIN][EDGE]) & (edge_exit[1] | ~less[TMIN][EDGE+1]) & (edge_exit[2] | ~less[TMIN][EDGE+2]);
  assign select[1] = (less[TMIN][ENTRY] | equal[TMIN][ENTRY]) & (edge_exit[0] | ~less[ENTRY][EDGE]) & (edge_exit[1] | ~less[ENTRY][EDGE+1]) & (edge_exit[2] | ~less[ENTRY][EDGE+2]);
  assign select[2] = edge_entry[0] & (less[TMIN][EDGE] | equal[TMIN][EDGE]) & (less[ENTRY][EDGE] | equal[ENTRY][EDGE]) & (edge_exit[1] | ~less[EDGE][EDGE+1]) & (edge_exit[2] | ~less[EDGE][EDGE+2]);
  assign select[3] = edge_entry[1] & (less[TMIN][EDGE+1] | equal[TMIN][EDGE+1]) & (less[ENTRY][EDGE+1] | equal[ENTRY][EDGE+1]) & (edge_exit[0] | less[EDGE][EDGE+1] | equal[EDGE][EDGE+1]) & (edge_exit[2] | ~less[EDGE+1][EDGE+2]);
  assign select[4] = edge_entry[2] & (less[TMIN][EDGE+2] | equal[TMIN][EDGE+2]) & (less[ENTRY][EDGE+2] | equal[ENTRY][EDGE+2]) & (edge_exit[0] | less[EDGE][EDGE+2] | equal[EDGE][EDGE+2]) & (edge_exit[1] | less[EDGE+1][EDGE+2] | equal[EDGE+1][EDGE+2]);

  assign key = ({12{select[0]}} & candidate_key[TMIN]) | ({12{select[1]}} & candidate_key[ENTRY]) | ({12{select[2]}} & candidate_key[EDGE]) | ({12{select[3]}} & candidate_key[EDGE+1]) | ({12{select[4]}} & candidate_key[EDGE+2]);

endmodule
