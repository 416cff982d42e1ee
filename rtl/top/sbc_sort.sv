// Central sort: ranks the surviving tiles on their keys and scatters them nearest first.
module sbc_sort #(
  parameter int TAG_WIDTH = 33
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 in_valid,
  input  logic [15:0]          in_hit,
  input  logic [191:0]         in_key,     // position i at [12i+11:12i]
  input  logic [15:0]          in_enable,
  input  logic [4:0]           in_limit,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [4:0]           out_count,
  output logic [255:0]         out_record,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // ====================================================================
  // E10 SORT INPUT REGISTER
  // ====================================================================

  logic                 valid_q10;
  logic [15:0]          hit_q10;
  logic [11:0]          key_q10 [0:15];
  logic [15:0]          enable_q10;
  logic [4:0]           limit_q10;
  logic [TAG_WIDTH-1:0] tag_q10;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q10 <= 1'b0;
    end else begin
      valid_q10 <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    hit_q10 <= in_hit;
    enable_q10 <= in_enable;
    limit_q10 <= in_limit;
    tag_q10 <= in_tag;
  end

  for (genvar i = 0; i < 16; i++) begin : g_key_q10
    always_ff @(posedge clk) begin
      key_q10[i] <= in_key[12*i+11:12*i];
    end
  end

  // ====================================================================
  // E11 PAIRWISE COMPARE
  // ====================================================================

  logic [15:0] survivor;

  assign survivor = hit_q10 & enable_q10;

  // Pair (i, j) with i < j is bit pair_index(i, j). It is set when position i goes first,
  // so ties favour the lower position.
  function automatic int pair_index(int i, int j);
    return 15 * i - (i * (i - 1)) / 2 + (j - i - 1);
  endfunction

  logic [119:0] precedes;

  for (genvar i = 0; i < 16; i++) begin : g_compare_row
    for (genvar j = i + 1; j < 16; j++) begin : g_compare_column
      assign precedes[pair_index(i, j)] = key_q10[i] <= key_q10[j];
    end
  end

  // E11 register
  logic                 valid_q11;
  logic [119:0]         precedes_q11;
  logic [15:0]          survivor_q11;
  logic [11:0]          key_q11 [0:15];
  logic [4:0]           limit_q11;
  logic [TAG_WIDTH-1:0] tag_q11;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q11 <= 1'b0;
    end else begin
      valid_q11 <= valid_q10;
    end
  end

  always_ff @(posedge clk) begin
    precedes_q11 <= precedes;
    survivor_q11 <= survivor;
    limit_q11 <= limit_q10;
    tag_q11 <= tag_q10;
  end

  for (genvar i = 0; i < 16; i++) begin : g_stage11
    always_ff @(posedge clk) begin
      key_q11[i] <= key_q10[i];
    end
  end

  // ====================================================================
  // E12 RANK AND COUNT
  // ====================================================================

  // rank of position i: survivors that go before it, at most 15
  logic [4:0] rank [0:15];

  for (genvar i = 0; i < 16; i++) begin : g_rank
    logic [15:0] ahead;

    for (genvar j = 0; j < 16; j++) begin : g_ahead
      if (j < i) begin : g_lower
        assign ahead[j] = survivor_q11[j] & precedes_q11[pair_index(j, i)];
      end else if (j > i) begin : g_higher
        assign ahead[j] = survivor_q11[j] & ~precedes_q11[pair_index(i, j)];
      end else begin : g_self
        assign ahead[j] = 1'b0;
      end
    end

    sbc_sort_popcount u_rank (
      .bits  (ahead),
      .count (rank[i])
    );
  end

  // survivors, then the limit; limits above 16 act as 16
  logic [4:0] survivor_total;
  logic [4:0] limit_clamped;
  logic [4:0] count_d12;

  sbc_sort_popcount u_survivor_total (
    .bits  (survivor_q11),
    .count (survivor_total)
  );

  assign limit_clamped = (limit_q11 > 5'd16) ? 5'd16 : limit_q11;
  assign count_d12 = (survivor_total < limit_clamped) ? survivor_total : limit_clamped;

  // E12 register
  logic                 valid_q12;
  logic [15:0]          survivor_q12;
  logic [3:0]           rank_q12 [0:15];
  logic [11:0]          key_q12 [0:15];
  logic [4:0]           count_q12;
  logic [TAG_WIDTH-1:0] tag_q12;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q12 <= 1'b0;
    end else begin
      valid_q12 <= valid_q11;
    end
  end

  always_ff @(posedge clk) begin
    survivor_q12 <= survivor_q11;
    count_q12 <= count_d12;
    tag_q12 <= tag_q11;
  end

  for (genvar i = 0; i < 16; i++) begin : g_stage12
    always_ff @(posedge clk) begin
      key_q12[i] <= key_q11[i];
      rank_q12[i] <= rank[i][3:0];
    end
  end

  // ====================================================================
  // E13 SCATTER
  // ====================================================================

  logic [15:0] kept;

  for (genvar i = 0; i < 16; i++) begin : g_kept
    assign kept[i] = survivor_q12[i] & ({1'b0, rank_q12[i]} < count_q12);
  end

  // every kept position has its own rank, so each entry ORs in at most one position
  logic [255:0] record_d13;

  for (genvar k = 0; k < 16; k++) begin : g_entry
    logic [15:0] chosen;
    logic [15:0] entry_terms [0:15];
    logic [15:0] entry;

    for (genvar i = 0; i < 16; i++) begin : g_candidate
      assign chosen[i] = kept[i] & (rank_q12[i] == k);
      assign entry_terms[i] = {16{chosen[i]}} & {4'(i), key_q12[i]};
    end

    always_comb begin
      entry = 16'd0;
      for (int i = 0; i < 16; i++) begin
        entry = entry | entry_terms[i];
      end
    end

    assign record_d13[16*k+15:16*k] = entry;
  end

  // E13 record register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_q12;
    end
  end

  always_ff @(posedge clk) begin
    out_count <= count_q12;
    out_record <= record_d13;
    out_tag <= tag_q12;
  end

endmodule
