// ----------------------------------------------------------------------------
// units.sv : enclosing units for the mutant equivalence proofs
// ----------------------------------------------------------------------------

// Diagonal cell under the lane's rule that norm words never arrive while the
// cell is busy or starting (its norm_idle assertion, which the rule
// norm_idle proves on lane_core). Once an input breaks
// the rule, every output reads 0 from that cycle on, so the proof compares
// the two copies only over legal input sequences.
module diag_unit (
  input  logic               clk,
  input  logic               clear,
  input  logic               qr_start,
  input  logic [14:0]        qr_r,
  input  logic signed [15:0] qr_ai,
  input  logic signed [15:0] qr_aq,
  input  logic               recip_start,
  input  logic [14:0]        recip_value,
  input  logic               norm_clear,
  input  logic               norm_en_a,
  input  logic [31:0]        norm_word_a,
  input  logic               norm_en_b,
  input  logic [31:0]        norm_word_b,
  input  logic               form_start,
  input  logic signed [39:0] form_gamma_i,
  input  logic signed [39:0] form_gamma_q,
  output logic [255:0]       outputs
);

  logic               qr_valid;
  logic               qr_identity;
  logic signed [16:0] qr_c;
  logic signed [16:0] qr_si;
  logic signed [16:0] qr_sq;
  logic [14:0]        qr_rho;
  logic               qr_saturated;
  logic               recip_valid;
  logic [16:0]        recip_inv;
  logic [4:0]         recip_shift;
  logic               recip_zero;
  logic [39:0]        norm_alpha;
  logic [39:0]        norm_beta;
  logic               form_valid;
  logic               form_skip;
  logic signed [16:0] form_c;
  logic signed [16:0] form_ui;
  logic signed [16:0] form_uq;
  logic               busy;

  alder_diag u_diag (
    .clk          (clk),
    .clear        (clear),
    .qr_start     (qr_start),
    .qr_r         (qr_r),
    .qr_ai        (qr_ai),
    .qr_aq        (qr_aq),
    .qr_valid     (qr_valid),
    .qr_identity  (qr_identity),
    .qr_c         (qr_c),
    .qr_si        (qr_si),
    .qr_sq        (qr_sq),
    .qr_rho       (qr_rho),
    .qr_saturated (qr_saturated),
    .recip_start  (recip_start),
    .recip_value  (recip_value),
    .recip_valid  (recip_valid),
    .recip_inv    (recip_inv),
    .recip_shift  (recip_shift),
    .recip_zero   (recip_zero),
    .norm_clear   (norm_clear),
    .norm_en_a    (norm_en_a),
    .norm_word_a  (norm_word_a),
    .norm_en_b    (norm_en_b),
    .norm_word_b  (norm_word_b),
    .norm_alpha   (norm_alpha),
    .norm_beta    (norm_beta),
    .form_start   (form_start),
    .form_gamma_i (form_gamma_i),
    .form_gamma_q (form_gamma_q),
    .form_valid   (form_valid),
    .form_skip    (form_skip),
    .form_c       (form_c),
    .form_ui      (form_ui),
    .form_uq      (form_uq),
    .busy         (busy)
  );

  // legal input history
  logic legal_now;
  logic legal_before = 1'b1;

  assign legal_now = legal_before && (!(norm_en_a || norm_en_b) || !(busy || qr_start || form_start));

  always_ff @(posedge clk) begin
    legal_before <= legal_now;
  end

  assign outputs = legal_now ? 256'({qr_valid, qr_identity, qr_c, qr_si, qr_sq, qr_rho, qr_saturated,
                                     recip_valid, recip_inv, recip_shift, recip_zero, norm_alpha, norm_beta,
                                     form_valid, form_skip, form_c, form_ui, form_uq, busy})
                             : 256'd0;

endmodule

// Diagonal cell with its reciprocal outputs compared only where the lane
// control reads them: recip_valid from the cycle after a reciprocal starts
// until it is seen, and recip_inv, recip_shift and recip_zero with that
// recip_valid. The rule recip_reads shows that the control reads them only
// then. Every other output is compared in every cycle, with all inputs free.
module diag_recip_unit (
  input  logic               clk,
  input  logic               clear,
  input  logic               qr_start,
  input  logic [14:0]        qr_r,
  input  logic signed [15:0] qr_ai,
  input  logic signed [15:0] qr_aq,
  input  logic               recip_start,
  input  logic [14:0]        recip_value,
  input  logic               norm_clear,
  input  logic               norm_en_a,
  input  logic [31:0]        norm_word_a,
  input  logic               norm_en_b,
  input  logic [31:0]        norm_word_b,
  input  logic               form_start,
  input  logic signed [39:0] form_gamma_i,
  input  logic signed [39:0] form_gamma_q,
  output logic [255:0]       outputs
);

  logic               qr_valid;
  logic               qr_identity;
  logic signed [16:0] qr_c;
  logic signed [16:0] qr_si;
  logic signed [16:0] qr_sq;
  logic [14:0]        qr_rho;
  logic               qr_saturated;
  logic               recip_valid;
  logic [16:0]        recip_inv;
  logic [4:0]         recip_shift;
  logic               recip_zero;
  logic [39:0]        norm_alpha;
  logic [39:0]        norm_beta;
  logic               form_valid;
  logic               form_skip;
  logic signed [16:0] form_c;
  logic signed [16:0] form_ui;
  logic signed [16:0] form_uq;
  logic               busy;

  alder_diag u_diag (
    .clk          (clk),
    .clear        (clear),
    .qr_start     (qr_start),
    .qr_r         (qr_r),
    .qr_ai        (qr_ai),
    .qr_aq        (qr_aq),
    .qr_valid     (qr_valid),
    .qr_identity  (qr_identity),
    .qr_c         (qr_c),
    .qr_si        (qr_si),
    .qr_sq        (qr_sq),
    .qr_rho       (qr_rho),
    .qr_saturated (qr_saturated),
    .recip_start  (recip_start),
    .recip_value  (recip_value),
    .recip_valid  (recip_valid),
    .recip_inv    (recip_inv),
    .recip_shift  (recip_shift),
    .recip_zero   (recip_zero),
    .norm_clear   (norm_clear),
    .norm_en_a    (norm_en_a),
    .norm_word_a  (norm_word_a),
    .norm_en_b    (norm_en_b),
    .norm_word_b  (norm_word_b),
    .norm_alpha   (norm_alpha),
    .norm_beta    (norm_beta),
    .form_start   (form_start),
    .form_gamma_i (form_gamma_i),
    .form_gamma_q (form_gamma_q),
    .form_valid   (form_valid),
    .form_skip    (form_skip),
    .form_c       (form_c),
    .form_ui      (form_ui),
    .form_uq      (form_uq),
    .busy         (busy)
  );

  logic recip_pending;

  recip_watch u_watch (
    .clk         (clk),
    .clear       (clear),
    .busy        (busy),
    .qr_start    (qr_start),
    .recip_start (recip_start),
    .recip_valid (recip_valid),
    .pending     (recip_pending)
  );

  assign outputs = 256'({qr_valid, qr_identity, qr_c, qr_si, qr_sq, qr_rho, qr_saturated,
                         recip_pending && recip_valid,
                         (recip_pending && recip_valid) ? {recip_inv, recip_shift, recip_zero} : 23'd0,
                         norm_alpha, norm_beta, form_valid, form_skip, form_c, form_ui, form_uq, busy});

