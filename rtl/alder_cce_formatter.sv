// ----------------------------------------------------------------------------
// alder_cce_formatter.sv : norm table, leading columns and east port
// ----------------------------------------------------------------------------

module alder_cce_formatter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_n,
  input  logic        ports_open,
  input  logic        clear,
  input  logic        flush,

  input  logic        result_valid,
  input  logic [31:0] result_data,
  input  logic [2:0]  result_kind,
  input  logic [3:0]  result_row,
  output logic        result_ready,

  input  logic        count_clear,
  output logic [4:0]  words_received,
  input  logic        norm_clear,
  output logic [5:0]  norms_received,
  input  logic        send_norms,
  output logic        norms_sent,
  input  logic        select_clear,
  input  logic        select_leading,
  output logic        leading_ready,
  output logic [3:0]  leading_column,
  input  logic        send_end,
  input  logic        end_aborted,
  input  logic [4:0]  error_flags,
  output logic        end_accepted,
  output logic        east_idle,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic [2:0]  out_type
);

  localparam logic [2:0] KIND_FACTOR = 3'd3;
  localparam logic [2:0] KIND_NORM   = 3'd4;
  localparam logic [2:0] TYPE_FACTOR = 3'd0;
  localparam logic [2:0] TYPE_NORM   = 3'd1;
  localparam logic [2:0] TYPE_VECTOR = 3'd2;
  localparam logic [2:0] TYPE_END    = 3'd3;
  localparam int         DEPTH       = 8;

  // norm table
  logic [31:0] norm_low [16];
  logic [7:0]  norm_high [16];
  logic [15:0] high_next;
  logic        norm_write;
  logic [3:0]  read_column;
  logic [39:0] read_norm;

  // norm words
  logic        norm_sending;
  logic [4:0]  norm_index;
  logic        norm_high_word;

  // leading selection
  logic        selecting;
  logic [3:0]  scan_column;
  logic        compare_valid;
  logic [3:0]  compare_column;
  logic [39:0] candidate_norm;
  logic [15:0] selected;
  logic        best_valid;
  logic [39:0] best_norm;
  logic [3:0]  best_column;
  logic        candidate_better;

  // end word
  logic        end_pending;
  logic [31:0] end_word;

  // east FIFO
  logic [34:0] fifo [DEPTH];
  logic [2:0]  fifo_write_pointer;
  logic [2:0]  fifo_read_pointer;
  logic [3:0]  fifo_count;
  logic        fifo_full;
  logic        ring_push;
  logic        own_slot;
  logic        norm_push;
  logic        end_push;
  logic        push;
  logic [34:0] push_word;
  logic        pop_ready;
  logic        load_output;
  logic        pop;
  logic [3:0]  count_pushed;
  logic [3:0]  count_popped;

  // --------------------------------------------------------------------------
  // Ring words
  // --------------------------------------------------------------------------
  // Norm words always go to the table. Factor and vector words wait for
  // room in the FIFO, and everything is dropped during a clear or flush.
  assign fifo_full = (fifo_count == 4'(DEPTH));
  assign result_ready = (result_kind == KIND_NORM) | ~fifo_full | clear | flush;
  assign ring_push = result_valid & (result_kind != KIND_NORM) & ~fifo_full & ~clear & ~flush;
  assign norm_write = result_valid & (result_kind == KIND_NORM) & ~clear & ~flush;

  always_ff @(posedge clk) begin
    if (!reset_n || clear || count_clear) begin
      words_received <= '0;
    end else if (ring_push) begin
      words_received <= words_received + 5'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Norm table
  // --------------------------------------------------------------------------
  // The two words of a column arrive low word first, so one toggle per
  // column tells them apart.
  always_ff @(posedge clk) begin
    if (!reset_n || clear || norm_clear) begin
      high_next <= '0;
      norms_received <= '0;
    end else if (norm_write) begin
      high_next[result_row] <= ~high_next[result_row];
      norms_received <= norms_received + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (norm_write) begin
      if (high_next[result_row]) begin
        norm_high[result_row] <= result_data[7:0];
      end else begin
        norm_low[result_row] <= result_data;
      end
    end
  end

  assign read_column = selecting ? scan_column : norm_index[4:1];
  assign read_norm = {norm_high[read_column], norm_low[read_column]};

  // --------------------------------------------------------------------------
  // Norm words
  // --------------------------------------------------------------------------
  assign own_slot = ~ring_push & ~fifo_full & ~flush;
  assign norm_push = norm_sending & own_slot;
  assign norm_high_word = norm_index[0];

  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      norm_sending <= 1'b0;
      norm_index <= '0;
      norms_sent <= 1'b0;
    end else begin
      norms_sent <= 1'b0;
      if (send_norms) begin
        norm_sending <= 1'b1;
        norm_index <= '0;
      end else if (norm_push) begin
        norm_index <= norm_index + 5'd1;
        if (norm_index == 5'd31) begin
          norm_sending <= 1'b0;
          norms_sent <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Leading selection
  // --------------------------------------------------------------------------
  // One column is read and one compared a cycle, with a register between
  // the table mux and the 40-bit compare. Only a strictly larger norm
  // replaces the best so far, so a tie goes to the lower column.
  assign candidate_better = ~selected[compare_column] & (~best_valid | (candidate_norm > best_norm));

  always_ff @(posedge clk) begin
    if (!reset_n || clear || select_clear) begin
      selecting <= 1'b0;
      scan_column <= '0;
      compare_valid <= 1'b0;
      selected <= '0;
      best_valid <= 1'b0;
      leading_ready <= 1'b0;
    end else begin
      leading_ready <= 1'b0;
      compare_valid <= selecting & ~select_leading;
      if (select_leading) begin
        selecting <= 1'b1;
        scan_column <= '0;
        best_valid <= 1'b0;
      end else if (selecting) begin
        scan_column <= scan_column + 4'd1;
        if (scan_column == 4'd15) begin
          selecting <= 1'b0;
        end
      end
      if (compare_valid) begin
        if (candidate_better) begin
          best_valid <= 1'b1;
        end
        if (compare_column == 4'd15) begin
          leading_ready <= 1'b1;
          selected[candidate_better ? compare_column : best_column] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    compare_column <= scan_column;
    candidate_norm <= read_norm;
  end

  always_ff @(posedge clk) begin
    if (compare_valid && candidate_better) begin
      best_norm <= candidate_norm;
      best_column <= compare_column;
    end
  end

  assign leading_column = best_column;

  // --------------------------------------------------------------------------
  // End word
  // --------------------------------------------------------------------------
  // A flush empties the FIFO, so an end word still waiting to enter it is
  // dropped with the stream.
  always_ff @(posedge clk) begin
    if (!reset_n || clear || flush) begin
      end_pending <= 1'b0;
    end else if (send_end) begin
      end_pending <= 1'b1;
    end else if (end_push) begin
      end_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (send_end) begin
      end_word <= {end_aborted, 26'd0, error_flags};
    end
  end

  assign end_push = end_pending & own_slot & ~norm_sending;

  // --------------------------------------------------------------------------
  // East FIFO
  // --------------------------------------------------------------------------
  assign push = ring_push | norm_push | end_push;

  always_comb begin
    if (ring_push) begin
      push_word = {(result_kind == KIND_FACTOR) ? TYPE_FACTOR : TYPE_VECTOR, result_data};
    end else if (norm_push) begin
      push_word = {TYPE_NORM, norm_high_word ? {24'd0, read_norm[39:32]} : read_norm[31:0]};
    end else begin
      push_word = {TYPE_END, end_word};
    end
  end

  // out_ready goes straight into the load enable of the output registers,
  // because the word must change in the cycle after it is accepted and a
  // registered out_ready would come a cycle late. Every next value is formed
  // before out_ready arrives, so that it only drives the final selects.
  assign pop_ready = (fifo_count != 4'd0) & ports_open & ~flush;
  assign load_output = ~out_valid | out_ready;
  assign pop = pop_ready & load_output;
  assign count_pushed = fifo_count + {3'd0, push};
  assign count_popped = count_pushed - 4'd1;

  always_ff @(posedge clk) begin
    if (!reset_n || clear || flush) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (push) begin
        fifo_write_pointer <= fifo_write_pointer + 3'd1;
      end
      if (pop) begin
        fifo_read_pointer <= fifo_read_pointer + 3'd1;
      end
      fifo_count <= pop ? count_popped : count_pushed;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fifo[fifo_write_pointer] <= push_word;
    end
  end

  // --------------------------------------------------------------------------
  // East output registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (load_output) begin
      out_valid <= pop_ready;
    end
  end

  // Type and data are reset too, so that the east port shows no unknown
  // value before the first word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      {out_type, out_data} <= '0;
    end else if (pop) begin
      {out_type, out_data} <= fifo[fifo_read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      end_accepted <= 1'b0;
    end else begin
      end_accepted <= out_valid & out_ready & (out_type == TYPE_END);
    end
  end

  assign east_idle = ~out_valid & (fifo_count == 4'd0) & ~end_pending;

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

  fifo_no_overflow: assert property (@(posedge clk) disable iff (!checks_on || !reset_n)
    !push || !fifo_full);

endmodule
