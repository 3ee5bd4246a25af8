// ----------------------------------------------------------------------------
// scan_shift_tb.sv : shift through the ten scan chains
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD_NS  = 12.2;
  localparam int  CHAINS     = 10;
  localparam int  MAX_ERRORS = 5;

  int length [0:CHAINS-1];
  int lockups [0:CHAINS-1];
  int flop_errors [0:CHAINS-1];
  int output_errors [0:CHAINS-1];
  int edge_count;

  `include "scan_chains.svh"

  logic [CHAINS-1:0] pattern [0:EDGES-1];

  // ==========================================================================
  // Design
  // ==========================================================================
  // Functional inputs held, rst_n low
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = 8'h00;
  logic [31:0] reg_wdata = 32'h0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [31:0] in_data = 32'h0;
  logic [3:0]  in_coil = 4'h0;
  logic [1:0]  in_tag = 2'b00;
  logic        out_valid;
  logic        out_ready = 1'b1;
  logic [31:0] out_data;
  logic [2:0]  out_type;
  logic        scan_enable = 1'b1;
  logic [9:0]  scan_in = 10'h000;
  logic [9:0]  scan_out;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  alder_cce dut (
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

  // ==========================================================================
  // Checks
  // ==========================================================================
  // After edge e the flop at position i of chain k holds the bit that edge
  // e - i took in, and scan_out[k] shows the bit of edge e - length + 1.
  task automatic check_flop(input int chain, input int position, input logic value, input string name);
    int   index;
    logic expected;
    index = edge_count - 1 - position;
    expected = pattern[index][chain];
    if (value !== expected) begin
      if (flop_errors[chain] < MAX_ERRORS) begin
        $display("ERROR edge %0d: chain %0d position %0d (%s) holds %b, expected %b",
                 edge_count, chain, position, name, value, expected);
      end
      flop_errors[chain] = flop_errors[chain] + 1;
    end
  endtask

  task automatic check_output(input int chain);
    logic expected;
    expected = pattern[edge_count - length[chain]][chain];
    if (scan_out[chain] !== expected) begin
      if (output_errors[chain] < MAX_ERRORS) begin
        $display("ERROR edge %0d: scan_out[%0d] is %b, expected %b (bit %0d)",
                 edge_count, chain, scan_out[chain], expected, edge_count - length[chain]);
      end
      output_errors[chain] = output_errors[chain] + 1;
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================
  // Each chain is checked flop by flop on SNAPSHOTS edges from the one that
  // fills it. Every SNAPSHOTS-bit window of the pattern is distinct, so each
  // position has a signature of its own and any exchange of flops shows.
  int chain;
  int failed;

  initial begin
    load_tables();
    $readmemh("stimulus.hex", pattern);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      flop_errors[chain] = 0;
      output_errors[chain] = 0;
    end

    scan_in = pattern[0];
    for (edge_count = 1; edge_count < EDGES; edge_count = edge_count + 1) begin
      @(posedge clk);
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (edge_count >= length[chain] && edge_count <= 2 * length[chain] + SNAPSHOTS) begin
          check_output(chain);
        end
        if (edge_count >= length[chain] && edge_count < length[chain] + SNAPSHOTS) begin
          check_chain(chain);
        end
      end
      scan_in = pattern[edge_count];
    end

    failed = 0;
    $display("chain  flops  lockups  flop errors  output errors  result");
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("%5d  %5d  %7d  %11d  %13d  %s", chain, length[chain], lockups[chain],
               flop_errors[chain], output_errors[chain],
               (flop_errors[chain] || output_errors[chain]) ? "FAIL" : "PASS");
      if (flop_errors[chain] || output_errors[chain]) begin
        failed = 1;
      end
    end
    if (failed) begin
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
