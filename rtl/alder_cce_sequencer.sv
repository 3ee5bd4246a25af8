// ----------------------------------------------------------------------------
// alder_cce_sequencer.sv : run phases, lane commands and bank selects
// ----------------------------------------------------------------------------

module alder_cce_sequencer (
  input  logic            clk,
  input  logic            reset_n,

  input  logic            start_run,
  input  logic            abort_run,
  input  logic [3:0]      run_sweeps,
  input  logic [4:0]      run_leading,
  output logic [2:0]      phase,
  output logic            lanes_active,
  output logic            unit_clear,
  output logic            done_set,
  output logic            sweep_finished,
  output logic [2:0]      skipped_pairs,

  output logic [3:0]      cmd_valid,
  output logic [3:0][3:0] cmd_op,
  output logic [3:0][3:0] cmd_arg,
  output logic [3:0]      cmd_clear,
  input  logic [3:0]      sts_done,
  input  logic [3:0]      sts_skip,
  input  logic [3:0]      sts_saturated,
  input  logic [3:0]      sts_zero_diagonal,
  output logic            saturation_set,
  output logic [3:0]      saturation_lanes,
  output logic            zero_diagonal_set,

  output logic [7:0][1:0] bank_lane,
  output logic [7:0][1:0] bank_mode,
  output logic [3:0][2:0] port_a_bank,
  output logic [3:0][2:0] port_b_bank,
  output logic [7:0][1:0] load_read,
  output logic [7:0][1:0] load_write,
  output logic            load_high,
  input  logic            banks_active,

  output logic            accept_words,
  output logic            admit_noise,
  output logic            admit_calibration,
  output logic            drop_noise,
  input  logic            calibration_held,
  input  logic            triangle_empty,
  input  logic            calibration_full,

  output logic            flush,
  output logic            count_clear,
  input  logic [4:0]      words_received,
  output logic            norm_clear,
  input  logic [5:0]      norms_received,
  output logic            send_norms,
  input  logic            norms_sent,
  output logic            select_clear,
  output logic            select_leading,
  input  logic            leading_ready,
  input  logic [3:0]      leading_column,
  output logic            send_end,
  output logic            end_aborted,
  input  logic            end_accepted,
  input  logic            east_idle
);

  // --------------------------------------------------------------------------
  // Codes and sizes
  // --------------------------------------------------------------------------
  localparam logic [2:0] PHASE_IDLE      = 3'd0;
  localparam logic [2:0] PHASE_NOISE     = 3'd1;
  localparam logic [2:0] PHASE_CALIBRATE = 3'd2;
  localparam logic [2:0] PHASE_SWEEP     = 3'd3;
  localparam logic [2:0] PHASE_OUTPUT    = 3'd4;
  localparam logic [2:0] PHASE_CLEAR     = 3'd5;

  localparam logic [3:0] OP_FREEZE       = 4'd1;
  localparam logic [3:0] OP_IDENT        = 4'd2;
  localparam logic [3:0] OP_PASS1        = 4'd3;
  localparam logic [3:0] OP_PASS2        = 4'd4;
  localparam logic [3:0] OP_NORM         = 4'd5;
  localparam logic [3:0] OP_DUMP         = 4'd6;
  localparam logic [3:0] OP_VREAD        = 4'd7;

  localparam logic [1:0] MODE_NONE       = 2'b00;
  localparam logic [1:0] MODE_PORT_A     = 2'b01;
  localparam logic [1:0] MODE_PORT_B     = 2'b10;

  localparam logic [3:0] CLEAR_LAST      = 4'd15;
  localparam logic [4:0] LAST_STEP       = 5'd29;
  localparam logic [5:0] NORM_WORDS      = 6'd32;
  localparam logic [4:0] VECTOR_WORDS    = 5'd16;

  // A pass or phase ends only after this many cycles with no enable in any
  // bank input register, so that the last write is in its macro and every
  // pointer has stopped before the next pointer load.
  localparam logic [2:0] LANDING_CYCLES  = 3'd4;

  typedef enum logic [5:0] {
    S_IDLE,
    S_START_CLEAR,
    S_NOISE,
    S_DRAIN,
    S_FREEZE,
    S_FREEZE_WAIT,
    S_CAL_OPEN,
    S_CALIBRATE,
    S_IDENT,
    S_IDENT_WAIT,
    S_STEP_SETUP,
    S_PASS1,
    S_PASS1_WAIT,
    S_PASS2_SETUP,
    S_PASS2,
    S_PASS2_WAIT,
    S_NORM_SETUP,
    S_NORM,
    S_NORM_WAIT,
    S_NORM_WORDS,
    S_DUMP,
    S_DUMP_WAIT,
    S_NORM_OUT,
    S_NORM_OUT_WAIT,
    S_LEAD,
    S_LEAD_WAIT,
    S_VREAD_SETUP,
    S_VREAD,
    S_VREAD_WAIT,
    S_END,
    S_END_WAIT,
    S_CLEAR,
    S_ABORT_CLEAR,
    S_ABORT_END,
    S_ABORT_WAIT
  } state_t;

  state_t          state;
  logic [3:0]      clear_count;
  logic [1:0]      clear_tail;
  logic            clearing;
  logic [4:0]      step;
  logic [3:0]      sweep;
  logic            norm_half;
  logic [3:0]      dump_row;
  logic [4:0]      leading_count;
  logic [3:0]      vector_column;
  logic [3:0]      sts_done_q;
  logic [3:0]      sts_skip_q;
  logic [3:0]      sts_saturated_q;
  logic [3:0]      sts_zero_diagonal_q;
  logic [3:0]      done_seen;
  logic            all_done;
  logic [2:0]      quiet_count;
  logic            landed;
  logic            abortable;
  logic [4:0]      row_words;

  // pair table of the current step
  logic [3:0][2:0] pair_bank_p;
  logic [3:0][2:0] pair_bank_q;
  logic [3:0]      pair_half_p;
  logic [3:0]      pair_half_q;
  logic [3:0]      pair_same;
  logic [7:0][1:0] step_lane;
  logic [7:0][1:0] step_mode;
  logic [7:0][1:0] step_load;

  // --------------------------------------------------------------------------
  // Phase
  // --------------------------------------------------------------------------
  always_comb begin
    case (state)
      S_IDLE:           phase = PHASE_IDLE;
      S_START_CLEAR:    phase = PHASE_NOISE;
      S_NOISE:          phase = PHASE_NOISE;
      S_DRAIN:          phase = PHASE_CALIBRATE;
      S_FREEZE:         phase = PHASE_CALIBRATE;
      S_FREEZE_WAIT:    phase = PHASE_CALIBRATE;
      S_CAL_OPEN:       phase = PHASE_CALIBRATE;
      S_CALIBRATE:      phase = PHASE_CALIBRATE;
      S_IDENT:          phase = PHASE_CALIBRATE;
      S_IDENT_WAIT:     phase = PHASE_CALIBRATE;
      S_CLEAR:          phase = PHASE_CLEAR;
      S_ABORT_CLEAR:    phase = PHASE_CLEAR;
      S_ABORT_END:      phase = PHASE_CLEAR;
      S_ABORT_WAIT:     phase = PHASE_CLEAR;
      S_DUMP:           phase = PHASE_OUTPUT;
      S_DUMP_WAIT:      phase = PHASE_OUTPUT;
      S_NORM_OUT:       phase = PHASE_OUTPUT;
      S_NORM_OUT_WAIT:  phase = PHASE_OUTPUT;
      S_LEAD:           phase = PHASE_OUTPUT;
      S_LEAD_WAIT:      phase = PHASE_OUTPUT;
      S_VREAD_SETUP:    phase = PHASE_OUTPUT;
      S_VREAD:          phase = PHASE_OUTPUT;
      S_VREAD_WAIT:     phase = PHASE_OUTPUT;
      S_END:            phase = PHASE_OUTPUT;
      S_END_WAIT:       phase = PHASE_OUTPUT;
      default:          phase = PHASE_SWEEP;
    endcase
  end

  assign abortable = (phase != PHASE_IDLE) & (phase != PHASE_CLEAR);
  assign clearing = (state == S_START_CLEAR) | (state == S_CLEAR) | (state == S_ABORT_CLEAR);

  // The lanes' clock enables are registered, so they rise with the first
  // command or clear that leaves the sequencer.
  assign lanes_active = (state != S_IDLE) | start_run;

  // --------------------------------------------------------------------------
  // Input stage controls
  // --------------------------------------------------------------------------
  assign accept_words = (state == S_NOISE) | ((state == S_CALIBRATE) & ~calibration_full);
  assign admit_noise = (state == S_NOISE);
  assign admit_calibration = (state == S_CALIBRATE) & ~calibration_full;
  assign drop_noise = (state == S_CALIBRATE);
  assign flush = (state == S_ABORT_CLEAR) | (state == S_ABORT_END);

  // Done is set on the edge that enters IDLE, so that STATUS never reads
  // IDLE without it after an end word.
  assign done_set = end_accepted & ~(abort_run & abortable)
                  & ((state == S_END_WAIT) | (state == S_ABORT_WAIT));

  // --------------------------------------------------------------------------
  // Unit clear
  // --------------------------------------------------------------------------
  // The top's units stay cleared two cycles longer than the lanes see
  // cmd_clear, to cover the lanes' own input registers.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_tail <= 2'd0;
    end else if (clearing) begin
      clear_tail <= 2'd2;
    end else if (clear_tail != 2'd0) begin
      clear_tail <= clear_tail - 2'd1;
    end
  end

  assign unit_clear = clearing | (clear_tail != 2'd0);

  // --------------------------------------------------------------------------
  // Lane status and landing
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sts_done_q <= '0;
      sts_skip_q <= '0;
      sts_saturated_q <= '0;
      sts_zero_diagonal_q <= '0;
    end else begin
      sts_done_q <= sts_done;
      sts_skip_q <= sts_skip;
      sts_saturated_q <= sts_saturated;
      sts_zero_diagonal_q <= sts_zero_diagonal;
    end
  end

  // Error pulses are ignored while the lanes are being cleared.
  assign saturation_lanes = sts_saturated_q & {4{~unit_clear}};
  assign saturation_set = |saturation_lanes;
  assign zero_diagonal_set = |sts_zero_diagonal_q & ~unit_clear;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      quiet_count <= '0;
    end else if (banks_active) begin
      quiet_count <= '0;
    end else if (quiet_count != LANDING_CYCLES) begin
      quiet_count <= quiet_count + 3'd1;
    end
  end

  assign landed = (quiet_count == LANDING_CYCLES) & ~banks_active;
  assign all_done = &done_seen;
  assign row_words = 5'd16 - {1'b0, dump_row};

  // --------------------------------------------------------------------------
  // Pair table
  // --------------------------------------------------------------------------
  for (genvar lane = 0; lane < 4; lane++) begin : g_pair
    alder_cce_pair_table u_pair_table (
      .step      (step),
      .lane      (2'(lane)),
      .bank_p    (pair_bank_p[lane]),
      .bank_q    (pair_bank_q[lane]),
      .half_p    (pair_half_p[lane]),
      .half_q    (pair_half_q[lane]),
      .same_bank (pair_same[lane])
    );
  end

  // Port A of lane l takes the bank of p and port B the bank of q. Every
  // bank is used by exactly one lane in a step.
  always_comb begin
    step_lane = '0;
    step_mode = '0;
    step_load = '0;
    for (int bank = 0; bank < 8; bank++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (pair_bank_p[lane] == 3'(bank)) begin
          step_lane[bank] = 2'(lane);
          step_mode[bank] = step_mode[bank] | 2'b01;
          step_load[bank] = step_load[bank] | (pair_half_p[lane] ? 2'b10 : 2'b01);
        end
        if (pair_bank_q[lane] == 3'(bank)) begin
          step_lane[bank] = 2'(lane);
          step_mode[bank] = step_mode[bank] | 2'b10;
          step_load[bank] = step_load[bank] | (pair_half_q[lane] ? 2'b10 : 2'b01);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // State machine
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= S_IDLE;
      clear_count <= '0;
      step <= '0;
      sweep <= '0;
      norm_half <= 1'b0;
      dump_row <= '0;
      leading_count <= '0;
      vector_column <= '0;
      done_seen <= '0;
      cmd_valid <= '0;
      cmd_op <= '0;
      cmd_arg <= '0;
      cmd_clear <= '0;
      bank_lane <= '0;
      bank_mode <= {8{MODE_NONE}};
      port_a_bank <= '0;
      port_b_bank <= '0;
      load_read <= '0;
      load_write <= '0;
      load_high <= 1'b0;
      count_clear <= 1'b0;
      norm_clear <= 1'b0;
      send_norms <= 1'b0;
      select_clear <= 1'b0;
      select_leading <= 1'b0;
      send_end <= 1'b0;
      end_aborted <= 1'b0;
      sweep_finished <= 1'b0;
      skipped_pairs <= '0;
    end else begin
      // one-cycle strobes
      cmd_valid <= '0;
      load_read <= '0;
      load_write <= '0;
      count_clear <= 1'b0;
      norm_clear <= 1'b0;
      send_norms <= 1'b0;
      select_clear <= 1'b0;
      select_leading <= 1'b0;
      send_end <= 1'b0;
      sweep_finished <= 1'b0;
      skipped_pairs <= '0;
      done_seen <= done_seen | sts_done_q;

      if (abort_run && abortable) begin
        // ABORT clears the lanes and the top. In OUTPUT the presented word
        // is kept and an aborted end word follows.
        if (phase == PHASE_OUTPUT) begin
          state <= S_ABORT_CLEAR;
        end else begin
          state <= S_CLEAR;
        end
        clear_count <= '0;
        cmd_clear <= '1;
        bank_mode <= {8{MODE_NONE}};
      end else begin
        case (state)

          // ------------------------------------------------------------------
          // START and NOISE
          // ------------------------------------------------------------------
          S_IDLE: begin
            if (start_run) begin
              state <= S_START_CLEAR;
              clear_count <= '0;
              cmd_clear <= '1;
              bank_mode <= {8{MODE_NONE}};
            end
          end

          S_START_CLEAR: begin
            clear_count <= clear_count + 4'd1;
            if (clear_count == CLEAR_LAST) begin
              cmd_clear <= '0;
              state <= S_NOISE;
            end
          end

          S_NOISE: begin
            if (calibration_held) begin
              state <= S_DRAIN;
            end
          end

          // ------------------------------------------------------------------
          // CALIBRATE
          // ------------------------------------------------------------------
          S_DRAIN: begin
            if (triangle_empty) begin
              state <= S_FREEZE;
            end
          end

          S_FREEZE: begin
            cmd_valid <= '1;
            cmd_op <= {4{OP_FREEZE}};
            cmd_arg <= '0;
            done_seen <= '0;
            state <= S_FREEZE_WAIT;
          end

          S_FREEZE_WAIT: begin
            if (all_done) begin
              state <= S_CAL_OPEN;
            end
          end

          S_CAL_OPEN: begin
            for (int bank = 0; bank < 8; bank++) begin
              bank_lane[bank] <= 2'(bank);
              bank_mode[bank] <= (bank < 4) ? MODE_PORT_A : MODE_PORT_B;
              load_write[bank] <= 2'b11;
            end
            for (int lane = 0; lane < 4; lane++) begin
              port_a_bank[lane] <= 3'(lane);
              port_b_bank[lane] <= 3'(lane + 4);
            end
            load_high <= 1'b0;
            state <= S_CALIBRATE;
          end

          // The write pointers are not reloaded for IDENT: every column half
          // has taken exactly 240 writes, and IDENT continues from there.
          S_CALIBRATE: begin
            if (calibration_full && triangle_empty && landed) begin
              state <= S_IDENT;
            end
          end

          S_IDENT: begin
            cmd_valid <= '1;
            cmd_op <= {4{OP_IDENT}};
            cmd_arg <= '0;
            done_seen <= '0;
            state <= S_IDENT_WAIT;
          end

          S_IDENT_WAIT: begin
            if (all_done && landed) begin
              step <= '0;
              sweep <= '0;
              norm_half <= 1'b0;
              if (run_sweeps == 4'd0) begin
                state <= S_NORM_SETUP;
              end else begin
                state <= S_STEP_SETUP;
              end
            end
          end

          // ------------------------------------------------------------------
          // SWEEP
          // ------------------------------------------------------------------
          S_STEP_SETUP: begin
            bank_lane <= step_lane;
            bank_mode <= step_mode;
            for (int lane = 0; lane < 4; lane++) begin
              port_a_bank[lane] <= pair_bank_p[lane];
              port_b_bank[lane] <= pair_bank_q[lane];
            end
            load_read <= step_load;
            load_high <= 1'b0;
            state <= S_PASS1;
          end

          S_PASS1: begin
            cmd_valid <= '1;
            cmd_op <= {4{OP_PASS1}};
            for (int lane = 0; lane < 4; lane++) begin
              cmd_arg[lane] <= {1'b0, pair_same[lane], pair_half_q[lane], pair_half_p[lane]};
            end
            done_seen <= '0;
            state <= S_PASS1_WAIT;
          end

          S_PASS1_WAIT: begin
            skipped_pairs <= 3'(sts_done_q[0] & sts_skip_q[0])
                           + 3'(sts_done_q[1] & sts_skip_q[1])
                           + 3'(sts_done_q[2] & sts_skip_q[2])
                           + 3'(sts_done_q[3] & sts_skip_q[3]);
            if (all_done && landed) begin
              state <= S_PASS2_SETUP;
            end
          end

          S_PASS2_SETUP: begin
            load_read <= step_load;
            load_write <= step_load;
            load_high <= 1'b0;
            state <= S_PASS2;
          end

          S_PASS2: begin
            cmd_valid <= '1;
            cmd_op <= {4{OP_PASS2}};
            done_seen <= '0;
            state <= S_PASS2_WAIT;
          end

          S_PASS2_WAIT: begin
            if (all_done && landed) begin
              if (step == LAST_STEP) begin
                step <= '0;
                sweep <= sweep + 4'd1;
                sweep_finished <= 1'b1;
                if (sweep + 4'd1 == run_sweeps) begin
                  state <= S_NORM_SETUP;
                end else begin
                  state <= S_STEP_SETUP;
                end
              end else begin
                step <= step + 5'd1;
                state <= S_STEP_SETUP;
              end
            end
          end

          // ------------------------------------------------------------------
          // Norm pass
          // ------------------------------------------------------------------
          S_NORM_SETUP: begin
            for (int bank = 0; bank < 8; bank++) begin
              bank_lane[bank] <= 2'(bank);
              bank_mode[bank] <= (bank < 4) ? MODE_PORT_A : MODE_PORT_B;
              load_read[bank] <= norm_half ? 2'b10 : 2'b01;
            end
            for (int lane = 0; lane < 4; lane++) begin
              port_a_bank[lane] <= 3'(lane);
              port_b_bank[lane] <= 3'(lane + 4);
            end
            load_high <= 1'b0;
            norm_clear <= ~norm_half;
            state <= S_NORM;
          end

          S_NORM: begin
            cmd_valid <= '1;
            cmd_op <= {4{OP_NORM}};
            cmd_arg <= {4{2'b00, norm_half, norm_half}};
            done_seen <= '0;
            state <= S_NORM_WAIT;
          end

          S_NORM_WAIT: begin
            if (all_done && landed) begin
              norm_half <= 1'b1;
              if (norm_half) begin
                state <= S_NORM_WORDS;
              end else begin
                state <= S_NORM_SETUP;
              end
            end
          end

          S_NORM_WORDS: begin
            if (norms_received == NORM_WORDS) begin
              dump_row <= '0;
              leading_count <= '0;
              select_clear <= 1'b1;
              state <= S_DUMP;
            end
          end

          // ------------------------------------------------------------------
          // OUTPUT
          // ------------------------------------------------------------------
          S_DUMP: begin
            cmd_valid[dump_row[1:0]] <= 1'b1;
            cmd_op[dump_row[1:0]] <= OP_DUMP;
            cmd_arg[dump_row[1:0]] <= {2'b00, dump_row[3:2]};
            count_clear <= 1'b1;
            done_seen <= '0;
            state <= S_DUMP_WAIT;
          end

          S_DUMP_WAIT: begin
            if (done_seen[dump_row[1:0]] && (words_received == row_words)) begin
              dump_row <= dump_row + 4'd1;
              if (dump_row == 4'd15) begin
                state <= S_NORM_OUT;
              end else begin
                state <= S_DUMP;
              end
            end
          end

          S_NORM_OUT: begin
            send_norms <= 1'b1;
            state <= S_NORM_OUT_WAIT;
          end

          S_NORM_OUT_WAIT: begin
            if (norms_sent) begin
              state <= S_LEAD;
            end
          end

          S_LEAD: begin
            if (leading_count == run_leading) begin
              state <= S_END;
            end else begin
              select_leading <= 1'b1;
              state <= S_LEAD_WAIT;
            end
          end

          S_LEAD_WAIT: begin
            if (leading_ready) begin
              vector_column <= leading_column;
              state <= S_VREAD_SETUP;
            end
          end

          // Lane 3 reads rows 240 to 255 of the column through port A.
          S_VREAD_SETUP: begin
            bank_mode <= {8{MODE_NONE}};
            bank_lane[vector_column[2:0]] <= 2'd3;
            bank_mode[vector_column[2:0]] <= MODE_PORT_A;
            port_a_bank[3] <= vector_column[2:0];
            load_read[vector_column[2:0]] <= vector_column[3] ? 2'b10 : 2'b01;
            load_high <= 1'b1;
            state <= S_VREAD;
          end

          S_VREAD: begin
            cmd_valid[3] <= 1'b1;
            cmd_op[3] <= OP_VREAD;
            cmd_arg[3] <= {3'b000, vector_column[3]};
            count_clear <= 1'b1;
            done_seen <= '0;
            state <= S_VREAD_WAIT;
          end

          S_VREAD_WAIT: begin
            if (done_seen[3] && (words_received == VECTOR_WORDS)) begin
              leading_count <= leading_count + 5'd1;
              state <= S_LEAD;
            end
          end

          S_END: begin
            send_end <= 1'b1;
            end_aborted <= 1'b0;
            state <= S_END_WAIT;
          end

          S_END_WAIT: begin
            if (end_accepted) begin
              bank_mode <= {8{MODE_NONE}};
              state <= S_IDLE;
            end
          end

          // ------------------------------------------------------------------
          // CLEAR
          // ------------------------------------------------------------------
          S_CLEAR: begin
            clear_count <= clear_count + 4'd1;
            if (clear_count == CLEAR_LAST) begin
              cmd_clear <= '0;
              state <= S_IDLE;
            end
          end

          S_ABORT_CLEAR: begin
            clear_count <= clear_count + 4'd1;
            if (clear_count == CLEAR_LAST) begin
              cmd_clear <= '0;
              state <= S_ABORT_END;
            end
          end

          S_ABORT_END: begin
            if (east_idle && !unit_clear) begin
              send_end <= 1'b1;
              end_aborted <= 1'b1;
              state <= S_ABORT_WAIT;
            end
          end

          S_ABORT_WAIT: begin
            if (end_accepted) begin
              state <= S_IDLE;
            end
          end

          default: begin
            state <= S_IDLE;
          end
        endcase
      end
    end
  end

endmodule
