// ----------------------------------------------------------------------------
// alder_cce_wrap.sv : wrap stage from lane 3 to lane 0
// ----------------------------------------------------------------------------

module alder_cce_wrap (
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
  input  logic        out_credit,

  input  logic        packet_valid,
  input  logic [31:0] packet_data,
  input  logic [2:0]  packet_kind,
  input  logic        packet_first,
  input  logic        packet_last,
  output logic        packet_take,

  output logic        retire,

  output logic        result_valid,
  output logic [31:0] result_data,
  output logic [2:0]  result_kind,
  output logic [3:0]  result_row,
  input  logic        result_ready
);

  localparam logic [4:0] FIFO_CREDITS = 5'd16;
  localparam logic [2:0] KIND_RETIRE  = 3'd2;

  typedef enum logic [1:0] {
    SOURCE_NONE,
    SOURCE_LANE,
    SOURCE_INPUT
  } source_t;

  logic        push;
  logic        pop;
  logic [40:0] head_word;
  logic        not_empty;
  logic [31:0] head_data;
  logic [2:0]  head_kind;
  logic [3:0]  head_row;
  logic        head_first;
  logic        head_last;
  logic        head_to_lane;
  logic        head_retire;
  logic        head_result;
  source_t     source;
  logic        use_lane;
  logic        use_input;
  logic        send_lane;
  logic        send_input;
  logic        send;
  logic [4:0]  credits;

  assign push = in_valid & ~clear;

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

  assign {head_data, head_kind, head_row, head_first, head_last} = head_word;

  // --------------------------------------------------------------------------
  // Routing by kind
  // --------------------------------------------------------------------------
  assign head_to_lane = not_empty & (head_kind[2:1] == 2'b00);
  assign head_retire = not_empty & (head_kind == KIND_RETIRE);
  assign head_result = not_empty & ~(head_kind[2:1] == 2'b00) & (head_kind != KIND_RETIRE);

  assign result_valid = head_result & ~clear;
  assign result_data = head_data;
  assign result_kind = head_kind;
  assign result_row = head_row;

  // --------------------------------------------------------------------------
  // Merge into lane 0
  // --------------------------------------------------------------------------
  // The source changes only between packets, and lane 3 wins when both
  // could start one.
  assign use_lane = head_to_lane & ((source == SOURCE_LANE) | (source == SOURCE_NONE));
  assign use_input = packet_valid & ((source == SOURCE_INPUT) | ((source == SOURCE_NONE) & ~head_to_lane));
  assign send_lane = use_lane & (credits != 5'd0) & ~clear;
  assign send_input = use_input & (credits != 5'd0) & ~clear;
  assign send = send_lane | send_input;
  assign packet_take = send_input;

  assign pop = send_lane | (head_retire & ~clear) | (head_result & result_ready & ~clear);

  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      source <= SOURCE_NONE;
    end else if (send_lane) begin
      if (head_last) begin
        source <= SOURCE_NONE;
      end else begin
        source <= SOURCE_LANE;
      end
    end else if (send_input) begin
      if (packet_last) begin
        source <= SOURCE_NONE;
      end else begin
        source <= SOURCE_INPUT;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      credits <= FIFO_CREDITS;
    end else if (send && !out_credit) begin
      credits <= credits - 5'd1;
    end else if (out_credit && !send) begin
      credits <= credits + 5'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      out_valid <= 1'b0;
      in_credit <= 1'b0;
      retire <= 1'b0;
    end else begin
      out_valid <= send;
      in_credit <= pop;
      retire <= head_retire;
    end
  end

  always_ff @(posedge clk) begin
    if (send_input) begin
      out_data <= packet_data;
      out_kind <= packet_kind;
      out_row <= 4'd0;
      out_first <= packet_first;
      out_last <= packet_last;
    end else begin
      out_data <= head_data;
      out_kind <= head_kind;
      out_row <= head_row;
      out_first <= head_first;
      out_last <= head_last;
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

  credits_in_range: assert property (@(posedge clk) disable iff (!checks_on || !reset_n || clear)
    (credits <= FIFO_CREDITS));
  lane_packets_whole: assert property (@(posedge clk) disable iff (!checks_on || !reset_n || clear)
    (source != SOURCE_LANE) || !not_empty || head_to_lane);

endmodule
