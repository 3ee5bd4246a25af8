// ----------------------------------------------------------------------------
// lane.sv : the lane's element path for the ring's rules
// ----------------------------------------------------------------------------

// The lane's ring interface, decoder, control, row scheduler, rotator,
// diagonal cell and bank ports, wired as in alder_lane. The row store, the
// gamma accumulator and the banks' read data are free inputs, since only
// data flows from them. A bit of ok falls if the lane breaks the second
// part of its side in element_watch, its packet shape or a group of the
// proof's invariant, while the rules have held since the last flush. bad is
// ~ok, or with STEP, a fall in the cycle after a cycle in which every bit
// held, from any start.
module lane_elements #(
  parameter int MULTIPLIERS = 4,
  parameter bit STEP        = 1'b0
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
  input  logic [31:0]        read_data,
  input  logic [59:0]        diagonal_bits,
  input  logic signed [39:0] gamma_i,
  input  logic signed [39:0] gamma_q,
  input  logic [31:0]        xa_rd_data,
  input  logic [31:0]        xb_rd_data,
  output logic [8:0]         bad
);

  logic [14:0] diagonal [4];

  for (genvar row = 0; row < 4; row++) begin : g_diagonal
    assign diagonal[row] = diagonal_bits[15 * row +: 15];
  end

  // diagonal cell and bank port outputs
  logic               diag_busy;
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
  logic               arrive_a;
  logic               arrive_b;
  logic [31:0]        data_a;
  logic [31:0]        data_b;
  logic               final_written;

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

  // rotator, with its sources as in alder_lane
  logic signed [34:0] inner_i;
  logic signed [34:0] inner_q;
  logic rotator_idle;
  logic rotator_ready;
  logic inner_valid;
  logic inner_last;
  logic result_valid;
  logic result_rotate;
  logic result_scale;
  logic result_whiten;
  logic result_command;
  logic [3:0] result_row;
  logic [3:0] result_column;
  logic result_last;
  logic [31:0] result_r;
  logic [31:0] result_x;
  logic result_saturated;

  alder_lane_rotator #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_rotator (
    .clk              (clk),
    .flush            (flush),
    .issue_rotate     (scheduler_issue_rotate || control_issue_rotate),
    .issue_scale      (issue_scale),
    .issue_whiten     (issue_whiten),
    .issue_gamma      (control_issue_gamma),
    .issue_r          (control_active ? control_issue_r : scheduler_issue_r),
    .issue_x          (control_active ? control_issue_x : scheduler_issue_x),
    .issue_shift      (issue_shift),
    .issue_command    (control_active),
    .issue_row        (issue_row),
    .issue_column     (issue_column),
    .issue_last       (control_issue_last),
    .ready            (rotator_ready),
    .idle             (rotator_idle),
    .coef_load        (scheduler_coef_load || control_coef_load),
    .coef_c           (control_active ? control_coef_c : scheduler_coef_c),
    .coef_s           (control_active ? control_coef_s : scheduler_coef_s),
    .coef_q           (control_active ? control_coef_q : scheduler_coef_q),
    .inner_valid      (inner_valid),
    .inner_last       (inner_last),
    .inner_i          (inner_i),
    .inner_q          (inner_q),
    .result_valid     (result_valid),
    .result_rotate    (result_rotate),
    .result_scale     (result_scale),
    .result_whiten    (result_whiten),
    .result_command   (result_command),
    .result_row       (result_row),
    .result_column    (result_column),
    .result_last      (result_last),
    .result_r         (result_r),
    .result_x         (result_x),
    .result_saturated (result_saturated)
  );

  // diagonal cell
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

  // bank ports, with the writes muxed as in alder_lane
  logic        xa_rd_en;
  logic        xa_rd_half;
  logic        xa_wr_en;
  logic        xa_wr_half;
  logic [31:0] xa_wr_data;
  logic        xb_rd_en;
  logic        xb_rd_half;
  logic        xb_wr_en;
  logic        xb_wr_half;
  logic [31:0] xb_wr_data;

  alder_lane_ports u_ports (
    .clk           (clk),
    .flush         (flush),
    .read_a        (read_a),
    .read_b        (read_b),
    .read_half_a   (read_half_a),
    .read_half_b   (read_half_b),
    .write_a       (control_active ? control_write_a : bank_write_a),
    .write_b       (control_active ? control_write_b : bank_write_b),
    .write_half_a  (control_active ? control_write_half_a : bank_write_half),
    .write_half_b  (control_active ? control_write_half_b : bank_write_half),
    .write_data_a  (control_active ? control_write_data_a : bank_write_data),
    .write_data_b  (control_active ? control_write_data_b : bank_write_data),
    .write_final   (write_final),
    .arrive_a      (arrive_a),
    .arrive_b      (arrive_b),
    .data_a        (data_a),
    .data_b        (data_b),
    .final_written (final_written),
    .xa_rd_en      (xa_rd_en),
    .xa_rd_half    (xa_rd_half),
    .xa_wr_en      (xa_wr_en),
    .xa_wr_half    (xa_wr_half),
    .xa_wr_data    (xa_wr_data),
    .xa_rd_data    (xa_rd_data),
    .xb_rd_en      (xb_rd_en),
    .xb_rd_half    (xb_rd_half),
    .xb_wr_en      (xb_wr_en),
    .xb_wr_half    (xb_wr_half),
    .xb_wr_data    (xb_wr_data),
    .xb_rd_data    (xb_rd_data)
  );

  // sts_done as the lane registers it
  logic sts_done;

  always_ff @(posedge clk) begin
    if (flush) begin
      sts_done <= 1'b0;
    end else begin
      sts_done <= control_done;
    end
  end

  // ---------------------------------------------------------------------------
  // Rules and claims at the ports
  // ---------------------------------------------------------------------------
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
  logic [1:0] out_held;
  logic       outstanding;
  logic [2:0] tokens;
  logic       open_in;
  logic [4:0] in_words;
  logic [4:0] out_words;
  logic [3:0] open_row;
  logic [3:0] out_row;
  logic       in_shaped;
  logic       in_whole;
  logic       out_shaped;
  logic       legal;
  logic       legal_before;

  assign in_shaped = !element_in || (ring_in_first == !open_in
                                     && (!open_in || ring_in_row == open_row)
                                     && ring_in_last == ((open_in ? in_words + 5'd1 : 5'd1) == 5'd16 - 5'(ring_in_row)));
  assign in_whole = !ring_in_valid || !open_in || element_in;
  assign out_shaped = !element_out || (ring_out_first == (out_words == 5'd0)
                                       && (out_words == 5'd0 || ring_out_row == out_row)
                                       && ring_out_last == (out_words + 5'd1 == 5'd16 - 5'(ring_out_row)));

  assign legal = flush || (legal_before
                           && in_shaped
                           && in_whole
                           && (!token_in || tokens < 3'd3)
                           && (!ring_in_valid || held < 5'd16)
                           && (!element_in || !(outstanding || cmd_valid))
                           && (!ring_out_credit || out_held != 2'd0)
                           && (!cmd_valid || (!outstanding && noise_held == 5'd0 && tokens == 3'd0
                                              && cmd_op >= 4'd1 && cmd_op <= 4'd7)));

  always_ff @(posedge clk) begin
    legal_before <= legal;
    if (flush) begin
      held <= '0;
      noise_held <= '0;
      out_held <= '0;
      outstanding <= 1'b0;
      tokens <= '0;
      open_in <= 1'b0;
      in_words <= '0;
      out_words <= '0;
    end else begin
      held <= held + 5'(ring_in_valid) - 5'(ring_in_credit);
      if (element_in) begin
        noise_held <= held + 5'd1 - 5'(ring_in_credit);
      end else if (ring_in_credit && noise_held != 5'd0) begin
        noise_held <= noise_held - 5'd1;
      end
      out_held <= out_held + 2'(ring_out_valid) - 2'(ring_out_credit);
      if (cmd_valid) begin
        outstanding <= 1'b1;
      end else if (sts_done) begin
        outstanding <= 1'b0;
      end
      tokens <= tokens + 3'(token_in) - 3'(token_out);
      if (element_in) begin
        open_in <= !ring_in_last;
        in_words <= ring_in_last ? 5'd0 : open_in ? in_words + 5'd1 : 5'd1;
      end
      if (element_out) begin
        out_words <= ring_out_last ? 5'd0 : out_words + 5'd1;
      end
    end
    if (element_in) begin
      open_row <= ring_in_row;
    end
    if (element_out) begin
      out_row <= ring_out_row;
    end
  end

  logic claims;

  assign claims = (!token_out || tokens != 3'd0)
               && (!element_out || tokens != 3'd0 || (open_in && out_words + 5'd2 <= in_words))
               && (!ring_out_valid || out_words == 5'd0 || element_out)
               && (!element_out || ring_out_last || out_words < 5'd14)
               && (tokens != 3'd0 || open_in || noise_held == 5'd0)
               && out_shaped;

  // ---------------------------------------------------------------------------
  // Proof registers
  // ---------------------------------------------------------------------------
  // A word's column is its place in its packet: row + index. The input FIFO
  // gets a shadow column and the own FIFO a shadow index beside each word,
  // written at the FIFO's own write pointer.
  logic [3:0] in_column;
  logic [3:0] port_column;
  logic [3:0] fifo_column [16];
  logic [3:0] own_index [4];
  logic [3:0] push_index;
  logic       popped_element;
  logic       out_own;
  logic       sent_valid;
  logic [2:0] sent_kind;
  logic [3:0] sent_row;
  logic       sent_last;
  logic [3:0] sent_index;
  logic [3:0] since;

  assign in_column = open_in ? open_row + in_words[3:0] : ring_in_row;
  assign push_index = result_column - result_row - 4'd1;

  always_ff @(posedge clk) begin
    port_column <= in_column;
    if (u_ring.in_valid_q) begin
      fifo_column[u_ring.u_input_fifo.write_pointer] <= port_column;
    end
    if (own_push) begin
      own_index[u_ring.u_own_fifo.write_pointer] <= push_index;
    end
    if (flush) begin
      popped_element <= 1'b0;
      out_own <= 1'b0;
      sent_valid <= 1'b0;
    end else begin
      popped_element <= packet_pop;
      out_own <= u_ring.send_own;
      if (u_ring.send_own) begin
        sent_valid <= 1'b1;
      end
    end
    if (u_ring.send_own) begin
      sent_kind <= u_ring.own_head[9:7];
      sent_row <= u_ring.own_head[6:3];
      sent_last <= u_ring.own_head[1];
      sent_index <= own_index[u_ring.u_own_fifo.read_pointer];
    end
    if (u_rotator.issue) begin
      since <= '0;
    end else if (since != 4'd15) begin
      since <= since + 4'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Invariant
  // ---------------------------------------------------------------------------
  // scheduler
  logic [2:0] state;
  logic [3:0] row;
  logic [3:0] column;
  logic       entering;
  logic       mid;
  logic [3:0] next_column;

  assign state = 3'(u_scheduler.state);
  assign row = u_scheduler.row;
  assign column = u_scheduler.column;
  assign entering = state == 3'd3 || state == 3'd5;
  assign mid = entering || ((state == 3'd1 || state == 3'd2 || state == 3'd4) && row != 4'd15);
  assign next_column = entering ? column : row + 4'd1;

  // input queue: FIFO entries from the head, then the port register
  logic [4:0]  fifo_count;
  logic [3:0]  fifo_read;
  logic        queue_valid [17];
  logic [40:0] queue_word [17];
  logic [3:0]  queue_column [17];
  logic        queue_element [17];
  logic        queue_token [17];

  assign fifo_count = u_ring.u_input_fifo.count;
  assign fifo_read = u_ring.u_input_fifo.read_pointer;

  for (genvar i = 0; i < 17; i++) begin : g_queue
    logic [3:0] slot;

    assign slot = fifo_read + 4'(i);
    assign queue_valid[i] = (5'(i) < fifo_count) || (5'(i) == fifo_count && u_ring.in_valid_q);
    assign queue_word[i] = (5'(i) < fifo_count) ? u_ring.u_input_fifo.words[slot] : u_ring.in_word_q;
    assign queue_column[i] = (5'(i) < fifo_count) ? fifo_column[slot] : port_column;
    assign queue_element[i] = queue_valid[i] && queue_word[i][8:7] == 2'b00;
    assign queue_token[i] = queue_valid[i] && (queue_word[i][8:6] == 3'd2 || (queue_word[i][8:7] == 2'b00 && queue_word[i][0]));
  end

  // newest queued word
  logic [4:0]  queue_size;
  logic [4:0]  newest;
  logic        newest_open;
  logic [3:0]  newest_row;
  logic [3:0]  newest_column;

  assign queue_size = fifo_count + 5'(u_ring.in_valid_q);
  assign newest = queue_size - 5'd1;
  assign newest_open = queue_size != 5'd0 && queue_element[newest] && !queue_word[newest][0];
  assign newest_row = queue_word[newest][5:2];
  assign newest_column = queue_column[newest];

  logic queue_ok;
  logic [4:0] in_tokens;
  logic [4:0] element_place;

  always_comb begin
    queue_ok = fifo_count <= 5'd16
            && u_ring.u_input_fifo.write_pointer == fifo_read + fifo_count[3:0]
            && held == 5'(u_ring.ring_in_credit) + queue_size
            && held <= 5'd16;
    in_tokens = '0;
    element_place = (u_ring.ring_in_credit && popped_element) ? 5'd1 : 5'd0;
    for (int i = 0; i < 17; i++) begin
      if (queue_valid[i]) begin
        // a word's flags follow from its column
        if (queue_element[i]) begin
          queue_ok &= queue_word[i][1] == (queue_column[i] == queue_word[i][5:2])
                   && queue_word[i][0] == (queue_column[i] == 4'd15)
                   && queue_column[i] >= queue_word[i][5:2];
          element_place = 5'(u_ring.ring_in_credit) + 5'(i) + 5'd1;
        end
        if (queue_token[i]) begin
          in_tokens += 5'd1;
        end
      end
    end
    // neighbours
    for (int i = 0; i < 16; i++) begin
      if (queue_valid[i + 1]) begin
        if (queue_element[i] && !queue_word[i][0]) begin
          queue_ok &= queue_element[i + 1] && queue_word[i + 1][5:2] == queue_word[i][5:2]
                   && queue_column[i + 1] == queue_column[i] + 4'd1;
        end else begin
          queue_ok &= !queue_element[i + 1] || queue_word[i + 1][1];
        end
      end
    end
    // head against the scheduler
    if (queue_valid[0]) begin
      if (mid) begin
        queue_ok &= queue_element[0] && queue_word[0][5:2] == row && queue_column[0] == next_column;
      end else begin
        queue_ok &= !queue_element[0] || queue_word[0][1];
      end
    end
    // tail against the watch
    if (open_in) begin
      queue_ok &= in_words != 5'd0 && 5'(open_row) + in_words <= 5'd15;
      if (queue_size != 5'd0) begin
        queue_ok &= newest_open && newest_row == open_row && 5'(newest_column) + 5'd1 == 5'(open_row) + in_words;
      end else begin
        queue_ok &= mid && row == open_row && 5'(next_column) == 5'(open_row) + in_words;
      end
    end else begin
      queue_ok &= in_words == 5'd0 && !newest_open && (queue_size != 5'd0 || !mid);
    end
    queue_ok &= noise_held == element_place;
  end

  // rotator stages, oldest first: result, pair sums, sums, products,
  // operands and entry
  logic       stage_valid [6];
  logic       stage_command [6];
  logic       stage_rotate [6];
  logic       stage_scale [6];
  logic       stage_whiten [6];
  logic       stage_gamma [6];
  logic [3:0] stage_row [6];
  logic [3:0] stage_column [6];

  assign stage_valid[0] = u_rotator.result_valid;
  assign stage_valid[1] = u_rotator.combined_valid;
  assign stage_valid[2] = u_rotator.sum_valid;
  assign stage_valid[3] = u_rotator.product_valid && u_rotator.product_last;
  assign stage_valid[4] = u_rotator.operand_valid && u_rotator.operand_last;
  assign stage_valid[5] = u_rotator.operand_active;
  assign stage_rotate[0] = u_rotator.result_rotate;
  assign stage_rotate[1] = u_rotator.combined_rotate;
  assign stage_rotate[2] = u_rotator.sum_rotate;
  assign stage_rotate[3] = u_rotator.product_rotate;
  assign stage_rotate[4] = u_rotator.operand_rotate;
  assign stage_rotate[5] = u_rotator.entry_rotate;
  assign stage_scale[0] = u_rotator.result_scale;
  assign stage_scale[1] = u_rotator.combined_scale;
  assign stage_scale[2] = u_rotator.sum_scale;
  assign stage_scale[3] = u_rotator.product_scale;
  assign stage_scale[4] = u_rotator.operand_scale;
  assign stage_scale[5] = u_rotator.entry_scale;
  assign stage_whiten[0] = u_rotator.result_whiten;
  assign stage_whiten[1] = u_rotator.combined_whiten;
  assign stage_whiten[2] = u_rotator.sum_whiten;
  assign stage_whiten[3] = u_rotator.product_whiten;
  assign stage_whiten[4] = u_rotator.operand_whiten;
  assign stage_whiten[5] = u_rotator.entry_whiten;
  assign stage_gamma[0] = 1'b0;
  assign stage_gamma[1] = u_rotator.combined_gamma;
  assign stage_gamma[2] = u_rotator.sum_gamma;
  assign stage_gamma[3] = u_rotator.product_gamma;
  assign stage_gamma[4] = u_rotator.operand_gamma;
  assign stage_gamma[5] = u_rotator.entry_gamma;
  assign {stage_command[0], stage_row[0], stage_column[0]} = {u_rotator.result_command, u_rotator.result_row,
                                                              u_rotator.result_column};
  assign {stage_command[1], stage_row[1], stage_column[1]} = u_rotator.combined_tag[9:1];
  assign {stage_command[2], stage_row[2], stage_column[2]} = u_rotator.sum_tag[9:1];
  assign {stage_command[3], stage_row[3], stage_column[3]} = u_rotator.product_tag[9:1];
  assign {stage_command[4], stage_row[4], stage_column[4]} = u_rotator.operand_tag[9:1];
  assign {stage_command[5], stage_row[5], stage_column[5]} = u_rotator.entry_tag[9:1];

  logic       stage_push [6];
  logic       stage_own [6];
  logic [3:0] stage_out_row [6];
  logic [3:0] stage_index [6];
  logic       stage_last [6];

  for (genvar i = 0; i < 6; i++) begin : g_stage
    assign stage_push[i] = stage_valid[i] && !stage_command[i] && (stage_rotate[i] || stage_whiten[i]);
    assign stage_own[i] = stage_valid[i] && !stage_command[i] && !stage_gamma[i];
    assign stage_out_row[i] = stage_row[i] + 4'd1;
    assign stage_index[i] = stage_column[i] - stage_row[i] - 4'd1;
    assign stage_last[i] = stage_column[i] == 4'd15;
  end

  logic rotator_ok;
  logic [2:0] rotator_tokens;
  logic [2:0] rotator_pushes;
  logic [2:0] scales;
  logic       scale_seen;

  always_comb begin
    rotator_ok = 1'b1;
    rotator_tokens = '0;
    rotator_pushes = '0;
    scales = '0;
    scale_seen = 1'b0;
    for (int i = 0; i < 6; i++) begin
      if (stage_valid[i]) begin
        rotator_ok &= 3'(stage_rotate[i]) + 3'(stage_scale[i]) + 3'(stage_whiten[i]) + 3'(stage_gamma[i]) == 3'd1;
        rotator_ok &= since <= 4'(7 - i);
        rotator_ok &= stage_command[i] == (stage_gamma[i] || (stage_rotate[i] && stage_command[i]));
      end
      if (stage_push[i]) begin
        rotator_ok &= stage_row[i] != 4'd15 && stage_column[i] > stage_row[i];
        rotator_ok &= !scale_seen;
        rotator_pushes += 3'd1;
        if (stage_last[i]) begin
          rotator_tokens += 3'd1;
        end
      end
      if (stage_own[i] && stage_scale[i]) begin
        rotator_ok &= stage_column[i] == stage_row[i] && state == 3'd4 && stage_row[i] == row;
        scales += 3'd1;
        scale_seen = 1'b1;
      end
    end
    rotator_ok &= !u_rotator.operand_active || u_rotator.operand_cycle <= (u_rotator.entry_rotate ? 3'd2 : 3'd0);
    rotator_ok &= !u_rotator.operand_active || since == 4'(u_rotator.operand_cycle);
    rotator_ok &= (state == 3'd4) == (scales == 3'd1) && scales <= 3'd1;
  end

  // own FIFO, oldest first
  logic [2:0]  own_count;
  logic [1:0]  own_read;
  logic        own_valid [4];
  logic [41:0] own_word [4];
  logic [3:0]  own_slot_index [4];
  logic        own_element [4];

  assign own_count = u_ring.u_own_fifo.count;
  assign own_read = u_ring.u_own_fifo.read_pointer;

  for (genvar i = 0; i < 4; i++) begin : g_own
    logic [1:0] slot;

    assign slot = own_read + 2'(i);
    assign own_valid[i] = 3'(i) < own_count;
    assign own_word[i] = u_ring.u_own_fifo.words[slot];
    assign own_slot_index[i] = own_index[slot];
    assign own_element[i] = own_valid[i] && own_word[i][9:8] == 2'b00;
  end

  // The out stream: the last word sent, the own FIFO, the rotator's pushing
  // stages and the scheduler's next entry, checked pairwise in order.
  logic       chain_ok;
  logic       chain_open;
  logic [3:0] chain_row;
  logic [3:0] chain_index;
  logic [2:0] own_tokens;
  logic       own_scheduler;
  logic       own_control;
  logic       end_held;
  logic       open_out;

  assign open_out = sent_valid && sent_kind[2:1] == 2'b00 && !sent_last;

  always_comb begin
    chain_ok = 1'b1;
    chain_open = open_out;
    chain_row = sent_row;
    chain_index = sent_index;
    own_tokens = '0;
    own_scheduler = 1'b0;
    own_control = 1'b0;
    end_held = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (own_valid[i]) begin
        if (own_element[i]) begin
          chain_ok &= own_word[i][6:3] != 4'd0 && own_slot_index[i] <= 4'd15 - own_word[i][6:3]
                   && own_word[i][2] == (own_slot_index[i] == 4'd0)
                   && own_word[i][1] == (own_slot_index[i] == 4'd15 - own_word[i][6:3]);
        end
        if (chain_open) begin
          chain_ok &= own_element[i] && own_word[i][6:3] == chain_row && own_slot_index[i] == chain_index + 4'd1;
        end else begin
          chain_ok &= !own_element[i] || own_slot_index[i] == 4'd0;
        end
        if (own_word[i][9:7] == 3'd2) begin
          chain_ok &= own_word[i][6:3] == 4'd15 && own_word[i][2] && own_word[i][1];
        end
        if (own_word[i][9:8] == 2'b00 || own_word[i][9:7] == 3'd2) begin
          own_scheduler = 1'b1;
          chain_ok &= !own_control;
          if (own_word[i][1]) begin
            own_tokens += 3'd1;
          end
        end else begin
          own_control = 1'b1;
          chain_ok &= own_word[i][9:7] >= 3'd3 && own_word[i][9:7] <= 3'd5;
          if (own_word[i][0]) begin
            chain_ok &= 3'(i) + 3'd1 == own_count && u_control.state == 4'd10;
            end_held = 1'b1;
          end
        end
        chain_open = own_element[i] && !own_word[i][1];
        chain_row = own_word[i][6:3];
        chain_index = own_slot_index[i];
      end
    end
    for (int i = 0; i < 6; i++) begin
      if (stage_push[i]) begin
        if (chain_open) begin
          chain_ok &= stage_out_row[i] == chain_row && stage_index[i] == chain_index + 4'd1;
        end else begin
          chain_ok &= stage_index[i] == 4'd0;
        end
        chain_open = !stage_last[i];
        chain_row = stage_out_row[i];
        chain_index = stage_index[i];
      end
    end
    if (mid) begin
      if (chain_open) begin
        chain_ok &= row + 4'd1 == chain_row && next_column - row - 4'd1 == chain_index + 4'd1;
      end else begin
        chain_ok &= next_column == row + 4'd1;
      end
    end else begin
      chain_ok &= !chain_open;
    end
  end

  // out register and the last word sent
  logic out_ok;

  assign out_ok = (!ring_out_valid || !out_own
                   || (ring_out_kind == sent_kind && ring_out_row == sent_row && ring_out_last == sent_last
                       && (ring_out_kind[2:1] != 2'b00 || ring_out_first == (sent_index == 4'd0))))
               && (!ring_out_valid || out_own || (ring_out_kind[2:1] != 2'b00 && !u_ring.own_lock))
               && (!out_own || (ring_out_valid && sent_valid))
               && u_ring.own_lock == (sent_valid && !sent_last)
               && !(u_ring.own_lock && u_ring.forward_lock)
               && (!sent_valid || sent_kind[2:1] != 2'b00
                   || (sent_row != 4'd0 && sent_index <= 4'd15 - sent_row && sent_last == (sent_index == 4'd15 - sent_row)))
               && out_words == ((element_out) ? 5'(sent_index) : open_out ? 5'(sent_index) + 5'd1 : 5'd0)
               && (out_words == 5'd0 || (out_row == sent_row && sent_valid && sent_kind[2:1] == 2'b00));

  // tokens, own space and the lane control
  logic [2:0] vector_reads;
  logic       control_idle;
  logic       quiet;
  logic       control_words;
  logic       counts_ok;
  logic [6:0] operation;

  assign operation = {op_freeze, op_ident, op_pass1, op_pass2, op_norm, op_dump, op_vread};

  assign vector_reads = 3'(u_ports.xa_rd_en) + 3'(u_ports.pending_a[0]) + 3'(u_ports.pending_a[1])
                      + 3'(u_ports.pending_a[2]) + 3'(u_ports.pending_a[3]) + 3'(u_ports.pending_a[4]);
  assign control_idle = u_control.state == 4'd0;
  assign quiet = state == 3'd0 && rotator_pushes == 3'd0 && !own_scheduler && !open_out
              && !open_in && noise_held == 5'd0;
  assign control_words = u_control.state == 4'd9 || u_control.state == 4'd8 || u_control.state == 4'd10
                      || (u_control.state == 4'd4 && op_vread);

  assign counts_ok = 5'(tokens) == in_tokens + 5'(rotator_tokens) + 5'(own_tokens)
                                   + 5'(ring_out_valid && (ring_out_kind == 3'd2 || (ring_out_kind[2:1] == 2'b00 && ring_out_last)))
                                   + 5'((state == 3'd1 || state == 3'd2 || state == 3'd4 || state == 3'd6) && row == 4'd15)
                  && (state != 3'd6 || (row == 4'd15 && rotator_pushes == 3'd0))
                  && state <= 3'd6
                  && (!entering || (row != 4'd15 && column > row))
                  && own_count <= 3'd4
                  && u_ring.u_own_fifo.write_pointer == own_read + own_count[1:0]
                  && 5'(u_ring.reserved) == 5'(own_count) + 5'(rotator_pushes)
                                             + ((u_control.state == 4'd4 && op_vread) ? 5'(vector_reads) : 5'd0)
                  && u_ring.reserved <= 3'd4
                  && (!u_decoder.valid_q || outstanding)
                  && (!command_pending || outstanding)
                  && (!control_owner || outstanding)
                  && (!sts_done || (!control_owner && !command_pending && !u_decoder.valid_q))
                  && !(u_decoder.valid_q && command_pending)
                  && !(control_owner && (command_pending || u_decoder.valid_q))
                  && (control_idle || (quiet && outstanding))
                  && (!outstanding || mid || quiet)
                  && (!outstanding || noise_held == 5'd0)

                  && (control_words || !own_control)
                  && (u_control.state != 4'd10 || end_held || (ring_out_valid && u_ring.out_end))
                  && (!(ring_out_valid && u_ring.out_end && u_control.state == 4'd10)
                      || (out_own && ring_out_kind >= 3'd3 && ring_out_kind <= 3'd5 && !own_control))
                  && (!u_ring.ring_in_credit || !popped_element || tokens != 3'd0 || open_in);

  // the diagonal cell while a row 15 packet waits for its rotation
  logic [1:0] diag_op;
  logic [4:0] diag_step;
  logic       diag_ok;

  assign diag_op = u_diag.op_q;
  assign diag_step = u_diag.step_q;
  assign diag_ok = u_diag.busy_q == (diag_op != 2'd0)
                && (diag_op != 2'd0 || diag_step == 5'd0)
                && (diag_op != 2'd1 || (diag_step >= 5'd1 && diag_step <= 5'd11))
                && u_diag.qr_finish == (diag_op == 2'd1 && diag_step == 5'd11)
                && (state != 3'd1 || (diag_op == 2'd0 && !qr_valid && since >= 4'd1))
                && (state != 3'd2 || (diag_op == 2'd1 && 5'(since) >= diag_step + 5'd1) || (qr_valid && since >= 4'd12))
                && ((state == 3'd2) == (diag_op == 2'd1 || qr_valid))
                && u_diag.recip_finish == (diag_op == 2'd2 && diag_step == 5'd6)
                && u_diag.form_finish == (diag_op == 2'd3 && diag_step == 5'd28)
                && (diag_op != 2'd2 || diag_step <= 5'd6)
                && (!(qr_valid || recip_valid || form_valid) || diag_op == 2'd0)
                && 2'(qr_valid) + 2'(recip_valid) + 2'(form_valid) <= 2'd1
                && (!(diag_op == 2'd2 || recip_valid) || (u_control.state == 4'd1 && u_control.waiting))
                && (!(diag_op == 2'd3 || form_valid) || u_control.state == 4'd6)
                && (u_control.state != 4'd6 || diag_op == 2'd3 || form_valid)
                && (!(u_control.state == 4'd1 && u_control.waiting) || diag_op == 2'd2 || recip_valid);

  // lane control: bank reads in flight and its own rotations
  logic [3:0] control;
  logic       streaming;
  logic [2:0] reads_a;
  logic [2:0] reads_b;
  logic [8:0] rows_a;
  logic [8:0] rows_b;
  logic [8:0] arrived_a;
  logic       stage_tag_last [6];
  logic [2:0] command_ops;
  logic       control_ok;

  assign control = u_control.state;
  assign streaming = control == 4'd4;
  assign reads_a = 3'(u_ports.xa_rd_en) + 3'(u_ports.pending_a[0]) + 3'(u_ports.pending_a[1])
                 + 3'(u_ports.pending_a[2]) + 3'(u_ports.pending_a[3]) + 3'(u_ports.pending_a[4]);
  assign reads_b = 3'(u_ports.xb_rd_en) + 3'(u_ports.pending_b[0]) + 3'(u_ports.pending_b[1])
                 + 3'(u_ports.pending_b[2]) + 3'(u_ports.pending_b[3]) + 3'(u_ports.pending_b[4]);
  assign rows_a = u_control.issued + 9'(u_control.phase != 3'd0);
  assign rows_b = !u_control.use_b ? 9'd0
                : u_control.issued + 9'(u_control.same_bank ? u_control.phase == 3'd2 : u_control.phase != 3'd0);
  assign arrived_a = u_control.arrived + 9'(u_control.same_bank && u_ports.pending_b[4]);
  assign stage_tag_last[0] = u_rotator.result_last;
  assign stage_tag_last[1] = u_rotator.combined_tag[0];
  assign stage_tag_last[2] = u_rotator.sum_tag[0];
  assign stage_tag_last[3] = u_rotator.product_tag[0];
  assign stage_tag_last[4] = u_rotator.operand_tag[0];
  assign stage_tag_last[5] = u_rotator.entry_tag[0];

  always_comb begin
    logic younger;
    control_ok = control <= 4'd10;
    command_ops = '0;
    younger = 1'b0;
    for (int i = 5; i >= 0; i--) begin
      if (stage_valid[i] && stage_command[i]) begin
        command_ops += 3'd1;
        control_ok &= streaming && (op_pass1 ? stage_gamma[i] : op_pass2 && stage_rotate[i]);
        if (stage_tag_last[i]) begin
          control_ok &= !younger && u_control.arrived == u_control.total_rows;
        end
        younger = 1'b1;
      end
    end
    if (streaming) begin
      control_ok &= u_control.phase < u_control.period
                 && u_control.issued <= u_control.total_rows
                 && (u_control.issued != u_control.total_rows || u_control.phase == 3'd0)
                 && u_control.arrived <= u_control.total_rows
                 && 9'(reads_a) == rows_a - arrived_a
                 && (!u_control.use_b || 9'(reads_b) == rows_b - u_control.arrived)
                 && (u_control.use_b || (!u_ports.xb_rd_en && u_ports.pending_b == '0))
                 && (!u_control.use_b || u_control.same_bank
                     || (u_ports.xb_rd_en == u_ports.xa_rd_en && u_ports.pending_b == u_ports.pending_a))
                 && (!u_control.same_bank
                     || (u_ports.xb_rd_en == u_ports.pending_a[0] && u_ports.pending_b[3:0] == u_ports.pending_a[4:1]))
                 && (!(op_norm || op_vread) || u_control.arrived != u_control.total_rows)
                 && (!u_control.delayed_b || (op_pass2 && u_control.same_bank))
                 && (!(u_control.delayed_b && u_control.delayed_final)
                     || (command_ops == 3'd0 && u_control.arrived == u_control.total_rows))
                 && (!u_ports.write_final_q
                     || (op_pass2 && !u_control.delayed_b && command_ops == 3'd0
                         && u_control.arrived == u_control.total_rows));
    end else begin
      control_ok &= reads_a == 3'd0 && reads_b == 3'd0 && command_ops == 3'd0 && !u_control.delayed_b
                 && u_ports.write_final_q == (control == 4'd3);
    end
  end

  logic invariant;

  assign invariant = queue_ok && rotator_ok && chain_ok && out_ok && counts_ok && diag_ok && control_ok;

  // The decoder writes its op flags one-hot and never clears them, so they
  // stay one-hot across a flush and the term is checked in every cycle.
  // Each group of terms has its own bit of bad, which ABC checks apart.
  logic       checked;
  logic [8:0] ok;

  assign checked = legal && !flush;
  assign ok = {(operation & (operation - 7'd1)) == 7'd0,
               {8{!checked}} | {claims, queue_ok, rotator_ok, chain_ok, out_ok, counts_ok, diag_ok, control_ok}};

  if (STEP) begin : g_step
    logic started = 1'b0;
    logic held_before = 1'b0;

    always_ff @(posedge clk) begin
      started <= 1'b1;
      held_before <= &ok;
    end

    assign bad = {9{started && held_before}} & ~ok;
  end else begin : g_bounded
    assign bad = ~ok;
  end

endmodule
