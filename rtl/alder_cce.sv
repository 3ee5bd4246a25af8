// ----------------------------------------------------------------------------
// alder_cce.sv : Alder-CCE top level
// ----------------------------------------------------------------------------

module alder_cce (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic [3:0]  in_coil,
  input  logic [1:0]  in_tag,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic [2:0]  out_type,

  input  logic        scan_enable,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // reset and clocks
  logic             reset_n;
  logic             ports_open;
  logic [3:0]       lane_clock_enable;
  logic             lanes_active;
  logic             unit_clear;

  // register file
  logic             start_run;
  logic             abort_run;
  logic             input_clear;
  logic [9:2]       lane_scan_in;
  logic [9:2]       lane_scan_out;
  logic [3:0]       run_sweeps;
  logic [4:0]       run_leading;
  logic [3:0]       run_noise_shift;
  logic [3:0]       run_cal_shift;
  logic [2:0]       phase;
  logic             done_set;
  logic             noise_admitted;
  logic             calibration_admitted;
  logic [2:0]       skipped_pairs;
  logic             sweep_finished;
  logic             calibration_full;
  logic             saturation_set;
  logic [3:0]       saturation_lanes;
  logic             zero_diagonal_set;
  logic             malformed_set;
  logic             noise_in_cal_set;
  logic [4:0]       error_flags;

  // input stage
  logic             accept_words;
  logic             admit_noise;
  logic             admit_calibration;
  logic             drop_noise;
  logic             calibration_held;
  logic             triangle_empty;
  logic             retire;
  logic             packet_valid;
  logic [31:0]      packet_data;
  logic [2:0]       packet_kind;
  logic             packet_first;
  logic             packet_last;
  logic             packet_take;

  // ring
  logic [3:0]       ring_in_valid;
  logic [3:0][31:0] ring_in_data;
  logic [3:0][2:0]  ring_in_kind;
  logic [3:0][3:0]  ring_in_row;
  logic [3:0]       ring_in_first;
  logic [3:0]       ring_in_last;
  logic [3:0]       ring_in_credit;
  logic [3:0]       ring_out_valid;
  logic [3:0][31:0] ring_out_data;
  logic [3:0][2:0]  ring_out_kind;
  logic [3:0][3:0]  ring_out_row;
  logic [3:0]       ring_out_first;
  logic [3:0]       ring_out_last;
  logic [3:0]       ring_out_credit;

  // formatter
  logic             result_valid;
  logic [31:0]      result_data;
  logic [2:0]       result_kind;
  logic [3:0]       result_row;
  logic             result_ready;
  logic             flush;
  logic             count_clear;
  logic [4:0]       words_received;
  logic             norm_clear;
  logic [5:0]       norms_received;
  logic             send_norms;
  logic             norms_sent;
  logic             select_clear;
  logic             select_leading;
  logic             leading_ready;
  logic [3:0]       leading_column;
  logic             send_end;
  logic             end_aborted;
  logic             end_accepted;
  logic             east_idle;

  // lane commands and status
  logic [3:0][1:0]  lane_id;
  logic [3:0]       cmd_valid;
  logic [3:0][3:0]  cmd_op;
  logic [3:0][3:0]  cmd_arg;
  logic [3:0]       cmd_clear;
  logic [3:0]       sts_done;
  logic [3:0]       sts_skip;
  logic [3:0]       sts_saturated;
  logic [3:0]       sts_zero_diagonal;

  // crossbar and banks
  logic [3:0]       xa_rd_en;
  logic [3:0]       xa_rd_half;
  logic [3:0]       xa_wr_en;
  logic [3:0]       xa_wr_half;
  logic [3:0][31:0] xa_wr_data;
  logic [3:0][31:0] xa_rd_data;
  logic [3:0]       xb_rd_en;
  logic [3:0]       xb_rd_half;
  logic [3:0]       xb_wr_en;
  logic [3:0]       xb_wr_half;
  logic [3:0][31:0] xb_wr_data;
  logic [3:0][31:0] xb_rd_data;
  logic [7:0][1:0]  bank_lane;
  logic [7:0][1:0]  bank_mode;
  logic [3:0][2:0]  port_a_bank;
  logic [3:0][2:0]  port_b_bank;
  logic [7:0][1:0]  load_read;
  logic [7:0][1:0]  load_write;
  logic             load_high;
  logic [7:0]       bank_rd_en;
  logic [7:0]       bank_rd_half;
  logic [7:0]       bank_wr_en;
  logic [7:0]       bank_wr_half;
  logic [7:0][31:0] bank_wr_data;
  logic [7:0][31:0] bank_rd_data;
  logic [7:0]       bank_active;

  // --------------------------------------------------------------------------
  // Reset and clock control
  // --------------------------------------------------------------------------
  alder_cce_reset u_reset (
    .clk               (clk),
    .rst_n             (rst_n),
    .lanes_active      (lanes_active),
    .reset_n           (reset_n),
    .ports_open        (ports_open),
    .lane_clock_enable (lane_clock_enable)
  );

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------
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
    .saturation_lanes     (saturation_lanes),
    .zero_diagonal_set    (zero_diagonal_set),
    .malformed_set        (malformed_set),
    .noise_in_cal_set     (noise_in_cal_set),
    .error_flags          (error_flags)
  );

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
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
    .banks_active      (|bank_active),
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

  // --------------------------------------------------------------------------
  // Input stage
  // --------------------------------------------------------------------------
  // The input stage clears in the cycle the ABORT write takes effect, one
  // cycle ahead of the other units, so that in_ready is low from the next
  // cycle on.
  assign input_clear = unit_clear | abort_run;

  alder_cce_input u_input (
    .clk                  (clk),
    .rst_n                (rst_n),
    .reset_n              (reset_n),
    .ports_open           (ports_open),
    .clear                (input_clear),
    .in_valid             (in_valid),
    .in_ready             (in_ready),
    .in_data              (in_data),
    .in_coil              (in_coil),
    .in_tag               (in_tag),
    .accept_words         (accept_words),
    .admit_noise          (admit_noise),
    .admit_calibration    (admit_calibration),
    .drop_noise           (drop_noise),
    .noise_shift          (run_noise_shift),
    .retire               (retire),
    .calibration_held     (calibration_held),
    .triangle_empty       (triangle_empty),
    .noise_admitted       (noise_admitted),
    .calibration_admitted (calibration_admitted),
    .malformed            (malformed_set),
    .noise_dropped        (noise_in_cal_set),
    .packet_valid         (packet_valid),
    .packet_data          (packet_data),
    .packet_kind          (packet_kind),
    .packet_first         (packet_first),
    .packet_last          (packet_last),
    .packet_take          (packet_take)
  );

  // --------------------------------------------------------------------------
  // Ring stages
  // --------------------------------------------------------------------------
  for (genvar stage = 0; stage < 3; stage++) begin : g_stage
    alder_cce_ring_stage u_stage (
      .clk        (clk),
      .reset_n    (reset_n),
      .clear      (unit_clear),
      .in_valid   (ring_out_valid[stage]),
      .in_data    (ring_out_data[stage]),
      .in_kind    (ring_out_kind[stage]),
      .in_row     (ring_out_row[stage]),
      .in_first   (ring_out_first[stage]),
      .in_last    (ring_out_last[stage]),
      .in_credit  (ring_out_credit[stage]),
      .out_valid  (ring_in_valid[stage + 1]),
      .out_data   (ring_in_data[stage + 1]),
      .out_kind   (ring_in_kind[stage + 1]),
      .out_row    (ring_in_row[stage + 1]),
      .out_first  (ring_in_first[stage + 1]),
      .out_last   (ring_in_last[stage + 1]),
      .out_credit (ring_in_credit[stage + 1])
    );
  end

  alder_cce_wrap u_wrap (
    .clk          (clk),
    .reset_n      (reset_n),
    .clear        (unit_clear),
    .in_valid     (ring_out_valid[3]),
    .in_data      (ring_out_data[3]),
    .in_kind      (ring_out_kind[3]),
    .in_row       (ring_out_row[3]),
    .in_first     (ring_out_first[3]),
    .in_last      (ring_out_last[3]),
    .in_credit    (ring_out_credit[3]),
    .out_valid    (ring_in_valid[0]),
    .out_data     (ring_in_data[0]),
    .out_kind     (ring_in_kind[0]),
    .out_row      (ring_in_row[0]),
    .out_first    (ring_in_first[0]),
    .out_last     (ring_in_last[0]),
    .out_credit   (ring_in_credit[0]),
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

  // --------------------------------------------------------------------------
  // Formatter
  // --------------------------------------------------------------------------
  alder_cce_formatter u_formatter (
    .clk            (clk),
    .rst_n          (rst_n),
    .reset_n        (reset_n),
    .ports_open     (ports_open),
    .clear          (unit_clear),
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

  // --------------------------------------------------------------------------
  // Crossbar and banks
  // --------------------------------------------------------------------------
  alder_cce_crossbar u_crossbar (
    .clk          (clk),
    .reset_n      (reset_n),
    .xa_rd_en     (xa_rd_en),
    .xa_rd_half   (xa_rd_half),
    .xa_wr_en     (xa_wr_en),
    .xa_wr_half   (xa_wr_half),
    .xa_wr_data   (xa_wr_data),
    .xa_rd_data   (xa_rd_data),
    .xb_rd_en     (xb_rd_en),
    .xb_rd_half   (xb_rd_half),
    .xb_wr_en     (xb_wr_en),
    .xb_wr_half   (xb_wr_half),
    .xb_wr_data   (xb_wr_data),
    .xb_rd_data   (xb_rd_data),
    .bank_lane    (bank_lane),
    .bank_mode    (bank_mode),
    .port_a_bank  (port_a_bank),
    .port_b_bank  (port_b_bank),
    .bank_rd_en   (bank_rd_en),
    .bank_rd_half (bank_rd_half),
    .bank_wr_en   (bank_wr_en),
    .bank_wr_half (bank_wr_half),
    .bank_wr_data (bank_wr_data),
    .bank_rd_data (bank_rd_data)
  );

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    alder_bank u_bank (
      .clk        (clk),
      .reset_n    (reset_n),
      .rd_en      (bank_rd_en[bank]),
      .rd_half    (bank_rd_half[bank]),
      .wr_en      (bank_wr_en[bank]),
      .wr_half    (bank_wr_half[bank]),
      .wr_data    (bank_wr_data[bank]),
      .load_read  (load_read[bank]),
      .load_write (load_write[bank]),
      .load_high  (load_high),
      .rd_data    (bank_rd_data[bank]),
      .active     (bank_active[bank])
    );
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------
  // Chains 2+2k and 3+2k run through lane k; chains 0 and 1 belong to the
  // top.

  alder_tie #(
    .WIDTH (2),
    .VALUE (2'd0)
  ) u_lane_id0 (
    .value (lane_id[0])
  );

  alder_tie #(
    .WIDTH (2),
    .VALUE (2'd1)
  ) u_lane_id1 (
    .value (lane_id[1])
  );

  alder_tie #(
    .WIDTH (2),
    .VALUE (2'd2)
  ) u_lane_id2 (
    .value (lane_id[2])
  );

  alder_tie #(
    .WIDTH (2),
    .VALUE (2'd3)
  ) u_lane_id3 (
    .value (lane_id[3])
  );

  alder_lane u_lane0 (
    .clk               (clk),
    .rst_n             (reset_n),
    .clock_enable      (lane_clock_enable[0]),
    .lane_id           (lane_id[0]),
    .scan_enable       (scan_enable),
    .scan_in           (lane_scan_in[3:2]),
    .scan_out          (lane_scan_out[3:2]),
    .ring_in_valid     (ring_in_valid[0]),
    .ring_in_data      (ring_in_data[0]),
    .ring_in_kind      (ring_in_kind[0]),
    .ring_in_row       (ring_in_row[0]),
    .ring_in_first     (ring_in_first[0]),
    .ring_in_last      (ring_in_last[0]),
    .ring_in_credit    (ring_in_credit[0]),
    .ring_out_valid    (ring_out_valid[0]),
    .ring_out_data     (ring_out_data[0]),
    .ring_out_kind     (ring_out_kind[0]),
    .ring_out_row      (ring_out_row[0]),
    .ring_out_first    (ring_out_first[0]),
    .ring_out_last     (ring_out_last[0]),
    .ring_out_credit   (ring_out_credit[0]),
    .cmd_valid         (cmd_valid[0]),
    .cmd_op            (cmd_op[0]),
    .cmd_arg           (cmd_arg[0]),
    .cmd_clear         (cmd_clear[0]),
    .cmd_cal_shift     (run_cal_shift),
    .sts_done          (sts_done[0]),
    .sts_skip          (sts_skip[0]),
    .sts_saturated     (sts_saturated[0]),
    .sts_zero_diagonal (sts_zero_diagonal[0]),
    .xa_rd_en          (xa_rd_en[0]),
    .xb_rd_en          (xb_rd_en[0]),
    .xa_rd_half        (xa_rd_half[0]),
    .xb_rd_half        (xb_rd_half[0]),
    .xa_wr_en          (xa_wr_en[0]),
    .xb_wr_en          (xb_wr_en[0]),
    .xa_wr_half        (xa_wr_half[0]),
    .xb_wr_half        (xb_wr_half[0]),
    .xa_wr_data        (xa_wr_data[0]),
    .xb_wr_data        (xb_wr_data[0]),
    .xa_rd_data        (xa_rd_data[0]),
    .xb_rd_data        (xb_rd_data[0])
  );

  alder_lane u_lane1 (
    .clk               (clk),
    .rst_n             (reset_n),
    .clock_enable      (lane_clock_enable[1]),
    .lane_id           (lane_id[1]),
    .scan_enable       (scan_enable),
    .scan_in           (lane_scan_in[5:4]),
    .scan_out          (lane_scan_out[5:4]),
    .ring_in_valid     (ring_in_valid[1]),
    .ring_in_data      (ring_in_data[1]),
    .ring_in_kind      (ring_in_kind[1]),
    .ring_in_row       (ring_in_row[1]),
    .ring_in_first     (ring_in_first[1]),
    .ring_in_last      (ring_in_last[1]),
    .ring_in_credit    (ring_in_credit[1]),
    .ring_out_valid    (ring_out_valid[1]),
    .ring_out_data     (ring_out_data[1]),
    .ring_out_kind     (ring_out_kind[1]),
    .ring_out_row      (ring_out_row[1]),
    .ring_out_first    (ring_out_first[1]),
    .ring_out_last     (ring_out_last[1]),
    .ring_out_credit   (ring_out_credit[1]),
    .cmd_valid         (cmd_valid[1]),
    .cmd_op            (cmd_op[1]),
    .cmd_arg           (cmd_arg[1]),
    .cmd_clear         (cmd_clear[1]),
    .cmd_cal_shift     (run_cal_shift),
    .sts_done          (sts_done[1]),
    .sts_skip          (sts_skip[1]),
    .sts_saturated     (sts_saturated[1]),
    .sts_zero_diagonal (sts_zero_diagonal[1]),
    .xa_rd_en          (xa_rd_en[1]),
    .xb_rd_en          (xb_rd_en[1]),
    .xa_rd_half        (xa_rd_half[1]),
    .xb_rd_half        (xb_rd_half[1]),
    .xa_wr_en          (xa_wr_en[1]),
    .xb_wr_en          (xb_wr_en[1]),
    .xa_wr_half        (xa_wr_half[1]),
    .xb_wr_half        (xb_wr_half[1]),
    .xa_wr_data        (xa_wr_data[1]),
    .xb_wr_data        (xb_wr_data[1]),
    .xa_rd_data        (xa_rd_data[1]),
    .xb_rd_data        (xb_rd_data[1])
  );

  alder_lane u_lane2 (
    .clk               (clk),
    .rst_n             (reset_n),
    .clock_enable      (lane_clock_enable[2]),
    .lane_id           (lane_id[2]),
    .scan_enable       (scan_enable),
    .scan_in           (lane_scan_in[7:6]),
    .scan_out          (lane_scan_out[7:6]),
    .ring_in_valid     (ring_in_valid[2]),
    .ring_in_data      (ring_in_data[2]),
    .ring_in_kind      (ring_in_kind[2]),
    .ring_in_row       (ring_in_row[2]),
    .ring_in_first     (ring_in_first[2]),
    .ring_in_last      (ring_in_last[2]),
    .ring_in_credit    (ring_in_credit[2]),
    .ring_out_valid    (ring_out_valid[2]),
    .ring_out_data     (ring_out_data[2]),
    .ring_out_kind     (ring_out_kind[2]),
    .ring_out_row      (ring_out_row[2]),
    .ring_out_first    (ring_out_first[2]),
    .ring_out_last     (ring_out_last[2]),
    .ring_out_credit   (ring_out_credit[2]),
    .cmd_valid         (cmd_valid[2]),
    .cmd_op            (cmd_op[2]),
    .cmd_arg           (cmd_arg[2]),
    .cmd_clear         (cmd_clear[2]),
    .cmd_cal_shift     (run_cal_shift),
    .sts_done          (sts_done[2]),
    .sts_skip          (sts_skip[2]),
    .sts_saturated     (sts_saturated[2]),
    .sts_zero_diagonal (sts_zero_diagonal[2]),
    .xa_rd_en          (xa_rd_en[2]),
    .xb_rd_en          (xb_rd_en[2]),
    .xa_rd_half        (xa_rd_half[2]),
    .xb_rd_half        (xb_rd_half[2]),
    .xa_wr_en          (xa_wr_en[2]),
    .xb_wr_en          (xb_wr_en[2]),
    .xa_wr_half        (xa_wr_half[2]),
    .xb_wr_half        (xb_wr_half[2]),
    .xa_wr_data        (xa_wr_data[2]),
    .xb_wr_data        (xb_wr_data[2]),
    .xa_rd_data        (xa_rd_data[2]),
    .xb_rd_data        (xb_rd_data[2])
  );

  alder_lane u_lane3 (
    .clk               (clk),
    .rst_n             (reset_n),
    .clock_enable      (lane_clock_enable[3]),
    .lane_id           (lane_id[3]),
    .scan_enable       (scan_enable),
    .scan_in           (lane_scan_in[9:8]),
    .scan_out          (lane_scan_out[9:8]),
    .ring_in_valid     (ring_in_valid[3]),
    .ring_in_data      (ring_in_data[3]),
    .ring_in_kind      (ring_in_kind[3]),
    .ring_in_row       (ring_in_row[3]),
    .ring_in_first     (ring_in_first[3]),
    .ring_in_last      (ring_in_last[3]),
    .ring_in_credit    (ring_in_credit[3]),
    .ring_out_valid    (ring_out_valid[3]),
    .ring_out_data     (ring_out_data[3]),
    .ring_out_kind     (ring_out_kind[3]),
    .ring_out_row      (ring_out_row[3]),
    .ring_out_first    (ring_out_first[3]),
    .ring_out_last     (ring_out_last[3]),
    .ring_out_credit   (ring_out_credit[3]),
    .cmd_valid         (cmd_valid[3]),
    .cmd_op            (cmd_op[3]),
    .cmd_arg           (cmd_arg[3]),
    .cmd_clear         (cmd_clear[3]),
    .cmd_cal_shift     (run_cal_shift),
    .sts_done          (sts_done[3]),
    .sts_skip          (sts_skip[3]),
    .sts_saturated     (sts_saturated[3]),
    .sts_zero_diagonal (sts_zero_diagonal[3]),
    .xa_rd_en          (xa_rd_en[3]),
    .xb_rd_en          (xb_rd_en[3]),
    .xa_rd_half        (xa_rd_half[3]),
    .xb_rd_half        (xb_rd_half[3]),
    .xa_wr_en          (xa_wr_en[3]),
    .xb_wr_en          (xb_wr_en[3]),
    .xa_wr_half        (xa_wr_half[3]),
    .xb_wr_half        (xb_wr_half[3]),
    .xa_wr_data        (xa_wr_data[3]),
    .xb_wr_data        (xb_wr_data[3]),
    .xa_rd_data        (xa_rd_data[3]),
    .xb_rd_data        (xb_rd_data[3])
  );

  // --------------------------------------------------------------------------
  // Scan ports
  // --------------------------------------------------------------------------
  // Chains 0 and 1 run through the top: each begins at a head register and
  // ends at a tail register, and layout stitches the top's flops between
  // them. The lanes' chain inputs and outputs, and the top's, are gated by
  // scan_enable, so that scan_out is 0 in func and the case analysis there
  // cuts the paths between the south pins and the chains.
  logic [1:0] scan_head;
  logic [1:0] scan_tail;

  always_ff @(posedge clk) begin
    scan_head <= scan_in[1:0] & {2{scan_enable}};
    scan_tail <= scan_head;
  end

  assign scan_out[1:0] = scan_tail & {2{scan_enable}};

  assign lane_scan_in[9:2] = scan_in[9:2] & {8{scan_enable}};
  assign scan_out[9:2] = lane_scan_out[9:2] & {8{scan_enable}};

endmodule
