// ----------------------------------------------------------------------------
// hold.sv : units for the proofs of survivor 94
// ----------------------------------------------------------------------------

// Row scheduler under the lane's rule that no noise or calibration word
// waits at its input while hold is high (the rule hold_packets proves on
// lane_hold). Once an input breaks the rule, every output reads 0 from that
// cycle on. RULE = 0 drops the rule.
module scheduler_hold #(
  parameter bit RULE = 1'b1
) (
  input  logic               clk,
  input  logic               flush,
  input  logic               hold,
  input  logic               packet_valid,
  input  logic [31:0]        packet_data,
  input  logic               packet_calibration,
  input  logic [3:0]         packet_row,
  input  logic               packet_first,
  input  logic               packet_last,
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
  input  logic [67:0]        recip_inv_bits,
  input  logic [19:0]        recip_shift_bits,
  input  logic [3:0]         cal_shift,
  input  logic               rotator_ready,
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
  output logic [511:0]       outputs
);

  logic [14:0]        diagonal [4];
  logic [16:0]        recip_inv [4];
  logic [4:0]         recip_shift [4];

  for (genvar row = 0; row < 4; row++) begin : g_row
    assign diagonal[row] = diagonal_bits[15 * row +: 15];
    assign recip_inv[row] = recip_inv_bits[17 * row +: 17];
    assign recip_shift[row] = recip_shift_bits[5 * row +: 5];
  end

  logic               busy;
  logic               packet_pop;
  logic [1:0]         read_row;
  logic [3:0]         read_slot;
  logic               write_enable;
  logic [1:0]         write_row;
  logic [3:0]         write_slot;
  logic [31:0]        write_data;
  logic               diagonal_write;
  logic [1:0]         diagonal_row;
  logic [14:0]        diagonal_value;
  logic               qr_start;
  logic [14:0]        qr_r;
  logic signed [15:0] qr_ai;
  logic signed [15:0] qr_aq;
  logic               issue_rotate;
  logic               issue_scale;
  logic               issue_whiten;
  logic [31:0]        issue_r;
  logic [31:0]        issue_x;
  logic [5:0]         issue_shift;
  logic [3:0]         issue_row;
  logic [3:0]         issue_column;
  logic               coef_load;
  logic signed [17:0] coef_c;
  logic signed [17:0] coef_s;
  logic signed [17:0] coef_q;
  logic               own_reserve;
  logic               own_push;
  logic [31:0]        own_data;
  logic [2:0]         own_kind;
  logic [3:0]         own_row;
  logic               own_first;
  logic               own_last;
  logic               bank_write_a;
  logic               bank_write_b;
  logic               bank_write_half;
  logic [31:0]        bank_write_data;
  logic               saturated;

  alder_lane_scheduler u_scheduler (
    .clk                (clk),
    .flush              (flush),
    .hold               (hold),
    .busy               (busy),
    .packet_valid       (packet_valid),
    .packet_data        (packet_data),
    .packet_calibration (packet_calibration),
    .packet_row         (packet_row),
    .packet_first       (packet_first),
    .packet_last        (packet_last),
    .packet_pop         (packet_pop),
    .read_row           (read_row),
    .read_slot          (read_slot),
    .read_data          (read_data),
    .diagonal           (diagonal),
    .write_enable       (write_enable),
    .write_row          (write_row),
    .write_slot         (write_slot),
    .write_data         (write_data),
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
    .recip_inv          (recip_inv),
    .recip_shift        (recip_shift),
    .cal_shift          (cal_shift),
    .rotator_ready      (rotator_ready),
    .issue_rotate       (issue_rotate),
    .issue_scale        (issue_scale),
    .issue_whiten       (issue_whiten),
    .issue_r            (issue_r),
    .issue_x            (issue_x),
    .issue_shift        (issue_shift),
    .issue_row          (issue_row),
    .issue_column       (issue_column),
    .coef_load          (coef_load),
    .coef_c             (coef_c),
    .coef_s             (coef_s),
    .coef_q             (coef_q),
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
    .own_reserve        (own_reserve),
    .own_push           (own_push),
    .own_data           (own_data),
    .own_kind           (own_kind),
    .own_row            (own_row),
    .own_first          (own_first),
    .own_last           (own_last),
    .bank_write_a       (bank_write_a),
    .bank_write_b       (bank_write_b),
    .bank_write_half    (bank_write_half),
    .bank_write_data    (bank_write_data),
    .saturated          (saturated)
  );

  // legal input history
  logic legal_now;
  logic legal_before = 1'b1;

  assign legal_now = legal_before && !(RULE && hold && packet_valid);

  always_ff @(posedge clk) begin
    legal_before <= legal_now;
  end

  assign outputs = legal_now ? 512'({busy, packet_pop, read_row, read_slot, write_enable, write_row, write_slot,
                                     write_data, diagonal_write, diagonal_row, diagonal_value, qr_start, qr_r,
                                     qr_ai, qr_aq, issue_rotate, issue_scale, issue_whiten, issue_r, issue_x,
                                     issue_shift, issue_row, issue_column, coef_load, coef_c, coef_s, coef_q,
                                     own_reserve, own_push, own_data, own_kind, own_row, own_first, own_last,
                                     bank_write_a, bank_write_b, bank_write_half, bank_write_data, saturated})
                             : 512'd0;

