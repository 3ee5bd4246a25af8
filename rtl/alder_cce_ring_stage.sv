// ----------------------------------------------------------------------------
// alder_cce_ring_stage.sv : ring stage between two lanes
// ----------------------------------------------------------------------------

module alder_cce_ring_stage (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        clear,

  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic [2:0]  in_kind,
  input  logic [3:0]  in_row,
  input  logic        in_first,
  input  logic        in_last,
  output logic        in_credit,

  output logic        out_valid,
  output logic [31:0] out_data,
  output logic [2:0]  out_kind,
  output logic [3:0]  out_row,
  output logic        out_first,
  output logic        out_last,
  input  logic        out_credit
);

  localparam logic [4:0] FIFO_CREDITS = 5'd16;

  logic        push;
  logic        pop;
  logic [40:0] head_word;
  logic        not_empty;
  logic [4:0]  credits;

  assign push = in_valid & ~clear;
  assign pop = not_empty & (credits != 5'd0) & ~clear;

  alder_cce_ring_buffer u_buffer (
    .clk       (clk),
    .reset_n   (reset_n),
    .clear     (clear),
    .push      (push),
    .push_word ({in_data, in_kind, in_row, in_first, in_last}),
    .pop       (pop),
    .head_word (head_word),
    .not_empty (not_empty)
  );

  // --------------------------------------------------------------------------
  // Credits toward the next lane's FIFO
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      credits <= FIFO_CREDITS;
    end else if (pop && !out_credit) begin
      credits <= credits - 5'd1;
    end else if (out_credit && !pop) begin
      credits <= credits + 5'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Output register and credit return
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      out_valid <= 1'b0;
      in_credit <= 1'b0;
    end else begin
      out_valid <= pop;
      in_credit <= pop;
    end
  end

  always_ff @(posedge clk) begin
    {out_data, out_kind, out_row, out_first, out_last} <= head_word;
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------
  // The checks run from the first reset on: until it reaches the block,
  // registers hold their start-up values, which gate-level runs make
  // random. Only the checks read this flag, and synthesis removes it.
  logic checks_on = 1'b0;
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checks_on <= 1'b1;
    end
  end

  credits_in_range: assert property (@(posedge clk) disable iff (!checks_on || !reset_n || clear)
    (credits <= FIFO_CREDITS));

endmodule
