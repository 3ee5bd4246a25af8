// ----------------------------------------------------------------------------
// alder_cce_ring_buffer.sv : two-word ring buffer
// ----------------------------------------------------------------------------

module alder_cce_ring_buffer #(
  parameter int WIDTH = 41
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_word,
  input  logic             pop,
  output logic [WIDTH-1:0] head_word,
  output logic             not_empty
);

  logic [WIDTH-1:0] entry [2];
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       count;

  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
      if (push && !pop) begin
        count <= count + 2'd1;
      end else if (pop && !push) begin
        count <= count - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_word;
    end
  end

  assign head_word = entry[read_pointer];
  assign not_empty = (count != 2'd0);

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

  // The writer's two credits must keep it from pushing into a full buffer.
  no_overflow: assert property (@(posedge clk) disable iff (!checks_on || !reset_n || clear)
    !push || (count != 2'd2));
  no_underflow: assert property (@(posedge clk) disable iff (!checks_on || !reset_n || clear)
    !pop || (count != 2'd0));

endmodule