endmodule

// A reciprocal is pending from the cycle after the cell takes its start
// (idle, no QR start beside it, no clear) until its recip_valid.
module recip_watch (
  input  logic clk,
  input  logic clear,
  input  logic busy,
  input  logic qr_start,
  input  logic recip_start,
  input  logic recip_valid,
  output logic pending
);

  always_ff @(posedge clk) begin
    if (clear) begin
      pending <= 1'b0;
    end else if (recip_start && !qr_start && !busy) begin
      pending <= 1'b1;
    end else if (recip_valid) begin
      pending <= 1'b0;
    end
  end

endmodule

// Row scheduler, lane control and diagonal cell, wired as in alder_lane.
// The decoder, row store, rotator, FIFOs and ports are left out, and their
// outputs are free inputs. bad carries the rule that RULE picks.
module lane_core #(
  parameter int MULTIPLIERS = 4,
  parameter int RULE        = 0
) (
  input  logic                     clk,
  input  logic                     flush,
  input  logic                     packet_valid,
  input  logic [31:0]              packet_data,
  input  logic                     packet_calibration,
  input  logic [3:0]               packet_row,
  input  logic                     packet_first,
  input  logic                     packet_last,
  input  logic [31:0]              read_data,
  input  logic [3:0]               cal_shift,
  input  logic                     rotator_ready,
  input  logic                     result_valid,
  input  logic                     result_rotate,
  input  logic                     result_scale,
  input  logic                     result_whiten,
  input  logic                     result_command,
  input  logic [3:0]               result_row,
  input  logic [3:0]               result_column,
  input  logic [31:0]              result_r,
  input  logic [31:0]              result_x,
  input  logic                     result_saturated,
  input  logic                     own_space,
  input  logic [1:0]               lane_id,
  input  logic                     freeze,
  input  logic                     ident,
  input  logic                     pass1,
  input  logic                     pass2,
  input  logic                     norm,
  input  logic                     dump,
  input  logic                     vread,
  input  logic [2:0]               argument,
  input  logic                     rotator_idle,
  input  logic                     inner_valid,
  input  logic                     inner_last,
  input  logic                     result_last,
  input  logic                     arrive_a,
  input  logic                     arrive_b,
  input  logic [31:0]              data_a,
  input  logic [31:0]              data_b,
  input  logic                     final_written,
  input  logic                     end_sent,
  input  logic                     command_pending,
  input  logic [59:0]              diagonal_bits,
  input  logic signed [39:0]       gamma_i,
  input  logic signed [39:0]       gamma_q,
  output logic                     scheduler_busy,
  output logic                     scheduler_packet_pop,
  output logic [1:0]               scheduler_read_row,
  output logic [3:0]               scheduler_read_slot,
  output logic                     scheduler_write_enable,
  output logic [1:0]               scheduler_write_row,
  output logic [3:0]               scheduler_write_slot,
  output logic [31:0]              scheduler_write_data,
  output logic                     scheduler_diagonal_write,
  output logic [1:0]               scheduler_diagonal_row,
  output logic [14:0]              scheduler_diagonal_value,
  output logic                     scheduler_issue_rotate,
  output logic                     scheduler_issue_scale,
  output logic                     scheduler_issue_whiten,
  output logic [31:0]              scheduler_issue_r,
  output logic [31:0]              scheduler_issue_x,
  output logic [5:0]               scheduler_issue_shift,
  output logic [3:0]               scheduler_issue_row,
  output logic [3:0]               scheduler_issue_column,
  output logic                     scheduler_coef_load,
  output logic signed [17:0]       scheduler_coef_c,
  output logic signed [17:0]       scheduler_coef_s,
  output logic signed [17:0]       scheduler_coef_q,
  output logic                     scheduler_own_reserve,
  output logic                     scheduler_own_push,
  output logic [31:0]              scheduler_own_data,
  output logic [2:0]               scheduler_own_kind,
  output logic [3:0]               scheduler_own_row,
  output logic                     scheduler_own_first,
  output logic                     scheduler_own_last,
  output logic                     scheduler_bank_write_a,
  output logic                     scheduler_bank_write_b,
  output logic                     scheduler_bank_write_half,
  output logic [31:0]              scheduler_bank_write_data,
  output logic                     scheduler_saturated,
  output logic                     control_active,
  output logic                     control_owner,
  output logic                     control_accept,
  output logic [1:0]               control_read_row,
  output logic [3:0]               control_read_slot,
  output logic                     control_gamma_clear,
  output logic                     control_issue_rotate,
  output logic                     control_issue_gamma,
  output logic [31:0]              control_issue_r,
  output logic [31:0]              control_issue_x,
  output logic                     control_issue_last,
  output logic                     control_coef_load,
  output logic signed [17:0]       control_coef_c,
  output logic signed [17:0]       control_coef_s,
  output logic signed [17:0]       control_coef_q,
  output logic                     control_read_a,
  output logic                     control_read_b,
  output logic                     control_read_half_a,
  output logic                     control_read_half_b,
  output logic                     control_write_a,
  output logic                     control_write_b,
  output logic                     control_write_half_a,
  output logic                     control_write_half_b,
  output logic [31:0]              control_write_data_a,
  output logic [31:0]              control_write_data_b,
  output logic                     control_write_final,
  output logic                     control_own_reserve,
  output logic                     control_own_push,
  output logic [31:0]              control_own_data,
  output logic [2:0]               control_own_kind,
  output logic [3:0]               control_own_row,
  output logic                     control_own_first,
  output logic                     control_own_last,
  output logic                     control_own_end,
  output logic                     control_done,
  output logic                     control_skip,
  output logic                     control_saturated,
  output logic                     control_zero_diagonal,
  output logic                     bad
);

  logic               diag_busy;
  logic [14:0]        diagonal [4];
  logic [16:0]        stored_inv [4];
  logic [4:0]         stored_shift [4];
  logic               qr_start;
  logic [14:0]        qr_r;
  logic signed [15:0] qr_ai;
  logic signed [15:0] qr_aq;
  logic               qr_valid;
  logic               qr_identity;
  logic signed [16:0] qr_c;
  logic signed [16:0] qr_si;
  logic signed [16:0] qr_sq;
  logic [14:0]        qr_rho;
  logic               qr_saturated;
  logic               recip_start;
  logic [14:0]        recip_value;
  logic               recip_valid;
  logic [16:0]        recip_inv;
  logic [4:0]         recip_shift;
  logic               recip_zero;
  logic               norm_clear;
  logic               norm_en_a;
  logic [31:0]        norm_word_a;
  logic               norm_en_b;
  logic [31:0]        norm_word_b;
  logic [39:0]        norm_alpha;
  logic [39:0]        norm_beta;
  logic               form_start;
  logic               form_valid;
  logic               form_skip;
  logic signed [16:0] form_c;
  logic signed [16:0] form_ui;
  logic signed [16:0] form_uq;

  for (genvar row = 0; row < 4; row++) begin : g_diagonal
    assign diagonal[row] = diagonal_bits[15 * row +: 15];
  end

  alder_lane_scheduler u_scheduler (
    .clk                (clk),
    .flush              (flush),
    .hold               (command_pending || control_active),
    .busy               (scheduler_busy),
    .packet_valid       (packet_valid),
    .packet_data        (packet_data),
    .packet_calibration (packet_calibration),
    .packet_row         (packet_row),
    .packet_first       (packet_first),
    .packet_last        (packet_last),
    .packet_pop         (scheduler_packet_pop),
    .read_row           (scheduler_read_row),
    .read_slot          (scheduler_read_slot),
    .read_data          (read_data),
    .diagonal           (diagonal),
    .write_enable       (scheduler_write_enable),
    .write_row          (scheduler_write_row),
    .write_slot         (scheduler_write_slot),
    .write_data         (scheduler_write_data),
    .diagonal_write     (scheduler_diagonal_write),
    .diagonal_row       (scheduler_diagonal_row),
    .diagonal_value     (scheduler_diagonal_value),
    .diag_busy          (diag_busy),
    .qr_start           (qr_start),
    .qr_r               (qr_r),
    .qr_ai              (qr_ai),
    .qr_aq              (qr_aq),
    .qr_valid           (qr_valid),
    .qr_identity        (qr_identity),
    .qr_c               (qr_c),
    .qr_si              (qr_si),
    .qr_sq              (qr_sq),
    .qr_rho             (qr_rho),
    .qr_saturated       (qr_saturated),
    .recip_inv          (stored_inv),
    .recip_shift        (stored_shift),
    .cal_shift          (cal_shift),
    .rotator_ready      (rotator_ready),
    .issue_rotate       (scheduler_issue_rotate),
    .issue_scale        (scheduler_issue_scale),
    .issue_whiten       (scheduler_issue_whiten),
    .issue_r            (scheduler_issue_r),
    .issue_x            (scheduler_issue_x),
    .issue_shift        (scheduler_issue_shift),
    .issue_row          (scheduler_issue_row),
    .issue_column       (scheduler_issue_column),
    .coef_load          (scheduler_coef_load),
    .coef_c             (scheduler_coef_c),
    .coef_s             (scheduler_coef_s),
    .coef_q             (scheduler_coef_q),
    .result_valid       (result_valid),
    .result_rotate      (result_rotate),
    .result_scale       (result_scale),
    .result_whiten      (result_whiten),
    .result_command     (result_command),
    .result_row         (result_row),
    .result_column      (result_column),
    .result_r           (result_r),
    .result_x           (result_x),
    .result_saturated   (result_saturated),
    .own_space          (own_space),
    .own_reserve        (scheduler_own_reserve),
    .own_push           (scheduler_own_push),
    .own_data           (scheduler_own_data),
    .own_kind           (scheduler_own_kind),
    .own_row            (scheduler_own_row),
    .own_first          (scheduler_own_first),
    .own_last           (scheduler_own_last),
    .bank_write_a       (scheduler_bank_write_a),
    .bank_write_b       (scheduler_bank_write_b),
    .bank_write_half    (scheduler_bank_write_half),
    .bank_write_data    (scheduler_bank_write_data),
    .saturated          (scheduler_saturated)
  );

  alder_lane_control #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_control (
    .clk              (clk),
    .flush            (flush),
    .lane_id          (lane_id),
    .active           (control_active),
    .owner            (control_owner),
    .pending          (command_pending),
    .freeze           (freeze),
    .ident            (ident),
    .pass1            (pass1),
    .pass2            (pass2),
    .norm             (norm),
    .dump             (dump),
    .vread            (vread),
    .argument         (argument),
    .accept           (control_accept),
    .scheduler_busy   (scheduler_busy),
    .rotator_idle     (rotator_idle),
    .rotator_ready    (rotator_ready),
    .read_row         (control_read_row),
    .read_slot        (control_read_slot),
    .read_data        (read_data),
    .diagonal         (diagonal),
    .diag_busy        (diag_busy),
    .recip_start      (recip_start),
    .recip_value      (recip_value),
    .recip_valid      (recip_valid),
    .recip_inv        (recip_inv),
    .recip_shift      (recip_shift),
    .recip_zero       (recip_zero),
    .stored_inv       (stored_inv),
    .stored_shift     (stored_shift),
    .norm_clear       (norm_clear),
    .norm_en_a        (norm_en_a),
    .norm_word_a      (norm_word_a),
    .norm_en_b        (norm_en_b),
    .norm_word_b      (norm_word_b),
    .norm_alpha       (norm_alpha),
    .norm_beta        (norm_beta),
    .form_start       (form_start),
    .form_valid       (form_valid),
    .form_skip        (form_skip),
    .form_c           (form_c),
    .form_ui          (form_ui),
    .form_uq          (form_uq),
    .gamma_clear      (control_gamma_clear),
    .issue_rotate     (control_issue_rotate),
    .issue_gamma      (control_issue_gamma),
    .issue_r          (control_issue_r),
    .issue_x          (control_issue_x),
    .issue_last       (control_issue_last),
    .coef_load        (control_coef_load),
    .coef_c           (control_coef_c),
    .coef_s           (control_coef_s),
    .coef_q           (control_coef_q),
    .inner_valid      (inner_valid),
    .inner_last       (inner_last),
    .result_valid     (result_valid),
    .result_command   (result_command),
    .result_last      (result_last),
    .result_r         (result_r),
    .result_x         (result_x),
    .result_saturated (result_saturated),
    .read_a           (control_read_a),
    .read_b           (control_read_b),
    .read_half_a      (control_read_half_a),
    .read_half_b      (control_read_half_b),
    .write_a          (control_write_a),
    .write_b          (control_write_b),
    .write_half_a     (control_write_half_a),
    .write_half_b     (control_write_half_b),
    .write_data_a     (control_write_data_a),
    .write_data_b     (control_write_data_b),
    .write_final      (control_write_final),
    .arrive_a         (arrive_a),
    .arrive_b         (arrive_b),
    .data_a           (data_a),
    .data_b           (data_b),
    .final_written    (final_written),
    .own_space        (own_space),
    .own_reserve      (control_own_reserve),
    .own_push         (control_own_push),
    .own_data         (control_own_data),
    .own_kind         (control_own_kind),
    .own_row          (control_own_row),
    .own_first        (control_own_first),
    .own_last         (control_own_last),
    .own_end          (control_own_end),
    .end_sent         (end_sent),
    .done             (control_done),
    .skip             (control_skip),
    .saturated        (control_saturated),
    .zero_diagonal    (control_zero_diagonal)
  );

  alder_diag u_diag (
    .clk          (clk),
    .clear        (flush),
    .qr_start     (qr_start),
    .qr_r         (qr_r),
    .qr_ai        (qr_ai),
    .qr_aq        (qr_aq),
    .qr_valid     (qr_valid),
    .qr_identity  (qr_identity),
    .qr_c         (qr_c),
    .qr_si        (qr_si),
    .qr_sq        (qr_sq),
    .qr_rho       (qr_rho),
    .qr_saturated (qr_saturated),
    .recip_start  (recip_start),
    .recip_value  (recip_value),
    .recip_valid  (recip_valid),
    .recip_inv    (recip_inv),
    .recip_shift  (recip_shift),
    .recip_zero   (recip_zero),
    .norm_clear   (norm_clear),
    .norm_en_a    (norm_en_a),
    .norm_word_a  (norm_word_a),
    .norm_en_b    (norm_en_b),
    .norm_word_b  (norm_word_b),
    .norm_alpha   (norm_alpha),
    .norm_beta    (norm_beta),
    .form_start   (form_start),
    .form_gamma_i (gamma_i),
    .form_gamma_q (gamma_q),
    .form_valid   (form_valid),
    .form_skip    (form_skip),
    .form_c       (form_c),
    .form_ui      (form_ui),
    .form_uq      (form_uq),
    .busy         (diag_busy)
  );

  // Rule 0: the control reads the reciprocal outputs only in FREEZE while it
  // waits (freeze_store), and bad rises if the cell has no reciprocal
  // pending then. Rule 1: norm words reach the cell only while it is idle
  // and starts nothing (its norm_idle assertion).
  logic recip_pending;
  logic recip_bad;
  logic norm_bad;

  recip_watch u_watch (
    .clk         (clk),
    .clear       (flush),
    .busy        (diag_busy),
    .qr_start    (qr_start),
    .recip_start (recip_start),
    .recip_valid (recip_valid),
    .pending     (recip_pending)
  );

  assign recip_bad = (u_control.state == 4'd1) && u_control.waiting && !recip_pending;
  assign norm_bad = (norm_en_a || norm_en_b) && (diag_busy || qr_start || form_start);
  assign bad = (RULE == 0) ? recip_bad : norm_bad;

endmodule

// Formatter under four rules of the sequencer and the reset pipeline, with
// R the selection reset (!reset_n, clear or select_clear). A selection
// starts only outside the first cycle after R, an R that begins during a
// selection lasts at least two cycles, a selection starts only after the
// last one ended, and at most 16 start between two R. leading_column is
// read only with leading_ready, so it is compared only then. Once an input
// breaks a rule, every output reads 0 from that cycle on, and legal falls.
module formatter_rules (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_n,
  input  logic        ports_open,
  input  logic        clear,
  input  logic        flush,
  input  logic        result_valid,
  input  logic [31:0] result_data,
  input  logic [2:0]  result_kind,
  input  logic [3:0]  result_row,
  input  logic        count_clear,
  input  logic        norm_clear,
  input  logic        send_norms,
  input  logic        select_clear,
  input  logic        select_leading,
  input  logic        send_end,
  input  logic        end_aborted,
  input  logic [4:0]  error_flags,
  input  logic        out_ready,
  output logic [63:0] outputs,
  output logic        legal
);

  logic        result_ready;
  logic [4:0]  words_received;
  logic [5:0]  norms_received;
  logic        norms_sent;
  logic        leading_ready;
  logic [3:0]  leading_column;
  logic        end_accepted;
  logic        east_idle;
  logic        out_valid;
  logic [31:0] out_data;
  logic [2:0]  out_type;

  alder_cce_formatter u_formatter (
    .clk            (clk),
    .rst_n          (rst_n),
    .reset_n        (reset_n),
    .ports_open     (ports_open),
    .clear          (clear),
    .flush          (flush),
    .result_valid   (result_valid),
    .result_data    (result_data),
    .result_kind    (result_kind),
    .result_row     (result_row),
    .result_ready   (result_ready),
    .count_clear    (count_clear),
    .words_received (words_received),
    .norm_clear     (norm_clear),
    .norms_received (norms_received),
    .send_norms     (send_norms),
    .norms_sent     (norms_sent),
    .select_clear   (select_clear),
    .select_leading (select_leading),
    .leading_ready  (leading_ready),
    .leading_column (leading_column),
    .send_end       (send_end),
    .end_aborted    (end_aborted),
    .error_flags    (error_flags),
    .end_accepted   (end_accepted),
    .east_idle      (east_idle),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_type       (out_type)
  );

  logic selection_reset;
  logic legal_now;

  selection_rules u_rules (
    .clk             (clk),
    .reset_n         (reset_n),
    .clear           (clear),
    .select_clear    (select_clear),
    .select_leading  (select_leading),
    .leading_ready   (leading_ready),
    .selection_reset (selection_reset),
    .legal           (legal_now)
  );

  assign legal = legal_now;
  assign outputs = legal_now ? 64'({result_ready, words_received, norms_received, norms_sent, leading_ready,
                                    leading_ready ? leading_column : 4'd0, end_accepted, east_idle,
                                    out_valid, out_data, out_type})
                             : 64'd0;