endmodule

// Ring interface, command decoder, row scheduler and lane control, wired as
// in alder_lane. The rotator, diagonal cell, row store and crossbar ports
// are left out, and their outputs are free inputs. bad rises if a noise or
// calibration word waits at the scheduler while hold is high, or if the
// proof's invariant fails, as long as the ring's rules have held at the
// lane's ports (hold_watch).
module lane_hold #(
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

  logic legal;

  hold_watch u_watch (
    .clk           (clk),
    .flush         (flush),
    .ring_in_valid (ring_in_valid),
    .ring_in_kind  (ring_in_kind),
    .ring_credit   (ring_in_credit),
    .cmd_valid     (cmd_valid),
    .cmd_op        (cmd_op),
    .sts_done      (sts_done),
    .legal         (legal)
  );

  // The proof states its invariant. The watch's counts match the words in
  // the input register and FIFO, a command's decode, wait and run lie
  // within its watch, the op flags are one-hot, and no noise or calibration
  // word is held while a command is outstanding.
  logic [4:0] position [16];
  logic       slots_ok;
  logic       held_ok;

  always_comb begin
    slots_ok = 1'b1;
    for (int slot = 0; slot < 16; slot++) begin
      position[slot] = 5'((slot - int'(u_ring.u_input_fifo.read_pointer)) & 15);
      if (5'(position[slot]) < u_ring.u_input_fifo.count
          && u_ring.u_input_fifo.words[slot][8:7] == 2'b00
          && u_watch.noise_held < 5'(ring_in_credit) + position[slot] + 5'd1) begin
        slots_ok = 1'b0;
      end
    end
  end

  assign held_ok = u_watch.held == u_ring.u_input_fifo.count + 5'(u_ring.in_valid_q) + 5'(ring_in_credit)
                && u_watch.held <= 5'd16
                && u_ring.u_input_fifo.count <= 5'd16
                && u_ring.u_input_fifo.write_pointer == 4'(u_ring.u_input_fifo.read_pointer + u_ring.u_input_fifo.count)
                && u_watch.noise_held <= u_watch.held
                && (!u_ring.in_valid_q || u_ring.in_word_q[8:7] != 2'b00 || u_watch.noise_held == u_watch.held)
                && slots_ok;

  logic [6:0] operation;
  logic       invariant;

  assign operation = {op_freeze, op_ident, op_pass1, op_pass2, op_norm, op_dump, op_vread};
  assign invariant = held_ok
                  && (operation & (operation - 7'd1)) == 7'd0
                  && (!u_decoder.valid_q || u_watch.outstanding)
                  && (!command_pending || u_watch.outstanding)
                  && (!control_owner || u_watch.outstanding)
                  && (!u_watch.outstanding || u_watch.noise_held == 5'd0)
                  && (!sts_done || (!control_owner && !command_pending && !u_decoder.valid_q))
                  && !(u_decoder.valid_q && command_pending)
                  && !(control_owner && (command_pending || u_decoder.valid_q));

  assign bad = legal && (!invariant || ((command_pending || control_active) && packet_valid));

endmodule

// The ring's rules at one lane's ports, counted with the lane's flush. At
// most 16 words are held, no noise or calibration word arrives from a
// command's cmd_valid until its sts_done, and a legal command arrives only
// after the last one's sts_done and once the credit of every noise or
// calibration word that arrived has returned. legal stays low once a rule
// is broken.
module hold_watch (
  input  logic       clk,
  input  logic       flush,
  input  logic       ring_in_valid,
  input  logic [2:0] ring_in_kind,
  input  logic       ring_credit,
  input  logic       cmd_valid,
  input  logic [3:0] cmd_op,
  input  logic       sts_done,
  output logic       legal
);

  logic [4:0] held;
  logic [4:0] noise_held;
  logic       outstanding;
  logic       element;
  logic       legal_before = 1'b1;

  assign element = ring_in_valid && ring_in_kind[2:1] == 2'b00;

  assign legal = legal_before && (flush || (
      (!ring_in_valid || held < 5'd16)
      && (!(outstanding || cmd_valid) || !element)
      && (!cmd_valid || (!outstanding && noise_held == 5'd0 && cmd_op >= 4'd1 && cmd_op <= 4'd7))));

  // noise_held counts the words held up to the last noise or calibration word
  always_ff @(posedge clk) begin
    legal_before <= legal;
    if (flush) begin
      held <= '0;
      noise_held <= '0;
      outstanding <= 1'b0;
    end else begin
      held <= held + 5'(ring_in_valid) - 5'(ring_credit);
      if (element) begin
        noise_held <= held + 5'd1 - 5'(ring_credit);
      end else if (ring_credit && noise_held != 5'd0) begin
        noise_held <= noise_held - 5'd1;
      end
      if (cmd_valid) begin
        outstanding <= 1'b1;
      end else if (sts_done) begin
        outstanding <= 1'b0;
      end
    end
  end

endmodule
