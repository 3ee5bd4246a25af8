// ----------------------------------------------------------------------------
// alder_lane_scheduler.sv : row scheduler for noise and calibration packets
// ----------------------------------------------------------------------------
module alder_lane_scheduler (
  input  logic               clk,
  input  logic               flush,
  input  logic               hold,
  output logic               busy,

  input  logic               packet_valid,
  input  logic [31:0]        packet_data,
  input  logic               packet_calibration,
  input  logic [3:0]         packet_row,
  input  logic               packet_first,
  input  logic               packet_last,
  output logic               packet_pop,

  output logic [1:0]         read_row,
  output logic [3:0]         read_slot,
  input  logic [31:0]        read_data,
  input  logic [14:0]        diagonal [4],
  output logic               write_enable,
  output logic [1:0]         write_row,
  output logic [3:0]         write_slot,
  output logic [31:0]        write_data,
  output logic               diagonal_write,
  output logic [1:0]         diagonal_row,
  output logic [14:0]        diagonal_value,

  input  logic               diag_busy,
  output logic               qr_start,
  output logic [14:0]        qr_r,
  output logic signed [15:0] qr_ai,
  output logic signed [15:0] qr_aq,
  input  logic               qr_valid,
  input  logic               qr_identity,
  input  logic signed [16:0] qr_c,
  input  logic signed [16:0] qr_si,
  input  logic signed [16:0] qr_sq,
  input  logic [14:0]        qr_rho,
  input  logic               qr_saturated,

  input  logic [16:0]        recip_inv [4],
  input  logic [4:0]         recip_shift [4],
  input  logic [3:0]         cal_shift,

  input  logic               rotator_ready,
  output logic               issue_rotate,
  output logic               issue_scale,
  output logic               issue_whiten,
  output logic [31:0]        issue_r,
  output logic [31:0]        issue_x,
  output logic [5:0]         issue_shift,
  output logic [3:0]         issue_row,
  output logic [3:0]         issue_column,
  output logic               coef_load,
  output logic signed [17:0] coef_c,
  output logic signed [17:0] coef_s,
  output logic signed [17:0] coef_q,

  input  logic               result_valid,
  input  logic               result_rotate,
  input  logic               result_scale,
  input  logic               result_whiten,
  input  logic               result_command,
  input  logic [3:0]         result_row,
  input  logic [3:0]         result_column,
  input  logic [31:0]        result_r,
  input  logic [31:0]        result_x,
  input  logic               result_saturated,

  input  logic               own_space,
  output logic               own_reserve,
  output logic               own_push,
  output logic [31:0]        own_data,
  output logic [2:0]         own_kind,
  output logic [3:0]         own_row,
  output logic               own_first,
  output logic               own_last,

  output logic               bank_write_a,
  output logic               bank_write_b,
  output logic               bank_write_half,
  output logic [31:0]        bank_write_data,

  output logic               saturated
);

  localparam logic [2:0]  KindNoise       = 3'd0;
  localparam logic [2:0]  KindCalibration = 3'd1;
  localparam logic [2:0]  KindRetire      = 3'd2;
  localparam logic [17:0] CoefOne         = 18'sd32768;

  typedef enum logic [2:0] {
    Idle,
    QrStart,
    QrWait,
    QrEntry,
    CalWait,
    CalEntry,
    Retire
  } state_t;

  state_t      state;
  logic [31:0] lead;
  logic [3:0]  row;
  logic [3:0]  column;
  logic [1:0]  local_row;

  assign local_row = row[3:2];
  assign busy = state != Idle;

  // ---------------------------------------------------------------------------
  // Packet start
  // ---------------------------------------------------------------------------
  logic       start_ready;
  logic       start_noise;
  logic       start_calibration;
  logic [1:0] start_local;
  logic [5:0] scale_shift;

  assign start_ready = state == Idle && !hold && packet_valid && packet_first;
  assign start_noise = start_ready && !packet_calibration && !diag_busy;
  assign start_calibration = start_ready && packet_calibration && rotator_ready;
  assign start_local = packet_row[3:2];

  // w = y 2^f / r as round(y inv / 2^(33 - n - f)), a shift of 2 to 33
  assign scale_shift = 6'd33 - 6'(recip_shift[start_local]) - 6'(cal_shift);

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  logic       rotation_ready;
  logic       whitening_ready;
  logic       entry_phase;
  logic       entry_issue;
  logic [3:0] entry_column;
  logic       entry_final;

  assign rotation_ready = qr_valid && state == QrWait;
  assign whitening_ready = result_valid && result_scale && !result_command && state == CalWait;
  assign entry_phase = (rotation_ready || whitening_ready || state == QrEntry || state == CalEntry) && row != 4'd15;
  assign entry_column = (state == QrEntry || state == CalEntry) ? column : row + 1'b1;
  assign entry_issue = entry_phase && packet_valid && rotator_ready && own_space;
  assign entry_final = entry_column == 4'd15;

  assign read_row = local_row;
  assign read_slot = entry_column - row;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  logic result_push;
  logic retire_push;

  always_ff @(posedge clk) begin
    if (flush) begin
      state <= Idle;
    end else begin
      case (state)
        Idle: begin
          if (start_noise) begin
            state <= QrStart;
          end else if (start_calibration) begin
            state <= CalWait;
          end
        end
        QrStart: begin
          state <= QrWait;
        end
        QrWait: begin
          if (rotation_ready) begin
            state <= state_t'((row == 4'd15) ? Retire : (entry_issue && entry_final) ? Idle : QrEntry);
          end
        end
        CalWait: begin
          if (whitening_ready) begin
            state <= state_t'((row == 4'd15) ? Retire : (entry_issue && entry_final) ? Idle : CalEntry);
          end
        end
        QrEntry, CalEntry: begin
          if (entry_issue && entry_final) begin
            state <= Idle;
          end
        end
        Retire: begin
          if (retire_push) begin
            state <= Idle;
          end
        end
        default: begin
          state <= Idle;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start_noise || start_calibration) begin
      row <= packet_row;
    end
    if (start_noise) begin
      lead <= packet_data;
    end
    // The first entry can miss the cycle in which its coefficients arrive
    // (no word, no own space), so the column is set while the cell works.
    if (entry_issue) begin
      column <= entry_column + 1'b1;
    end else if (state == QrWait || state == CalWait) begin
      column <= row + 1'b1;
    end
  end

  assign packet_pop = start_noise || start_calibration || entry_issue;

  // ---------------------------------------------------------------------------
  // Diagonal cell
  // ---------------------------------------------------------------------------
  assign qr_start = state == QrStart;
  assign qr_r = diagonal[local_row];
  assign qr_ai = lead[31:16];
  assign qr_aq = lead[15:0];

  assign diagonal_write = rotation_ready && !qr_identity;
  assign diagonal_row = local_row;
  assign diagonal_value = qr_rho;

  // ---------------------------------------------------------------------------
  // Rotator
  // ---------------------------------------------------------------------------
  logic signed [15:0] white_i;
  logic signed [15:0] white_q;

  assign white_i = result_x[31:16];
  assign white_q = result_x[15:0];

  assign issue_rotate = entry_issue && (state == QrWait || state == QrEntry);
  assign issue_whiten = entry_issue && (state == CalWait || state == CalEntry);
  assign issue_scale = start_calibration;
  assign issue_r = start_calibration ? packet_data : read_data;
  assign issue_x = packet_data;
  assign issue_shift = start_calibration ? scale_shift : 6'(cal_shift);
  assign issue_row = start_calibration ? packet_row : row;
  assign issue_column = start_calibration ? packet_row : entry_column;

  // coefficients: the rotation, the identity, 1/r, or -w for the later elements
  always_comb begin
    coef_load = 1'b1;
    coef_c = 18'(qr_c);
    coef_s = 18'(qr_si);
    coef_q = 18'(qr_sq);
    if (rotation_ready && qr_identity) begin
      coef_c = CoefOne;
      coef_s = '0;
      coef_q = '0;
    end else if (rotation_ready) begin
      coef_c = 18'(qr_c);
    end else if (start_calibration) begin
      coef_c = 18'({1'b0, recip_inv[start_local]});
      coef_s = '0;
      coef_q = '0;
    end else if (whitening_ready) begin
      coef_c = -18'(white_i);
      coef_s = -18'(white_q);
      coef_q = '0;
    end else begin
      coef_load = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------
  logic [1:0] result_local;

  assign result_local = result_row[3:2];
  assign result_push = result_valid && !result_command && (result_rotate || result_whiten);

  assign write_enable = result_valid && !result_command && result_rotate;
  assign write_row = result_local;
  assign write_slot = result_column - result_row;
  assign write_data = result_r;

  // Calibration writes w(i) of column i = k + 4 L: port A for even L, port B
  // for odd L, half i div 8.
  assign bank_write_a = whitening_ready && !row[2];
  assign bank_write_b = whitening_ready && row[2];
  assign bank_write_half = row[3];
  assign bank_write_data = result_x;

  assign retire_push = state == Retire && own_space && !result_push;

  assign own_reserve = entry_issue || retire_push;
  assign own_push = result_push || retire_push;
  assign own_data = result_push ? result_x : '0;
  assign own_kind = retire_push ? KindRetire : (result_whiten ? KindCalibration : KindNoise);
  assign own_row = retire_push ? 4'd15 : result_row + 1'b1;
  assign own_first = retire_push || result_column == result_row + 1'b1;
  assign own_last = retire_push || result_column == 4'd15;

  assign saturated = (rotation_ready && qr_saturated) || (result_push && result_saturated) || (whitening_ready && result_saturated);

  // The checks run from the first reset on: until it reaches the block,
  // registers hold their start-up values, which gate-level runs make
  // random. Only the checks read this flag, and synthesis removes it.
  logic checks_on = 1'b0;
  always_ff @(posedge clk) begin
    if (flush) begin
      checks_on <= 1'b1;
    end
  end

  // packets arrive whole and in order
  assert property (@(posedge clk) disable iff (!checks_on) flush || !(state == Idle && !hold && packet_valid && !packet_first));
  assert property (@(posedge clk) disable iff (!checks_on) flush || !(entry_phase && packet_valid && packet_first));
  assert property (@(posedge clk) disable iff (!checks_on) flush || !entry_issue || packet_last == entry_final);
  assert property (@(posedge clk) disable iff (!checks_on) flush || !(result_valid && !result_command && result_scale && state != CalWait));

endmodule