endmodule

// The rules of formatter_rules; legal stays low once a rule is broken.
module selection_rules (
  input  logic clk,
  input  logic reset_n,
  input  logic clear,
  input  logic select_clear,
  input  logic select_leading,
  input  logic leading_ready,
  output logic selection_reset,
  output logic legal
);

  logic       reset_before = 1'b0;
  logic       selecting = 1'b0;
  logic       short_risk = 1'b0;
  logic       legal_before = 1'b1;
  logic [4:0] started = '0;
  logic       start_ok;
  logic       length_ok;
  logic       count_ok;
  logic       single_ok;

  assign selection_reset = !reset_n || clear || select_clear;
  assign start_ok = !select_leading || selection_reset || !reset_before;
  assign length_ok = !short_risk || selection_reset;
  assign count_ok = !select_leading || selection_reset || (started < 5'd16);
  assign single_ok = !select_leading || selection_reset || !selecting;
  assign legal = legal_before && start_ok && length_ok && count_ok && single_ok;

  always_ff @(posedge clk) begin
    reset_before <= selection_reset;
    short_risk <= selection_reset && !reset_before && selecting;
    legal_before <= legal;
    if (selection_reset || leading_ready) begin
      selecting <= 1'b0;
    end else if (select_leading) begin
      selecting <= 1'b1;
    end
    if (selection_reset) begin
      started <= '0;
    end else if (select_leading) begin
      started <= started + 5'd1;
    end
  end

endmodule

// The sequencer keeps the rules of selection_rules, given a reset_n that is
// low for at least two cycles at a time (rst_n is low for at least 16, and
// the reset pipeline only delays it) and the rule of leading_rules on
// run_leading. bad rises if a rule is broken.
module sequencer_rules #(
  parameter bit RESET_RULE = 1'b1
) (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       start_run,
  input  logic       abort_run,
  input  logic [3:0] run_sweeps,
  input  logic [4:0] run_leading,
  input  logic [3:0] sts_done,
  input  logic [3:0] sts_skip,
  input  logic [3:0] sts_saturated,
  input  logic [3:0] sts_zero_diagonal,
  input  logic       banks_active,
  input  logic       calibration_held,
  input  logic       triangle_empty,
  input  logic       calibration_full,
  input  logic [4:0] words_received,
  input  logic [5:0] norms_received,
  input  logic       norms_sent,
  input  logic       leading_ready,
  input  logic [3:0] leading_column,
  input  logic       end_accepted,
  input  logic       east_idle,
  output logic       bad
);

  logic            unit_clear;
  logic            select_clear;
  logic            select_leading;
  logic [2:0]      phase;
  logic            lanes_active;
  logic            done_set;
  logic            sweep_finished;
  logic [2:0]      skipped_pairs;
  logic [3:0]      cmd_valid;
  logic [3:0][3:0] cmd_op;
  logic [3:0][3:0] cmd_arg;
  logic [3:0]      cmd_clear;
  logic            saturation_set;
  logic            zero_diagonal_set;
  logic [7:0][1:0] bank_lane;
  logic [7:0][1:0] bank_mode;
  logic [3:0][2:0] port_a_bank;
  logic [3:0][2:0] port_b_bank;
  logic [7:0][1:0] load_read;
  logic [7:0][1:0] load_write;
  logic            load_high;
  logic            accept_words;
  logic            admit_noise;
  logic            admit_calibration;
  logic            drop_noise;
  logic            flush;
  logic            count_clear;
  logic            norm_clear;
  logic            send_norms;
  logic            send_end;
  logic            end_aborted;

  alder_cce_sequencer u_sequencer (
    .clk               (clk),
    .reset_n           (reset_n),
    .start_run         (start_run),
    .abort_run         (abort_run),
    .run_sweeps        (run_sweeps),
    .run_leading       (run_leading),
    .phase             (phase),
    .lanes_active      (lanes_active),
    .unit_clear        (unit_clear),
    .done_set          (done_set),
    .sweep_finished    (sweep_finished),
    .skipped_pairs     (skipped_pairs),
    .cmd_valid         (cmd_valid),
    .cmd_op            (cmd_op),
    .cmd_arg           (cmd_arg),
    .cmd_clear         (cmd_clear),
    .sts_done          (sts_done),
    .sts_skip          (sts_skip),
    .sts_saturated     (sts_saturated),
    .sts_zero_diagonal (sts_zero_diagonal),
    .saturation_set    (saturation_set),
    .zero_diagonal_set (zero_diagonal_set),
    .bank_lane         (bank_lane),
    .bank_mode         (bank_mode),
    .port_a_bank       (port_a_bank),
    .port_b_bank       (port_b_bank),
    .load_read         (load_read),
    .load_write        (load_write),
    .load_high         (load_high),
    .banks_active      (banks_active),
    .accept_words      (accept_words),
    .admit_noise       (admit_noise),
    .admit_calibration (admit_calibration),
    .drop_noise        (drop_noise),
    .calibration_held  (calibration_held),
    .triangle_empty    (triangle_empty),
    .calibration_full  (calibration_full),
    .flush             (flush),
    .count_clear       (count_clear),
    .words_received    (words_received),
    .norm_clear        (norm_clear),
    .norms_received    (norms_received),
    .send_norms        (send_norms),
    .norms_sent        (norms_sent),
    .select_clear      (select_clear),
    .select_leading    (select_leading),
    .leading_ready     (leading_ready),
    .leading_column    (leading_column),
    .send_end          (send_end),
    .end_aborted       (end_aborted),
    .end_accepted      (end_accepted),
    .east_idle         (east_idle)
  );

  // reset_n rule
  logic reset_n_before = 1'b1;
  logic reset_n_earlier = 1'b1;
  logic reset_legal_before = 1'b1;
  logic reset_legal;

  assign reset_legal = reset_legal_before && !(RESET_RULE && reset_n && !reset_n_before && reset_n_earlier);

  always_ff @(posedge clk) begin
    reset_n_before <= reset_n;
    reset_n_earlier <= reset_n_before;
    reset_legal_before <= reset_legal;
  end

  // run_leading rule, from the register file (leading_rules)
  logic [4:0] leading_before = '0;
  logic       idle_before = 1'b1;
  logic       leading_legal_before = 1'b1;
  logic       leading_legal;

  assign leading_legal = leading_legal_before && (run_leading <= 5'd16)
                      && (run_leading == leading_before || idle_before || !reset_n_before);

  always_ff @(posedge clk) begin
    leading_before <= run_leading;
    idle_before <= (phase == 3'd0);
    leading_legal_before <= leading_legal;
  end

  logic selection_reset;
  logic rules_kept;

  selection_rules u_rules (
    .clk             (clk),
    .reset_n         (reset_n),
    .clear           (unit_clear),
    .select_clear    (select_clear),
    .select_leading  (select_leading),
    .leading_ready   (leading_ready),
    .selection_reset (selection_reset),
    .legal           (rules_kept)
  );

  assign bad = reset_legal && leading_legal && !rules_kept;

endmodule

// The register file keeps run_leading at 16 or below and changes it only
// after a cycle in which phase was IDLE or reset_n was low. bad rises if
// it does otherwise.
module leading_rules (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_n,
  input  logic        ports_open,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic [2:0]  phase,
  input  logic        done_set,
  input  logic        noise_admitted,
  input  logic        calibration_admitted,
  input  logic [2:0]  skipped_pairs,
  input  logic        sweep_finished,
  input  logic        saturation_set,
  input  logic        zero_diagonal_set,
  input  logic        malformed_set,
  input  logic        noise_in_cal_set,
  output logic        bad
);

  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        start_run;
  logic        abort_run;
  logic [3:0]  run_sweeps;
  logic [4:0]  run_leading;
  logic [3:0]  run_noise_shift;
  logic [3:0]  run_cal_shift;
  logic        calibration_full;
  logic [4:0]  error_flags;

  alder_cce_regfile u_regfile (
    .clk                  (clk),
    .rst_n                (rst_n),
    .reset_n              (reset_n),
    .ports_open           (ports_open),
    .reg_req              (reg_req),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .phase                (phase),
    .done_set             (done_set),
    .start_run            (start_run),
    .abort_run            (abort_run),
    .run_sweeps           (run_sweeps),
    .run_leading          (run_leading),
    .run_noise_shift      (run_noise_shift),
    .run_cal_shift        (run_cal_shift),
    .noise_admitted       (noise_admitted),
    .calibration_admitted (calibration_admitted),
    .skipped_pairs        (skipped_pairs),
    .sweep_finished       (sweep_finished),
    .calibration_full     (calibration_full),
    .saturation_set       (saturation_set),
    .zero_diagonal_set    (zero_diagonal_set),
    .malformed_set        (malformed_set),
    .noise_in_cal_set     (noise_in_cal_set),
    .error_flags          (error_flags)
  );

  logic [4:0] leading_before = '0;
  logic       idle_before = 1'b1;
  logic       reset_n_before = 1'b1;

  always_ff @(posedge clk) begin
    leading_before <= run_leading;
    idle_before <= (phase == 3'd0);
    reset_n_before <= reset_n;
  end

  assign bad = (run_leading > 5'd16) || (run_leading != leading_before && !idle_before && reset_n_before);

endmodule

// The rule of select_clear. Since the last cycle with reset_n low or clear
// high, no selection has started, and none starts in the cycle of the
// select_clear itself. RULE at 0 drops it, to see the proof fail.
module select_watch #(
  parameter bit RULE = 1'b1
) (
  input  logic clk,
  input  logic reset_n,
  input  logic clear,
  input  logic select_clear,
  input  logic select_leading,
  output logic legal
);

  logic started = 1'b0;
  logic legal_before = 1'b1;

  assign legal = legal_before && (!RULE || !select_clear || !reset_n || clear || (!started && !select_leading));

  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      started <= 1'b0;
    end else if (select_leading) begin
      started <= 1'b1;
    end
    legal_before <= legal;
  end

endmodule

// Formatter under the rule of select_clear. Once an input breaks it, every
// output reads 0 from that cycle on, and legal falls.
module formatter_select #(
  parameter bit RULE = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_n,
  input  logic        ports_open,
  input  logic        clear,
  input  logic        flush,
  input  logic        result_valid,
  input  logic [31:0] result_data,
  input  logic [2:0]  result_kind,
  input  logic [3:0]  result_row,
  input  logic        count_clear,
  input  logic        norm_clear,
  input  logic        send_norms,
  input  logic        select_clear,
  input  logic        select_leading,
  input  logic        send_end,
  input  logic        end_aborted,
  input  logic [4:0]  error_flags,
  input  logic        out_ready,
  output logic [63:0] outputs,
  output logic        legal
);

  logic        result_ready;
  logic [4:0]  words_received;
  logic [5:0]  norms_received;
  logic        norms_sent;
  logic        leading_ready;
  logic [3:0]  leading_column;
  logic        end_accepted;
  logic        east_idle;
  logic        out_valid;
  logic [31:0] out_data;
  logic [2:0]  out_type;

  alder_cce_formatter u_formatter (
    .clk            (clk),
    .rst_n          (rst_n),
    .reset_n        (reset_n),
    .ports_open     (ports_open),
    .clear          (clear),
    .flush          (flush),
    .result_valid   (result_valid),
    .result_data    (result_data),
    .result_kind    (result_kind),
    .result_row     (result_row),
    .result_ready   (result_ready),
    .count_clear    (count_clear),
    .words_received (words_received),
    .norm_clear     (norm_clear),
    .norms_received (norms_received),
    .send_norms     (send_norms),
    .norms_sent     (norms_sent),
    .select_clear   (select_clear),
    .select_leading (select_leading),
    .leading_ready  (leading_ready),
    .leading_column (leading_column),
    .send_end       (send_end),
    .end_aborted    (end_aborted),
    .error_flags    (error_flags),
    .end_accepted   (end_accepted),
    .east_idle      (east_idle),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_type       (out_type)
  );

  select_watch #(
    .RULE (RULE)
  ) u_watch (
    .clk            (clk),
    .reset_n        (reset_n),
    .clear          (clear),
    .select_clear   (select_clear),
    .select_leading (select_leading),
    .legal          (legal)
  );

  assign outputs = legal ? 64'({result_ready, words_received, norms_received, norms_sent, leading_ready,
                                leading_column, end_accepted, east_idle, out_valid, out_data, out_type})
                         : 64'd0;

