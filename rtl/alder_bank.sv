// ----------------------------------------------------------------------------
// alder_bank.sv : bank macro with its registers and row pointers
// ----------------------------------------------------------------------------

module alder_bank (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        rd_en,
  input  logic        rd_half,
  input  logic        wr_en,
  input  logic        wr_half,
  input  logic [31:0] wr_data,

  input  logic [1:0]  load_read,
  input  logic [1:0]  load_write,
  input  logic        load_high,

  output logic [31:0] rd_data,
  output logic        active
);

  localparam logic [7:0] HIGH_ROW = 8'd240;

  logic        rd_en_q;
  logic        rd_half_q;
  logic        wr_en_q;
  logic        wr_half_q;
  logic [31:0] wr_data_q;
  logic [7:0]  read_pointer [2];
  logic [7:0]  write_pointer [2];
  logic [7:0]  load_value;
  logic [8:0]  read_address;
  logic [8:0]  write_address;
  logic        read_latched;
  logic [31:0] macro_data;

  // --------------------------------------------------------------------------
  // Bank input register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rd_en_q <= 1'b0;
      wr_en_q <= 1'b0;
    end else begin
      rd_en_q <= rd_en;
      wr_en_q <= wr_en;
    end
  end

  always_ff @(posedge clk) begin
    rd_half_q <= rd_half;
    wr_half_q <= wr_half;
    wr_data_q <= wr_data;
  end

  assign active = rd_en_q | wr_en_q;

  // --------------------------------------------------------------------------
  // Row pointers
  // --------------------------------------------------------------------------
  // Each column half has a read and a write pointer. A load from the
  // sequencer sets one to row 0 or 240, and every enable of its half moves
  // it on by one row as the macro latches the address.
  assign load_value = load_high ? HIGH_ROW : 8'd0;

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      if (!reset_n) begin
        read_pointer[half] <= 8'd0;
        write_pointer[half] <= 8'd0;
      end else begin
        if (load_read[half]) begin
          read_pointer[half] <= load_value;
        end else if (rd_en_q && (rd_half_q == 1'(half))) begin
          read_pointer[half] <= read_pointer[half] + 8'd1;
        end
        if (load_write[half]) begin
          write_pointer[half] <= load_value;
        end else if (wr_en_q && (wr_half_q == 1'(half))) begin
          write_pointer[half] <= write_pointer[half] + 8'd1;
        end
      end
    end
  end

  assign read_address = {rd_half_q, read_pointer[rd_half_q]};
  assign write_address = {wr_half_q, write_pointer[wr_half_q]};

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------
  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (clk),
    .csb0   (~wr_en_q),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (write_address),
    .din0   (wr_data_q),
    .dout0  (),
    .clk1   (clk),
    .csb1   (~rd_en_q),
    .addr1  (read_address),
    .dout1  (macro_data)
  );

  // --------------------------------------------------------------------------
  // Capture register
  // --------------------------------------------------------------------------
  // Read data leave the macro after the falling edge, so they are taken
  // at the next rising edge beside the macro.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_latched <= 1'b0;
    end else begin
      read_latched <= rd_en_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_latched) begin
      rd_data <= macro_data;
    end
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

  no_read_write_collision: assert property (@(posedge clk) disable iff (!checks_on || !reset_n)
    !(rd_en_q && wr_en_q && (read_address == write_address)));
  no_pointer_clash: assert property (@(posedge clk) disable iff (!checks_on || !reset_n)
    !(|load_read && rd_en_q) && !(|load_write && wr_en_q));

endmodule
