// ----------------------------------------------------------------------------
// alder_lane_decoder.sv : command port registers and decoder
// ----------------------------------------------------------------------------
module alder_lane_decoder (
  input  logic       clk,
  input  logic       flush,

  input  logic       cmd_valid,
  input  logic [3:0] cmd_op,
  input  logic [2:0] cmd_arg,
  input  logic [3:0] cmd_cal_shift,

  input  logic       accept,
  output logic       pending,
  output logic       freeze,
  output logic       ident,
  output logic       pass1,
  output logic       pass2,
  output logic       norm,
  output logic       dump,
  output logic       vread,
  output logic [2:0] argument,
  output logic [3:0] cal_shift
);

  localparam logic [3:0] OpFreeze = 4'd1;
  localparam logic [3:0] OpIdent  = 4'd2;
  localparam logic [3:0] OpPass1  = 4'd3;
  localparam logic [3:0] OpPass2  = 4'd4;
  localparam logic [3:0] OpNorm   = 4'd5;
  localparam logic [3:0] OpDump   = 4'd6;
  localparam logic [3:0] OpVread  = 4'd7;

  logic       valid_q;
  logic [3:0] op_q;
  logic [2:0] arg_q;
  logic       legal;

  always_ff @(posedge clk) begin
    if (flush) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    op_q <= cmd_op;
    arg_q <= cmd_arg;
    cal_shift <= cmd_cal_shift;
  end

  assign legal = op_q >= OpFreeze && op_q <= OpVread;

  // An unknown op is dropped. The sequencer sends one command at a time.
  always_ff @(posedge clk) begin
    if (flush) begin
      pending <= 1'b0;
    end else if (valid_q && legal) begin
      pending <= 1'b1;
    end else if (accept) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_q && legal) begin
      freeze <= op_q == OpFreeze;
      ident <= op_q == OpIdent;
      pass1 <= op_q == OpPass1;
      pass2 <= op_q == OpPass2;
      norm <= op_q == OpNorm;
      dump <= op_q == OpDump;
      vread <= op_q == OpVread;
      argument <= arg_q;
    end
  end

  // The checks run from the first reset on: until it reaches the block,
  // registers hold their start-up values, which gate-level runs make
  // random. Only the checks read this flag, and synthesis removes it.
  logic checks_on = 1'b0;
  always_ff @(posedge clk) begin
    if (flush) begin
      checks_on <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!checks_on) flush || !valid_q || legal);
  assert property (@(posedge clk) disable iff (!checks_on) flush || !valid_q || !pending);

endmodule
