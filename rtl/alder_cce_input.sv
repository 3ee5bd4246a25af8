// ----------------------------------------------------------------------------
// alder_cce_input.sv : west input stage and vector buffer
// ----------------------------------------------------------------------------

module alder_cce_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_n,
  input  logic        ports_open,
  input  logic        clear,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic [3:0]  in_coil,
  input  logic [1:0]  in_tag,

  input  logic        accept_words,
  input  logic        admit_noise,
  input  logic        admit_calibration,
  input  logic        drop_noise,
  input  logic [3:0]  noise_shift,
  input  logic        retire,
  output logic        calibration_held,
  output logic        triangle_empty,
  output logic        noise_admitted,
  output logic        calibration_admitted,
  output logic        malformed,
  output logic        noise_dropped,

  output logic        packet_valid,
  output logic [31:0] packet_data,
  output logic [2:0]  packet_kind,
  output logic        packet_first,
  output logic        packet_last,
  input  logic        packet_take
);

  localparam logic [2:0] TRIANGLE_VECTORS = 3'd4;

  typedef enum logic [1:0] {
    BUFFER_EMPTY,
    BUFFER_HELD,
    BUFFER_SENDING
  } buffer_state_t;

  // west port registers
  logic               word_valid;
  logic [31:0]        word_data;
  logic [3:0]         word_coil;
  logic [1:0]         word_tag;

  // framing
  logic               vector_open;
  logic [3:0]         expected_coil;
  logic               vector_tag;
  logic               word_starts;
  logic               word_continues;
  logic               word_kept;
  logic               word_completes;
  logic               word_malformed;
  logic               expect_last;

  // scaling
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic [16:0]        guard_i_bits;
  logic [16:0]        guard_q_bits;
  logic               write_valid;
  logic [3:0]         write_slot;
  logic               write_completes;
  logic               write_tag;
  logic signed [15:0] shifted_i;
  logic signed [15:0] shifted_q;
  logic               guard_i;
  logic               guard_q;
  logic [15:0]        rounded_i;
  logic [15:0]        rounded_q;

  // vector buffer
  logic [31:0]        buffer [16];
  buffer_state_t      buffer_state;
  logic               held_tag;
  logic [3:0]         send_index;
  logic               admissible;
  logic               start_send;
  logic               drop_held;
  logic               load_word;
  logic [2:0]         triangle_count;

  // --------------------------------------------------------------------------
  // West port registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= in_valid & in_ready;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= in_data;
    word_coil <= in_coil;
    word_tag <= in_tag;
  end

  // --------------------------------------------------------------------------
  // Framing
  // --------------------------------------------------------------------------
  // Coil 0 always opens a vector. Any other coil must be the next one with
  // the open vector's tag, else the open vector and the word are dropped.
  assign word_starts = word_valid & ~word_tag[1] & (word_coil == 4'd0);
  assign word_continues = word_valid
                        & ~word_tag[1]
                        & vector_open
                        & (word_coil == expected_coil)
                        & (word_tag[0] == vector_tag);
  assign word_kept = word_starts | word_continues;
  assign word_completes = word_continues & (word_coil == 4'd15);
  assign word_malformed = word_valid & (~word_kept | (word_starts & vector_open));

  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      vector_open <= 1'b0;
      expected_coil <= 4'd0;
      vector_tag <= 1'b0;
    end else if (word_valid) begin
      vector_open <= word_starts | (word_continues & ~word_completes);
      expected_coil <= word_coil + 4'd1;
      if (word_starts) begin
        vector_tag <= word_tag[0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Scaling by NOISE_SHIFT
  // --------------------------------------------------------------------------
  // The floor shift is registered with the last bit shifted out, and that
  // bit is added on the way into the buffer (round half up).
  assign sample_i = word_data[31:16];
  assign sample_q = word_data[15:0];
  assign guard_i_bits = {word_data[31:16], 1'b0};
  assign guard_q_bits = {word_data[15:0], 1'b0};

  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      write_valid <= 1'b0;
      write_completes <= 1'b0;
    end else begin
      write_valid <= word_kept;
      write_completes <= word_completes;
    end
  end

  always_ff @(posedge clk) begin
    write_slot <= word_coil;
    write_tag <= word_tag[0];
    shifted_i <= sample_i >>> noise_shift;
    shifted_q <= sample_q >>> noise_shift;
    guard_i <= guard_i_bits[{1'b0, noise_shift}];
    guard_q <= guard_q_bits[{1'b0, noise_shift}];
  end

  assign rounded_i = shifted_i + {15'd0, guard_i};
  assign rounded_q = shifted_q + {15'd0, guard_q};

  always_ff @(posedge clk) begin
    if (write_valid) begin
      buffer[write_slot] <= {rounded_i, rounded_q};
    end
  end

  // --------------------------------------------------------------------------
  // Admission
  // --------------------------------------------------------------------------
  // A noise vector is dropped in CALIBRATE. Otherwise a held vector waits
  // until its phase admits it and fewer than four vectors are in the
  // triangle.
  assign admissible = held_tag ? admit_calibration : admit_noise;
  assign drop_held = (buffer_state == BUFFER_HELD) & ~held_tag & drop_noise;
  assign start_send = (buffer_state == BUFFER_HELD) & admissible & ~drop_held & (triangle_count != TRIANGLE_VECTORS);
  assign load_word = (buffer_state == BUFFER_SENDING) & (~packet_valid | packet_take);

  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      buffer_state <= BUFFER_EMPTY;
      held_tag <= 1'b0;
      send_index <= 4'd0;
    end else begin
      case (buffer_state)
        BUFFER_EMPTY: begin
          if (write_completes) begin
            buffer_state <= BUFFER_HELD;
            held_tag <= write_tag;
          end
        end
        BUFFER_HELD: begin
          if (drop_held) begin
            buffer_state <= BUFFER_EMPTY;
          end else if (start_send) begin
            buffer_state <= BUFFER_SENDING;
            send_index <= 4'd0;
          end
        end
        BUFFER_SENDING: begin
          if (load_word) begin
            send_index <= send_index + 4'd1;
            if (send_index == 4'd15) begin
              buffer_state <= BUFFER_EMPTY;
            end
          end
        end
        default: begin
          buffer_state <= BUFFER_EMPTY;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      triangle_count <= 3'd0;
    end else if (start_send && !retire) begin
      triangle_count <= triangle_count + 3'd1;
    end else if (retire && !start_send) begin
      triangle_count <= triangle_count - 3'd1;
    end
  end

  assign calibration_held = (buffer_state == BUFFER_HELD) & held_tag;
  assign triangle_empty = (triangle_count == 3'd0);

  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      noise_admitted <= 1'b0;
      calibration_admitted <= 1'b0;
      malformed <= 1'b0;
      noise_dropped <= 1'b0;
    end else begin
      noise_admitted <= start_send & ~held_tag;
      calibration_admitted <= start_send & held_tag;
      malformed <= word_malformed;
      noise_dropped <= drop_held;
    end
  end

  // --------------------------------------------------------------------------
  // Packet toward the wrap stage
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      packet_valid <= 1'b0;
    end else if (load_word) begin
      packet_valid <= 1'b1;
    end else if (packet_take) begin
      packet_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_word) begin
      packet_data <= buffer[send_index];
      packet_kind <= {2'b00, held_tag};
      packet_first <= (send_index == 4'd0);
      packet_last <= (send_index == 4'd15);
    end
  end

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------
  // in_ready is registered, so a word can arrive in the cycle after it
  // falls. It falls for one cycle after any cycle in which the next word
  // could complete a vector, and stays low while a completed vector is on
  // its way into the buffer or held there.
  assign expect_last = word_valid ? (word_continues & (word_coil == 4'd14))
                                  : (vector_open & (expected_coil == 4'd15));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ports_open
                & ~clear
                & accept_words
                & (buffer_state == BUFFER_EMPTY)
                & ~write_completes
                & ~word_completes
                & ~(in_ready & expect_last);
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

  // A retire packet can still reach the wrap stage while the clear lasts,
  // after the count has been cleared.
  buffer_write_free: assert property (@(posedge clk) disable iff (!checks_on || !reset_n || clear)
    !write_valid || (buffer_state == BUFFER_EMPTY));
  triangle_count_low: assert property (@(posedge clk) disable iff (!checks_on || !reset_n || clear)
    !retire || (triangle_count != 3'd0) || start_send);
  triangle_count_high: assert property (@(posedge clk) disable iff (!checks_on || !reset_n || clear)
    triangle_count <= TRIANGLE_VECTORS);

endmodule
