// ----------------------------------------------------------------------------
// alder_lane_rotator.sv : rotation datapath, products, sums and rounding
// ----------------------------------------------------------------------------
module alder_lane_rotator #(
  parameter int MULTIPLIERS = 4
) (
  input  logic               clk,
  input  logic               flush,

  input  logic               issue_rotate,
  input  logic               issue_scale,
  input  logic               issue_whiten,
  input  logic               issue_gamma,
  input  logic [31:0]        issue_r,
  input  logic [31:0]        issue_x,
  input  logic [5:0]         issue_shift,
  input  logic               issue_command,
  input  logic [3:0]         issue_row,
  input  logic [3:0]         issue_column,
  input  logic               issue_last,
  output logic               ready,
  output logic               idle,

  input  logic               coef_load,
  input  logic signed [17:0] coef_c,
  input  logic signed [17:0] coef_s,
  input  logic signed [17:0] coef_q,

  output logic               inner_valid,
  output logic               inner_last,
  output logic signed [34:0] inner_i,
  output logic signed [34:0] inner_q,

  output logic               result_valid,
  output logic               result_rotate,
  output logic               result_scale,
  output logic               result_whiten,
  output logic               result_command,
  output logic [3:0]         result_row,
  output logic [3:0]         result_column,
  output logic               result_last,
  output logic [31:0]        result_r,
  output logic [31:0]        result_x,
  output logic               result_saturated
);

  // A rotation has 12 products in slots s = 4 t + o (term t, output o), and
  // the scale, whiten and gamma operations have 4 (t = 0). Slot s is taken by
  // multiplier s mod M in cycle s div M, so output o is fed by multipliers
  // (o - M k) mod 4 and that plus 4.
  localparam int                 RotateCycles = (12 + MULTIPLIERS - 1) / MULTIPLIERS;
  localparam int                 PairCycles   = (4 + MULTIPLIERS - 1) / MULTIPLIERS;
  localparam int                 Feeds        = (MULTIPLIERS > 4) ? 2 : 1;
  localparam logic signed [34:0] RotateHalf   = 35'sd16384;

  // ---------------------------------------------------------------------------
  // Entry and coefficient registers
  // ---------------------------------------------------------------------------
  logic signed [15:0] entry_ri;
  logic signed [15:0] entry_rq;
  logic signed [15:0] entry_xi;
  logic signed [15:0] entry_xq;
  logic [5:0]         entry_shift;
  logic               entry_rotate;
  logic               entry_scale;
  logic               entry_whiten;
  logic               entry_gamma;
  logic [9:0]         entry_tag;

  logic signed [17:0] coef_c_q;
  logic signed [17:0] coef_s_q;
  logic signed [17:0] coef_s_negative;
  logic signed [17:0] coef_q_q;
  logic signed [17:0] coef_q_negative;

  logic               issue;

  assign issue = issue_rotate || issue_scale || issue_whiten || issue_gamma;

  always_ff @(posedge clk) begin
    if (issue) begin
      entry_ri <= issue_r[31:16];
      entry_rq <= issue_r[15:0];
      entry_xi <= issue_x[31:16];
      entry_xq <= issue_x[15:0];
      entry_shift <= issue_shift;
      entry_rotate <= issue_rotate;
      entry_scale <= issue_scale;
      entry_whiten <= issue_whiten;
      entry_gamma <= issue_gamma;
      entry_tag <= {issue_command, issue_row, issue_column, issue_last};
    end
  end

  always_ff @(posedge clk) begin
    if (coef_load) begin
      coef_c_q <= coef_c;
      coef_s_q <= coef_s;
      coef_q_q <= coef_q;
    end
  end

  // negated in the operand stage, which has time to spare
  assign coef_s_negative = -coef_s_q;
  assign coef_q_negative = -coef_q_q;

  // ---------------------------------------------------------------------------
  // Operand sequencing
  // ---------------------------------------------------------------------------
  logic       operand_active;
  logic [2:0] operand_cycle;
  logic       operand_final;

  assign operand_final = operand_cycle == 3'(entry_rotate ? RotateCycles - 1 : PairCycles - 1);
  assign ready = !operand_active || operand_final;

  always_ff @(posedge clk) begin
    if (flush) begin
      operand_active <= 1'b0;
      operand_cycle <= '0;
    end else if (issue) begin
      operand_active <= 1'b1;
      operand_cycle <= '0;
    end else if (operand_active) begin
      operand_active <= !operand_final;
      operand_cycle <= operand_cycle + 1'b1;
    end
  end

  // operand selection
  logic signed [15:0] data_operand [MULTIPLIERS];
  logic signed [17:0] coef_operand [MULTIPLIERS];

  always_comb begin
    int slot;
    int term;
    int output_index;
    for (int m = 0; m < MULTIPLIERS; m++) begin
      slot = int'(operand_cycle) * MULTIPLIERS + m;
      term = slot / 4;
      output_index = slot % 4;
      data_operand[m] = '0;
      coef_operand[m] = coef_c_q;
      if (operand_active && entry_rotate && slot < 12) begin
        case (term * 4 + output_index)
          0:       data_operand[m] = entry_ri;
          1:       data_operand[m] = entry_rq;
          2:       data_operand[m] = entry_xi;
          3:       data_operand[m] = entry_xq;
          4:       data_operand[m] = entry_xi;
          5:       data_operand[m] = entry_xq;
          6:       data_operand[m] = entry_ri;
          7:       data_operand[m] = entry_rq;
          8:       data_operand[m] = entry_xq;
          9:       data_operand[m] = entry_xi;
          10:      data_operand[m] = entry_rq;
          default: data_operand[m] = entry_ri;
        endcase
        case (term * 4 + output_index)
          0, 1, 2, 3: coef_operand[m] = coef_c_q;
          4, 5:       coef_operand[m] = coef_s_q;
          6, 7:       coef_operand[m] = coef_s_negative;
          8, 10:      coef_operand[m] = coef_q_q;
          default:    coef_operand[m] = coef_q_negative;
        endcase
      end else if (operand_active && !entry_rotate && slot < 4) begin
        data_operand[m] = output_index[0] ? entry_rq : entry_ri;
        case (output_index)
          1:       coef_operand[m] = coef_s_negative;
          2:       coef_operand[m] = coef_s_q;
          default: coef_operand[m] = coef_c_q;
        endcase
      end
    end
  end

  // preload of the first cycle: rounding half, or the whitened element
  // scaled up so that one floor shift gives y - round(r w)
  function automatic logic signed [34:0] preload(
    input logic               rotate,
    input logic               scale,
    input logic               whiten,
    input logic signed [15:0] element,
    input logic [5:0]         shift
  );
    logic [34:0] half;
    logic [34:0] below_half;
    for (int b = 0; b < 35; b++) begin
      half[b] = shift == 6'(b + 1);
      below_half[b] = 6'(b + 1) < shift;
    end
    if (rotate) begin
      return RotateHalf;
    end
    if (scale) begin
      return half;
    end
    if (whiten) begin
      return (35'(element) <<< shift[3:0]) | below_half;
    end
    return '0;
  endfunction

  logic               operand_valid;
  logic               operand_first;
  logic               operand_last;
  logic [2:0]         operand_cycle_q;
  logic               operand_rotate;
  logic               operand_scale;
  logic               operand_whiten;
  logic               operand_gamma;
  logic [5:0]         operand_shift;
  logic [9:0]         operand_tag;
  logic signed [34:0] operand_preload_i;
  logic signed [34:0] operand_preload_q;

  always_ff @(posedge clk) begin
    if (flush) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= operand_active;
    end
  end

  always_ff @(posedge clk) begin
    operand_first <= operand_cycle == 0;
    operand_last <= operand_final;
    operand_cycle_q <= operand_cycle;
    operand_rotate <= entry_rotate;
    operand_scale <= entry_scale;
    operand_whiten <= entry_whiten;
    operand_gamma <= entry_gamma;
    operand_shift <= entry_shift;
    operand_tag <= entry_tag;
    operand_preload_i <= preload(entry_rotate, entry_scale, entry_whiten, entry_xi, entry_shift);
    operand_preload_q <= preload(entry_rotate, entry_scale, entry_whiten, entry_xq, entry_shift);
  end

  // ---------------------------------------------------------------------------
  // Multipliers
  // ---------------------------------------------------------------------------
  logic [34:0] product_sum [MULTIPLIERS];
  logic [34:0] product_carry [MULTIPLIERS];

  for (genvar m = 0; m < MULTIPLIERS; m++) begin : g_multiplier
    alder_lane_multiplier u_multiplier (
      .clk           (clk),
      .multiplier    (data_operand[m]),
      .multiplicand  (coef_operand[m]),
      .product_sum   (product_sum[m]),
      .product_carry (product_carry[m])
    );
  end

  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic [2:0]         product_cycle;
  logic               product_rotate;
  logic               product_scale;
  logic               product_whiten;
  logic               product_gamma;
  logic [5:0]         product_shift;
  logic [9:0]         product_tag;
  logic signed [34:0] product_preload_i;
  logic signed [34:0] product_preload_q;

  always_ff @(posedge clk) begin
    if (flush) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_first <= operand_first;
    product_last <= operand_last;
    product_cycle <= operand_cycle_q;
    product_rotate <= operand_rotate;
    product_scale <= operand_scale;
    product_whiten <= operand_whiten;
    product_gamma <= operand_gamma;
    product_shift <= operand_shift;
    product_tag <= operand_tag;
    product_preload_i <= operand_preload_i;
    product_preload_q <= operand_preload_q;
  end

  // ---------------------------------------------------------------------------
  // Sums
  // ---------------------------------------------------------------------------
  logic signed [34:0] sum [4];
  logic               sum_valid;
  logic               sum_rotate;
  logic               sum_scale;
  logic               sum_whiten;
  logic               sum_gamma;
  logic [5:0]         sum_shift;
  logic [9:0]         sum_tag;

  for (genvar o = 0; o < 4; o++) begin : g_sum
    logic [34:0] feed_sum [Feeds];
    logic [34:0] feed_carry [Feeds];
    logic [34:0] start;
    logic [34:0] total;

    always_comb begin
      for (int f = 0; f < Feeds; f++) begin
        feed_sum[f] = '0;
        feed_carry[f] = '0;
        for (int m = 4 * f; m < MULTIPLIERS && m < 4 * f + 4; m++) begin
          if ((int'(product_cycle) * MULTIPLIERS + m) % 4 == o) begin
            feed_sum[f] = product_sum[m];
            feed_carry[f] = product_carry[m];
          end
        end
      end
    end

    always_comb begin
      if (!product_first) begin
        start = sum[o];
      end else if (o == 0) begin
        start = product_preload_i;
      end else if (o == 2) begin
        start = product_preload_q;
      end else begin
        start = product_rotate ? RotateHalf : '0;
      end
    end

    if (Feeds == 2) begin : g_two
      assign total = start + feed_sum[0] + feed_carry[0] + feed_sum[1] + feed_carry[1];
    end else begin : g_one
      assign total = start + feed_sum[0] + feed_carry[0];
    end

    // Loaded every cycle, with no enable: the enable's mux in front of the
    // scan flop cost the accumulate about 0.5 ns at ss. Between operations
    // the products are zero, and the first product cycle of an operation
    // starts from the preload, so only the value after an operation's last
    // product cycle is read, in the cycle that sum_valid marks.
    always_ff @(posedge clk) begin
      sum[o] <= total;
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid && product_last;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid && product_last) begin
      sum_rotate <= product_rotate;
      sum_scale <= product_scale;
      sum_whiten <= product_whiten;
      sum_gamma <= product_gamma;
      sum_shift <= product_shift;
      sum_tag <= product_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Pair sums
  // ---------------------------------------------------------------------------
  logic signed [34:0] combined [4];
  logic               combined_valid;
  logic               combined_rotate;
  logic               combined_scale;
  logic               combined_whiten;
  logic               combined_gamma;
  logic [5:0]         combined_shift;
  logic [9:0]         combined_tag;

  always_ff @(posedge clk) begin
    if (flush) begin
      combined_valid <= 1'b0;
    end else begin
      combined_valid <= sum_valid;
    end
  end

  // The pair sums have no enable either, for the same reason: they are read
  // only in the cycle that combined_valid marks, by the result registers and
  // by the inner product accumulator (inner_valid).
  always_ff @(posedge clk) begin
    combined[0] <= sum[0];
    combined[1] <= sum[1];
    combined[2] <= sum_rotate ? sum[2] : sum[0] + sum[1];
    combined[3] <= sum_rotate ? sum[3] : sum[2] + sum[3];
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      combined_rotate <= sum_rotate;
      combined_scale <= sum_scale;
      combined_whiten <= sum_whiten;
      combined_gamma <= sum_gamma;
      combined_shift <= sum_shift;
      combined_tag <= sum_tag;
    end
  end

  // gamma terms: conj(a) b with b in the coefficients (c = bq, s = bi)
  assign inner_valid = combined_valid && combined_gamma;
  assign inner_last = combined_tag[0];
  assign inner_i = combined[3];
  assign inner_q = combined[2];

  // ---------------------------------------------------------------------------
  // Shift and saturation
  // ---------------------------------------------------------------------------
  function automatic logic [16:0] saturate(input logic signed [34:0] value, input logic [5:0] shift);
    logic signed [34:0] shifted;
    shifted = value >>> shift;
    if (shifted > 35'sd32767) begin
      return {1'b1, 16'h7fff};
    end
    if (shifted < -35'sd32768) begin
      return {1'b1, 16'h8000};
    end
    return {1'b0, shifted[15:0]};
  endfunction

  logic [16:0] rounded [4];
  logic [5:0]  element_shift;

  assign element_shift = combined_rotate ? 6'd15 : combined_shift;
  assign rounded[0] = saturate(combined[0], 6'd15);
  assign rounded[1] = saturate(combined[1], 6'd15);
  assign rounded[2] = saturate(combined[2], element_shift);
  assign rounded[3] = saturate(combined[3], element_shift);

  always_ff @(posedge clk) begin
    if (flush) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= combined_valid && !combined_gamma;
    end
  end

  always_ff @(posedge clk) begin
    if (combined_valid) begin
      result_rotate <= combined_rotate;
      result_scale <= combined_scale;
      result_whiten <= combined_whiten;
      {result_command, result_row, result_column, result_last} <= combined_tag;
      result_r <= {rounded[0][15:0], rounded[1][15:0]};
      result_x <= {rounded[2][15:0], rounded[3][15:0]};
      result_saturated <= (combined_rotate && (rounded[0][16] || rounded[1][16])) || rounded[2][16] || rounded[3][16];
    end
  end

  assign idle = !operand_active && !operand_valid && !product_valid && !sum_valid && !combined_valid && !result_valid;

endmodule
