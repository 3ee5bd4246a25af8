// =============================================================================
// alder_sqrt.sv : radix-4 rounded square root
// =============================================================================

module alder_sqrt (
  input  logic        clk,
  input  logic        clear,
  input  logic        load,
  input  logic [33:0] operand,
  output logic [16:0] root,
  output logic [18:0] root_x3,
  output logic [16:0] root_gap,
  output logic [4:0]  root_bits,
  output logic        root_pow2
);

  // The recurrence finds h = floor(sqrt(4 t)), one bit past the floor root,
  // and the root rounded half up is (h + 1) / 2. It also keeps 3 h, 3 h + 1,
  // the gap 2^k - h for h of k bits, k and a power-of-two flag, which the last
  // cycle converts to the rounded root, so that the reciprocal can start
  // without an adder. Operands stay below 2^33, so the root stays below 2^17.

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  logic [16:0] rem_q;
  logic [16:0] root_q;
  logic [18:0] triple_q;
  logic [17:0] triple_next_q;
  logic [16:0] gap_q;
  logic [4:0]  bits_q;
  logic        empty_q;
  logic        pow2_q;
  logic [31:0] pending_q;
  logic [2:0]  count_q;
  logic        active_q;
  logic        last_q;

  logic [16:0] rem [3];
  logic [16:0] part [3];
  logic [18:0] triple [3];
  logic [17:0] triple_next [3];
  logic [16:0] gap [3];
  logic [4:0]  bits [3];
  logic        empty [3];
  logic        pow2 [3];
  logic [1:0]  digit [2];

  assign part[0] = root_q;
  assign empty[0] = empty_q;

  // Arrays whose later elements are written in always_comb take element 0
  // in a process too, because Icarus rejects an array written both ways.
  always_comb begin
    rem[0] = rem_q;
    triple[0] = triple_q;
    triple_next[0] = triple_next_q;
    gap[0] = gap_q;
    bits[0] = bits_q;
    pow2[0] = pow2_q;
  end

  // ---------------------------------------------------------------------------
  // Two digits a cycle
  // ---------------------------------------------------------------------------
  // Before a digit, h is below 2^16 and the remainder below 2^17.
  for (genvar s = 0; s < 2; s++) begin : g_step
    logic [20:0] shifted;
    logic [21:0] minus_one;
    logic [21:0] minus_two;
    logic [21:0] minus_three;
    logic [17:0] triple_plus;
    logic [15:0] gap_less;

    assign shifted = {rem[s], pending_q[31-4*s -: 4]};
    assign minus_one = {1'b0, shifted} - {3'b000, part[s][15:0], 3'b001};
    assign minus_two = {1'b0, shifted} - {2'b00, part[s][15:0], 4'b0100};
    assign minus_three = {1'b0, shifted} - {1'b0, triple_next[s], 3'b001};
    assign triple_plus = triple_next[s] + 18'd1;
    assign gap_less = gap[s][15:0] - 16'd1;

    always_comb begin
      if (!minus_three[21]) begin
        digit[s] = 2'd3;
        rem[s+1] = minus_three[16:0];
      end else if (!minus_two[21]) begin
        digit[s] = 2'd2;
        rem[s+1] = minus_two[16:0];
      end else if (!minus_one[21]) begin
        digit[s] = 2'd1;
        rem[s+1] = minus_one[16:0];
      end else begin
        digit[s] = 2'd0;
        rem[s+1] = shifted[16:0];
      end
    end

    assign part[s+1] = {part[s][14:0], digit[s]};

    // 3 h and 3 h + 1, from 4 (3 h) + 3 digit
    always_comb begin
      case (digit[s])
        2'd3: begin
          triple[s+1] = {1'b0, triple_plus[15:0], 2'b01};
          triple_next[s+1] = {triple_plus[15:0], 2'b10};
        end
        2'd2: begin
          triple[s+1] = {1'b0, triple_next[s][15:0], 2'b10};
          triple_next[s+1] = {triple_next[s][15:0], 2'b11};
        end
        2'd1: begin
          triple[s+1] = {1'b0, triple[s][15:0], 2'b11};
          triple_next[s+1] = {triple_next[s][15:0], 2'b00};
        end
        default: begin
          triple[s+1] = {1'b0, triple[s][15:0], 2'b00};
          triple_next[s+1] = {triple[s][15:0], 2'b01};
        end
      endcase
    end

    // Gap 2^k - h, bit length and power of two
    always_comb begin
      if (empty[s]) begin
        gap[s+1] = (digit[s] == 2'd2) ? 17'd2 : {16'd0, digit[s] != 2'd0};
        bits[s+1] = (digit[s] == 2'd0) ? 5'd0 : (digit[s] == 2'd1) ? 5'd1 : 5'd2;
        pow2[s+1] = (digit[s] == 2'd1) || (digit[s] == 2'd2);
      end else begin
        gap[s+1] = (digit[s] == 2'd0) ? {gap[s][14:0], 2'b00} : {gap_less[14:0], 2'd0 - digit[s]};
        bits[s+1] = bits[s] + 5'd2;
        pow2[s+1] = pow2[s] && (digit[s] == 2'd0);
      end
    end

    assign empty[s+1] = empty[s] && (digit[s] == 2'd0);
  end

  // ---------------------------------------------------------------------------
  // Rounding at the last digit
  // ---------------------------------------------------------------------------
  // With h the root before the last digit d, the rounded root is 2 h for
  // d = 0, 2 h + 1 for d = 1 or 2 and 2 h + 2 for d = 3.
  logic [15:0] last_root;
  logic [16:0] last_root_plus;
  logic [17:0] last_triple_plus2;
  logic [15:0] last_gap_less;
  logic [16:0] round_root;
  logic [18:0] round_triple;
  logic [16:0] round_gap;
  logic [4:0]  round_bits;
  logic        round_pow2;

  assign last_root = part[1][15:0];
  assign last_root_plus = {1'b0, last_root} + 17'd1;
  assign last_triple_plus2 = triple_next[1] + 18'd2;
  assign last_gap_less = gap[1][15:0] - 16'd1;

  always_comb begin
    case (digit[1])
      2'd3: begin
        round_root = {last_root_plus[15:0], 1'b0};
        round_triple = {last_triple_plus2, 1'b0};
      end
      2'd2, 2'd1: begin
        round_root = {last_root, 1'b1};
        round_triple = {triple_next[1], 1'b1};
      end
      default: begin
        round_root = {last_root, 1'b0};
        round_triple = {triple[1][17:0], 1'b0};
      end
    endcase
  end

  always_comb begin
    if (empty[1]) begin
      round_gap = (digit[1] == 2'd3) ? 17'd2 : {16'd0, digit[1] != 2'd0};
      round_bits = (digit[1] == 2'd0) ? 5'd0 : (digit[1] == 2'd3) ? 5'd2 : 5'd1;
      round_pow2 = (digit[1] != 2'd0);
    end else if (digit[1] == 2'd0) begin
      round_gap = {gap[1][15:0], 1'b0};
      round_bits = bits[1] + 5'd1;
      round_pow2 = pow2[1];
    end else if (digit[1] != 2'd3) begin
      round_gap = {last_gap_less, 1'b1};
      round_bits = bits[1] + 5'd1;
      round_pow2 = 1'b0;
    end else if (gap[1] == 17'd1) begin
      // h + 1 is a power of two, so the rounded root gains a bit
      round_gap = {last_root_plus[15:0], 1'b0};
      round_bits = bits[1] + 5'd2;
      round_pow2 = 1'b1;
    end else begin
      round_gap = {last_gap_less, 1'b0};
      round_bits = bits[1] + 5'd1;
      round_pow2 = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  logic [3:0] head;
  logic [1:0] head_root;

  assign head = operand[33:30];

  always_comb begin
    if (head >= 4'd9) begin
      head_root = 2'd3;
    end else if (head >= 4'd4) begin
      head_root = 2'd2;
    end else if (head != 4'd0) begin
      head_root = 2'd1;
    end else begin
      head_root = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      count_q <= '0;
      active_q <= 1'b0;
      last_q <= 1'b0;
    end else if (load) begin
      count_q <= 3'd4;
      active_q <= 1'b1;
      last_q <= 1'b0;
    end else if (active_q) begin
      count_q <= count_q - 3'd1;
      active_q <= (count_q != 3'd1);
      last_q <= (count_q == 3'd2);
    end
  end

  // The first digit is a step from zero with the remainder head
  always_ff @(posedge clk) begin
    if (load) begin
      rem_q <= {13'd0, head - ({2'b00, head_root} * {2'b00, head_root})};
      root_q <= {15'd0, head_root};
      triple_q <= 19'(3 * head_root);
      triple_next_q <= 18'(3 * head_root + 1);
      gap_q <= (head_root == 2'd2) ? 17'd2 : {16'd0, head_root != 2'd0};
      bits_q <= (head_root == 2'd0) ? 5'd0 : (head_root == 2'd1) ? 5'd1 : 5'd2;
      empty_q <= (head_root == 2'd0);
      pow2_q <= (head_root == 2'd1) || (head_root == 2'd2);
      pending_q <= {operand[29:0], 2'b00};
    end else if (last_q) begin
      root_q <= round_root;
      triple_q <= round_triple;
      gap_q <= round_gap;
      bits_q <= round_bits;
      pow2_q <= round_pow2;
    end else if (active_q) begin
      rem_q <= rem[2];
      root_q <= part[2];
      triple_q <= triple[2];
      triple_next_q <= triple_next[2];
      gap_q <= gap[2];
      bits_q <= bits[2];
      empty_q <= empty[2];
      pow2_q <= pow2[2];
      pending_q <= {pending_q[23:0], 8'd0};
    end
  end

  assign root = root_q;
  assign root_x3 = triple_q;
  assign root_gap = gap_q;
  assign root_bits = bits_q;
  assign root_pow2 = pow2_q;

  // The checks run from the first reset on: until it reaches the block,
  // registers hold their start-up values, which gate-level runs make
  // random. Only the checks read this flag, and synthesis removes it.
  logic checks_on = 1'b0;
  always_ff @(posedge clk) begin
    if (clear) begin
      checks_on <= 1'b1;
    end
  end

  operand_range : assert property (@(posedge clk) disable iff (!checks_on || clear) !load || !operand[33]);

endmodule
