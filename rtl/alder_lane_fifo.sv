// ----------------------------------------------------------------------------
// alder_lane_fifo.sv : register FIFO with synchronous clear
// ----------------------------------------------------------------------------
module alder_lane_fifo #(
  parameter int DEPTH        = 16,
  parameter int POINTER_BITS = 4,
  parameter int WIDTH        = 41
) (
  input  logic             clk,
  input  logic             clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             not_empty,
  output logic             full
);

  logic [WIDTH-1:0]        words [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    do_push;
  logic                    do_pop;

  assign not_empty = count != 0;
  assign full = count == (POINTER_BITS + 1)'(DEPTH);
  // The writer holds one credit a place, so a push never finds the FIFO full
  // and the write path does not wait for the pop decision.
  assign do_push = push;
  assign do_pop = pop && not_empty;
  assign head = words[read_pointer];

  always_ff @(posedge clk) begin
    if (do_push) begin
      words[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (do_push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (do_pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(do_push) - (POINTER_BITS + 1)'(do_pop);
    end
  end

  // The checks run from the first reset on: until it reaches the block,
  // registers hold their start-up values, which gate-level runs make
  // random. Only the checks read this flag, and synthesis removes it.
  logic checks_on = 1'b0;
  always_ff @(posedge clk) begin
    if (clear) begin
      checks_on <= 1'b1;
    end
  end

  // overflow, underflow and a pointer too narrow for the depth
  assert property (@(posedge clk) DEPTH <= (1 << POINTER_BITS));
  assert property (@(posedge clk) disable iff (!checks_on) clear || !push || !full || pop);
  assert property (@(posedge clk) disable iff (!checks_on) clear || !pop || not_empty);

endmodule