endmodule

// The sequencer keeps the rule of select_clear, with unit_clear as the
// formatter's clear.
module sequencer_select (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       start_run,
  input  logic       abort_run,
  input  logic [3:0] run_sweeps,
  input  logic [4:0] run_leading,
  input  logic [3:0] sts_done,
  input  logic [3:0] sts_skip,
  input  logic [3:0] sts_saturated,
  input  logic [3:0] sts_zero_diagonal,
  input  logic       banks_active,
  input  logic       calibration_held,
  input  logic       triangle_empty,
  input  logic       calibration_full,
  input  logic [4:0] words_received,
  input  logic [5:0] norms_received,
  input  logic       norms_sent,
  input  logic       leading_ready,
  input  logic [3:0] leading_column,
  input  logic       end_accepted,
  input  logic       east_idle,
  output logic       bad
);

  logic            unit_clear;
  logic            select_clear;
  logic            select_leading;
  logic [2:0]      phase;
  logic            lanes_active;
  logic            done_set;
  logic            sweep_finished;
  logic [2:0]      skipped_pairs;
  logic [3:0]      cmd_valid;
  logic [3:0][3:0] cmd_op;
  logic [3:0][3:0] cmd_arg;
  logic [3:0]      cmd_clear;
  logic            saturation_set;
  logic [3:0]      saturation_lanes;
  logic            zero_diagonal_set;
  logic [7:0][1:0] bank_lane;
  logic [7:0][1:0] bank_mode;
  logic [3:0][2:0] port_a_bank;
  logic [3:0][2:0] port_b_bank;
  logic [7:0][1:0] load_read;
  logic [7:0][1:0] load_write;
  logic            load_high;
  logic            accept_words;
  logic            admit_noise;
  logic            admit_calibration;
  logic            drop_noise;
  logic            flush;
  logic            count_clear;
  logic            norm_clear;
  logic            send_norms;
  logic            send_end;
  logic            end_aborted;

  alder_cce_sequencer u_sequencer (
    .clk               (clk),
    .reset_n           (reset_n),
    .start_run         (start_run),
    .abort_run         (abort_run),
    .run_sweeps        (run_sweeps),
    .run_leading       (run_leading),
    .phase             (phase),
    .lanes_active      (lanes_active),
    .unit_clear        (unit_clear),
    .done_set          (done_set),
    .sweep_finished    (sweep_finished),
    .skipped_pairs     (skipped_pairs),
    .cmd_valid         (cmd_valid),
    .cmd_op            (cmd_op),
    .cmd_arg           (cmd_arg),
    .cmd_clear         (cmd_clear),
    .sts_done          (sts_done),
    .sts_skip          (sts_skip),
    .sts_saturated     (sts_saturated),
    .sts_zero_diagonal (sts_zero_diagonal),
    .saturation_set    (saturation_set),
    .saturation_lanes  (saturation_lanes),
    .zero_diagonal_set (zero_diagonal_set),
    .bank_lane         (bank_lane),
    .bank_mode         (bank_mode),
    .port_a_bank       (port_a_bank),
    .port_b_bank       (port_b_bank),
    .load_read         (load_read),
    .load_write        (load_write),
    .load_high         (load_high),
    .banks_active      (banks_active),
    .accept_words      (accept_words),
    .admit_noise       (admit_noise),
    .admit_calibration (admit_calibration),
    .drop_noise        (drop_noise),
    .calibration_held  (calibration_held),
    .triangle_empty    (triangle_empty),
    .calibration_full  (calibration_full),
    .flush             (flush),
    .count_clear       (count_clear),
    .words_received    (words_received),
    .norm_clear        (norm_clear),
    .norms_received    (norms_received),
    .send_norms        (send_norms),
    .norms_sent        (norms_sent),
    .select_clear      (select_clear),
    .select_leading    (select_leading),
    .leading_ready     (leading_ready),
    .leading_column    (leading_column),
    .send_end          (send_end),
    .end_aborted       (end_aborted),
    .end_accepted      (end_accepted),
    .east_idle         (east_idle)
  );

  logic legal;

  select_watch u_watch (
    .clk            (clk),
    .reset_n        (reset_n),
    .clear          (unit_clear),
    .select_clear   (select_clear),
    .select_leading (select_leading),
    .legal          (legal)
  );

  assign bad = !legal;

