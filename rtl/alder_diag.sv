// =============================================================================
// alder_diag.sv : diagonal cell of the rotation lane
// =============================================================================

module alder_diag (
  input  logic               clk,
  input  logic               clear,
  // QR rotation
  input  logic               qr_start,
  input  logic [14:0]        qr_r,
  input  logic signed [15:0] qr_ai,
  input  logic signed [15:0] qr_aq,
  output logic               qr_valid,
  output logic               qr_identity,
  output logic signed [16:0] qr_c,
  output logic signed [16:0] qr_si,
  output logic signed [16:0] qr_sq,
  output logic [14:0]        qr_rho,
  output logic               qr_saturated,
  // reciprocal at freeze
  input  logic               recip_start,
  input  logic [14:0]        recip_value,
  output logic               recip_valid,
  output logic [16:0]        recip_inv,
  output logic [4:0]         recip_shift,
  output logic               recip_zero,
  // norm accumulators
  input  logic               norm_clear,
  input  logic               norm_en_a,
  input  logic [31:0]        norm_word_a,
  input  logic               norm_en_b,
  input  logic [31:0]        norm_word_b,
  output logic [39:0]        norm_alpha,
  output logic [39:0]        norm_beta,
  // rotation forming
  input  logic               form_start,
  input  logic signed [39:0] form_gamma_i,
  input  logic signed [39:0] form_gamma_q,
  output logic               form_valid,
  output logic               form_skip,
  output logic signed [16:0] form_c,
  output logic signed [16:0] form_ui,
  output logic signed [16:0] form_uq,
  output logic               busy
);

  localparam logic [1:0] OP_IDLE  = 2'd0;
  localparam logic [1:0] OP_QR    = 2'd1;
  localparam logic [1:0] OP_RECIP = 2'd2;
  localparam logic [1:0] OP_FORM  = 2'd3;

  localparam logic [4:0] QR_LAST    = 5'd11;
  localparam logic [4:0] RECIP_LAST = 5'd6;
  localparam logic [4:0] FORM_LAST  = 5'd28;

  localparam logic [17:0] HALF_Q18 = 18'h20000;
  localparam logic [17:0] HALF_Q15 = 18'h04000;

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  // Every strobe below is decoded from the next state and registered, so that
  // no datapath select waits for a decoder.
  logic [1:0] op_q;
  logic [4:0] step_q;
  logic [1:0] op_next;
  logic [4:0] step_next;
  logic       busy_q;

  always_comb begin
    op_next = op_q;
    step_next = step_q + 5'd1;
    case (op_q)
      OP_IDLE: begin
        step_next = 5'd1;
        if (qr_start) begin
          op_next = OP_QR;
        end else if (recip_start) begin
          op_next = OP_RECIP;
        end else if (form_start) begin
          op_next = OP_FORM;
        end else begin
          step_next = '0;
        end
      end
      OP_QR: begin
        if (step_q == QR_LAST) begin
          op_next = OP_IDLE;
          step_next = '0;
        end
      end
      OP_RECIP: begin
        if (step_q == RECIP_LAST) begin
          op_next = OP_IDLE;
          step_next = '0;
        end
      end
      default: begin
        if (step_q == FORM_LAST) begin
          op_next = OP_IDLE;
          step_next = '0;
        end
      end
    endcase
  end

  // Step strobes. QR: 1 sum of squares, 2-5 root, 6-9 divide, 7 scale,
  // 10 products, 11 round. Forming: 1 exponent, 2 mantissas, 3 G^2, 4-8 root g,
  // 8 (2G)^2 + d^2, 9-13 root h, 9-12 divide by g, 13 G inv, 14 e, P and Q,
  // 15 P^2 + Q^2, 16-20 root N, 21-24 divide by N, 25 (P, Q) inv, 26 c and s,
  // 27 s e, 28 u.
  logic qr_scale;
  logic qr_finish;
  logic recip_prepare;
  logic recip_finish;
  logic form_exponent;
  logic form_mantissa;
  logic form_load_h;
  logic form_scale_e;
  logic form_phase;
  logic form_sign;
  logic form_scale_n;
  logic form_angle;
  logic form_product_u;
  logic form_finish;
  logic root_load;
  logic divide_root;
  logic mult_inv;

  logic next_qr;
  logic next_recip;
  logic next_form;

  assign next_qr = (op_next == OP_QR);
  assign next_recip = (op_next == OP_RECIP);
  assign next_form = (op_next == OP_FORM);

  always_ff @(posedge clk) begin
    if (clear) begin
      op_q <= OP_IDLE;
      step_q <= '0;
      busy_q <= 1'b0;
      qr_scale <= 1'b0;
      qr_finish <= 1'b0;
      recip_prepare <= 1'b0;
      recip_finish <= 1'b0;
      form_exponent <= 1'b0;
      form_mantissa <= 1'b0;
      form_load_h <= 1'b0;
      form_scale_e <= 1'b0;
      form_phase <= 1'b0;
      form_sign <= 1'b0;
      form_scale_n <= 1'b0;
      form_angle <= 1'b0;
      form_product_u <= 1'b0;
      form_finish <= 1'b0;
      root_load <= 1'b0;
      divide_root <= 1'b0;
      mult_inv <= 1'b0;
    end else begin
      op_q <= op_next;
      step_q <= step_next;
      busy_q <= (op_next != OP_IDLE);
      qr_scale <= next_qr && (step_next == 5'd7);
      qr_finish <= next_qr && (step_next == QR_LAST);
      recip_prepare <= next_recip && (step_next == 5'd1);
      recip_finish <= next_recip && (step_next == RECIP_LAST);
      form_exponent <= next_form && (step_next == 5'd1);
      form_mantissa <= next_form && (step_next == 5'd2);
      form_load_h <= next_form && (step_next == 5'd7);
      form_scale_e <= next_form && (step_next == 5'd10);
      form_phase <= next_form && (step_next == 5'd14);
      form_sign <= next_form && (step_next == 5'd15);
      form_scale_n <= next_form && (step_next == 5'd22);
      form_angle <= next_form && (step_next == 5'd26);
      form_product_u <= next_form && (step_next == 5'd27);
      form_finish <= next_form && (step_next == FORM_LAST);
      // square roots of g^2, d^2 + 4 g^2 and P^2 + Q^2 in forming
      root_load <= (next_qr && (step_next == 5'd1))
                || (next_form && ((step_next == 5'd4) || (step_next == 5'd9) || (step_next == 5'd16)));
      divide_root <= (next_qr && (step_next == 5'd6))
                  || (next_form && ((step_next == 5'd9) || (step_next == 5'd21)));
      mult_inv <= (next_qr && (step_next == 5'd10))
               || (next_form && ((step_next == 5'd13) || (step_next == 5'd25)));
    end
  end

  assign busy = busy_q;

  // ---------------------------------------------------------------------------
  // Square root and reciprocal
  // ---------------------------------------------------------------------------
  logic [33:0] square_sum;
  logic [16:0] root;
  logic [18:0] root_x3;
  logic [16:0] root_gap;
  logic [4:0]  root_bits;
  logic        root_pow2;

  // The three-entry registers below are packed arrays: an unpacked one
  // becomes a memory in synthesis, whose word registers the synthesized
  // netlist names differently from the RTL once memory ports are widened,
  // and the RTL equivalence check then pairs the wrong registers. Their
  // entries are only moved and shifted left, never compared or extended,
  // so they carry no sign.
  logic [2:0][17:0] operand_q;
  logic [16:0] divisor;
  logic [16:0] inv;
  logic [4:0]  shift;
  logic        zero;

  alder_sqrt u_sqrt (
    .clk       (clk),
    .clear     (clear),
    .load      (root_load),
    .operand   (square_sum),
    .root      (root),
    .root_x3   (root_x3),
    .root_gap  (root_gap),
    .root_bits (root_bits),
    .root_pow2 (root_pow2)
  );

  alder_recip u_recip (
    .clk         (clk),
    .clear       (clear),
    .start_root  (divide_root),
    .root        (root),
    .root_x3     (root_x3),
    .root_gap    (root_gap),
    .root_bits   (root_bits),
    .root_pow2   (root_pow2),
    .start_value (recip_prepare),
    .value       (operand_q[0][16:0]),
    .divisor     (divisor),
    .inv         (inv),
    .shift       (shift),
    .zero        (zero)
  );

  // ---------------------------------------------------------------------------
  // Multipliers
  // ---------------------------------------------------------------------------
  // While idle the multipliers square the port operands of a QR start or of
  // the norm words. While busy they take the operand registers, or the
  // reciprocal as the second factor.
  logic [2:0][17:0]   factor_a_q;
  logic [2:0][17:0]   factor_b_q;
  logic signed [17:0] port_operand [4];
  logic signed [17:0] mult_a [4];
  logic signed [17:0] mult_b [4];
  logic [17:0]        mult_half;
  logic [39:0]        mult_sum [4];
  logic [39:0]        mult_carry [4];

  assign port_operand[0] = qr_start ? 18'(qr_r) : 18'(signed'(norm_word_a[31:16]));
  assign port_operand[1] = qr_start ? 18'(qr_ai) : 18'(signed'(norm_word_a[15:0]));
  assign port_operand[2] = qr_start ? 18'(qr_aq) : 18'(signed'(norm_word_b[31:16]));
  assign port_operand[3] = 18'(signed'(norm_word_b[15:0]));

  always_comb begin
    if (mult_inv) begin
      mult_half = HALF_Q18;
    end else if (form_product_u) begin
      mult_half = HALF_Q15;
    end else begin
      mult_half = '0;
    end
  end

  for (genvar j = 0; j < 3; j++) begin : g_mult_select
    assign mult_a[j] = busy_q ? factor_a_q[j] : port_operand[j];
    assign mult_b[j] = !busy_q ? port_operand[j] : mult_inv ? 18'(inv) : factor_b_q[j];
  end

  assign mult_a[3] = port_operand[3];
  assign mult_b[3] = port_operand[3];

  for (genvar j = 0; j < 4; j++) begin : g_mult
    // The half port is connected last, because Icarus rejects the output
    // selects after an input expression that uses j.
    alder_diag_mult u_mult (
      .clk     (clk),
      .a       (mult_a[j]),
      .b       (mult_b[j]),
      .sum_q   (mult_sum[j]),
      .carry_q (mult_carry[j]),
      .half    ((j < 3) ? mult_half : 18'd0)
    );
  end

  // Carry-save adder, so that every wide sum ends in a single two-input add
  function automatic logic [39:0] csa_sum(logic [39:0] x, logic [39:0] y, logic [39:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [39:0] csa_carry(logic [39:0] x, logic [39:0] y, logic [39:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // Products
  logic [39:0] product [3];

  for (genvar j = 0; j < 3; j++) begin : g_product
    assign product[j] = mult_sum[j] + mult_carry[j];
  end

  // Sum of three squares, six rows to two
  logic [39:0] square_row [8];

  assign square_row[0] = csa_sum(mult_sum[0], mult_carry[0], mult_sum[1]);
  assign square_row[1] = csa_carry(mult_sum[0], mult_carry[0], mult_sum[1]);
  assign square_row[2] = csa_sum(mult_carry[1], mult_sum[2], mult_carry[2]);
  assign square_row[3] = csa_carry(mult_carry[1], mult_sum[2], mult_carry[2]);
  assign square_row[4] = csa_sum(square_row[0], square_row[1], square_row[2]);
  assign square_row[5] = csa_carry(square_row[0], square_row[1], square_row[2]);
  assign square_row[6] = csa_sum(square_row[4], square_row[5], square_row[3]);
  assign square_row[7] = csa_carry(square_row[4], square_row[5], square_row[3]);
  assign square_sum = 34'(square_row[6] + square_row[7]);

  // ---------------------------------------------------------------------------
  // Norm accumulators
  // ---------------------------------------------------------------------------
  logic        norm_en_a_q;
  logic        norm_en_b_q;
  logic [39:0] alpha_q;
  logic [39:0] beta_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      norm_en_a_q <= 1'b0;
      norm_en_b_q <= 1'b0;
    end else begin
      norm_en_a_q <= norm_en_a;
      norm_en_b_q <= norm_en_b;
    end
  end

  // I^2 + Q^2 of a column and the sum, five rows to two
  logic [39:0] alpha_row [6];
  logic [39:0] beta_row [6];

  assign alpha_row[0] = csa_sum(mult_sum[0], mult_carry[0], mult_sum[1]);
  assign alpha_row[1] = csa_carry(mult_sum[0], mult_carry[0], mult_sum[1]);
  assign alpha_row[2] = csa_sum(alpha_row[0], alpha_row[1], mult_carry[1]);
  assign alpha_row[3] = csa_carry(alpha_row[0], alpha_row[1], mult_carry[1]);
  assign alpha_row[4] = csa_sum(alpha_row[2], alpha_row[3], alpha_q);
  assign alpha_row[5] = csa_carry(alpha_row[2], alpha_row[3], alpha_q);

  assign beta_row[0] = csa_sum(mult_sum[2], mult_carry[2], mult_sum[3]);
  assign beta_row[1] = csa_carry(mult_sum[2], mult_carry[2], mult_sum[3]);
  assign beta_row[2] = csa_sum(beta_row[0], beta_row[1], mult_carry[3]);
  assign beta_row[3] = csa_carry(beta_row[0], beta_row[1], mult_carry[3]);
  assign beta_row[4] = csa_sum(beta_row[2], beta_row[3], beta_q);
  assign beta_row[5] = csa_carry(beta_row[2], beta_row[3], beta_q);

  always_ff @(posedge clk) begin
    if (clear || norm_clear) begin
      alpha_q <= '0;
      beta_q <= '0;
    end else begin
      if (norm_en_a_q) begin
        alpha_q <= alpha_row[4] + alpha_row[5];
      end
      if (norm_en_b_q) begin
        beta_q <= beta_row[4] + beta_row[5];
      end
    end
  end

  assign norm_alpha = alpha_q;
  assign norm_beta = beta_q;

  // ---------------------------------------------------------------------------
  // Rotation forming
  // ---------------------------------------------------------------------------
  logic signed [39:0] gamma_i_q;
  logic signed [39:0] gamma_q_q;
  logic [4:0]         exponent_q;
  logic signed [14:0] delta_q;
  logic               skip_q;
  logic signed [16:0] phase_i_q;
  logic signed [16:0] phase_q_q;

  always_ff @(posedge clk) begin
    if (form_start) begin
      gamma_i_q <= form_gamma_i;
      gamma_q_q <= form_gamma_q;
    end
  end

  // Normalizing shift from the longest of the four sums
  logic [39:0] gamma_i_size;
  logic [39:0] gamma_q_size;
  logic [39:0] sizes;
  logic [5:0]  length;

  assign gamma_i_size = gamma_i_q[39] ? 40'(-gamma_i_q) : 40'(gamma_i_q);
  assign gamma_q_size = gamma_q_q[39] ? 40'(-gamma_q_q) : 40'(gamma_q_q);
  assign sizes = alpha_q | beta_q | gamma_i_size | gamma_q_size;

  always_comb begin
    length = '0;
    for (int i = 0; i < 40; i++) begin
      if (sizes[i]) begin
        length = 6'(i + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (form_exponent) begin
      exponent_q <= (length > 6'd14) ? 5'(length - 6'd14) : 5'd0;
    end
  end

  // Mantissas
  logic [13:0]        alpha_mantissa;
  logic [13:0]        beta_mantissa;
  logic signed [14:0] gamma_i_mantissa;
  logic signed [14:0] gamma_q_mantissa;

  assign alpha_mantissa = 14'(alpha_q >> exponent_q);
  assign beta_mantissa = 14'(beta_q >> exponent_q);
  assign gamma_i_mantissa = 15'(gamma_i_q >>> exponent_q);
  assign gamma_q_mantissa = 15'(gamma_q_q >>> exponent_q);

  always_ff @(posedge clk) begin
    if (form_mantissa) begin
      delta_q <= signed'({1'b0, beta_mantissa}) - signed'({1'b0, alpha_mantissa});
      skip_q <= (gamma_i_mantissa == '0) && (gamma_q_mantissa == '0);
    end
  end

  // P = |d| + h and Q = 2 g, with h from the square root and g the divisor
  logic [16:0] delta_size;
  logic signed [17:0] angle_p;
  logic signed [17:0] angle_q;

  assign delta_size = delta_q[14] ? 17'(-delta_q) : 17'(delta_q);
  assign angle_p = signed'(18'(delta_size + root));
  assign angle_q = signed'({divisor, 1'b0});

  // Phase e, negated when d < 0 so that s e needs no signed s
  always_ff @(posedge clk) begin
    if (form_phase) begin
      phase_i_q <= product[0][34:18];
      phase_q_q <= product[1][34:18];
    end else if (form_sign && delta_q[14]) begin
      phase_i_q <= -phase_i_q;
      phase_q_q <= -phase_q_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Operand registers
  // ---------------------------------------------------------------------------
  // operand_q holds the values that are later divided by the root: the QR
  // inputs, then G and (P, Q) in forming. The reciprocal value rides in
  // operand 0.
  always_ff @(posedge clk) begin
    if (qr_start && !busy_q) begin
      operand_q[0] <= 18'(qr_r);
      operand_q[1] <= 18'(qr_ai);
      operand_q[2] <= 18'(qr_aq);
    end else if (recip_start && !busy_q) begin
      operand_q[0] <= 18'(recip_value);
    end else if (form_mantissa) begin
      operand_q[0] <= 18'(gamma_i_mantissa);
      operand_q[1] <= 18'(gamma_q_mantissa);
    end else if (form_phase) begin
      operand_q[0] <= angle_p;
      operand_q[1] <= angle_q;
    end
  end

  // Factors for the next multiply
  logic signed [17:0] scaled [3];

  for (genvar j = 0; j < 3; j++) begin : g_scale
    assign scaled[j] = operand_q[j] <<< shift;
  end

  always_ff @(posedge clk) begin
    if (qr_scale || form_scale_e || form_scale_n) begin
      for (int j = 0; j < 3; j++) begin
        factor_a_q[j] <= scaled[j];
      end
    end else if (form_mantissa) begin
      factor_a_q[0] <= 18'(gamma_i_mantissa);
      factor_b_q[0] <= 18'(gamma_i_mantissa);
      factor_a_q[1] <= 18'(gamma_q_mantissa);
      factor_b_q[1] <= 18'(gamma_q_mantissa);
      factor_a_q[2] <= '0;
      factor_b_q[2] <= '0;
    end else if (form_load_h) begin
      factor_a_q[0] <= operand_q[0] <<< 1;
      factor_b_q[0] <= operand_q[0] <<< 1;
      factor_a_q[1] <= operand_q[1] <<< 1;
      factor_b_q[1] <= operand_q[1] <<< 1;
      factor_a_q[2] <= 18'(delta_q);
      factor_b_q[2] <= 18'(delta_q);
    end else if (form_phase) begin
      factor_a_q[0] <= angle_p;
      factor_b_q[0] <= angle_p;
      factor_a_q[1] <= angle_q;
      factor_b_q[1] <= angle_q;
      factor_a_q[2] <= '0;
      factor_b_q[2] <= '0;
    end else if (form_angle) begin
      factor_a_q[0] <= 18'(product[1][34:18]);
      factor_b_q[0] <= 18'(phase_i_q);
      factor_a_q[1] <= 18'(product[1][34:18]);
      factor_b_q[1] <= 18'(phase_q_q);
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  // The model's clamp of c, s, e and u never acts: each quotient x / v has
  // |x| <= v, so |x inv| <= 2^33, and |s e| <= 2^30.
  always_ff @(posedge clk) begin
    if (clear) begin
      qr_valid <= 1'b0;
      qr_identity <= 1'b0;
      qr_c <= '0;
      qr_si <= '0;
      qr_sq <= '0;
      qr_rho <= '0;
      qr_saturated <= 1'b0;
    end else begin
      qr_valid <= qr_finish;
      if (qr_finish) begin
        qr_identity <= (root == '0);
        qr_c <= (root == '0) ? 17'sd32768 : signed'(product[0][34:18]);
        qr_si <= (root == '0) ? 17'sd0 : signed'(product[1][34:18]);
        qr_sq <= (root == '0) ? 17'sd0 : signed'(product[2][34:18]);
        qr_rho <= (root[16:15] != '0) ? 15'h7fff : root[14:0];
        qr_saturated <= (root[16:15] != '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      recip_valid <= 1'b0;
      recip_inv <= '0;
      recip_shift <= '0;
      recip_zero <= 1'b0;
    end else begin
      recip_valid <= recip_finish;
      if (recip_finish) begin
        recip_inv <= inv;
        recip_shift <= shift;
        recip_zero <= zero;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      form_valid <= 1'b0;
      form_skip <= 1'b0;
      form_c <= '0;
      form_ui <= '0;
      form_uq <= '0;
    end else begin
      form_valid <= form_finish;
      if (form_angle) begin
        form_c <= signed'(product[0][34:18]);
      end
      if (form_finish) begin
        form_skip <= skip_q;
        form_ui <= skip_q ? 17'sd0 : signed'(product[0][31:15]);
        form_uq <= skip_q ? 17'sd0 : signed'(product[1][31:15]);
        if (skip_q) begin
          form_c <= 17'sd32768;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  // The checks run from the first reset on: until it reaches the block,
  // registers hold their start-up values, which gate-level runs make
  // random. Only the checks read this flag, and synthesis removes it.
  logic checks_on = 1'b0;
  always_ff @(posedge clk) begin
    if (clear) begin
      checks_on <= 1'b1;
    end
  end

  // The lane holds clear for the whole CLEAR phase, longer than 12 cycles, so
  // a rotation abandoned by clear is checked only while clear is high.
  qr_latency : assert property (@(posedge clk) disable iff (!checks_on || clear)
      qr_valid == $past(qr_start && !busy && !clear, 12));

  start_idle : assert property (@(posedge clk) disable iff (!checks_on || clear)
      !(qr_start || recip_start || form_start) || !busy);

  start_single : assert property (@(posedge clk) disable iff (!checks_on || clear)
      32'(qr_start) + 32'(recip_start) + 32'(form_start) <= 32'd1);

  norm_idle : assert property (@(posedge clk) disable iff (!checks_on || clear)
      !(norm_en_a || norm_en_b) || !(busy || qr_start || form_start));

endmodule
