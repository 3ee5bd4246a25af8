// ----------------------------------------------------------------------------
// ring.sv : units for the ring's rules at the lanes' ports
// ----------------------------------------------------------------------------

// One lane's ports seen from the top, in the lane's own clock. The lane's
// free-clock registers are copied from alder_lane, so flush and the root
// gate's enable are the lane's own (scan_enable is 0 in func). A window
// opens with a lane flush and lasts until the sequencer is idle. In a
// window the watch counts the words held and the outstanding command as
// hold_watch does, lane_kept says that the lane returns a credit only for
// a held word and raises sts_done only for an outstanding command, and
// rules_kept says that the lane's clock runs, at most 16 words are held and
// a command with a legal op arrives only when none is outstanding.
module port_watch (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       clock_enable,
  input  logic       cmd_clear,
  input  logic       idle,
  input  logic       ring_in_valid,
  input  logic       ring_in_credit,
  input  logic       cmd_valid,
  input  logic [3:0] cmd_op,
  input  logic       sts_done,
  output logic       lane_kept,
  output logic       rules_kept
);

  logic rst_n_q;
  logic clear_q;
  logic enable_q;
  logic flush;
  logic lane_edge;

  always_ff @(posedge clk) begin
    rst_n_q <= reset_n;
    clear_q <= cmd_clear;
    enable_q <= clock_enable;
  end

  assign flush = !rst_n_q || clear_q;
  assign lane_edge = enable_q || flush;

  // window
  logic armed;
  logic window;
  logic checked;

  assign window = flush || (armed && !idle);
  assign checked = window && !flush;

  always_ff @(posedge clk) begin
    armed <= window;
  end

  // counts at the lane's edges
  logic [4:0] held;
  logic       outstanding;

  always_ff @(posedge clk) begin
    if (flush) begin
      held <= '0;
      outstanding <= 1'b0;
    end else if (lane_edge) begin
      held <= held + 5'(ring_in_valid) - 5'(ring_in_credit);
      if (cmd_valid) begin
        outstanding <= 1'b1;
      end else if (sts_done) begin
        outstanding <= 1'b0;
      end
    end
  end

  assign lane_kept = !checked || ((!ring_in_credit || held != 5'd0) && (!sts_done || outstanding));
  assign rules_kept = !checked || (lane_edge
                                   && (!ring_in_valid || held < 5'd16)
                                   && (!cmd_valid || (!outstanding && cmd_op >= 4'd1 && cmd_op <= 4'd7)));

endmodule

// Ring interface, command decoder, row scheduler and lane control as in
// lane_hold. The watch starts at the first flush and restarts at each one,
// which resets every register that the invariant names. bad rises if the
// lane breaks its side of port_watch or element_watch that these units
// decide (credits in and out, sts_done, quiet outputs after a flush) or the
// invariant, while the rules have held since the last flush.
module lane_ports #(
  parameter int MULTIPLIERS = 4
) (
  input  logic               clk,
  input  logic               flush,
  input  logic [1:0]         lane_id,
  input  logic               ring_in_valid,
  input  logic [31:0]        ring_in_data,
  input  logic [2:0]         ring_in_kind,
  input  logic [3:0]         ring_in_row,
  input  logic               ring_in_first,
  input  logic               ring_in_last,
  input  logic               ring_out_credit,
  input  logic               cmd_valid,
  input  logic [3:0]         cmd_op,
  input  logic [3:0]         cmd_arg,
  input  logic [3:0]         cmd_cal_shift,
  input  logic               rotator_idle,
  input  logic               rotator_ready,
  input  logic [31:0]        read_data,
  input  logic [59:0]        diagonal_bits,
  input  logic               diag_busy,
  input  logic               qr_valid,
  input  logic               qr_identity,
  input  logic signed [16:0] qr_c,
  input  logic signed [16:0] qr_si,
  input  logic signed [16:0] qr_sq,
  input  logic [14:0]        qr_rho,
  input  logic               qr_saturated,
  input  logic               recip_valid,
  input  logic [16:0]        recip_inv,
  input  logic [4:0]         recip_shift,
  input  logic               recip_zero,
  input  logic [39:0]        norm_alpha,
  input  logic [39:0]        norm_beta,
  input  logic               form_valid,
  input  logic               form_skip,
  input  logic signed [16:0] form_c,
  input  logic signed [16:0] form_ui,
  input  logic signed [16:0] form_uq,
  input  logic               inner_valid,
  input  logic               inner_last,
  input  logic               result_valid,
  input  logic               result_rotate,
  input  logic               result_scale,
  input  logic               result_whiten,
  input  logic               result_command,
  input  logic [3:0]         result_row,
  input  logic [3:0]         result_column,
  input  logic               result_last,
  input  logic [31:0]        result_r,
  input  logic [31:0]        result_x,
  input  logic               result_saturated,
  input  logic               arrive_a,
  input  logic               arrive_b,
  input  logic [31:0]        data_a,
  input  logic [31:0]        data_b,
  input  logic               final_written,
  output logic               bad
);

  logic [14:0] diagonal [4];

  for (genvar row = 0; row < 4; row++) begin : g_diagonal
    assign diagonal[row] = diagonal_bits[15 * row +: 15];
  end

  // ring interface
  logic        ring_in_credit;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic [2:0]  ring_out_kind;
  logic [3:0]  ring_out_row;
  logic        ring_out_first;
  logic        ring_out_last;
  logic        packet_valid;
  logic [31:0] packet_data;
  logic        packet_calibration;
  logic [3:0]  packet_row;
  logic        packet_first;
  logic        packet_last;
  logic        own_space;
  logic        own_reserve;
  logic        own_push;
  logic [31:0] own_data;
  logic [2:0]  own_kind;
  logic [3:0]  own_row;
  logic        own_first;
  logic        own_last;
  logic        own_end;
  logic        end_sent;

  alder_lane_ring u_ring (
    .clk                (clk),
    .flush              (flush),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_in_kind       (ring_in_kind),
    .ring_in_row        (ring_in_row),
    .ring_in_first      (ring_in_first),
    .ring_in_last       (ring_in_last),
    .ring_in_credit     (ring_in_credit),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .ring_out_kind      (ring_out_kind),
    .ring_out_row       (ring_out_row),
    .ring_out_first     (ring_out_first),
    .ring_out_last      (ring_out_last),
    .ring_out_credit    (ring_out_credit),
    .packet_valid       (packet_valid),
    .packet_data        (packet_data),
    .packet_calibration (packet_calibration),
    .packet_row         (packet_row),
    .packet_first       (packet_first),
    .packet_last        (packet_last),
    .packet_pop         (packet_pop),
    .own_reserve        (own_reserve),
    .own_space          (own_space),
    .own_push           (own_push),
    .own_data           (own_data),
    .own_kind           (own_kind),
    .own_row            (own_row),
    .own_first          (own_first),
    .own_last           (own_last),
    .own_end            (own_end),
    .end_sent           (end_sent)
  );

  // command decoder
  logic       command_pending;
  logic       command_accept;
  logic       op_freeze;
  logic       op_ident;
  logic       op_pass1;
  logic       op_pass2;
  logic       op_norm;
  logic       op_dump;
  logic       op_vread;
  logic [2:0] argument;
  logic [3:0] cal_shift;

  alder_lane_decoder u_decoder (
    .clk           (clk),
    .flush         (flush),
    .cmd_valid     (cmd_valid),
    .cmd_op        (cmd_op),
    .cmd_arg       (cmd_arg[2:0]),
    .cmd_cal_shift (cmd_cal_shift),
    .accept        (command_accept),
    .pending       (command_pending),
    .freeze        (op_freeze),
    .ident         (op_ident),
    .pass1         (op_pass1),
    .pass2         (op_pass2),
    .norm          (op_norm),
    .dump          (op_dump),
    .vread         (op_vread),
    .argument      (argument),
    .cal_shift     (cal_shift)
  );

  // lane control
  logic               control_active;
  logic               control_owner;
  logic [1:0]         control_read_row;
  logic [3:0]         control_read_slot;
  logic               control_issue_rotate;
  logic               control_issue_gamma;
  logic [31:0]        control_issue_r;
  logic [31:0]        control_issue_x;
  logic               control_issue_last;
  logic               control_coef_load;
  logic signed [17:0] control_coef_c;
  logic signed [17:0] control_coef_s;
  logic signed [17:0] control_coef_q;
  logic               control_reserve;
  logic               control_push;
  logic [31:0]        control_data;
  logic [2:0]         control_kind;
  logic [3:0]         control_row;
  logic               control_first;
  logic               control_last;
  logic               control_write_a;
  logic               control_write_b;
  logic               control_write_half_a;
  logic               control_write_half_b;
  logic [31:0]        control_write_data_a;
  logic [31:0]        control_write_data_b;
  logic               control_done;
  logic               control_skip;
  logic               control_saturated;
  logic               control_zero_diagonal;
  logic [16:0]        stored_inv [4];
  logic [4:0]         stored_shift [4];
  logic               recip_start;
  logic [14:0]        recip_value;
  logic               norm_clear;
  logic               norm_en_a;
  logic [31:0]        norm_word_a;
  logic               norm_en_b;
  logic [31:0]        norm_word_b;
  logic               form_start;
  logic               gamma_clear;
  logic               read_a;
  logic               read_b;
  logic               read_half_a;
  logic               read_half_b;
  logic               write_final;

  alder_lane_control #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_control (
    .clk              (clk),
    .flush            (flush),
    .lane_id          (lane_id),
    .active           (control_active),
    .owner            (control_owner),
    .pending          (command_pending),
    .freeze           (op_freeze),
    .ident            (op_ident),
    .pass1            (op_pass1),
    .pass2            (op_pass2),
    .norm             (op_norm),
    .dump             (op_dump),
    .vread            (op_vread),
    .argument         (argument),
    .accept           (command_accept),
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
    .gamma_clear      (gamma_clear),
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
    .read_a           (read_a),
    .read_b           (read_b),
    .read_half_a      (read_half_a),
    .read_half_b      (read_half_b),
    .write_a          (control_write_a),
    .write_b          (control_write_b),
    .write_half_a     (control_write_half_a),
    .write_half_b     (control_write_half_b),
    .write_data_a     (control_write_data_a),
    .write_data_b     (control_write_data_b),
    .write_final      (write_final),
    .arrive_a         (arrive_a),
    .arrive_b         (arrive_b),
    .data_a           (data_a),
    .data_b           (data_b),
    .final_written    (final_written),
    .own_space        (own_space),
    .own_reserve      (control_reserve),
    .own_push         (control_push),
    .own_data         (control_data),
    .own_kind         (control_kind),
    .own_row          (control_row),
    .own_first        (control_first),
    .own_last         (control_last),
    .own_end          (own_end),
    .end_sent         (end_sent),
    .done             (control_done),
    .skip             (control_skip),
    .saturated        (control_saturated),
    .zero_diagonal    (control_zero_diagonal)
  );

  // row scheduler
  logic               packet_pop;
  logic               scheduler_busy;
  logic               scheduler_reserve;
  logic               scheduler_push;
  logic [31:0]        scheduler_data;
  logic [2:0]         scheduler_kind;
  logic [3:0]         scheduler_row;
  logic               scheduler_first;
  logic               scheduler_last;
  logic [1:0]         scheduler_read_row;
  logic [3:0]         scheduler_read_slot;
  logic               row_write;
  logic [1:0]         row_write_row;
  logic [3:0]         row_write_slot;
  logic [31:0]        row_write_data;
  logic               diagonal_write;
  logic [1:0]         diagonal_row;
  logic [14:0]        diagonal_value;
  logic               qr_start;
  logic [14:0]        qr_r;
  logic signed [15:0] qr_ai;
  logic signed [15:0] qr_aq;
  logic               scheduler_issue_rotate;
  logic               issue_scale;
  logic               issue_whiten;
  logic [31:0]        scheduler_issue_r;
  logic [31:0]        scheduler_issue_x;
  logic [5:0]         issue_shift;
  logic [3:0]         issue_row;
  logic [3:0]         issue_column;
  logic               scheduler_coef_load;
  logic signed [17:0] scheduler_coef_c;
  logic signed [17:0] scheduler_coef_s;
  logic signed [17:0] scheduler_coef_q;
  logic               bank_write_a;
  logic               bank_write_b;
  logic               bank_write_half;
  logic [31:0]        bank_write_data;
  logic               scheduler_saturated;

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
    .packet_pop         (packet_pop),
    .read_row           (scheduler_read_row),
    .read_slot          (scheduler_read_slot),
    .read_data          (read_data),
    .diagonal           (diagonal),
    .write_enable       (row_write),
    .write_row          (row_write_row),
    .write_slot         (row_write_slot),
    .write_data         (row_write_data),
    .diagonal_write     (diagonal_write),
    .diagonal_row       (diagonal_row),
    .diagonal_value     (diagonal_value),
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
    .issue_scale        (issue_scale),
    .issue_whiten       (issue_whiten),
    .issue_r            (scheduler_issue_r),
    .issue_x            (scheduler_issue_x),
    .issue_shift        (issue_shift),
    .issue_row          (issue_row),
    .issue_column       (issue_column),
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
    .own_reserve        (scheduler_reserve),
    .own_push           (scheduler_push),
    .own_data           (scheduler_data),
    .own_kind           (scheduler_kind),
    .own_row            (scheduler_row),
    .own_first          (scheduler_first),
    .own_last           (scheduler_last),
    .bank_write_a       (bank_write_a),
    .bank_write_b       (bank_write_b),
    .bank_write_half    (bank_write_half),
    .bank_write_data    (bank_write_data),
    .saturated          (scheduler_saturated)
  );

  // own FIFO sources, as in alder_lane
  assign own_reserve = scheduler_reserve || control_reserve;
  assign own_push = scheduler_push || control_push;
  assign own_data = control_owner ? control_data : scheduler_data;
  assign own_kind = control_owner ? control_kind : scheduler_kind;
  assign own_row = control_owner ? control_row : scheduler_row;
  assign own_first = control_owner ? control_first : scheduler_first;
  assign own_last = control_owner ? control_last : scheduler_last;

  // sts_done as the lane registers it
  logic sts_done;

  always_ff @(posedge clk) begin
    if (flush) begin
      sts_done <= 1'b0;
    end else begin
      sts_done <= control_done;
    end
  end

  // rules since the last flush
  logic [4:0] held;
  logic [1:0] out_held;
  logic       outstanding;
  logic       flush_before;
  logic       legal;
  logic       legal_before = 1'b0;

  assign legal = flush || (legal_before
                           && (!ring_in_valid || held < 5'd16)
                           && (!ring_out_credit || out_held != 2'd0)
                           && (!cmd_valid || (!outstanding && cmd_op >= 4'd1 && cmd_op <= 4'd7)));

  always_ff @(posedge clk) begin
    legal_before <= legal;
    flush_before <= flush;
    if (flush) begin
      held <= '0;
      out_held <= '0;
      outstanding <= 1'b0;
    end else begin
      held <= held + 5'(ring_in_valid) - 5'(ring_in_credit);
      out_held <= out_held + 2'(ring_out_valid) - 2'(ring_out_credit);
      if (cmd_valid) begin
        outstanding <= 1'b1;
      end else if (sts_done) begin
        outstanding <= 1'b0;
      end
    end
  end

  // invariant
  logic [6:0] operation;
  logic       invariant;

  assign operation = {op_freeze, op_ident, op_pass1, op_pass2, op_norm, op_dump, op_vread};
  assign invariant = held == u_ring.u_input_fifo.count + 5'(u_ring.in_valid_q) + 5'(ring_in_credit)
                  && held <= 5'd16
                  && u_ring.u_input_fifo.count <= 5'd16
                  && 3'(out_held) + 3'(ring_out_valid) + 3'(u_ring.out_credit_q) + 3'(u_ring.credits) == 3'd2
                  && (!u_decoder.valid_q || outstanding)
                  && (!command_pending || outstanding)
                  && (!control_owner || outstanding)
                  && (!sts_done || (!control_owner && !command_pending && !u_decoder.valid_q))
                  && !(u_decoder.valid_q && command_pending)
                  && !(control_owner && (command_pending || u_decoder.valid_q));

  // The decoder writes its op flags one-hot and never clears them, so they
  // stay one-hot across a flush and the term is checked in every cycle.
  assign bad = (operation & (operation - 7'd1)) != 7'd0
            || legal && !flush && !(invariant
                                    && (!ring_in_credit || held != 5'd0)
                                    && (!sts_done || outstanding)
                                    && (!ring_out_valid || out_held != 2'd2 || ring_out_credit)
                                    && (!flush_before || (!ring_out_valid && !ring_in_credit && !sts_done)));

endmodule

// Reset pipeline and sequencer with every other input free, the two
// sources of a lane's clock, clear and commands in the top.
module sequencer_lanes (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start_run,
  input  logic            abort_run,
  input  logic [3:0]      run_sweeps,
  input  logic [4:0]      run_leading,
  input  logic [3:0]      sts_done,
  input  logic [3:0]      sts_skip,
  input  logic            banks_active,
  input  logic            calibration_held,
  input  logic            triangle_empty,
  input  logic            calibration_full,
  input  logic [4:0]      words_received,
  input  logic [5:0]      norms_received,
  input  logic            norms_sent,
  input  logic            leading_ready,
  input  logic [3:0]      leading_column,
  input  logic            end_accepted,
  input  logic            east_idle,
  output logic            reset_n,
  output logic [3:0]      lane_clock_enable,
  output logic            unit_clear,
  output logic            idle,
  output logic [3:0]      cmd_valid,
  output logic [3:0][3:0] cmd_op,
  output logic [3:0]      cmd_clear
);

  logic            ports_open;
  logic            lanes_active;
  logic [2:0]      phase;
  logic            done_set;
  logic            sweep_finished;
  logic [2:0]      skipped_pairs;
  logic [3:0][3:0] cmd_arg;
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
  logic            select_clear;
  logic            select_leading;
  logic            send_end;
  logic            end_aborted;

  alder_cce_reset u_reset (
    .clk               (clk),
    .rst_n             (rst_n),
    .lanes_active      (lanes_active),
    .reset_n           (reset_n),
    .ports_open        (ports_open),
    .lane_clock_enable (lane_clock_enable)
  );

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
    .sts_saturated     (4'd0),
    .sts_zero_diagonal (4'd0),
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

  assign idle = u_sequencer.state == '0;

endmodule

// The commands of the top at the four lanes' ports. bad rises if a lane
// sees a command while one is outstanding, a command with an op outside 1
// to 7, a window cycle without its clock, or an outstanding command outside
// the states that issue and wait for commands, while every lane has raised
// sts_done only for an outstanding command in every earlier cycle
// (lane_ports). The ring ports are quiet here, and ring_link covers them.
module ring_commands #(
  parameter bit LANE_RULES = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start_run,
  input  logic        abort_run,
  input  logic [3:0]  run_sweeps,
  input  logic [4:0]  run_leading,
  input  logic [3:0]  sts_done,
  input  logic [3:0]  sts_skip,
  input  logic        banks_active,
  input  logic        calibration_held,
  input  logic        triangle_empty,
  input  logic        calibration_full,
  input  logic [4:0]  words_received,
  input  logic [5:0]  norms_received,
  input  logic        norms_sent,
  input  logic        leading_ready,
  input  logic [3:0]  leading_column,
  input  logic        end_accepted,
  input  logic        east_idle,
  output logic        bad
);

  logic            reset_n;
  logic [3:0]      lane_clock_enable;
  logic            unit_clear;
  logic            idle;
  logic [3:0]      cmd_valid;
  logic [3:0][3:0] cmd_op;
  logic [3:0]      cmd_clear;

  sequencer_lanes u_lanes (.*);

  logic [3:0] lane_kept;
  logic [3:0] rules_kept;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    port_watch u_watch (
      .clk            (clk),
      .reset_n        (reset_n),
      .clock_enable   (lane_clock_enable[lane]),
      .cmd_clear      (cmd_clear[lane]),
      .idle           (idle),
      .ring_in_valid  (1'b0),
      .ring_in_credit (1'b0),
      .cmd_valid      (cmd_valid[lane]),
      .cmd_op         (cmd_op[lane]),
      .sts_done       (sts_done[lane]),
      .lane_kept      (lane_kept[lane]),
      .rules_kept     (rules_kept[lane])
    );
  end

  // A command is outstanding only from FREEZE to CAL_OPEN, from IDENT to
  // END_WAIT, or in the clear after an ABORT.
  logic [5:0] state;
  logic       parked;

  assign state = 6'(u_lanes.u_sequencer.state);
  assign parked = (state >= 6'd4 && state <= 6'd6) || (state >= 6'd8 && state <= 6'd32);

  logic [3:0] waiting;

  for (genvar lane = 0; lane < 4; lane++) begin : g_waiting
    assign waiting[lane] = g_lane[lane].u_watch.checked && g_lane[lane].u_watch.outstanding;
  end

  logic lanes_kept_before = 1'b1;

  always_ff @(posedge clk) begin
    lanes_kept_before <= lanes_kept_before && (&lane_kept || !LANE_RULES);
  end

  assign bad = lanes_kept_before && (!(&rules_kept) || (|waiting && !parked));

endmodule

// One ring link: the stage before a lane (the wrap for lane 0, WRAP = 1),
// cleared as in the top, with the lane's clock and clear from
// sequencer_lanes. Everything upstream of the stage is free. bad rises if
// the lane's port breaks the credit rule of port_watch while the lane has
// returned a credit only for a held word in every earlier cycle
// (lane_ports).
module ring_link #(
  parameter bit WRAP       = 1'b0,
  parameter bit LANE_RULES = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start_run,
  input  logic        abort_run,
  input  logic [3:0]  run_sweeps,
  input  logic [4:0]  run_leading,
  input  logic [3:0]  sts_done,
  input  logic [3:0]  sts_skip,
  input  logic        banks_active,
  input  logic        calibration_held,
  input  logic        triangle_empty,
  input  logic        calibration_full,
  input  logic [4:0]  words_received,
  input  logic [5:0]  norms_received,
  input  logic        norms_sent,
  input  logic        leading_ready,
  input  logic [3:0]  leading_column,
  input  logic        end_accepted,
  input  logic        east_idle,
  input  logic        in_valid,
  input  logic [2:0]  in_kind,
  input  logic        in_last,
  input  logic        packet_valid,
  input  logic        packet_last,
  input  logic        result_ready,
  input  logic        lane_credit,
  output logic        bad
);

  logic            reset_n;
  logic [3:0]      lane_clock_enable;
  logic            unit_clear;
  logic            idle;
  logic [3:0]      cmd_valid;
  logic [3:0][3:0] cmd_op;
  logic [3:0]      cmd_clear;

  sequencer_lanes u_lanes (.*);

  // stage before the lane
  logic        out_valid;
  logic [31:0] out_data;
  logic [2:0]  out_kind;
  logic [3:0]  out_row;
  logic        out_first;
  logic        out_last;
  logic        in_credit;
  logic        packet_take;
  logic        retire;
  logic        result_valid;
  logic [31:0] result_data;
  logic [2:0]  result_kind;
  logic [3:0]  result_row;

  if (WRAP) begin : g_wrap
    alder_cce_wrap u_stage (
      .clk          (clk),
      .reset_n      (reset_n),
      .clear        (unit_clear),
      .in_valid     (in_valid),
      .in_data      (32'd0),
      .in_kind      (in_kind),
      .in_row       (4'd0),
      .in_first     (1'b0),
      .in_last      (in_last),
      .in_credit    (in_credit),
      .out_valid    (out_valid),
      .out_data     (out_data),
      .out_kind     (out_kind),
      .out_row      (out_row),
      .out_first    (out_first),
      .out_last     (out_last),
      .out_credit   (lane_credit),
      .packet_valid (packet_valid),
      .packet_data  (32'd0),
      .packet_kind  (3'd0),
      .packet_first (1'b0),
      .packet_last  (packet_last),
      .packet_take  (packet_take),
      .retire       (retire),
      .result_valid (result_valid),
      .result_data  (result_data),
      .result_kind  (result_kind),
      .result_row   (result_row),
      .result_ready (result_ready)
    );
  end else begin : g_stage
    alder_cce_ring_stage u_stage (
      .clk        (clk),
      .reset_n    (reset_n),
      .clear      (unit_clear),
      .in_valid   (in_valid),
      .in_data    (32'd0),
      .in_kind    (in_kind),
      .in_row     (4'd0),
      .in_first   (1'b0),
      .in_last    (in_last),
      .in_credit  (in_credit),
      .out_valid  (out_valid),
      .out_data   (out_data),
      .out_kind   (out_kind),
      .out_row    (out_row),
      .out_first  (out_first),
      .out_last   (out_last),
      .out_credit (lane_credit)
    );
  end

  logic lane_kept;
  logic rules_kept;

  port_watch u_watch (
    .clk            (clk),
    .reset_n        (reset_n),
    .clock_enable   (lane_clock_enable[0]),
    .cmd_clear      (cmd_clear[0]),
    .idle           (idle),
    .ring_in_valid  (out_valid),
    .ring_in_credit (lane_credit),
    .cmd_valid      (1'b0),
    .cmd_op         (4'd1),
    .sts_done       (1'b0),
    .lane_kept      (lane_kept),
    .rules_kept     (rules_kept)
  );

  logic lane_kept_before = 1'b1;

  always_ff @(posedge clk) begin
    lane_kept_before <= lane_kept_before && (lane_kept || !LANE_RULES);
  end

  assign bad = lane_kept_before && !rules_kept;

endmodule

// Input stage, wrap and sequencer, with the words from lane 3, lane 0's
// credits and the register file's controls free. A vector counts as in the
// ring from the wrap's take of its last word until its retire, and the ring
// may retire only a vector that is in it (RING_RULE = 0 drops that). bad
// rises if, from FREEZE until calibration opens or from IDENT to the end of
// the run, the triangle count is not 0, a vector starts, or a packet word
// waits for the wrap. The ring's rule is needed only while the sequencer is
// not idle, since START clears the input stage and the count.
module input_quiet #(
  parameter bit RING_RULE = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start_run,
  input  logic        abort_run,
  input  logic [3:0]  run_sweeps,
  input  logic [4:0]  run_leading,
  input  logic [3:0]  sts_done,
  input  logic [3:0]  sts_skip,
  input  logic        banks_active,
  input  logic        calibration_full,
  input  logic [4:0]  words_received,
  input  logic [5:0]  norms_received,
  input  logic        norms_sent,
  input  logic        leading_ready,
  input  logic [3:0]  leading_column,
  input  logic        end_accepted,
  input  logic        east_idle,
  input  logic        in_valid,
  input  logic [3:0]  in_coil,
  input  logic [1:0]  in_tag,
  input  logic        ring_valid,
  input  logic [2:0]  ring_kind,
  input  logic        ring_last,
  input  logic        lane_credit,
  input  logic        result_ready,
  output logic        bad
);

  logic            reset_n;
  logic [3:0]      lane_clock_enable;
  logic            unit_clear;
  logic            idle;
  logic [3:0]      cmd_valid;
  logic [3:0][3:0] cmd_op;
  logic [3:0]      cmd_clear;
  logic            calibration_held;
  logic            triangle_empty;

  sequencer_lanes u_lanes (
    .clk               (clk),
    .rst_n             (rst_n),
    .start_run         (start_run),
    .abort_run         (abort_run),
    .run_sweeps        (run_sweeps),
    .run_leading       (run_leading),
    .sts_done          (sts_done),
    .sts_skip          (sts_skip),
    .banks_active      (banks_active),
    .calibration_held  (calibration_held),
    .triangle_empty    (triangle_empty),
    .calibration_full  (calibration_full),
    .words_received    (words_received),
    .norms_received    (norms_received),
    .norms_sent        (norms_sent),
    .leading_ready     (leading_ready),
    .leading_column    (leading_column),
    .end_accepted      (end_accepted),
    .east_idle         (east_idle),
    .reset_n           (reset_n),
    .lane_clock_enable (lane_clock_enable),
    .unit_clear        (unit_clear),
    .idle              (idle),
    .cmd_valid         (cmd_valid),
    .cmd_op            (cmd_op),
    .cmd_clear         (cmd_clear)
  );

  // input stage and wrap as in alder_cce, data words 0
  logic        in_ready;
  logic        noise_admitted;
  logic        calibration_admitted;
  logic        malformed;
  logic        noise_dropped;
  logic        packet_valid;
  logic [31:0] packet_data;
  logic [2:0]  packet_kind;
  logic        packet_first;
  logic        packet_last;
  logic        packet_take;
  logic        retire;

  alder_cce_input u_input (
    .clk                  (clk),
    .rst_n                (rst_n),
    .reset_n              (reset_n),
    .ports_open           (u_lanes.u_reset.ports_open),
    .clear                (unit_clear | abort_run),
    .in_valid             (in_valid),
    .in_ready             (in_ready),
    .in_data              (32'd0),
    .in_coil              (in_coil),
    .in_tag               (in_tag),
    .accept_words         (u_lanes.u_sequencer.accept_words),
    .admit_noise          (u_lanes.u_sequencer.admit_noise),
    .admit_calibration    (u_lanes.u_sequencer.admit_calibration),
    .drop_noise           (u_lanes.u_sequencer.drop_noise),
    .noise_shift          (4'd0),
    .retire               (retire),
    .calibration_held     (calibration_held),
    .triangle_empty       (triangle_empty),
    .noise_admitted       (noise_admitted),
    .calibration_admitted (calibration_admitted),
    .malformed            (malformed),
    .noise_dropped        (noise_dropped),
    .packet_valid         (packet_valid),
    .packet_data          (packet_data),
    .packet_kind          (packet_kind),
    .packet_first         (packet_first),
    .packet_last          (packet_last),
    .packet_take          (packet_take)
  );

  logic        out_valid;
  logic [31:0] out_data;
  logic [2:0]  out_kind;
  logic [3:0]  out_row;
  logic        out_first;
  logic        out_last;
  logic        in_credit;
  logic        result_valid;
  logic [31:0] result_data;
  logic [2:0]  result_kind;
  logic [3:0]  result_row;

  alder_cce_wrap u_wrap (
    .clk          (clk),
    .reset_n      (reset_n),
    .clear        (unit_clear),
    .in_valid     (ring_valid),
    .in_data      (32'd0),
    .in_kind      (ring_kind),
    .in_row       (4'd0),
    .in_first     (1'b0),
    .in_last      (ring_last),
    .in_credit    (in_credit),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_kind     (out_kind),
    .out_row      (out_row),
    .out_first    (out_first),
    .out_last     (out_last),
    .out_credit   (lane_credit),
    .packet_valid (packet_valid),
    .packet_data  (packet_data),
    .packet_kind  (packet_kind),
    .packet_first (packet_first),
    .packet_last  (packet_last),
    .packet_take  (packet_take),
    .retire       (retire),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_kind  (result_kind),
    .result_row   (result_row),
    .result_ready (result_ready)
  );

  // vectors in the ring, counted with the input stage's clear
  logic       input_clear;
  logic [2:0] in_ring;
  logic       ring_kept;
  logic       ring_kept_before = 1'b1;

  assign input_clear = !reset_n || unit_clear || abort_run;
  assign ring_kept = ring_kept_before && (input_clear || idle || !retire || in_ring != 3'd0 || !RING_RULE);

  always_ff @(posedge clk) begin
    ring_kept_before <= ring_kept;
    if (input_clear) begin
      in_ring <= '0;
    end else begin
      in_ring <= in_ring + 3'(packet_take && packet_last) - 3'(retire);
    end
  end

  // FREEZE to CAL_OPEN, and IDENT to END_WAIT
  logic [5:0] state;
  logic       closed;

  assign state = 6'(u_lanes.u_sequencer.state);
  assign closed = (state >= 6'd4 && state <= 6'd6) || (state >= 6'd8 && state <= 6'd30);

  assign bad = ring_kept_before && closed
            && (!triangle_empty || u_input.start_send || packet_valid || u_input.buffer_state == 2'd2);

endmodule

// Element and retire words at one lane's ports, in a window of port_watch,
// counted in every cycle since the lane's clock runs in a window
// (ring_commands). A token is a last element word or a retire word. tokens
// counts those received less those sent, in_words the words received of
// the open element packet and out_words the words sent of the open one.
// lane_kept is the lane's side, listed in tests/README.rst, section 4.5.
// rules_kept says that no element word arrives from a command's cmd_valid
// until its sts_done, that a command arrives only with every element
// word's credit returned, and that the next stage returns a credit only for
// a word it holds. Both sides also keep the packet shape: a packet of row
// r has 16 - r element words of that row, first and last flagged, and no
// other word comes inside it. SHAPED = 0 drops the shape from lane_kept.
module element_watch #(
  parameter bit SHAPED = 1'b1
) (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       cmd_clear,
  input  logic       idle,
  input  logic       ring_in_valid,
  input  logic [2:0] ring_in_kind,
  input  logic [3:0] ring_in_row,
  input  logic       ring_in_first,
  input  logic       ring_in_last,
  input  logic       ring_in_credit,
  input  logic       ring_out_valid,
  input  logic [2:0] ring_out_kind,
  input  logic [3:0] ring_out_row,
  input  logic       ring_out_first,
  input  logic       ring_out_last,
  input  logic       ring_out_credit,
  input  logic       cmd_valid,
  input  logic       sts_done,
  output logic       lane_kept,
  output logic       rules_kept
);

  logic rst_n_q;
  logic clear_q;
  logic flush;

  always_ff @(posedge clk) begin
    rst_n_q <= reset_n;
    clear_q <= cmd_clear;
  end

  assign flush = !rst_n_q || clear_q;

  logic flush_before;

  always_ff @(posedge clk) begin
    flush_before <= flush;
  end

  // window
  logic armed;
  logic window;
  logic checked;

  assign window = flush || (armed && !idle);
  assign checked = window && !flush;

  always_ff @(posedge clk) begin
    armed <= window;
  end

  // words in and out
  logic element_in;
  logic token_in;
  logic element_out;
  logic token_out;

  assign element_in = ring_in_valid && ring_in_kind[2:1] == 2'b00;
  assign token_in = ring_in_valid && (ring_in_kind == 3'd2 || (ring_in_kind[2:1] == 2'b00 && ring_in_last));
  assign element_out = ring_out_valid && ring_out_kind[2:1] == 2'b00;
  assign token_out = ring_out_valid && (ring_out_kind == 3'd2 || (ring_out_kind[2:1] == 2'b00 && ring_out_last));

  logic [4:0] held;
  logic [4:0] noise_held;
  logic       outstanding;
  logic [2:0] tokens;
  logic       open_in;
  logic [4:0] in_words;
  logic [4:0] out_words;
  logic [1:0] out_held;
  logic [3:0] open_row;
  logic [3:0] out_row;

  always_ff @(posedge clk) begin
    if (flush) begin
      held <= '0;
      noise_held <= '0;
      outstanding <= 1'b0;
      tokens <= '0;
      open_in <= 1'b0;
      in_words <= '0;
      out_words <= '0;
      out_held <= '0;
    end else begin
      held <= held + 5'(ring_in_valid) - 5'(ring_in_credit);
      if (element_in) begin
        noise_held <= held + 5'd1 - 5'(ring_in_credit);
      end else if (ring_in_credit && noise_held != 5'd0) begin
        noise_held <= noise_held - 5'd1;
      end
      if (cmd_valid) begin
        outstanding <= 1'b1;
      end else if (sts_done) begin
        outstanding <= 1'b0;
      end
      tokens <= tokens + 3'(token_in) - 3'(token_out);
      if (element_in) begin
        open_row <= ring_in_row;
        open_in <= !ring_in_last;
        in_words <= ring_in_last ? 5'd0 : open_in ? in_words + 5'd1 : 5'd1;
      end
      if (element_out) begin
        out_row <= ring_out_row;
        out_words <= ring_out_last ? 5'd0 : out_words + 5'd1;
      end
      out_held <= out_held + 2'(ring_out_valid) - 2'(ring_out_credit);
    end
  end

  // packet shape
  logic in_shaped;
  logic in_whole;
  logic out_shaped;

  assign in_shaped = !element_in || (ring_in_first == !open_in
                                     && (!open_in || ring_in_row == open_row)
                                     && ring_in_last == ((open_in ? in_words + 5'd1 : 5'd1) == 5'd16 - 5'(ring_in_row)));
  assign in_whole = !ring_in_valid || !open_in || element_in;
  assign out_shaped = !element_out || (ring_out_first == (out_words == 5'd0)
                                       && (out_words == 5'd0 || ring_out_row == out_row)
                                       && ring_out_last == (out_words + 5'd1 == 5'd16 - 5'(ring_out_row)));

  assign lane_kept = !checked || ((!ring_in_credit || held != 5'd0)
                                  && (!flush_before || (!ring_out_valid && !ring_in_credit && !sts_done))
                                  && (!sts_done || outstanding)
                                  && (!ring_out_valid || out_held != 2'd2 || ring_out_credit)
                                  && (!token_out || tokens != 3'd0)
                                  && (!element_out || tokens != 3'd0 || (open_in && out_words + 5'd2 <= in_words))
                                  && (!ring_out_valid || out_words == 5'd0 || element_out)
                                  && (!element_out || ring_out_last || out_words < 5'd14)
                                  && (tokens != 3'd0 || open_in || noise_held == 5'd0)
                                  && (out_shaped || !SHAPED));

  assign rules_kept = !checked || ((!element_in || !(outstanding || cmd_valid))
                                   && (!cmd_valid || (noise_held == 5'd0 && tokens == 3'd0))
                                   && (!token_in || tokens < 3'd3)
                                   && (!ring_out_credit || out_held != 2'd0)
                                   && in_shaped
                                   && in_whole);

endmodule

// One word of a link, taken as element_watch takes a word at the lane's
// input. shaped says that the word keeps the packet shape of the state
// before it, and the state after it comes out. An invalid word leaves the
// state as it was.
module packet_step (
  input  logic       open_before,
  input  logic [4:0] words_before,
  input  logic [3:0] row_before,
  input  logic       valid,
  input  logic [2:0] kind,
  input  logic [3:0] row,
  input  logic       first,
  input  logic       last,
  output logic       open_after,
  output logic [4:0] words_after,
  output logic [3:0] row_after,
  output logic       shaped
);

  logic element;

  assign element = valid && kind[2:1] == 2'b00;
  assign shaped = !valid
               || (element ? (first == !open_before
                              && (!open_before || row == row_before)
                              && last == ((open_before ? words_before + 5'd1 : 5'd1) == 5'd16 - 5'(row)))
                           : !open_before);
  assign open_after = element ? !last : open_before;
  assign words_after = !element ? words_before : last ? 5'd0 : open_before ? words_before + 5'd1 : 5'd1;
  assign row_after = element ? row : row_before;

endmodule

// The element path of the top: input stage, wrap, the three ring stages and
// the sequencer, with data words 0 and the lanes' ports free. bad rises if
// a lane's port breaks the rules of element_watch while every lane has kept
// its side in every earlier cycle. LANE_RULES = 0 drops the lanes' side,
// LANE_SHAPE = 0 only its packet shape.
module ring_elements #(
  parameter bit LANE_RULES = 1'b1,
  parameter bit LANE_SHAPE = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start_run,
  input  logic        abort_run,
  input  logic [3:0]  run_sweeps,
  input  logic [4:0]  run_leading,
  input  logic [3:0]  sts_done,
  input  logic [3:0]  sts_skip,
  input  logic        banks_active,
  input  logic        calibration_full,
  input  logic [4:0]  words_received,
  input  logic [5:0]  norms_received,
  input  logic        norms_sent,
  input  logic        leading_ready,
  input  logic [3:0]  leading_column,
  input  logic        end_accepted,
  input  logic        east_idle,
  input  logic        in_valid,
  input  logic [3:0]  in_coil,
  input  logic [1:0]  in_tag,
  input  logic        result_ready,
  input  logic [3:0]  lane_valid,
  input  logic [3:0][2:0] lane_kind,
  input  logic [3:0][3:0] lane_row,
  input  logic [3:0]  lane_first,
  input  logic [3:0]  lane_last,
  input  logic [3:0]  lane_credit,
  output logic        bad
);

  logic            reset_n;
  logic [3:0]      lane_clock_enable;
  logic            unit_clear;
  logic            idle;
  logic [3:0]      cmd_valid;
  logic [3:0][3:0] cmd_op;
  logic [3:0]      cmd_clear;
  logic            calibration_held;
  logic            triangle_empty;

  sequencer_lanes u_lanes (
    .clk               (clk),
    .rst_n             (rst_n),
    .start_run         (start_run),
    .abort_run         (abort_run),
    .run_sweeps        (run_sweeps),
    .run_leading       (run_leading),
    .sts_done          (sts_done),
    .sts_skip          (sts_skip),
    .banks_active      (banks_active),
    .calibration_held  (calibration_held),
    .triangle_empty    (triangle_empty),
    .calibration_full  (calibration_full),
    .words_received    (words_received),
    .norms_received    (norms_received),
    .norms_sent        (norms_sent),
    .leading_ready     (leading_ready),
    .leading_column    (leading_column),
    .end_accepted      (end_accepted),
    .east_idle         (east_idle),
    .reset_n           (reset_n),
    .lane_clock_enable (lane_clock_enable),
    .unit_clear        (unit_clear),
    .idle              (idle),
    .cmd_valid         (cmd_valid),
    .cmd_op            (cmd_op),
    .cmd_clear         (cmd_clear)
  );

  // input stage
  logic        in_ready;
  logic        noise_admitted;
  logic        calibration_admitted;
  logic        malformed;
  logic        noise_dropped;
  logic        packet_valid;
  logic [31:0] packet_data;
  logic [2:0]  packet_kind;
  logic        packet_first;
  logic        packet_last;
  logic        packet_take;
  logic        retire;

  alder_cce_input u_input (
    .clk                  (clk),
    .rst_n                (rst_n),
    .reset_n              (reset_n),
    .ports_open           (u_lanes.u_reset.ports_open),
    .clear                (unit_clear | abort_run),
    .in_valid             (in_valid),
    .in_ready             (in_ready),
    .in_data              (32'd0),
    .in_coil              (in_coil),
    .in_tag               (in_tag),
    .accept_words         (u_lanes.u_sequencer.accept_words),
    .admit_noise          (u_lanes.u_sequencer.admit_noise),
    .admit_calibration    (u_lanes.u_sequencer.admit_calibration),
    .drop_noise           (u_lanes.u_sequencer.drop_noise),
    .noise_shift          (4'd0),
    .retire               (retire),
    .calibration_held     (calibration_held),
    .triangle_empty       (triangle_empty),
    .noise_admitted       (noise_admitted),
    .calibration_admitted (calibration_admitted),
    .malformed            (malformed),
    .noise_dropped        (noise_dropped),
    .packet_valid         (packet_valid),
    .packet_data          (packet_data),
    .packet_kind          (packet_kind),
    .packet_first         (packet_first),
    .packet_last          (packet_last),
    .packet_take          (packet_take)
  );

  // ring, as in alder_cce
  logic [3:0]       ring_in_valid;
  logic [3:0][31:0] ring_in_data;
  logic [3:0][2:0]  ring_in_kind;
  logic [3:0][3:0]  ring_in_row;
  logic [3:0]       ring_in_first;
  logic [3:0]       ring_in_last;
  logic [3:0]       ring_out_credit;
  logic             result_valid;
  logic [31:0]      result_data;
  logic [2:0]       result_kind;
  logic [3:0]       result_row;

  for (genvar stage = 0; stage < 3; stage++) begin : g_stage
    alder_cce_ring_stage u_stage (
      .clk        (clk),
      .reset_n    (reset_n),
      .clear      (unit_clear),
      .in_valid   (lane_valid[stage]),
      .in_data    (32'd0),
      .in_kind    (lane_kind[stage]),
      .in_row     (lane_row[stage]),
      .in_first   (lane_first[stage]),
      .in_last    (lane_last[stage]),
      .in_credit  (ring_out_credit[stage]),
      .out_valid  (ring_in_valid[stage + 1]),
      .out_data   (ring_in_data[stage + 1]),
      .out_kind   (ring_in_kind[stage + 1]),
      .out_row    (ring_in_row[stage + 1]),
      .out_first  (ring_in_first[stage + 1]),
      .out_last   (ring_in_last[stage + 1]),
      .out_credit (lane_credit[stage + 1])
    );
  end

  alder_cce_wrap u_wrap (
    .clk          (clk),
    .reset_n      (reset_n),
    .clear        (unit_clear),
    .in_valid     (lane_valid[3]),
    .in_data      (32'd0),
    .in_kind      (lane_kind[3]),
    .in_row       (lane_row[3]),
    .in_first     (lane_first[3]),
    .in_last      (lane_last[3]),
    .in_credit    (ring_out_credit[3]),
    .out_valid    (ring_in_valid[0]),
    .out_data     (ring_in_data[0]),
    .out_kind     (ring_in_kind[0]),
    .out_row      (ring_in_row[0]),
    .out_first    (ring_in_first[0]),
    .out_last     (ring_in_last[0]),
    .out_credit   (lane_credit[0]),
    .packet_valid (packet_valid),
    .packet_data  (packet_data),
    .packet_kind  (packet_kind),
    .packet_first (packet_first),
    .packet_last  (packet_last),
    .packet_take  (packet_take),
    .retire       (retire),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_kind  (result_kind),
    .result_row   (result_row),
    .result_ready (result_ready)
  );

  logic [3:0] lane_kept;
  logic [3:0] rules_kept;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    element_watch #(
      .SHAPED (LANE_SHAPE)
    ) u_watch (
      .clk             (clk),
      .reset_n         (reset_n),
      .cmd_clear       (cmd_clear[lane]),
      .idle            (idle),
      .ring_in_valid   (ring_in_valid[lane]),
      .ring_in_kind    (ring_in_kind[lane]),
      .ring_in_row     (ring_in_row[lane]),
      .ring_in_first   (ring_in_first[lane]),
      .ring_in_last    (ring_in_last[lane]),
      .ring_in_credit  (lane_credit[lane]),
      .ring_out_valid  (lane_valid[lane]),
      .ring_out_kind   (lane_kind[lane]),
      .ring_out_row    (lane_row[lane]),
      .ring_out_first  (lane_first[lane]),
      .ring_out_last   (lane_last[lane]),
      .ring_out_credit (ring_out_credit[lane]),
      .cmd_valid       (cmd_valid[lane]),
      .sts_done        (sts_done[lane]),
      .lane_kept       (lane_kept[lane]),
      .rules_kept      (rules_kept[lane])
    );
  end

  // Facts proved elsewhere on the same logic: input_quiet's claim, and
  // ring_commands' claim that a command is outstanding only in its states.
  logic [5:0] state;
  logic       closed;
  logic       parked;
  logic [3:0] waiting;
  logic       facts;

  assign state = 6'(u_lanes.u_sequencer.state);
  assign closed = (state >= 6'd4 && state <= 6'd6) || (state >= 6'd8 && state <= 6'd30);
  assign parked = closed || state == 6'd31 || state == 6'd32;

  for (genvar lane = 0; lane < 4; lane++) begin : g_waiting
    assign waiting[lane] = g_lane[lane].u_watch.checked && g_lane[lane].u_watch.outstanding;
  end

  assign facts = (!closed || (triangle_empty && !packet_valid && u_input.buffer_state != 2'd2))
              && (!(|waiting) || parked);

  // vectors in the ring as input_quiet counts them, and its ring rule
  logic       input_clear;
  logic [2:0] in_ring;
  logic       retire_kept;

  assign input_clear = !reset_n || unit_clear || abort_run;
  assign retire_kept = input_clear || idle || !retire || in_ring != 3'd0;

  always_ff @(posedge clk) begin
    if (input_clear) begin
      in_ring <= '0;
    end else begin
      in_ring <= in_ring + 3'(packet_take && packet_last) - 3'(retire);
    end
  end

  // The proof states its invariant. A token is a last element word or a
  // retire word. The triangle count is the vectors in the input stage and
  // the tokens in the ring. A lane's open packet out has its words in the
  // link behind the link's last token and in the next lane's open packet in,
  // and while the lane holds no token it is behind its own open packet in.
  // Taken in order from the next lane's packet in, the link's words keep
  // the packet shape and leave the packet state of the lane's packet out.
  logic [2:0] link_tokens [4];
  logic [4:0] link_after [4];
  logic [5:0] ring_tokens;
  logic [5:0] lane_tokens;
  logic [5:0] vectors;
  logic [3:0] chain_ok;
  logic [3:0] whole;
  logic [3:0] shape_ok;
  logic [3:0] lane_ok;

  for (genvar stage = 0; stage < 3; stage++) begin : g_link
    logic        first_valid;
    logic        second_valid;
    logic [40:0] first_word;
    logic [40:0] second_word;
    logic [2:0]  token;
    logic [2:0]  element;

    assign first_valid = g_stage[stage].u_stage.u_buffer.count != 2'd0;
    assign second_valid = g_stage[stage].u_stage.u_buffer.count == 2'd2;
    assign first_word = g_stage[stage].u_stage.u_buffer.entry[g_stage[stage].u_stage.u_buffer.read_pointer];
    assign second_word = g_stage[stage].u_stage.u_buffer.entry[!g_stage[stage].u_stage.u_buffer.read_pointer];
    assign token[0] = ring_in_valid[stage + 1]
                   && (ring_in_kind[stage + 1] == 3'd2 || (ring_in_kind[stage + 1][2:1] == 2'b00 && ring_in_last[stage + 1]));
    assign element[0] = ring_in_valid[stage + 1] && ring_in_kind[stage + 1][2:1] == 2'b00;
    assign token[1] = first_valid && (first_word[8:6] == 3'd2 || (first_word[8:7] == 2'b00 && first_word[0]));
    assign element[1] = first_valid && first_word[8:7] == 2'b00;
    assign token[2] = second_valid && (second_word[8:6] == 3'd2 || (second_word[8:7] == 2'b00 && second_word[0]));
    assign element[2] = second_valid && second_word[8:7] == 2'b00;
    assign link_tokens[stage + 1] = 3'(token[0]) + 3'(token[1]) + 3'(token[2]);
    assign link_after[stage + 1] = token[2] ? 5'd0
                                 : token[1] ? 5'(element[2])
                                 : token[0] ? 5'(element[1]) + 5'(element[2])
                                 : 5'(element[0]) + 5'(element[1]) + 5'(element[2]);
    assign whole[stage + 1] = (!g_lane[stage + 1].u_watch.open_in
                               || ((!ring_in_valid[stage + 1] || element[0])
                                   && (token[0] || ((!first_valid || element[1]) && (token[1] || !second_valid || element[2])))))
                           && (!g_lane[stage + 1].u_watch.open_in
                               || g_lane[stage + 1].u_watch.in_words
                                  + (token[0] ? 5'(element[0])
                                     : token[1] ? 5'(element[0]) + 5'(element[1])
                                     : 5'(element[0]) + 5'(element[1]) + 5'(element[2])) <= 5'd15)
                           && (!element[0] || token[0] || !first_valid || element[1])
                           && (!element[1] || token[1] || !second_valid || element[2]);
    assign chain_ok[stage + 1] = g_lane[stage].u_watch.out_words
                               == link_after[stage + 1]
                                  + ((link_tokens[stage + 1] == 3'd0 && g_lane[stage + 1].u_watch.open_in)
                                     ? g_lane[stage + 1].u_watch.in_words : 5'd0);

    // the link's words from the next lane's packet in to this lane's out
    logic       open_state [4];
    logic [4:0] words_state [4];
    logic [3:0] row_state [4];
    logic [2:0] shaped;

    assign open_state[0] = g_lane[stage + 1].u_watch.open_in;
    assign words_state[0] = g_lane[stage + 1].u_watch.in_words;
    assign row_state[0] = g_lane[stage + 1].u_watch.open_row;

    packet_step u_word0 (
      .open_before  (open_state[0]),
      .words_before (words_state[0]),
      .row_before   (row_state[0]),
      .valid        (ring_in_valid[stage + 1]),
      .kind         (ring_in_kind[stage + 1]),
      .row          (ring_in_row[stage + 1]),
      .first        (ring_in_first[stage + 1]),
      .last         (ring_in_last[stage + 1]),
      .open_after   (open_state[1]),
      .words_after  (words_state[1]),
      .row_after    (row_state[1]),
      .shaped       (shaped[0])
    );

    packet_step u_word1 (
      .open_before  (open_state[1]),
      .words_before (words_state[1]),
      .row_before   (row_state[1]),
      .valid        (first_valid),
      .kind         (first_word[8:6]),
      .row          (first_word[5:2]),
      .first        (first_word[1]),
      .last         (first_word[0]),
      .open_after   (open_state[2]),
      .words_after  (words_state[2]),
      .row_after    (row_state[2]),
      .shaped       (shaped[1])
    );

    packet_step u_word2 (
      .open_before  (open_state[2]),
      .words_before (words_state[2]),
      .row_before   (row_state[2]),
      .valid        (second_valid),
      .kind         (second_word[8:6]),
      .row          (second_word[5:2]),
      .first        (second_word[1]),
      .last         (second_word[0]),
      .open_after   (open_state[3]),
      .words_after  (words_state[3]),
      .row_after    (row_state[3]),
      .shaped       (shaped[2])
    );

    assign shape_ok[stage + 1] = &shaped
                              && words_state[3] == g_lane[stage].u_watch.out_words
                              && (!open_state[3] || row_state[3] == g_lane[stage].u_watch.out_row);
  end

  // the wrap: lane 3's words in its buffer, the word to lane 0 and a retire
  logic        wrap_first_valid;
  logic        wrap_second_valid;
  logic [40:0] wrap_first;
  logic [40:0] wrap_second;
  logic [3:0]  wrap_token;
  logic [2:0]  wrap_element;
  logic [2:0]  buffer_tokens;
  logic [4:0]  buffer_after;
  logic        sending;

  assign wrap_first_valid = u_wrap.u_buffer.count != 2'd0;
  assign wrap_second_valid = u_wrap.u_buffer.count == 2'd2;
  assign wrap_first = u_wrap.u_buffer.entry[u_wrap.u_buffer.read_pointer];
  assign wrap_second = u_wrap.u_buffer.entry[!u_wrap.u_buffer.read_pointer];
  assign wrap_token[0] = ring_in_valid[0] && ring_in_kind[0][2:1] == 2'b00 && ring_in_last[0];
  assign wrap_element[0] = ring_in_valid[0] && ring_in_kind[0][2:1] == 2'b00;
  assign wrap_token[1] = wrap_first_valid && (wrap_first[8:6] == 3'd2 || (wrap_first[8:7] == 2'b00 && wrap_first[0]));
  assign wrap_element[1] = wrap_first_valid && wrap_first[8:7] == 2'b00;
  assign wrap_token[2] = wrap_second_valid && (wrap_second[8:6] == 3'd2 || (wrap_second[8:7] == 2'b00 && wrap_second[0]));
  assign wrap_element[2] = wrap_second_valid && wrap_second[8:7] == 2'b00;
  assign wrap_token[3] = retire;
  assign buffer_tokens = 3'(wrap_token[1]) + 3'(wrap_token[2]);
  assign buffer_after = wrap_token[2] ? 5'd0 : wrap_token[1] ? 5'(wrap_element[2]) : 5'(wrap_element[1]) + 5'(wrap_element[2]);
  assign link_tokens[0] = 3'(wrap_token[0]) + buffer_tokens + 3'(wrap_token[3]);
  assign link_after[0] = buffer_after;
  assign chain_ok[0] = g_lane[3].u_watch.out_words
                     == buffer_after + ((buffer_tokens == 3'd0 && u_wrap.source == 2'd1)
                                        ? 5'(wrap_element[0]) + (g_lane[0].u_watch.open_in ? g_lane[0].u_watch.in_words : 5'd0)
                                        : 5'd0);
  assign sending = u_input.buffer_state == 2'd2;
  assign whole[0] = (u_wrap.source != 2'd1
                  || ((!wrap_first_valid || wrap_element[1]) && (wrap_token[1] || !wrap_second_valid || wrap_element[2])))
                 && (!wrap_element[1] || wrap_token[1] || !wrap_second_valid || wrap_element[2])
                 && (u_wrap.source != 2'd1
                     || (g_lane[0].u_watch.open_in ? g_lane[0].u_watch.in_words : 5'd0) + 5'(wrap_element[0])
                        + (wrap_token[1] ? 5'(wrap_element[1]) : 5'(wrap_element[1]) + 5'(wrap_element[2])) <= 5'd15);

  // words of the input packet that the wrap has taken
  logic [4:0] input_taken;

  assign input_taken = (packet_valid && packet_last) ? 5'd15 : 5'(u_input.send_index) - 5'(packet_valid);

  // The word to lane 0 closes its packet in, or leaves it open with the
  // input packet's words or with lane 3's, as the wrap's source says. Lane
  // 3's words in the buffer continue that packet only in the last case.
  logic       wrap_open [4];
  logic [4:0] wrap_words [4];
  logic [3:0] wrap_row [4];
  logic [2:0] wrap_shaped;
  logic       resumed;
  logic       resume_open;
  logic [4:0] resume_words;
  logic       source_ok;

  assign wrap_open[0] = g_lane[0].u_watch.open_in;
  assign wrap_words[0] = g_lane[0].u_watch.in_words;
  assign wrap_row[0] = g_lane[0].u_watch.open_row;

  packet_step u_wrap_word0 (
    .open_before  (wrap_open[0]),
    .words_before (wrap_words[0]),
    .row_before   (wrap_row[0]),
    .valid        (ring_in_valid[0]),
    .kind         (ring_in_kind[0]),
    .row          (ring_in_row[0]),
    .first        (ring_in_first[0]),
    .last         (ring_in_last[0]),
    .open_after   (wrap_open[1]),
    .words_after  (wrap_words[1]),
    .row_after    (wrap_row[1]),
    .shaped       (wrap_shaped[0])
  );

  assign resumed = u_wrap.source == 2'd1;
  assign resume_open = resumed && wrap_open[1];
  assign resume_words = resumed ? wrap_words[1] : 5'd0;

  packet_step u_wrap_word1 (
    .open_before  (resume_open),
    .words_before (resume_words),
    .row_before   (wrap_row[1]),
    .valid        (wrap_first_valid),
    .kind         (wrap_first[8:6]),
    .row          (wrap_first[5:2]),
    .first        (wrap_first[1]),
    .last         (wrap_first[0]),
    .open_after   (wrap_open[2]),
    .words_after  (wrap_words[2]),
    .row_after    (wrap_row[2]),
    .shaped       (wrap_shaped[1])
  );

  packet_step u_wrap_word2 (
    .open_before  (wrap_open[2]),
    .words_before (wrap_words[2]),
    .row_before   (wrap_row[2]),
    .valid        (wrap_second_valid),
    .kind         (wrap_second[8:6]),
    .row          (wrap_second[5:2]),
    .first        (wrap_second[1]),
    .last         (wrap_second[0]),
    .open_after   (wrap_open[3]),
    .words_after  (wrap_words[3]),
    .row_after    (wrap_row[3]),
    .shaped       (wrap_shaped[2])
  );

  assign source_ok = u_wrap.source == 2'd0 ? !wrap_open[1]
                   : resumed ? wrap_open[1]
                   : wrap_open[1] && wrap_words[1] == input_taken && wrap_row[1] == 4'd0;
  assign shape_ok[0] = &wrap_shaped && source_ok
                    && wrap_words[3] == g_lane[3].u_watch.out_words
                    && (!wrap_open[3] || wrap_row[3] == g_lane[3].u_watch.out_row)
                    && (!packet_valid || (packet_first == (input_taken == 5'd0) && packet_last == (input_taken == 5'd15)));

  logic [3:0][1:0] sink_count;
  logic [3:0]      sink_credit;

  assign sink_count[0] = g_stage[0].u_stage.u_buffer.count;
  assign sink_count[1] = g_stage[1].u_stage.u_buffer.count;
  assign sink_count[2] = g_stage[2].u_stage.u_buffer.count;
  assign sink_count[3] = u_wrap.u_buffer.count;
  assign sink_credit = ring_out_credit;

  logic [3:0] pointers_ok;

  for (genvar stage = 0; stage < 3; stage++) begin : g_pointer
    assign pointers_ok[stage] = g_stage[stage].u_stage.u_buffer.write_pointer
                             == (g_stage[stage].u_stage.u_buffer.read_pointer ^ g_stage[stage].u_stage.u_buffer.count[0]);
  end

  assign pointers_ok[3] = u_wrap.u_buffer.write_pointer == (u_wrap.u_buffer.read_pointer ^ u_wrap.u_buffer.count[0]);

  for (genvar lane = 0; lane < 4; lane++) begin : g_own
    assign lane_ok[lane] = sink_count[lane] <= 2'd2 && pointers_ok[lane]
                        && g_lane[lane].u_watch.out_held == sink_count[lane] + 2'(sink_credit[lane])
                        && g_lane[lane].u_watch.out_held <= 2'd2
                        && g_lane[lane].u_watch.tokens <= 3'd3
                        && g_lane[lane].u_watch.out_words <= 5'd14
                        && g_lane[lane].u_watch.open_in == (g_lane[lane].u_watch.in_words != 5'd0)
                        && g_lane[lane].u_watch.in_words <= 5'd15
                        && (g_lane[lane].u_watch.tokens != 3'd0 || g_lane[lane].u_watch.out_words == 5'd0
                            || (g_lane[lane].u_watch.open_in
                                && g_lane[lane].u_watch.out_words < g_lane[lane].u_watch.in_words));
  end

  assign lane_tokens = 6'(g_lane[0].u_watch.tokens) + 6'(g_lane[1].u_watch.tokens)
                     + 6'(g_lane[2].u_watch.tokens) + 6'(g_lane[3].u_watch.tokens);
  assign ring_tokens = lane_tokens + 6'(link_tokens[0]) + 6'(link_tokens[1]) + 6'(link_tokens[2]) + 6'(link_tokens[3]);
  assign vectors = 6'(sending) + 6'(packet_valid && packet_last) + ring_tokens;

  logic settled;
  logic invariant;

  assign settled = !idle && !unit_clear;
  assign invariant = g_lane[0].u_watch.checked && g_lane[1].u_watch.checked
                  && g_lane[2].u_watch.checked && g_lane[3].u_watch.checked
                  && 6'(u_input.triangle_count) == vectors
                  && 6'(in_ring) == ring_tokens
                  && (!packet_valid || packet_last || sending)
                  && (!(sending && packet_valid) || (packet_last == (u_input.send_index == 4'd0)))
                  && (!g_lane[0].u_watch.open_in || wrap_token[0] || u_wrap.source != 2'd0)
                  && (u_wrap.source == 2'd2) == ((sending || packet_valid) && input_taken != 5'd0)
                  && (u_wrap.source == 2'd0 || (wrap_element[0] && !wrap_token[0]) || g_lane[0].u_watch.open_in)
                  && (u_wrap.source != 2'd2
                      || input_taken == 5'(wrap_element[0])
                                        + (g_lane[0].u_watch.open_in ? g_lane[0].u_watch.in_words : 5'd0))
                  && u_wrap.source != 2'd3
                  && u_input.buffer_state != 2'd3
                  && (state < 6'd33 || vectors == 6'd0)
                  && &chain_ok
                  && &whole
                  && &shape_ok
                  && &lane_ok;

  // The unit clear outlasts the lanes' flush by one cycle, in which every
  // count of the invariant is 0.
  logic [1:0] tail;
  logic [3:0] flushed;
  logic [3:0] zeroed;
  logic       emptied;
  logic       clearing;

  assign tail = u_lanes.u_sequencer.clear_tail;

  for (genvar lane = 0; lane < 4; lane++) begin : g_zero
    assign flushed[lane] = g_lane[lane].u_watch.flush;
    assign zeroed[lane] = g_lane[lane].u_watch.tokens == 3'd0 && !g_lane[lane].u_watch.open_in
                       && g_lane[lane].u_watch.out_words == 5'd0 && g_lane[lane].u_watch.noise_held == 5'd0
                       && g_lane[lane].u_watch.held == 5'd0 && !g_lane[lane].u_watch.outstanding
                       && g_lane[lane].u_watch.armed;
  end

  assign emptied = g_stage[0].u_stage.u_buffer.count == 2'd0 && !ring_in_valid[1]
                && g_stage[1].u_stage.u_buffer.count == 2'd0 && !ring_in_valid[2]
                && g_stage[2].u_stage.u_buffer.count == 2'd0 && !ring_in_valid[3]
                && u_wrap.u_buffer.count == 2'd0 && !ring_in_valid[0] && !retire && u_wrap.source == 2'd0
                && u_input.triangle_count == 2'd0 && u_input.buffer_state == 2'd0 && !packet_valid && in_ring == 3'd0;
  logic       clear_state;
  logic [3:0] lane_reset_high;
  logic [3:0] lane_clear;

  assign clear_state = state == 6'd1 || state == 6'd31 || state == 6'd32;

  for (genvar lane = 0; lane < 4; lane++) begin : g_flush
    assign lane_reset_high[lane] = g_lane[lane].u_watch.rst_n_q;
    assign lane_clear[lane] = g_lane[lane].u_watch.clear_q;
  end

  assign clearing = (tail == 2'd0 || state == 6'd0 || state == 6'd2 || state == 6'd33 || clear_state)
                 && cmd_clear == (clear_state ? 4'hF : 4'h0)
                 && (state == 6'd0 || &lane_reset_high)
                 && (tail != 2'd0 || state == 6'd0 || clear_state || lane_clear == 4'd0)
                 && (tail != 2'd2 || &flushed)
                 && (tail != 2'd1 || (&zeroed && emptied));

  logic lanes_kept_before = 1'b1;

  always_ff @(posedge clk) begin
    lanes_kept_before <= lanes_kept_before && ((&lane_kept && facts) || !LANE_RULES);
  end

  assign bad = lanes_kept_before && facts
            && !(&rules_kept && retire_kept && clearing && (!settled || invariant));

endmodule
