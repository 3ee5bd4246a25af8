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
