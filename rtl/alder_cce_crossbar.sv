// ----------------------------------------------------------------------------
// alder_cce_crossbar.sv : lane ports to bank registers and back
// ----------------------------------------------------------------------------

module alder_cce_crossbar (
  input  logic             clk,
  input  logic             reset_n,

  input  logic [3:0]       xa_rd_en,
  input  logic [3:0]       xa_rd_half,
  input  logic [3:0]       xa_wr_en,
  input  logic [3:0]       xa_wr_half,
  input  logic [3:0][31:0] xa_wr_data,
  output logic [3:0][31:0] xa_rd_data,
  input  logic [3:0]       xb_rd_en,
  input  logic [3:0]       xb_rd_half,
  input  logic [3:0]       xb_wr_en,
  input  logic [3:0]       xb_wr_half,
  input  logic [3:0][31:0] xb_wr_data,
  output logic [3:0][31:0] xb_rd_data,

  input  logic [7:0][1:0]  bank_lane,
  input  logic [7:0][1:0]  bank_mode,
  input  logic [3:0][2:0]  port_a_bank,
  input  logic [3:0][2:0]  port_b_bank,

  output logic [7:0]       bank_rd_en,
  output logic [7:0]       bank_rd_half,
  output logic [7:0]       bank_wr_en,
  output logic [7:0]       bank_wr_half,
  output logic [7:0][31:0] bank_wr_data,
  input  logic [7:0][31:0] bank_rd_data
);

  logic [7:0]       a_rd_en;
  logic [7:0]       a_rd_half;
  logic [7:0]       a_wr_en;
  logic [7:0]       a_wr_half;
  logic [7:0][31:0] a_wr_data;
  logic [7:0]       b_rd_en;
  logic [7:0]       b_rd_half;
  logic [7:0]       b_wr_en;
  logic [7:0]       b_wr_half;
  logic [7:0][31:0] b_wr_data;
  logic [7:0]       take_a_read;
  logic [7:0]       take_b_read;
  logic [7:0]       take_a_write;
  logic [7:0]       take_b_write;

  // --------------------------------------------------------------------------
  // Bank input muxes
  // --------------------------------------------------------------------------
  // bank_mode bit 0 routes the selected lane's port A and bit 1 its port B.
  // With both set (a same-bank step) the enables alternate, and the port
  // whose enable is high supplies the half and the data.
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    assign a_rd_en[bank] = xa_rd_en[bank_lane[bank]];
    assign a_rd_half[bank] = xa_rd_half[bank_lane[bank]];
    assign a_wr_en[bank] = xa_wr_en[bank_lane[bank]];
    assign a_wr_half[bank] = xa_wr_half[bank_lane[bank]];
    assign a_wr_data[bank] = xa_wr_data[bank_lane[bank]];
    assign b_rd_en[bank] = xb_rd_en[bank_lane[bank]];
    assign b_rd_half[bank] = xb_rd_half[bank_lane[bank]];
    assign b_wr_en[bank] = xb_wr_en[bank_lane[bank]];
    assign b_wr_half[bank] = xb_wr_half[bank_lane[bank]];
    assign b_wr_data[bank] = xb_wr_data[bank_lane[bank]];

    assign take_a_read[bank] = bank_mode[bank][0] & a_rd_en[bank];
    assign take_b_read[bank] = bank_mode[bank][1] & b_rd_en[bank];
    assign take_a_write[bank] = bank_mode[bank][0] & a_wr_en[bank];
    assign take_b_write[bank] = bank_mode[bank][1] & b_wr_en[bank];

    assign bank_rd_en[bank] = take_a_read[bank] | take_b_read[bank];
    assign bank_rd_half[bank] = take_a_read[bank] ? a_rd_half[bank] : b_rd_half[bank];
    assign bank_wr_en[bank] = take_a_write[bank] | take_b_write[bank];
    assign bank_wr_half[bank] = take_a_write[bank] ? a_wr_half[bank] : b_wr_half[bank];
    assign bank_wr_data[bank] = take_a_write[bank] ? a_wr_data[bank] : b_wr_data[bank];
  end

  // --------------------------------------------------------------------------
  // Read muxes
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      xa_rd_data[lane] <= bank_rd_data[port_a_bank[lane]];
      xb_rd_data[lane] <= bank_rd_data[port_b_bank[lane]];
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

  for (genvar bank = 0; bank < 8; bank++) begin : g_check
    one_reader: assert property (@(posedge clk) disable iff (!checks_on || !reset_n)
      !(take_a_read[bank] && take_b_read[bank]));
    one_writer: assert property (@(posedge clk) disable iff (!checks_on || !reset_n)
      !(take_a_write[bank] && take_b_write[bank]));
  end

endmodule
