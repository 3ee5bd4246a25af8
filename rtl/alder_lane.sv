// ----------------------------------------------------------------------------
// alder_lane.sv : rotation lane partition
// ----------------------------------------------------------------------------
module alder_lane #(
  parameter int MULTIPLIERS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clock_enable,
  input  logic [1:0]  lane_id,
  input  logic        scan_enable,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  input  logic [2:0]  ring_in_kind,
  input  logic [3:0]  ring_in_row,
  input  logic        ring_in_first,
  input  logic        ring_in_last,
  output logic        ring_in_credit,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  output logic [2:0]  ring_out_kind,
  output logic [3:0]  ring_out_row,
  output logic        ring_out_first,
  output logic        ring_out_last,
  input  logic        ring_out_credit,

  input  logic        cmd_valid,
  input  logic [3:0]  cmd_op,
  input  logic [3:0]  cmd_arg,
  input  logic        cmd_clear,
  input  logic [3:0]  cmd_cal_shift,
  output logic        sts_done,
  output logic        sts_skip,
  output logic        sts_saturated,
  output logic        sts_zero_diagonal,

  output logic        xa_rd_en,
  output logic        xb_rd_en,
  output logic        xa_rd_half,
  output logic        xb_rd_half,
  output logic        xa_wr_en,
  output logic        xb_wr_en,
  output logic        xa_wr_half,
  output logic        xb_wr_half,
  output logic [31:0] xa_wr_data,
  output logic [31:0] xb_wr_data,
  input  logic [31:0] xa_rd_data,
  input  logic [31:0] xb_rd_data
);

  // ---------------------------------------------------------------------------
  // Free-running registers and the root clock gate
  // ---------------------------------------------------------------------------
  // Reset, clear and clock enable stay on the free clock, so that a gated lane
  // still sees them. Any of them opens the root gate. scan_enable is the one
  // unregistered port: it drives the test pins of the clock gates directly.
  logic       rst_n_q;
  logic       clear_q;
  logic       clock_enable_q;
  logic [1:0] scan_in_q;
  logic       reset;
  logic       flush;
  logic       lane_clk;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    clear_q <= cmd_clear;
    clock_enable_q <= clock_enable;
    scan_in_q <= scan_in;
    scan_out <= scan_in_q;
  end

  assign reset = !rst_n_q;
  assign flush = reset || clear_q;

  alder_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (clock_enable_q || flush),
    .test_enable (scan_enable),
    .gated_clk   (lane_clk)
  );

  logic [1:0] lane_id_q;

  always_ff @(posedge lane_clk) begin
    lane_id_q <= lane_id;
  end

  // ---------------------------------------------------------------------------
  // Ring interface
  // ---------------------------------------------------------------------------
  logic        packet_valid;
  logic [31:0] packet_data;
  logic        packet_calibration;
  logic [3:0]  packet_row;
  logic        packet_first;
  logic        packet_last;
  logic        packet_pop;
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
    .clk                (lane_clk),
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

  // ---------------------------------------------------------------------------
  // Command decoder
  // ---------------------------------------------------------------------------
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
    .clk           (lane_clk),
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

  // ---------------------------------------------------------------------------
  // Row store
  // ---------------------------------------------------------------------------
  logic [1:0]  read_row;
  logic [3:0]  read_slot;
  logic [31:0] read_data;
  logic [14:0] diagonal [4];
  logic        row_write;
  logic [1:0]  row_write_row;
  logic [3:0]  row_write_slot;
  logic [31:0] row_write_data;
  logic        diagonal_write;
  logic [1:0]  diagonal_row;
  logic [14:0] diagonal_value;

  alder_lane_row_store u_row_store (
    .clk            (lane_clk),
    .clear          (flush),
    .scan_enable    (scan_enable),
    .read_row       (read_row),
    .read_slot      (read_slot),
    .read_data      (read_data),
    .diagonal       (diagonal),
    .write_enable   (row_write),
    .write_row      (row_write_row),
    .write_slot     (row_write_slot),
    .write_data     (row_write_data),
    .diagonal_write (diagonal_write),
    .diagonal_row   (diagonal_row),
    .diagonal_value (diagonal_value)
  );

  // ---------------------------------------------------------------------------
  // Diagonal cell
  // ---------------------------------------------------------------------------
  logic               diag_busy;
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
  logic signed [39:0] gamma_i;
  logic signed [39:0] gamma_q;
  logic               form_valid;
  logic               form_skip;
  logic signed [16:0] form_c;
  logic signed [16:0] form_ui;
  logic signed [16:0] form_uq;

  alder_diag u_diag (
    .clk          (lane_clk),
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

  // ---------------------------------------------------------------------------
  // Rotation datapath and inner product
  // ---------------------------------------------------------------------------
  logic               rotator_ready;
  logic               rotator_idle;
  logic               issue_rotate;
  logic               issue_scale;
  logic               issue_whiten;
  logic               issue_gamma;
  logic [31:0]        issue_r;
  logic [31:0]        issue_x;
  logic [5:0]         issue_shift;
  logic [3:0]         issue_row;
  logic [3:0]         issue_column;
  logic               issue_last;
  logic               coef_load;
  logic signed [17:0] coef_c;
  logic signed [17:0] coef_s;
  logic signed [17:0] coef_q;
  logic               inner_valid;
  logic               inner_last;
  logic signed [34:0] inner_i;
  logic signed [34:0] inner_q;
  logic               result_valid;
  logic               result_rotate;
  logic               result_scale;
  logic               result_whiten;
  logic               result_command;
  logic [3:0]         result_row;
  logic [3:0]         result_column;
  logic               result_last;
  logic [31:0]        result_r;
  logic [31:0]        result_x;
  logic               result_saturated;
  logic               control_active;
  logic               control_owner;

  alder_lane_rotator #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_rotator (
    .clk              (lane_clk),
    .flush            (flush),
    .issue_rotate     (issue_rotate),
    .issue_scale      (issue_scale),
    .issue_whiten     (issue_whiten),
    .issue_gamma      (issue_gamma),
    .issue_r          (issue_r),
    .issue_x          (issue_x),
    .issue_shift      (issue_shift),
    .issue_command    (control_active),
    .issue_row        (issue_row),
    .issue_column     (issue_column),
    .issue_last       (issue_last),
    .ready            (rotator_ready),
    .idle             (rotator_idle),
    .coef_load        (coef_load),
    .coef_c           (coef_c),
    .coef_s           (coef_s),
    .coef_q           (coef_q),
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

  logic gamma_clear;

  alder_lane_gamma u_gamma (
    .clk        (lane_clk),
    .clear      (gamma_clear),
    .accumulate (inner_valid),
    .term_i     (inner_i),
    .term_q     (inner_q),
    .gamma_i    (gamma_i),
    .gamma_q    (gamma_q)
  );

  // ---------------------------------------------------------------------------
  // Crossbar ports
  // ---------------------------------------------------------------------------
  logic        read_a;
  logic        read_b;
  logic        read_half_a;
  logic        read_half_b;
  logic        write_a;
  logic        write_b;
  logic        write_half_a;
  logic        write_half_b;
  logic [31:0] write_data_a;
  logic [31:0] write_data_b;
  logic        write_final;
  logic        arrive_a;
  logic        arrive_b;
  logic [31:0] data_a;
  logic [31:0] data_b;
  logic        final_written;

  alder_lane_ports u_ports (
    .clk           (lane_clk),
    .flush         (flush),
    .read_a        (read_a),
    .read_b        (read_b),
    .read_half_a   (read_half_a),
    .read_half_b   (read_half_b),
    .write_a       (write_a),
    .write_b       (write_b),
    .write_half_a  (write_half_a),
    .write_half_b  (write_half_b),
    .write_data_a  (write_data_a),
    .write_data_b  (write_data_b),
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

  // ---------------------------------------------------------------------------
  // Row scheduler
  // ---------------------------------------------------------------------------
  logic               scheduler_busy;
  logic [1:0]         scheduler_read_row;
  logic [3:0]         scheduler_read_slot;
  logic               scheduler_issue_rotate;
  logic [31:0]        scheduler_issue_r;
  logic [31:0]        scheduler_issue_x;
  logic               scheduler_coef_load;
  logic signed [17:0] scheduler_coef_c;
  logic signed [17:0] scheduler_coef_s;
  logic signed [17:0] scheduler_coef_q;
  logic               scheduler_reserve;
  logic               scheduler_push;
  logic [31:0]        scheduler_data;
  logic [2:0]         scheduler_kind;
  logic [3:0]         scheduler_row;
  logic               scheduler_first;
  logic               scheduler_last;
  logic               bank_write_a;
  logic               bank_write_b;
  logic               bank_write_half;
  logic [31:0]        bank_write_data;
  logic               scheduler_saturated;
  logic [16:0]        stored_inv [4];
  logic [4:0]         stored_shift [4];

  alder_lane_scheduler u_scheduler (
    .clk                (lane_clk),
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

  // ---------------------------------------------------------------------------
  // Lane control
  // ---------------------------------------------------------------------------
  logic [1:0]         control_read_row;
  logic [3:0]         control_read_slot;
  logic               control_issue_rotate;
  logic [31:0]        control_issue_r;
  logic [31:0]        control_issue_x;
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

  alder_lane_control #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_control (
    .clk              (lane_clk),
    .flush            (flush),
    .lane_id          (lane_id_q),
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
    .issue_gamma      (issue_gamma),
    .issue_r          (control_issue_r),
    .issue_x          (control_issue_x),
    .issue_last       (issue_last),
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

  // ---------------------------------------------------------------------------
  // Shared resources
  // ---------------------------------------------------------------------------
  // The control takes a command only while the scheduler and the rotator are
  // idle, and the scheduler starts no packet while a command waits or runs.
  // The row store's read port and the own FIFO's data follow the control's
  // state register, not its accept decision: in run record 12 the path from
  // the rotator's sum_valid through accept, the read port's select, the row
  // store's read multiplexer and the own FIFO's data missed setup by
  // 0.351 ns at ss. In the accept cycle neither source reads or pushes (the
  // check at the end of this module).
  assign read_row = control_owner ? control_read_row : scheduler_read_row;
  assign read_slot = control_owner ? control_read_slot : scheduler_read_slot;

  assign issue_rotate = scheduler_issue_rotate || control_issue_rotate;
  assign issue_r = control_active ? control_issue_r : scheduler_issue_r;
  assign issue_x = control_active ? control_issue_x : scheduler_issue_x;
  assign coef_load = scheduler_coef_load || control_coef_load;
  assign coef_c = control_active ? control_coef_c : scheduler_coef_c;
  assign coef_s = control_active ? control_coef_s : scheduler_coef_s;
  assign coef_q = control_active ? control_coef_q : scheduler_coef_q;

  assign own_reserve = scheduler_reserve || control_reserve;
  assign own_push = scheduler_push || control_push;
  assign own_data = control_owner ? control_data : scheduler_data;
  assign own_kind = control_owner ? control_kind : scheduler_kind;
  assign own_row = control_owner ? control_row : scheduler_row;
  assign own_first = control_owner ? control_first : scheduler_first;
  assign own_last = control_owner ? control_last : scheduler_last;

  assign write_a = control_active ? control_write_a : bank_write_a;
  assign write_b = control_active ? control_write_b : bank_write_b;
  assign write_half_a = control_active ? control_write_half_a : bank_write_half;
  assign write_half_b = control_active ? control_write_half_b : bank_write_half;
  assign write_data_a = control_active ? control_write_data_a : bank_write_data;
  assign write_data_b = control_active ? control_write_data_b : bank_write_data;

  // ---------------------------------------------------------------------------
  // Status registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge lane_clk) begin
    if (flush) begin
      sts_done <= 1'b0;
      sts_skip <= 1'b0;
      sts_saturated <= 1'b0;
      sts_zero_diagonal <= 1'b0;
    end else begin
      sts_done <= control_done;
      sts_skip <= control_skip;
      sts_saturated <= scheduler_saturated || control_saturated;
      sts_zero_diagonal <= control_zero_diagonal;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // The checks run from the first reset on: until it reaches the block,
  // registers hold their start-up values, which gate-level runs make
  // random. Only the checks read this flag, and synthesis removes it.
  logic checks_on = 1'b0;
  always_ff @(posedge lane_clk) begin
    if (flush) begin
      checks_on <= 1'b1;
    end
  end

  // Bank words are taken from the input registers exactly 5 cycles after
  // their read enable left the port register.
  assert property (@(posedge lane_clk) disable iff (!checks_on) flush || !arrive_a || $past(xa_rd_en, 5));
  assert property (@(posedge lane_clk) disable iff (!checks_on) flush || !arrive_b || $past(xb_rd_en, 5));
  assert property (@(posedge lane_clk) disable iff (!checks_on) flush || !(scheduler_push && control_push));
  assert property (@(posedge lane_clk) disable iff (!checks_on) flush || !(control_active && scheduler_busy));
  // In the cycle that accepts a command (active, not yet owner), nothing
  // pushes into the own FIFO and the scheduler issues no rotation, so the
  // row store's read data and the FIFO's data are read by neither source.
  assert property (@(posedge lane_clk) disable iff (!checks_on)
      flush || control_owner || !control_active || (!own_push && !scheduler_issue_rotate));
  assert property (@(posedge clk) MULTIPLIERS >= 2 && MULTIPLIERS <= 6);

endmodule
