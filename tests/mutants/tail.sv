// ----------------------------------------------------------------------------
// tail.sv : units for the proofs of the lanes' reset tail
// ----------------------------------------------------------------------------

// The quiet window after a reset. quiet is high in a cycle in which reset_n
// is low and in the cycle after, and stays high while lanes_active stays low
// after them. quiet_1 and quiet_2 are quiet one and two cycles earlier.
module tail_window (
  input  logic clk,
  input  logic reset_n,
  input  logic lanes_active,
  output logic quiet,
  output logic quiet_1,
  output logic quiet_2
);

  logic reset_n_before = 1'b1;
  logic quiet_before = 1'b0;
  logic quiet_earlier = 1'b0;

  assign quiet = !reset_n || !reset_n_before || (quiet_before && !lanes_active);
  assign quiet_1 = quiet_before;
  assign quiet_2 = quiet_earlier;

  always_ff @(posedge clk) begin
    reset_n_before <= reset_n;
    quiet_before <= quiet;
    quiet_earlier <= quiet_before;
  end

endmodule

// The reset pipeline. A tail cycle is the seventh cycle in a row with
// reset_n high, in which the quiet window of the reset before it still
// lasted one cycle earlier. The lanes' clock enables are compared in every
// other cycle (tail_enable), and in a tail cycle they were high in each of
// the six cycles before (tail_window, which sets bad otherwise).
module reset_tail (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       lanes_active,
  output logic [5:0] outputs,
  output logic       bad
);

  logic       reset_n;
  logic       ports_open;
  logic [3:0] lane_clock_enable;

  alder_cce_reset u_reset (
    .clk               (clk),
    .rst_n             (rst_n),
    .lanes_active      (lanes_active),
    .reset_n           (reset_n),
    .ports_open        (ports_open),
    .lane_clock_enable (lane_clock_enable)
  );

  logic quiet;
  logic quiet_1;
  logic quiet_2;

  tail_window u_window (
    .clk          (clk),
    .reset_n      (reset_n),
    .lanes_active (lanes_active),
    .quiet        (quiet),
    .quiet_1      (quiet_1),
    .quiet_2      (quiet_2)
  );

  // reset_n high count and enable history
  logic [3:0] high_count = '0;
  logic [5:0] enable_history = '0;
  logic       tail;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      high_count <= '0;
    end else if (high_count != 4'd8) begin
      high_count <= high_count + 4'd1;
    end
    enable_history <= {enable_history[4:0], &lane_clock_enable};
  end

  assign tail = reset_n && (high_count == 4'd6) && quiet_1;
  assign outputs = {reset_n, ports_open, tail ? 4'd0 : lane_clock_enable};
  assign bad = tail && (enable_history != 6'b111111);

endmodule

// reset_tail with bad alone, for the property proof.
module reset_window (
  input  logic clk,
  input  logic rst_n,
  input  logic lanes_active,
  output logic bad
);

  logic [5:0] outputs;

  reset_tail u_tail (
    .clk          (clk),
    .rst_n        (rst_n),
    .lanes_active (lanes_active),
    .outputs      (outputs),
    .bad          (bad)
  );

endmodule

// One lane in the reset tail, cycle by cycle from a free state. rst_n is low
// up to cycle FLUSH - 1, the last cycle of reset_n low, as in the top, so
// that FLUSH - 1 is cycle 0 of the tail and the lane's last flush edge takes
// cycle 1. Commands, ring words and credits are 0 from cycle 2 of the proof
// to cycle 8 of the tail, and cmd_clear from cycle 1 to cycle 7, which the
// quiet window rule gives. The lane's clock enable is high throughout. Its
// idle edges take tail cycles 2 to 7 and the mutant's missing edge takes
// cycle 8, so missing is high in tail cycle 8 and check in tail cycle 9.
// watch is high from tail cycle 2 on, where the lane's ring outputs must be
// 0. QUIET at 0 drops the rule, to see the proof fail.
module lane_settle #(
  parameter int FLUSH = 4,
  parameter bit QUIET = 1'b1
) (
  input  logic        clk,
  input  logic        scan_enable,
  input  logic [1:0]  scan_in,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  input  logic [2:0]  ring_in_kind,
  input  logic [3:0]  ring_in_row,
  input  logic        ring_in_first,
  input  logic        ring_in_last,
  input  logic        ring_out_credit,
  input  logic        cmd_valid,
  input  logic [3:0]  cmd_op,
  input  logic [3:0]  cmd_arg,
  input  logic        cmd_clear,
  input  logic [3:0]  cmd_cal_shift,
  input  logic [31:0] xa_rd_data,
  input  logic [31:0] xb_rd_data,
  output logic        missing,
  output logic        check,
  output logic        watch,
  output logic        ring_busy
);

  localparam int Last = FLUSH + 9;

  logic [4:0] cycle = '0;

  always_ff @(posedge clk) begin
    if (cycle < 5'(Last)) begin
      cycle <= cycle + 5'd1;
    end
  end

  logic quiet_2;
  logic quiet_1;

  assign quiet_2 = QUIET && cycle >= 5'd2 && cycle <= 5'(FLUSH + 7);
  assign quiet_1 = QUIET && cycle >= 5'd1 && cycle <= 5'(FLUSH + 6);
  assign missing = cycle == 5'(FLUSH + 7);
  assign check = cycle == 5'(FLUSH + 8);
  assign watch = cycle >= 5'(FLUSH + 1) && cycle <= 5'(FLUSH + 8);

  // A tied lane number, free but fixed.
  logic [1:0] lane_id;

  always_ff @(posedge clk) begin
    lane_id <= lane_id;
  end

  logic        ring_in_credit;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic [2:0]  ring_out_kind;
  logic [3:0]  ring_out_row;
  logic        ring_out_first;
  logic        ring_out_last;
  logic [1:0]  scan_out;
  logic        sts_done;
  logic        sts_skip;
  logic        sts_saturated;
  logic        sts_zero_diagonal;
  logic        xa_rd_en;
  logic        xb_rd_en;
  logic        xa_rd_half;
  logic        xb_rd_half;
  logic        xa_wr_en;
  logic        xb_wr_en;
  logic        xa_wr_half;
  logic        xb_wr_half;
  logic [31:0] xa_wr_data;
  logic [31:0] xb_wr_data;

  alder_lane u_lane (
    .clk               (clk),
    .rst_n             (cycle >= 5'(FLUSH)),
    .clock_enable      (1'b1),
    .lane_id           (lane_id),
    .scan_enable       (scan_enable),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .ring_in_valid     (ring_in_valid && !quiet_2),
    .ring_in_data      (ring_in_data),
    .ring_in_kind      (ring_in_kind),
    .ring_in_row       (ring_in_row),
    .ring_in_first     (ring_in_first),
    .ring_in_last      (ring_in_last),
    .ring_in_credit    (ring_in_credit),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .ring_out_kind     (ring_out_kind),
    .ring_out_row      (ring_out_row),
    .ring_out_first    (ring_out_first),
    .ring_out_last     (ring_out_last),
    .ring_out_credit   (ring_out_credit && !quiet_2),
    .cmd_valid         (cmd_valid && !quiet_2),
    .cmd_op            (cmd_op),
    .cmd_arg           (cmd_arg),
    .cmd_clear         (cmd_clear && !quiet_1),
    .cmd_cal_shift     (cmd_cal_shift),
    .sts_done          (sts_done),
    .sts_skip          (sts_skip),
    .sts_saturated     (sts_saturated),
    .sts_zero_diagonal (sts_zero_diagonal),
    .xa_rd_en          (xa_rd_en),
    .xb_rd_en          (xb_rd_en),
    .xa_rd_half        (xa_rd_half),
    .xb_rd_half        (xb_rd_half),
    .xa_wr_en          (xa_wr_en),
    .xb_wr_en          (xb_wr_en),
    .xa_wr_half        (xa_wr_half),
    .xb_wr_half        (xb_wr_half),
    .xa_wr_data        (xa_wr_data),
    .xb_wr_data        (xb_wr_data),
    .xa_rd_data        (xa_rd_data),
    .xb_rd_data        (xb_rd_data)
  );

  assign ring_busy = ring_out_valid || ring_in_credit;

endmodule

// The reset pipeline and one lane, wired as in the top, under the rules
// that tail_inputs proves on the top and the interface's reset rule, with
// every other input free. bad rises if the lane sends a ring word or a
// credit in a cycle with quiet_1 and quiet_2, which tail_inputs assumes.
// QUIET at 0 drops the rules of tail_inputs, to see the proof fail.
module lane_quiet #(
  parameter bit QUIET = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lanes_active,
  input  logic        scan_enable,
  input  logic [1:0]  scan_in,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  input  logic [2:0]  ring_in_kind,
  input  logic [3:0]  ring_in_row,
  input  logic        ring_in_first,
  input  logic        ring_in_last,
  input  logic        ring_out_credit,
  input  logic        cmd_valid,
  input  logic [3:0]  cmd_op,
  input  logic [3:0]  cmd_arg,
  input  logic        cmd_clear,
  input  logic [3:0]  cmd_cal_shift,
  input  logic [31:0] xa_rd_data,
  input  logic [31:0] xb_rd_data,
  output logic        bad
);

  logic       reset_n;
  logic       ports_open;
  logic [3:0] lane_clock_enable;

  alder_cce_reset u_reset (
    .clk               (clk),
    .rst_n             (rst_n),
    .lanes_active      (lanes_active),
    .reset_n           (reset_n),
    .ports_open        (ports_open),
    .lane_clock_enable (lane_clock_enable)
  );

  // A tied lane number, free but fixed.
  logic [1:0] lane_id;

  always_ff @(posedge clk) begin
    lane_id <= lane_id;
  end

  logic        ring_in_credit;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic [2:0]  ring_out_kind;
  logic [3:0]  ring_out_row;
  logic        ring_out_first;
  logic        ring_out_last;
  logic [1:0]  scan_out;
  logic        sts_done;
  logic        sts_skip;
  logic        sts_saturated;
  logic        sts_zero_diagonal;
  logic        xa_rd_en;
  logic        xb_rd_en;
  logic        xa_rd_half;
  logic        xb_rd_half;
  logic        xa_wr_en;
  logic        xb_wr_en;
  logic        xa_wr_half;
  logic        xb_wr_half;
  logic [31:0] xa_wr_data;
  logic [31:0] xb_wr_data;

  alder_lane u_lane (
    .clk               (clk),
    .rst_n             (reset_n),
    .clock_enable      (lane_clock_enable[0]),
    .lane_id           (lane_id),
    .scan_enable       (scan_enable),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_in_kind      (ring_in_kind),
    .ring_in_row       (ring_in_row),
    .ring_in_first     (ring_in_first),
    .ring_in_last      (ring_in_last),
    .ring_in_credit    (ring_in_credit),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .ring_out_kind     (ring_out_kind),
    .ring_out_row      (ring_out_row),
    .ring_out_first    (ring_out_first),
    .ring_out_last     (ring_out_last),
    .ring_out_credit   (ring_out_credit),
    .cmd_valid         (cmd_valid),
    .cmd_op            (cmd_op),
    .cmd_arg           (cmd_arg),
    .cmd_clear         (cmd_clear),
    .cmd_cal_shift     (cmd_cal_shift),
    .sts_done          (sts_done),
    .sts_skip          (sts_skip),
    .sts_saturated     (sts_saturated),
    .sts_zero_diagonal (sts_zero_diagonal),
    .xa_rd_en          (xa_rd_en),
    .xb_rd_en          (xb_rd_en),
    .xa_rd_half        (xa_rd_half),
    .xb_rd_half        (xb_rd_half),
    .xa_wr_en          (xa_wr_en),
    .xb_wr_en          (xb_wr_en),
    .xa_wr_half        (xa_wr_half),
    .xb_wr_half        (xb_wr_half),
    .xa_wr_data        (xa_wr_data),
    .xb_wr_data        (xb_wr_data),
    .xa_rd_data        (xa_rd_data),
    .xb_rd_data        (xb_rd_data)
  );

  logic quiet;
  logic quiet_1;
  logic quiet_2;

  tail_window u_window (
    .clk          (clk),
    .reset_n      (reset_n),
    .lanes_active (lanes_active),
    .quiet        (quiet),
    .quiet_1      (quiet_1),
    .quiet_2      (quiet_2)
  );

  // reset rule
  logic [4:0] low_count = '0;
  logic       high_before = 1'b0;

  always_ff @(posedge clk) begin
    high_before <= rst_n;
    if (rst_n) begin
      low_count <= '0;
    end else if (low_count != 5'd16) begin
      low_count <= low_count + 5'd1;
    end
  end

  // legal input history
  logic legal_before = 1'b1;
  logic legal;

  assign legal = legal_before && (!rst_n || high_before || (low_count == 5'd16))
              && (!QUIET || ((!quiet_2 || !(cmd_valid || ring_in_valid || ring_out_credit)) && (!quiet_1 || !cmd_clear)));

  always_ff @(posedge clk) begin
    legal_before <= legal;
  end

  assign bad = legal_before && quiet_1 && quiet_2 && (ring_out_valid || ring_in_credit);

endmodule

// The top with its lanes removed, whose outputs are free. The top must keep
// the quiet window rule of lane_settle: no command, ring word or credit to a
// lane while quiet_2, and no clear while quiet_1. bad rises if it does not,
// while every lane so far sent no ring word and no credit in any cycle with
// quiet_1 and quiet_2, which lane_settle shows for the lane, and while rst_n
// started low and stayed low for at least 16 cycles each time (Alder-CCE
// interface, section 3.3).
module top_tail (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic [3:0]  in_coil,
  input  logic [1:0]  in_tag,
  input  logic        out_ready,
  input  logic        scan_enable,
  input  logic [9:0]  scan_in,
  output logic        bad
);

  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        in_ready;
  logic        out_valid;
  logic [31:0] out_data;
  logic [2:0]  out_type;
  logic [9:0]  scan_out;

  alder_cce u_top (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .in_coil     (in_coil),
    .in_tag      (in_tag),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_type    (out_type),
    .scan_enable (scan_enable),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  logic quiet;
  logic quiet_1;
  logic quiet_2;

  tail_window u_window (
    .clk          (clk),
    .reset_n      (u_top.reset_n),
    .lanes_active (u_top.lanes_active),
    .quiet        (quiet),
    .quiet_1      (quiet_1),
    .quiet_2      (quiet_2)
  );

  logic lanes_quiet_before = 1'b1;
  logic lanes_quiet;
  logic inputs_quiet;

  assign lanes_quiet = lanes_quiet_before
                    && (!(quiet_1 && quiet_2) || !(|u_top.ring_out_valid || |u_top.ring_in_credit));
  assign inputs_quiet = (!quiet_2 || !(|u_top.cmd_valid || |u_top.ring_in_valid || |u_top.ring_out_credit))
                     && (!quiet_1 || !(|u_top.cmd_clear));

  always_ff @(posedge clk) begin
    lanes_quiet_before <= lanes_quiet;
  end

  // reset rule
  logic [4:0] low_count = '0;
  logic       high_before = 1'b0;
  logic       reset_legal_before = 1'b1;
  logic       reset_legal;

  assign reset_legal = reset_legal_before && (!rst_n || high_before || (low_count == 5'd16));

  always_ff @(posedge clk) begin
    high_before <= rst_n;
    reset_legal_before <= reset_legal;
    if (rst_n) begin
      low_count <= '0;
    end else if (low_count != 5'd16) begin
      low_count <= low_count + 5'd1;
    end
  end

  assign bad = reset_legal && lanes_quiet_before && !inputs_quiet;

endmodule
