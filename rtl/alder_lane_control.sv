// ----------------------------------------------------------------------------
// alder_lane_control.sv : command execution of the lane
// ----------------------------------------------------------------------------
module alder_lane_control #(
  parameter int MULTIPLIERS = 4
) (
  input  logic               clk,
  input  logic               flush,
  input  logic [1:0]         lane_id,
  output logic               active,
  output logic               owner,

  input  logic               pending,
  input  logic               freeze,
  input  logic               ident,
  input  logic               pass1,
  input  logic               pass2,
  input  logic               norm,
  input  logic               dump,
  input  logic               vread,
  input  logic [2:0]         argument,
  output logic               accept,

  input  logic               scheduler_busy,
  input  logic               rotator_idle,
  input  logic               rotator_ready,

  output logic [1:0]         read_row,
  output logic [3:0]         read_slot,
  input  logic [31:0]        read_data,
  input  logic [14:0]        diagonal [4],

  input  logic               diag_busy,
  output logic               recip_start,
  output logic [14:0]        recip_value,
  input  logic               recip_valid,
  input  logic [16:0]        recip_inv,
  input  logic [4:0]         recip_shift,
  input  logic               recip_zero,
  output logic [16:0]        stored_inv [4],
  output logic [4:0]         stored_shift [4],
  output logic               norm_clear,
  output logic               norm_en_a,
  output logic [31:0]        norm_word_a,
  output logic               norm_en_b,
  output logic [31:0]        norm_word_b,
  input  logic [39:0]        norm_alpha,
  input  logic [39:0]        norm_beta,
  output logic               form_start,
  input  logic               form_valid,
  input  logic               form_skip,
  input  logic signed [16:0] form_c,
  input  logic signed [16:0] form_ui,
  input  logic signed [16:0] form_uq,

  output logic               gamma_clear,
  output logic               issue_rotate,
  output logic               issue_gamma,
  output logic [31:0]        issue_r,
  output logic [31:0]        issue_x,
  output logic               issue_last,
  output logic               coef_load,
  output logic signed [17:0] coef_c,
  output logic signed [17:0] coef_s,
  output logic signed [17:0] coef_q,
  input  logic               inner_valid,
  input  logic               inner_last,
  input  logic               result_valid,
  input  logic               result_command,
  input  logic               result_last,
  input  logic [31:0]        result_r,
  input  logic [31:0]        result_x,
  input  logic               result_saturated,

  output logic               read_a,
  output logic               read_b,
  output logic               read_half_a,
  output logic               read_half_b,
  output logic               write_a,
  output logic               write_b,
  output logic               write_half_a,
  output logic               write_half_b,
  output logic [31:0]        write_data_a,
  output logic [31:0]        write_data_b,
  output logic               write_final,
  input  logic               arrive_a,
  input  logic               arrive_b,
  input  logic [31:0]        data_a,
  input  logic [31:0]        data_b,
  input  logic               final_written,

  input  logic               own_space,
  output logic               own_reserve,
  output logic               own_push,
  output logic [31:0]        own_data,
  output logic [2:0]         own_kind,
  output logic [3:0]         own_row,
  output logic               own_first,
  output logic               own_last,
  output logic               own_end,
  input  logic               end_sent,

  output logic               done,
  output logic               skip,
  output logic               saturated,
  output logic               zero_diagonal
);

  localparam int          RotateCycles = (12 + MULTIPLIERS - 1) / MULTIPLIERS;
  localparam int          PairCycles   = (4 + MULTIPLIERS - 1) / MULTIPLIERS;
  localparam logic [2:0]  KindFactor   = 3'd3;
  localparam logic [2:0]  KindNorm     = 3'd4;
  localparam logic [2:0]  KindVector   = 3'd5;
  localparam logic [31:0] IdentityWord = {16'd16384, 16'd0};

  typedef enum logic [3:0] {
    Idle,
    Freeze,
    Ident,
    IdentWait,
    Stream,
    Form,
    FormWait,
    NormWait,
    NormSend,
    Dump,
    Drain
  } state_t;

  state_t state;

  assign active = state != Idle || accept;
  // Owner of the row store's read port and of the own FIFO's write port: a
  // decode of the state register alone. In the cycle that accepts a command
  // the control still reads and pushes nothing, so these ports need not wait
  // for accept, which depends on the rotator's idle flag late in the cycle.
  assign owner = state != Idle;
  assign accept = state == Idle && pending && !scheduler_busy && rotator_idle;

  // ---------------------------------------------------------------------------
  // Step counter, shared by the commands
  // ---------------------------------------------------------------------------
  logic [4:0] step;
  logic       step_advance;
  logic       waiting;

  // ---------------------------------------------------------------------------
  // FREEZE
  // ---------------------------------------------------------------------------
  logic [1:0] freeze_row;
  logic       freeze_store;

  assign freeze_row = step[1:0];
  assign recip_start = state == Freeze && !waiting && !diag_busy;
  assign recip_value = diagonal[freeze_row];
  assign freeze_store = state == Freeze && waiting && recip_valid;
  assign zero_diagonal = freeze_store && recip_zero;

  always_ff @(posedge clk) begin
    if (flush) begin
      for (int row = 0; row < 4; row++) begin
        stored_inv[row] <= '0;
        stored_shift[row] <= '0;
      end
    end else if (freeze_store) begin
      stored_inv[freeze_row] <= recip_inv;
      stored_shift[freeze_row] <= recip_shift;
    end
  end

  // ---------------------------------------------------------------------------
  // IDENT
  // ---------------------------------------------------------------------------
  // Row 240 + m of column j is 1.0 in Q14 when m = j. Port A holds columns
  // k and k + 8, port B columns k + 4 and k + 12.
  logic [3:0] ident_column_a;
  logic [3:0] ident_column_b;
  logic       ident_write;

  assign ident_column_a = {step[4], 1'b0, lane_id};
  assign ident_column_b = {step[4], 1'b1, lane_id};
  assign ident_write = state == Ident;

  // ---------------------------------------------------------------------------
  // Bank streams: PASS1, PASS2, NORM and VREAD
  // ---------------------------------------------------------------------------
  logic        same_bank;
  logic        use_b;
  logic [8:0]  total_rows;
  logic [2:0]  period;
  logic [8:0]  issued;
  logic [8:0]  arrived;
  logic [2:0]  phase;
  logic        issuing;
  logic        read_now_a;
  logic        read_now_b;
  logic        row_arrive;
  logic        row_final;
  logic [31:0] held_a;
  logic [31:0] row_a;

  assign same_bank = argument[2] && !vread;
  assign use_b = !vread;

  always_comb begin
    total_rows = 9'd240;
    period = same_bank ? 3'd2 : 3'd1;
    if (pass2) begin
      total_rows = 9'd256;
      period = 3'(RotateCycles);
    end else if (pass1 && PairCycles > 1) begin
      period = 3'(PairCycles);
    end else if (vread) begin
      total_rows = 9'd16;
    end
  end

  assign issuing = state == Stream && issued != total_rows && (!vread || own_space);
  assign read_now_a = issuing && phase == 3'd0;
  assign read_now_b = issuing && use_b && phase == (same_bank ? 3'd1 : 3'd0);

  always_ff @(posedge clk) begin
    if (accept) begin
      issued <= '0;
      arrived <= '0;
      phase <= '0;
    end else begin
      if (issuing) begin
        phase <= (phase == period - 1'b1) ? 3'd0 : phase + 1'b1;
      end
      if (issuing && phase == period - 1'b1) begin
        issued <= issued + 1'b1;
      end
      if (row_arrive) begin
        arrived <= arrived + 1'b1;
      end
    end
  end

  assign read_a = read_now_a;
  assign read_b = read_now_b;
  assign read_half_a = argument[0];
  assign read_half_b = argument[1];

  assign row_arrive = state == Stream && (same_bank ? arrive_b : arrive_a);
  assign row_final = arrived == total_rows - 1'b1;

  always_ff @(posedge clk) begin
    if (arrive_a) begin
      held_a <= data_a;
    end
  end

  assign row_a = same_bank ? held_a : data_a;

  // column norms in the diagonal cell
  assign norm_clear = accept && (pass1 || norm);
  assign norm_en_a = state == Stream && (pass1 || norm) && arrive_a;
  assign norm_en_b = state == Stream && (pass1 || norm) && arrive_b;
  assign norm_word_a = data_a;
  assign norm_word_b = data_b;

  // inner product on the rotator: c = bq and s = bi give conj(a) b
  logic signed [15:0] b_i;
  logic signed [15:0] b_q;

  assign b_i = data_b[31:16];
  assign b_q = data_b[15:0];

  assign gamma_clear = accept && pass1;
  assign issue_gamma = row_arrive && pass1;
  assign issue_rotate = row_arrive && pass2;
  assign issue_r = row_a;
  assign issue_x = data_b;
  assign issue_last = row_final;

  // Jacobi coefficients: a' = c a - conj(u) b is the QR form with s = -u
  logic signed [17:0] jacobi_c;
  logic signed [17:0] jacobi_s;
  logic signed [17:0] jacobi_q;
  logic               skip_pair;

  always_ff @(posedge clk) begin
    if (flush) begin
      skip_pair <= 1'b0;
    end else if (state == FormWait && form_valid) begin
      skip_pair <= form_skip;
    end
  end

  always_ff @(posedge clk) begin
    if (state == FormWait && form_valid) begin
      jacobi_c <= 18'(form_c);
      jacobi_s <= -18'(form_ui);
      jacobi_q <= -18'(form_uq);
    end
  end

  assign form_start = state == Form && !diag_busy;

  always_comb begin
    coef_load = issue_gamma || (accept && pass2);
    coef_c = jacobi_c;
    coef_s = jacobi_s;
    coef_q = jacobi_q;
    if (issue_gamma) begin
      coef_c = 18'(b_q);
      coef_s = 18'(b_i);
      coef_q = '0;
    end
  end

  // PASS2 writes: a' on port A, b' on port B, a cycle later in a same-bank step
  logic        rotated;
  logic        delayed_b;
  logic [31:0] delayed_data_b;
  logic        delayed_final;

  assign rotated = result_valid && result_command;

  always_ff @(posedge clk) begin
    if (flush) begin
      delayed_b <= 1'b0;
    end else begin
      delayed_b <= rotated && same_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (rotated) begin
      delayed_data_b <= result_x;
      delayed_final <= result_last;
    end
  end

  assign write_a = rotated || ident_write;
  assign write_b = (rotated && !same_bank) || delayed_b || ident_write;
  assign write_half_a = ident_write ? step[4] : argument[0];
  assign write_half_b = ident_write ? step[4] : argument[1];
  assign write_data_a = ident_write ? ((step[3:0] == ident_column_a) ? IdentityWord : '0) : result_r;
  assign write_data_b = ident_write ? ((step[3:0] == ident_column_b) ? IdentityWord : '0) : (delayed_b ? delayed_data_b : result_x);
  assign write_final = ident_write ? step == 5'd31 : (delayed_b ? delayed_final : (rotated && !same_bank && result_last));

  // ---------------------------------------------------------------------------
  // Own words: norms, factor row and vectors
  // ---------------------------------------------------------------------------
  logic [3:0] dump_row;
  logic [3:0] dump_final;
  logic       dump_push;
  logic       norm_push;
  logic       vector_push;

  assign dump_row = {argument[1:0], lane_id};
  assign dump_final = 4'd15 - dump_row;
  assign read_row = argument[1:0];
  assign read_slot = step[3:0];
  assign dump_push = state == Dump && own_space;
  assign norm_push = state == NormSend && own_space;
  assign vector_push = state == Stream && vread && arrive_a;

  always_comb begin
    own_data = read_data;
    own_kind = KindFactor;
    own_row = dump_row;
    own_first = step[3:0] == 4'd0;
    own_last = step[3:0] == dump_final;
    own_end = own_last;
    if (norm_push) begin
      own_kind = KindNorm;
      own_data = step[0] ? {24'b0, (step[1] ? norm_beta[39:32] : norm_alpha[39:32])} : (step[1] ? norm_beta[31:0] : norm_alpha[31:0]);
      own_row = step[1] ? {argument[1], 1'b1, lane_id} : {argument[0], 1'b0, lane_id};
      own_first = !step[0];
      own_last = step[0];
      own_end = step[1:0] == 2'd3;
    end else if (vector_push) begin
      own_kind = KindVector;
      own_data = data_a;
      own_row = '0;
      own_first = arrived == 9'd0;
      own_last = row_final;
      own_end = row_final;
    end
  end

  assign own_reserve = dump_push || norm_push || (read_now_a && vread);
  assign own_push = dump_push || norm_push || vector_push;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  assign step_advance = freeze_store || ident_write || dump_push || norm_push || (state == NormWait);

  always_ff @(posedge clk) begin
    if (flush || accept) begin
      step <= '0;
    end else if (step_advance) begin
      step <= (state == NormWait && step == 5'd1) ? 5'd0 : step + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (flush || accept) begin
      waiting <= 1'b0;
    end else if (recip_start) begin
      waiting <= 1'b1;
    end else if (freeze_store) begin
      waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      state <= Idle;
    end else begin
      case (state)
        Idle: begin
          if (accept) begin
            if (freeze) begin
              state <= Freeze;
            end else if (ident) begin
              state <= Ident;
            end else if (dump) begin
              state <= Dump;
            end else if (pass2 && skip_pair) begin
              state <= Idle;
            end else begin
              state <= Stream;
            end
          end
        end
        Freeze: begin
          if (freeze_store && freeze_row == 2'd3) begin
            state <= Idle;
          end
        end
        Ident: begin
          if (step == 5'd31) begin
            state <= IdentWait;
          end
        end
        IdentWait: begin
          if (final_written) begin
            state <= Idle;
          end
        end
        Stream: begin
          if (pass1 && inner_valid && inner_last) begin
            state <= Form;
          end else if (pass2 && final_written) begin
            state <= Idle;
          end else if (norm && row_arrive && row_final) begin
            state <= NormWait;
          end else if (vread && row_arrive && row_final) begin
            state <= Drain;
          end
        end
        Form: begin
          if (form_start) begin
            state <= FormWait;
          end
        end
        FormWait: begin
          if (form_valid) begin
            state <= Idle;
          end
        end
        NormWait: begin
          if (step == 5'd1) begin
            state <= NormSend;
          end
        end
        NormSend: begin
          if (norm_push && step[1:0] == 2'd3) begin
            state <= Drain;
          end
        end
        Dump: begin
          if (dump_push && step[3:0] == dump_final) begin
            state <= Drain;
          end
        end
        Drain: begin
          if (end_sent) begin
            state <= Idle;
          end
        end
        default: begin
          state <= Idle;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  assign done = (state == Freeze && freeze_store && freeze_row == 2'd3)
             || (state == IdentWait && final_written)
             || (state == Stream && pass2 && final_written)
             || (state == Idle && accept && pass2 && skip_pair)
             || (state == FormWait && form_valid)
             || (state == Drain && end_sent);
  assign skip = state == FormWait && form_valid && form_skip;
  assign saturated = rotated && result_saturated;

  // The checks run from the first reset on: until it reaches the block,
  // registers hold their start-up values, which gate-level runs make
  // random. Only the checks read this flag, and synthesis removes it.
  logic checks_on = 1'b0;
  always_ff @(posedge clk) begin
    if (flush) begin
      checks_on <= 1'b1;
    end
  end

  // streams keep to their row period
  assert property (@(posedge clk) disable iff (!checks_on) flush || !(issue_gamma || issue_rotate) || rotator_ready);

endmodule