endmodule

// Square root and reciprocal, wired as in the diagonal cell. The reciprocal
// is compared only where the cell reads it: four cycles after a start from
// the root with no clear or other start since (mult_inv), and after a start
// from a register value until the next start from the root (recip_finish).
// READ_AT at 2 reads it before the quotient is complete, to see the proof
// fail.
module root_recip #(
  parameter int READ_AT = 4
) (
  input  logic        clk,
  input  logic        clear,
  input  logic        load,
  input  logic [33:0] operand,
  input  logic        start_root,
  input  logic        start_value,
  input  logic [16:0] value,
  output logic [95:0] outputs
);

  logic [16:0] root;
  logic [18:0] root_x3;
  logic [16:0] root_gap;
  logic [4:0]  root_bits;
  logic        root_pow2;
  logic [16:0] divisor;
  logic [16:0] inv;
  logic [4:0]  shift;
  logic        zero;

  alder_sqrt u_sqrt (
    .clk       (clk),
    .clear     (clear),
    .load      (load),
    .operand   (operand),
    .root      (root),
    .root_x3   (root_x3),
    .root_gap  (root_gap),
    .root_bits (root_bits),
    .root_pow2 (root_pow2)
  );

  alder_recip u_recip (
    .clk         (clk),
    .clear       (clear),
    .start_root  (start_root),
    .root        (root),
    .root_x3     (root_x3),
    .root_gap    (root_gap),
    .root_bits   (root_bits),
    .root_pow2   (root_pow2),
    .start_value (start_value),
    .value       (value),
    .divisor     (divisor),
    .inv         (inv),
    .shift       (shift),
    .zero        (zero)
  );

  // cycles since a start from the root
  logic [2:0] since = '0;
  logic       value_seen = 1'b0;
  logic       read_inv;

  always_ff @(posedge clk) begin
    if (clear || start_value) begin
      since <= '0;
    end else if (start_root) begin
      since <= 3'd1;
    end else if (since != 3'd0 && since != 3'd4) begin
      since <= since + 3'd1;
    end
    if (start_root) begin
      value_seen <= 1'b0;
    end else if (start_value) begin
      value_seen <= 1'b1;
    end
  end

  assign read_inv = since == 3'(READ_AT) || value_seen;
  assign outputs = 96'({root, root_x3, root_gap, root_bits, divisor, shift, zero, read_inv ? inv : 17'd0});

