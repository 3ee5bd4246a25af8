// ----------------------------------------------------------------------------
// alder_lane_ring.sv : ring ports, input FIFO, own words and credits
// ----------------------------------------------------------------------------
module alder_lane_ring (
  input  logic        clk,
  input  logic        flush,

  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  input  logic [2:0]  ring_in_kind,
  input  logic [3:0]  ring_in_row,
  input  logic        ring_in_first,
  input  logic        ring_in_last,
  output logic        ring_in_credit,

  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  output logic [2:0]  ring_out_kind,
  output logic [3:0]  ring_out_row,
  output logic        ring_out_first,
  output logic        ring_out_last,
  input  logic        ring_out_credit,

  output logic        packet_valid,
  output logic [31:0] packet_data,
  output logic        packet_calibration,
  output logic [3:0]  packet_row,
  output logic        packet_first,
  output logic        packet_last,
  input  logic        packet_pop,

  input  logic        own_reserve,
  output logic        own_space,
  input  logic        own_push,
  input  logic [31:0] own_data,
  input  logic [2:0]  own_kind,
  input  logic [3:0]  own_row,
  input  logic        own_first,
  input  logic        own_last,
  input  logic        own_end,
  output logic        end_sent
);

  localparam int OwnDepth = 4;

  // ---------------------------------------------------------------------------
  // Input port registers and FIFO
  // ---------------------------------------------------------------------------
  logic        in_valid_q;
  logic [40:0] in_word_q;
  logic        out_credit_q;

  always_ff @(posedge clk) begin
    if (flush) begin
      in_valid_q <= 1'b0;
      out_credit_q <= 1'b0;
    end else begin
      in_valid_q <= ring_in_valid;
      out_credit_q <= ring_out_credit;
    end
  end

  always_ff @(posedge clk) begin
    in_word_q <= {ring_in_data, ring_in_kind, ring_in_row, ring_in_first, ring_in_last};
  end

  logic [40:0] head;
  logic        head_present;
  logic        input_full;
  logic        input_pop;
  logic        forward_valid;
  logic        send_forward;

  alder_lane_fifo #(
    .DEPTH        (16),
    .POINTER_BITS (4),
    .WIDTH        (41)
  ) u_input_fifo (
    .clk       (clk),
    .clear     (flush),
    .push      (in_valid_q),
    .push_data (in_word_q),
    .pop       (input_pop),
    .head      (head),
    .not_empty (head_present),
    .full      (input_full)
  );

  assign packet_data = head[40:9];
  assign packet_calibration = head[6];
  assign packet_row = head[5:2];
  assign packet_first = head[1];
  assign packet_last = head[0];
  assign packet_valid = head_present && head[8:7] == 2'b00;
  assign forward_valid = head_present && head[8:7] != 2'b00;
  assign input_pop = packet_pop || send_forward;

  always_ff @(posedge clk) begin
    if (flush) begin
      ring_in_credit <= 1'b0;
    end else begin
      ring_in_credit <= input_pop;
    end
  end

  // ---------------------------------------------------------------------------
  // Own words
  // ---------------------------------------------------------------------------
  // A producer reserves a place before it starts the work whose word it will
  // push, so the pipelines never stall on a full queue.
  logic [41:0] own_head;
  logic        own_present;
  logic        own_full;
  logic        send_own;
  logic [2:0]  reserved;

  alder_lane_fifo #(
    .DEPTH        (OwnDepth),
    .POINTER_BITS (2),
    .WIDTH        (42)
  ) u_own_fifo (
    .clk       (clk),
    .clear     (flush),
    .push      (own_push),
    .push_data ({own_data, own_kind, own_row, own_first, own_last, own_end}),
    .pop       (send_own),
    .head      (own_head),
    .not_empty (own_present),
    .full      (own_full)
  );

  always_ff @(posedge clk) begin
    if (flush) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 3'(own_reserve) - 3'(send_own);
    end
  end

  assign own_space = reserved < 3'(OwnDepth);

  // ---------------------------------------------------------------------------
  // Output arbiter, register and credits
  // ---------------------------------------------------------------------------
  // Packets never interleave: a source keeps the output from its first word
  // to its last, and the next packet goes to the other source if both wait.
  // A credit is spent in the cycle it returns, to shorten the credit loop.
  logic       own_lock;
  logic       forward_lock;
  logic       prefer_own;
  logic [1:0] credits;
  logic       credit_ok;
  logic       pick_own;
  logic       pick_forward;
  logic       sent_last;
  logic       out_end;

  assign credit_ok = credits != 2'd0 || out_credit_q;
  assign pick_own = own_lock || (!forward_lock && own_present && (prefer_own || !forward_valid));
  assign pick_forward = forward_lock || (!own_lock && forward_valid && !(own_present && prefer_own));
  assign send_own = credit_ok && pick_own && own_present;
  assign send_forward = credit_ok && pick_forward && forward_valid;
  assign sent_last = send_own ? own_head[1] : head[0];

  always_ff @(posedge clk) begin
    if (flush) begin
      own_lock <= 1'b0;
      forward_lock <= 1'b0;
      prefer_own <= 1'b0;
      credits <= 2'd2;
      ring_out_valid <= 1'b0;
      out_end <= 1'b0;
    end else begin
      if (send_own) begin
        own_lock <= !sent_last;
        prefer_own <= !sent_last;
      end
      if (send_forward) begin
        forward_lock <= !sent_last;
        prefer_own <= sent_last;
      end
      credits <= credits - 2'(send_own || send_forward) + 2'(out_credit_q);
      ring_out_valid <= send_own || send_forward;
      out_end <= send_own && own_head[0];
    end
  end

  always_ff @(posedge clk) begin
    if (send_own) begin
      {ring_out_data, ring_out_kind, ring_out_row, ring_out_first, ring_out_last} <= own_head[41:1];
    end else if (send_forward) begin
      {ring_out_data, ring_out_kind, ring_out_row, ring_out_first, ring_out_last} <= head;
    end
  end

  assign end_sent = ring_out_valid && out_end;

  // The checks run from the first reset on: until it reaches the block,
  // registers hold their start-up values, which gate-level runs make
  // random. Only the checks read this flag, and synthesis removes it.
  logic checks_on = 1'b0;
  always_ff @(posedge clk) begin
    if (flush) begin
      checks_on <= 1'b1;
    end
  end

  // queue and credit bounds
  assert property (@(posedge clk) disable iff (!checks_on) flush || !own_push || !own_full || send_own);
  assert property (@(posedge clk) disable iff (!checks_on) flush || reserved <= 3'(OwnDepth));
  assert property (@(posedge clk) disable iff (!checks_on) flush || credits <= 2'd2);
  assert property (@(posedge clk) disable iff (!checks_on) flush || !(in_valid_q && input_full && !input_pop));

endmodule
