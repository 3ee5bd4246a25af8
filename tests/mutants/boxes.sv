// ----------------------------------------------------------------------------
// boxes.sv : ports of the modules that cut proofs remove
// ----------------------------------------------------------------------------

(* blackbox *)
module alder_diag_mult (
  input  wire               clk,
  input  wire signed [17:0] a,
  input  wire signed [17:0] b,
  input  wire [17:0]        half,
  output wire [39:0]        sum_q,
  output wire [39:0]        carry_q
);
endmodule

(* blackbox *)
module alder_sqrt (
  input  wire        clk,
  input  wire        clear,
  input  wire        load,
  input  wire [33:0] operand,
  output wire [16:0] root,
  output wire [18:0] root_x3,
  output wire [16:0] root_gap,
  output wire [4:0]  root_bits,
  output wire        root_pow2
);
endmodule

(* blackbox *)
module alder_recip (
  input  wire        clk,
  input  wire        clear,
  input  wire        start_root,
  input  wire [16:0] root,
  input  wire [18:0] root_x3,
  input  wire [16:0] root_gap,
  input  wire [4:0]  root_bits,
  input  wire        root_pow2,
  input  wire        start_value,
  input  wire [16:0] value,
  output wire [16:0] divisor,
  output wire [16:0] inv,
  output wire [4:0]  shift,
  output wire        zero
);
endmodule