endmodule

// The sequencer sends VREAD to lane 3 alone: the op of lanes 0 to 2 never
// reads 7 in any cycle.
module sequencer_vread (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       start_run,
  input  logic       abort_run,
  input  logic [3:0] run_sweeps,
  input  logic [4:0] run_leading,
  input  logic [3:0] sts_done,
  input  logic [3:0] sts_skip,
  input  logic [3:0] sts_saturated,
  input  logic [3:0] sts_zero_diagonal,
  input  logic       banks_active,
  input  logic       calibration_held,
  input  logic       triangle_empty,
  input  logic       calibration_full,
  input  logic [4:0] words_received,
  input  logic [5:0] norms_received,
  input  logic       norms_sent,
  input  logic       leading_ready,
  input  logic [3:0] leading_column,
  input  logic       end_accepted,
  input  logic       east_idle,
  output logic       bad
);

  logic            unit_clear;
  logic            select_clear;
  logic            select_leading;
  logic [2:0]      phase;
  logic            lanes_active;
  logic            done_set;
  logic            sweep_finished;
  logic [2:0]      skipped_pairs;
  logic [3:0]      cmd_valid;
  logic [3:0][3:0] cmd_op;
  logic [3:0][3:0] cmd_arg;
  logic [3:0]      cmd_clear;
  logic            saturation_set;
  logic [3:0]      saturation_lanes;
  logic            zero_diagonal_set;
  logic [7:0][1:0] bank_lane;
  logic [7:0][1:0] bank_mode;
  logic [3:0][2:0] port_a_bank;
  logic [3:0][2:0] port_b_bank;
  logic [7:0][1:0] load_read;
  logic [7:0][1:0] load_write;
  logic            load_high;
  logic            accept_words;
  logic            admit_noise;
  logic            admit_calibration;
  logic            drop_noise;
  logic            flush;
  logic            count_clear;
  logic            norm_clear;
  logic            send_norms;
  logic            send_end;
  logic            end_aborted;

  alder_cce_sequencer u_sequencer (
    .clk               (clk),
    .reset_n           (reset_n),
    .start_run         (start_run),
    .abort_run         (abort_run),
    .run_sweeps        (run_sweeps),
    .run_leading       (run_leading),
    .phase             (phase),
    .lanes_active      (lanes_active),
    .unit_clear        (unit_clear),
    .done_set          (done_set),
    .sweep_finished    (sweep_finished),
    .skipped_pairs     (skipped_pairs),
    .cmd_valid         (cmd_valid),
    .cmd_op            (cmd_op),
    .cmd_arg           (cmd_arg),
    .cmd_clear         (cmd_clear),
    .sts_done          (sts_done),
    .sts_skip          (sts_skip),
    .sts_saturated     (sts_saturated),
    .sts_zero_diagonal (sts_zero_diagonal),
    .saturation_set    (saturation_set),
    .saturation_lanes  (saturation_lanes),
    .zero_diagonal_set (zero_diagonal_set),
    .bank_lane         (bank_lane),
    .bank_mode         (bank_mode),
    .port_a_bank       (port_a_bank),
    .port_b_bank       (port_b_bank),
    .load_read         (load_read),
    .load_write        (load_write),
    .load_high         (load_high),
    .banks_active      (banks_active),
    .accept_words      (accept_words),
    .admit_noise       (admit_noise),
    .admit_calibration (admit_calibration),
    .drop_noise        (drop_noise),
    .calibration_held  (calibration_held),
    .triangle_empty    (triangle_empty),
    .calibration_full  (calibration_full),
    .flush             (flush),
    .count_clear       (count_clear),
    .words_received    (words_received),
    .norm_clear        (norm_clear),
    .norms_received    (norms_received),
    .send_norms        (send_norms),
    .norms_sent        (norms_sent),
    .select_clear      (select_clear),
    .select_leading    (select_leading),
    .leading_ready     (leading_ready),
    .leading_column    (leading_column),
    .send_end          (send_end),
    .end_aborted       (end_aborted),
    .end_accepted      (end_accepted),
    .east_idle         (east_idle)
  );

  assign bad = (cmd_op[0] == 4'd7) || (cmd_op[1] == 4'd7) || (cmd_op[2] == 4'd7);

endmodule
