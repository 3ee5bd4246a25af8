// ----------------------------------------------------------------------------
// tail_boxes.sv : ports of the cells that the tail proofs remove
// ----------------------------------------------------------------------------

(* blackbox *)
module sky130_fd_sc_hd__sdlclkp_4 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);
endmodule

(* blackbox *)
module sky130_fd_sc_hd__conb_1 (
  output wire HI,
  output wire LO
);
endmodule

(* blackbox *)
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [8:0]  addr0,
  input  wire [31:0] din0,
  output wire [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [8:0]  addr1,
  output wire [31:0] dout1
);
endmodule

(* blackbox *)
module alder_lane (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        clock_enable,
  input  wire [1:0]  lane_id,
  input  wire        scan_enable,
  input  wire [1:0]  scan_in,
  output wire [1:0]  scan_out,
  input  wire        ring_in_valid,
  input  wire [31:0] ring_in_data,
  input  wire [2:0]  ring_in_kind,
  input  wire [3:0]  ring_in_row,
  input  wire        ring_in_first,
  input  wire        ring_in_last,
  output wire        ring_in_credit,
  output wire        ring_out_valid,
  output wire [31:0] ring_out_data,
  output wire [2:0]  ring_out_kind,
  output wire [3:0]  ring_out_row,
  output wire        ring_out_first,
  output wire        ring_out_last,
  input  wire        ring_out_credit,
  input  wire        cmd_valid,
  input  wire [3:0]  cmd_op,
  input  wire [3:0]  cmd_arg,
  input  wire        cmd_clear,
  input  wire [3:0]  cmd_cal_shift,
  output wire        sts_done,
  output wire        sts_skip,
  output wire        sts_saturated,
  output wire        sts_zero_diagonal,
  output wire        xa_rd_en,
  output wire        xb_rd_en,
  output wire        xa_rd_half,
  output wire        xb_rd_half,
  output wire        xa_wr_en,
  output wire        xb_wr_en,
  output wire        xa_wr_half,
  output wire        xb_wr_half,
  output wire [31:0] xa_wr_data,
  output wire [31:0] xb_wr_data,
  input  wire [31:0] xa_rd_data,
  input  wire [31:0] xb_rd_data
);
endmodule
