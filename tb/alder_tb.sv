// ----------------------------------------------------------------------------
// alder_tb.sv : self-checking testbench of alder_cce
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module alder_tb;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic        clk;
  logic        rst_n;
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        in_valid;
  logic        in_ready;
  logic [31:0] in_data;
  logic [3:0]  in_coil;
  logic [1:0]  in_tag;
  logic        out_valid;
  logic        out_ready;
  logic [31:0] out_data;
  logic [2:0]  out_type;
  logic        scan_enable;
  logic [9:0]  scan_in;
  logic [9:0]  scan_out;

  // Inputs reach the design at the falling edge, half a cycle after the
  // bench set them, so the design and the bench never race at the rising
  // edge. Verilator runs a nonblocking assignment in an initial block as a
  // blocking one, which would otherwise let the design see a new value at
  // the edge that samples the old one.
  logic        pin_rst_n;
  logic        pin_reg_req;
  logic        pin_reg_write;
  logic [7:0]  pin_reg_addr;
  logic [31:0] pin_reg_wdata;
  logic        pin_in_valid;
  logic [31:0] pin_in_data;
  logic [3:0]  pin_in_coil;
  logic [1:0]  pin_in_tag;
  logic        pin_out_ready;
  logic        pin_scan_enable;
  logic [9:0]  pin_scan_in;

  task automatic apply_inputs();
    pin_rst_n = rst_n;
    pin_reg_req = reg_req;
    pin_reg_write = reg_write;
    pin_reg_addr = reg_addr;
    pin_reg_wdata = reg_wdata;
    pin_in_valid = in_valid;
    pin_in_data = in_data;
    pin_in_coil = in_coil;
    pin_in_tag = in_tag;
    pin_out_ready = out_ready;
    pin_scan_enable = scan_enable;
    pin_scan_in = scan_in;
  endtask

  alder_cce dut (
    .clk         (clk),
    .rst_n       (pin_rst_n),
    .reg_req     (pin_reg_req),
    .reg_write   (pin_reg_write),
    .reg_addr    (pin_reg_addr),
    .reg_wdata   (pin_reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .in_valid    (pin_in_valid),
    .in_ready    (in_ready),
    .in_data     (pin_in_data),
    .in_coil     (pin_in_coil),
    .in_tag      (pin_in_tag),
    .out_valid   (out_valid),
    .out_ready   (pin_out_ready),
    .out_data    (out_data),
    .out_type    (out_type),
    .scan_enable (pin_scan_enable),
    .scan_in     (pin_scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam logic [7:0] CONTROL     = 8'h00;
  localparam logic [7:0] STATUS      = 8'h01;
  localparam logic [7:0] ERROR       = 8'h02;
  localparam logic [7:0] SWEEPS      = 8'h03;
  localparam logic [7:0] LEADING     = 8'h04;
  localparam logic [7:0] NOISE_SHIFT = 8'h05;
  localparam logic [7:0] CAL_SHIFT   = 8'h06;
  localparam logic [7:0] NOISE_COUNT = 8'h07;
  localparam logic [7:0] CAL_COUNT   = 8'h08;
  localparam logic [7:0] SKIP_COUNT  = 8'h09;
  localparam logic [7:0] SWEEP_COUNT = 8'h0A;
  localparam logic [7:0] ID          = 8'h0B;
  localparam logic [7:0] SAT_COUNT   = 8'h0C;

  localparam logic [31:0] START       = 32'h1;
  localparam logic [31:0] ABORT       = 32'h2;
  localparam logic [31:0] ID_VALUE    = 32'h414C_4343;
  localparam logic [31:0] START_BUSY  = 32'h10;
  localparam logic [31:0] ABORTED     = 32'h8000_0000;

  localparam int PHASE_IDLE      = 0;
  localparam int PHASE_NOISE     = 1;
  localparam int PHASE_CALIBRATE = 2;
  localparam int PHASE_SWEEP     = 3;
  localparam int PHASE_OUTPUT    = 4;
  localparam int PHASE_CLEAR     = 5;
  localparam logic [31:0] BUSY   = 32'h08;
  localparam logic [31:0] DONE   = 32'h10;

  localparam int TYPE_END         = 3;
  localparam int FACTOR_WORDS     = 136;
  localparam int NORM_WORDS       = 32;
  localparam int RESET_CYCLES     = 16;
  localparam int REG_TIMEOUT      = 64;
  localparam int MAX_INPUT_WORDS  = 8192;
  localparam int MAX_EXPECT_WORDS = 1024;
  localparam int MAX_NOISE_STARTS = 256;
  localparam int CONFIG_LINES     = 13;
  localparam int LANES            = 4;
  localparam real SWEEP_CYCLES    = 32600.0;
  localparam real SWEEP_TOLERANCE = 0.01;
  localparam real SAMPLE_LIMIT    = 170.0;
  localparam int RATE_FIRST       = 16;
  localparam int MAX_PERIOD       = 8;

  // west gap and east ready modes
  localparam int FULL_RATE  = 0;
  localparam int RANDOM     = 1;
  localparam int HELD_LOW   = 2;
  localparam int VECTOR_GAP = 3;

  // register polling while a stream is awaited
  localparam int POLL_NONE   = 0;
  localparam int POLL_STATUS = 1;
  localparam int POLL_SWEEPS = 2;
  localparam int POLL_SATURATION = 3;

  // ==========================================================================
  // Clock
  // ==========================================================================
  real period_ns;

  initial begin
    period_ns = 12.2;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Run state
  // ==========================================================================
  string       test_name;
  string       case_dir;
  string       step;
  int          seed;
  longint      cycle;
  longint      watchdog_cycles;
  logic [31:0] last_status;
  logic [63:0] random_state [3];

  // reset window and register port
  bit          judging;
  int          quiet_edges;
  bit          in_quiet;
  int          ack_gap;

  // loaded case
  string       case_name;
  logic [39:0] input_words  [MAX_INPUT_WORDS];
  logic [35:0] expect_words [MAX_EXPECT_WORDS];
  logic [31:0] config_words [CONFIG_LINES];
  logic [31:0] other_config [CONFIG_LINES];
  int          input_count;
  int          expect_count;
  int          stop_count;
  int          first_cal_word;

  // west port
  bit          west_on;
  int          west_mode;
  int          west_index;
  int          gap_left;
  bit          in_ready_allowed;
  int          noise_seen;
  int          cal_seen;
  int          noise_words;
  int          offer_limit;
  int          vector_gap;
  longint      last_accept;
  longint      noise_starts [MAX_NOISE_STARTS];
  longint      last_noise_accept;
  longint      first_cal_offer;
  longint      first_cal_accept;

  // east port
  bit          east_armed;
  int          east_mode;
  int          east_index;
  int          east_total;
  int          east_hold_at;
  bit          east_pending;
  logic [34:0] east_held;
  bit          ready_level;
  int          ready_left;
  bit          stream_done;
  int          mismatches;
  int          first_mismatch;
  logic [31:0] end_flags_extra;
  bit          abort_expected;
  int          abort_end_index;
  logic [31:0] abort_flags;
  int          own_end_index;
  longint      accept_cycles [MAX_EXPECT_WORDS];
  longint      abort_cycle;
  bit          end_word_seen;
  longint      end_word_cycle;
  longint      start_cycle;

  // figures
  longint      sweep_done_cycles [16];

  // SAT_COUNT polling; reports are placed in a phase once STATUS reads that
  // phase both before and after the reads that saw them
  logic [31:0] saturation_value;
  longint      saturation_cycle;
  int          saturation_reads;
  int          saturation_rising_reads;
  int          saturation_largest_rise;
  int          saturation_unplaced;
  int          saturation_phase;
  int          saturation_in_phase [8];

  // ==========================================================================
  // Reporting and random numbers
  // ==========================================================================
  function automatic string where_now();
    return $sformatf("cycle %0d, %0.1f ns, %s, last STATUS %02h", cycle, $realtime, step, last_status);
  endfunction

  task automatic fail(string reason);
    $display("BENCH FAIL %s: %s (%s)", test_name, reason, where_now());
    $fatal(1);
  endtask

  function automatic logic [63:0] mix_seed(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    z = z ^ (z >> 31);
    if (z == 64'd0) z = 64'd1;
    return z;
  endfunction

  // stream 0 main flow, 1 west gaps, 2 east back-pressure
  function automatic int unsigned random_below(int stream, int unsigned limit);
    logic [63:0] x;
    logic [63:0] product;
    x = random_state[stream];
    x = x ^ (x >> 12);
    x = x ^ (x << 25);
    x = x ^ (x >> 27);
    random_state[stream] = x;
    product = x * 64'h2545_F491_4F6C_DD1D;
    if (limit == 0) return 0;
    return product[63:32] % limit;
  endfunction

  function automatic int random_between(int stream, int low, int high);
    return low + int'(random_below(stream, high - low + 1));
  endfunction

  function automatic string part_of(int index);
    int vector;
    if (index < FACTOR_WORDS) return $sformatf("factor word %0d", index);
    if (index < FACTOR_WORDS + NORM_WORDS) return $sformatf("norm word %0d", index - FACTOR_WORDS);
    if (abort_expected && index == abort_end_index) return "aborted end word";
    if (index == own_end_index) return "end word";
    vector = index - FACTOR_WORDS - NORM_WORDS;
    return $sformatf("vector %0d row %0d", vector / 16, vector % 16);
  endfunction

  // ==========================================================================
  // Cases
  // ==========================================================================
  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 0;
    $fclose(fd);
    return 1;
  endfunction

  task automatic read_config_file(string name, output logic [31:0] values [CONFIG_LINES]);
    string path;
    logic [31:0] lines [CONFIG_LINES + 1];
    path = {case_dir, "/", name, "/config.hex"};
    if (!file_exists(path)) fail({"missing case file ", path});
    for (int i = 0; i <= CONFIG_LINES; i++) lines[i] = 32'hFFFF_FFFF;
    $readmemh(path, lines);
    for (int i = 0; i < CONFIG_LINES; i++) begin
      if (lines[i] == 32'hFFFF_FFFF) fail($sformatf("%s holds %0d lines, not %0d", path, i, CONFIG_LINES));
      values[i] = lines[i];
    end
    if (lines[CONFIG_LINES] != 32'hFFFF_FFFF) fail($sformatf("%s holds more than %0d lines", path, CONFIG_LINES));
    if (values[0] > 15 || values[1] > 31 || values[2] > 15 || values[3] > 15) fail({"configuration out of range in ", path});
    if (values[10] > 32'h1F) fail({"expected ERROR out of range in ", path});
    if (values[12] > 32'hFFFF) fail({"expected SAT_COUNT out of range in ", path});
    if ((values[12] != 0) != values[10][0]) fail({"expected SAT_COUNT and SATURATION disagree in ", path});
  endtask

  task automatic load_case_files(string name);
    string path;
    case_name = name;
    read_config_file(name, config_words);
    input_count = int'(config_words[4]);
    expect_count = int'(config_words[5]);
    stop_count = int'(config_words[11]);
    if (input_count < 16 || input_count >= MAX_INPUT_WORDS) fail($sformatf("case %s: input count %0d out of range", name, input_count));
    if (expect_count < 2 || expect_count >= MAX_EXPECT_WORDS) fail($sformatf("case %s: expect count %0d out of range", name, expect_count));
    if (stop_count < 16 || stop_count > input_count) fail($sformatf("case %s: line 11 (%0d) beyond the input", name, stop_count));

    // input words; a sentinel with bits 39:38 set marks lines the file did not fill
    path = {case_dir, "/", name, "/input.hex"};
    if (!file_exists(path)) fail({"missing case file ", path});
    for (int i = 0; i < MAX_INPUT_WORDS; i++) input_words[i] = '1;
    $readmemh(path, input_words);
    for (int i = 0; i < input_count; i++) begin
      if (input_words[i][39:38] != 2'b00) fail($sformatf("%s: line %0d missing or malformed (config says %0d lines)", path, i + 1, input_count));
    end
    if (input_words[input_count] != '1) fail($sformatf("%s holds more than %0d lines", path, input_count));

    // expected stream; bit 35 set marks unfilled lines
    path = {case_dir, "/", name, "/expect.hex"};
    if (!file_exists(path)) fail({"missing case file ", path});
    for (int i = 0; i < MAX_EXPECT_WORDS; i++) expect_words[i] = '1;
    $readmemh(path, expect_words);
    for (int i = 0; i < expect_count; i++) begin
      if (expect_words[i][35]) fail($sformatf("%s: line %0d missing or malformed (config says %0d lines)", path, i + 1, expect_count));
    end
    if (expect_words[expect_count] != '1) fail($sformatf("%s holds more than %0d lines", path, expect_count));
    if (expect_words[expect_count - 1][34:32] != TYPE_END) fail({path, ": the last word is not an end word"});
    if (expect_words[expect_count - 1][4:0] != config_words[10][4:0]) fail({path, ": end word flags differ from config line 10"});
    if (expect_count != FACTOR_WORDS + NORM_WORDS + 16 * (config_words[1] > 16 ? 16 : int'(config_words[1])) + 1) begin
      fail($sformatf("%s holds %0d lines, which LEADING %0d does not give", path, expect_count, config_words[1]));
    end

    // first word of the first calibration vector
    first_cal_word = input_count;
    for (int i = 0; i < input_count; i++) begin
      if (input_words[i][37:32] == 6'h10) begin
        first_cal_word = i;
        break;
      end
    end
    $display("case %s: %0d input words, %0d result words, SWEEPS %0d LEADING %0d NOISE_SHIFT %0d CAL_SHIFT %0d",
             name, input_count, expect_count, config_words[0], config_words[1], config_words[2], config_words[3]);
  endtask

  // Loading runs in a process of its own, in zero time, so that its body is
  // compiled once.
  event        load_request;
  event        load_done;
  string       load_name;
  bit          load_other;

  initial begin
    forever begin
      @(load_request);
      if (load_other) read_config_file(load_name, other_config);
      else load_case_files(load_name);
      -> load_done;
    end
  end

  task automatic load_case(string name);
    load_name = name;
    load_other = 1'b0;
    -> load_request;
    @(load_done);
  endtask

  task automatic read_other_config(string name);
    load_name = name;
    load_other = 1'b1;
    -> load_request;
    @(load_done);
  endtask

  // A LEADING below the case's sends its first vectors, then its end word.
  function automatic logic [34:0] expected_word(int index);
    logic [34:0] word;
    if (abort_expected && index == abort_end_index) return {3'(TYPE_END), ABORTED | abort_flags};
    word = expect_words[index == own_end_index ? expect_count - 1 : index][34:0];
    if (word[34:32] == TYPE_END) word[31:0] = word[31:0] | end_flags_extra;
    return word;
  endfunction

  // The first noise_words words repeat the case's noise vectors, and its
  // calibration vectors follow. Words after the input form a calibration
  // vector that must never be taken.
  function automatic logic [39:0] word_at(int index);
    int spare;
    int source;
    if (index < noise_words) return input_words[index % first_cal_word];
    source = index - noise_words + first_cal_word;
    if (source < input_count) return input_words[source];
    spare = source - input_count;
    return {2'b00, 2'd1, 4'(spare % 16), 32'h0123_4567 + 32'(spare)};
  endfunction

  // ==========================================================================
  // Cycle step
  // ==========================================================================
  // The process below samples the outputs at every rising edge, before the
  // design's registers change, checks them and sets the next west and east
  // inputs. The main flow then resumes on the event, so its own reads see the
  // same values and its changes to the port settings take effect from the
  // next edge.

  // The edge that first samples rst_n high starts cycle 0 of the interface's
  // reset rule, so the outputs are checked low up to the sample of cycle 3.
  task automatic watch_reset();
    in_quiet = judging && quiet_edges > 0;
    if (in_quiet) begin
      if (in_ready) fail("in_ready high during reset or within 4 cycles after it");
      if (out_valid) fail("out_valid high during reset or within 4 cycles after it");
      if (reg_ack) fail("reg_ack high during reset or within 4 cycles after it");
    end
  endtask

  task automatic update_reset();
    if (!pin_rst_n) begin
      quiet_edges = 5;
      judging = 1'b1;
      end_word_seen = 1'b0;
    end
    else if (quiet_edges > 0) begin
      quiet_edges = quiet_edges - 1;
    end
  endtask

  task automatic watch_register_port();
    if (!judging) return;
    if (reg_ack) begin
      if (!pin_reg_req) fail("reg_ack with no request held");
      if (ack_gap < 2) fail($sformatf("reg_ack %0d cycles after the previous one", ack_gap + 1));
      ack_gap = 0;
    end
    else if (ack_gap < 1000) begin
      ack_gap = ack_gap + 1;
    end
  endtask

  task automatic watch_west();
    logic [39:0] word;
    if (!judging) return;
    if (!in_quiet && in_ready && !in_ready_allowed) begin
      if (west_on && west_index >= stop_count) fail($sformatf("in_ready high after the 240th calibration vector (%0d words accepted)", west_index));
      fail("in_ready high outside a run's NOISE and CALIBRATE");
    end
    if (!(pin_in_valid && in_ready)) return;
    if (west_index >= stop_count) fail($sformatf("input word %0d accepted after the 240th calibration vector", west_index));
    word = word_at(west_index);
    if (word[35:32] == 4'd0 && word[37:36] == 2'd0) begin
      if (noise_seen < MAX_NOISE_STARTS) noise_starts[noise_seen] = cycle;
      noise_seen = noise_seen + 1;
    end
    if (word[35:32] == 4'd0 && word[37:36] == 2'd1) cal_seen = cal_seen + 1;
    if (west_index == noise_words - 1) last_noise_accept = cycle;
    if (west_index == noise_words) first_cal_accept = cycle;
    last_accept = cycle;
    west_index = west_index + 1;
    if (west_index == stop_count) in_ready_allowed = 1'b0;
    gap_left = choose_gap(west_index);
  endtask

  // Long pauses land mid-vector on purpose, and the first calibration vector
  // always follows the last noise word directly.
  function automatic int choose_gap(int next_index);
    int draw;
    if (west_mode == VECTOR_GAP) return next_index % 16 == 0 ? vector_gap : 0;
    if (west_mode != RANDOM) return 0;
    if (next_index == noise_words) return 0;
    if (word_at(next_index)[35:32] == 4'd7 && (next_index / 16) % 37 == 5) return random_between(1, 200, 500);
    draw = int'(random_below(1, 100));
    if (draw < 60) return 0;
    if (draw < 88) return random_between(1, 1, 4);
    if (draw < 99) return random_between(1, 5, 30);
    return random_between(1, 100, 400);
  endfunction

  task automatic watch_east();
    logic [34:0] got;
    logic [34:0] wanted;
    if (!judging) return;
    if (in_quiet) begin
      east_pending = 1'b0;
      return;
    end
    got = {out_type, out_data};
    if (east_pending) begin
      if (!out_valid) fail($sformatf("out_valid fell before %s was accepted", part_of(east_index)));
      if (got != east_held) fail($sformatf("east word changed while waiting for out_ready: %09h became %09h", east_held, got));
    end
    if (out_valid && !east_armed) fail($sformatf("east word %09h presented while no stream is expected", got));
    east_pending = out_valid && !pin_out_ready;
    east_held = got;
    if (!(out_valid && pin_out_ready)) return;
    wanted = expected_word(east_index);
    if (got != wanted) begin
      mismatches = mismatches + 1;
      if (mismatches == 1) first_mismatch = east_index;
      if (mismatches <= 6) begin
        $display("stream mismatch in case %s at word %0d (%s): expected type %0d data %08h, got type %0d data %08h (%s)",
                 case_name, east_index, part_of(east_index), wanted[34:32], wanted[31:0], got[34:32], got[31:0], where_now());
      end
    end
    accept_cycles[east_index] = cycle;
    east_index = east_index + 1;
    if (got[34:32] == 3'(TYPE_END)) begin
      end_word_seen = 1'b1;
      end_word_cycle = cycle;
    end
    if ((got[34:32] == 3'(TYPE_END) && !abort_expected) || east_index == east_total) begin
      stream_done = 1'b1;
      east_armed = 1'b0;
      if (mismatches > 0) fail($sformatf("case %s: %0d of %0d result words differ, the first at word %0d (%s)",
                                         case_name, mismatches, east_index, first_mismatch, part_of(first_mismatch)));
    end
  endtask

  // An ABORT presented in cycle t in OUTPUT begins CLEAR in abort_cycle, t+3.
  // The words accepted up to abort_cycle and a word left standing in it
  // belong to the stream, and exactly one aborted end word follows. The phase
  // stays OUTPUT in the cycle after the end word is accepted, so an end word
  // accepted in abort_cycle or in either of the two cycles before it is
  // followed by an aborted one too.
  task automatic watch_abort();
    if (!judging || cycle != abort_cycle) return;
    if (!stream_done) begin
      abort_end_index = east_index + int'(out_valid && !pin_out_ready);
    end
    else if (end_word_cycle >= cycle - 2) begin
      abort_end_index = east_index;
      stream_done = 1'b0;
      east_armed = 1'b1;
    end
    else begin
      return;
    end
    abort_expected = 1'b1;
    east_total = abort_end_index + 1;
  endtask

  // The lanes take reset through the reset pipeline, so scan_out is judged
  // outside the reset window only.
  task automatic watch_scan();
    if (judging && !in_quiet && scan_out != 10'd0) fail($sformatf("scan_out is %03h with scan_enable low", scan_out));
  endtask

  task automatic present(int index);
    logic [39:0] word;
    word = word_at(index);
    in_valid = 1'b1;
    in_data = word[31:0];
    in_coil = word[35:32];
    in_tag = word[37:36];
    if (index == noise_words && first_cal_offer < 0) first_cal_offer = cycle;
  endtask

  task automatic drive_west();
    if (!west_on || west_index >= offer_limit) begin
      in_valid = 1'b0;
      return;
    end
    if (pin_in_valid && !in_ready) return;
    if (gap_left > 0) begin
      gap_left = gap_left - 1;
      in_valid = 1'b0;
      in_data = 32'(random_below(1, 32'hFFFF_FFFF));
      in_coil = 4'(random_below(1, 16));
      in_tag = 2'(random_below(1, 2));
      return;
    end
    present(west_index);
  endtask

  task automatic drive_east();
    case (east_mode)
      FULL_RATE: ready_level = east_index < east_hold_at;
      HELD_LOW: ready_level = 1'b0;
      default: begin
        if (east_index >= east_hold_at) begin
          ready_level = 1'b0;
        end
        else if (ready_left > 0) begin
          ready_left = ready_left - 1;
        end
        else if (ready_level) begin
          ready_level = 1'b0;
          ready_left = random_below(2, 8) == 0 ? 50 : random_between(2, 1, 50);
        end
        else begin
          ready_level = 1'b1;
          ready_left = random_between(2, 1, 30);
        end
      end
    endcase
    out_ready = ready_level;
  endtask

  event sampled;

  initial begin
    forever begin
      @(negedge clk);
      apply_inputs();
    end
  end

  initial begin
    forever begin
      @(posedge clk);
      cycle = cycle + 1;
      watch_reset();
      watch_register_port();
      watch_west();
      watch_east();
      watch_abort();
      watch_scan();
      update_reset();
      if (cycle > watchdog_cycles) fail($sformatf("watchdog: no verdict after %0d cycles", cycle));
      drive_west();
      drive_east();
      -> sampled;
    end
  end

  task automatic tick();
    @(sampled);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) tick();
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================
  // One process serves every access, so its checks are compiled once. Calls
  // follow one another without a gap, so reg_req stays high across
  // back-to-back accesses and the design sees one request every 3 cycles.
  event        access_request;
  event        access_done;
  bit          access_write;
  bit          access_check;
  logic [7:0]  access_address;
  logic [31:0] access_data;
  logic [31:0] access_value;
  string       access_what;

  initial begin
    int waited;
    string kind;
    forever begin
      @(access_request);
      reg_req = 1'b1;
      reg_write = access_write;
      reg_addr = access_address;
      reg_wdata = access_data;
      waited = 0;
      do begin
        tick();
        waited = waited + 1;
      end while (!reg_ack && waited < REG_TIMEOUT);
      kind = "read";
      if (access_write) kind = "write";
      if (!reg_ack) fail($sformatf("no reg_ack for a %s of register %02h", kind, access_address));
      if (waited != 3) fail($sformatf("reg_ack for a %s of register %02h in cycle t+%0d, not t+2", kind, access_address, waited - 1));
      access_value = reg_rdata;
      reg_req = 1'b0;
      if (access_write && access_address == CONTROL && access_data[1:0] == 2'b01) begin
        end_word_seen = 1'b0;
        start_cycle = cycle;
      end
      if (!access_write && access_address == STATUS) begin
        last_status = access_value;

        // a request of cycle t reads cycle t+1, which follows an end word of cycle t
        if (end_word_seen && end_word_cycle <= cycle - 2 && access_value[2:0] == 3'(PHASE_IDLE) && !access_value[4]) begin
          fail($sformatf("STATUS %02h: IDLE with done clear, request presented in cycle E+%0d after the end word of cycle E",
                         access_value, cycle - 2 - end_word_cycle));
        end
      end
      if (access_check && access_value != access_data) fail($sformatf("%s: register %02h reads %08h, expected %08h",
                                                                     access_what, access_address, access_value, access_data));
      -> access_done;
    end
  end

  task automatic access(bit write, bit check, logic [7:0] address, logic [31:0] data, string what);
    access_write = write;
    access_check = check;
    access_address = address;
    access_data = data;
    access_what = what;
    -> access_request;
    @(access_done);
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    access(1'b1, 1'b0, address, data, "");
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] value);
    access(1'b0, 1'b0, address, 32'hC0DE_0000 | 32'(address), "");
    value = access_value;
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] wanted, string what);
    access(1'b0, 1'b1, address, wanted, what);
  endtask

  // a request held through reset; the design takes it once its port is ready
  task automatic wait_held_request(logic [7:0] address, logic [31:0] wanted);
    int waited;
    waited = 0;
    while (!reg_ack && waited < REG_TIMEOUT) begin
      tick();
      waited = waited + 1;
    end
    if (!reg_ack) fail($sformatf("request to register %02h held through reset was never acknowledged", address));
    if (reg_rdata != wanted) fail($sformatf("request held through reset: register %02h reads %08h, expected %08h", address, reg_rdata, wanted));
    reg_req = 1'b0;
  endtask

  function automatic logic [31:0] status_word(int phase);
    if (phase == PHASE_IDLE) return 32'd0;
    return BUSY | 32'(phase);
  endfunction

  task automatic expect_reset_values(string what);
    expect_register(STATUS, 32'd0, what);
    expect_register(ERROR, 32'd0, what);
    expect_register(SWEEPS, 32'd6, what);
    expect_register(LEADING, 32'd4, what);
    expect_register(NOISE_SHIFT, 32'd0, what);
    expect_register(CAL_SHIFT, 32'd12, what);
    expect_register(NOISE_COUNT, 32'd0, what);
    expect_register(CAL_COUNT, 32'd0, what);
    expect_register(SKIP_COUNT, 32'd0, what);
    expect_register(SWEEP_COUNT, 32'd0, what);
    expect_register(SAT_COUNT, 32'd0, what);
  endtask

  task automatic write_config(logic [31:0] values [CONFIG_LINES]);
    write_register(SWEEPS, values[0]);
    write_register(LEADING, values[1]);
    write_register(NOISE_SHIFT, values[2]);
    write_register(CAL_SHIFT, values[3]);
  endtask

  task automatic expect_config(logic [31:0] values [CONFIG_LINES], string what);
    expect_register(SWEEPS, values[0], what);
    expect_register(LEADING, values[1], what);
    expect_register(NOISE_SHIFT, values[2], what);
    expect_register(CAL_SHIFT, values[3], what);
  endtask

  // ==========================================================================
  // Port control
  // ==========================================================================
  task automatic west_begin(int mode);
    west_on = 1'b1;
    west_mode = mode;
    west_index = 0;
    gap_left = 0;
    noise_seen = 0;
    cal_seen = 0;
    noise_words = first_cal_word;
    offer_limit = MAX_INPUT_WORDS;
    last_accept = -1;
    last_noise_accept = -1;
    first_cal_offer = -1;
    first_cal_accept = -1;
  endtask

  task automatic west_end();
    west_on = 1'b0;
  endtask

  // LEADING 17 to 31 sends 16 vectors
  task automatic east_arm();
    int leading;
    leading = config_words[1] > 16 ? 16 : int'(config_words[1]);
    east_armed = 1'b1;
    east_index = 0;
    east_total = FACTOR_WORDS + NORM_WORDS + 16 * leading + 1;
    own_end_index = east_total - 1;
    stream_done = 1'b0;
    mismatches = 0;
    first_mismatch = -1;
    end_flags_extra = 32'd0;
    abort_expected = 1'b0;
    abort_cycle = -1;
    if (east_total > expect_count) fail($sformatf("case %s holds %0d result words, LEADING %0d needs %0d", case_name, expect_count, leading, east_total));
  endtask

  task automatic east_disarm();
    east_armed = 1'b0;
  endtask

  task automatic set_east_mode(int mode);
    east_mode = mode;
    ready_left = 0;
    east_hold_at = MAX_EXPECT_WORDS;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  function automatic longint run_budget();
    return 20000 + 400 * longint'(input_count / 16) + 60000 * (longint'(config_words[0]) + 1) + 100 * longint'(expect_count);
  endfunction

  task automatic configure_run();
    step = {case_name, ": configuration"};
    write_config(config_words);
    expect_config(config_words, {case_name, " configuration read back"});
  endtask

  // START samples the configuration and clears the counters and flags; the
  // reads right after it fall before the first vector can complete.
  task automatic begin_run(int mode);
    step = {case_name, ": START"};
    east_arm();
    if (!west_on) west_begin(mode);
    west_mode = mode;
    write_register(CONTROL, START);
    in_ready_allowed = 1'b1;
    step = {case_name, ": NOISE"};
    expect_register(ERROR, 32'd0, "ERROR right after START");
    expect_register(SAT_COUNT, 32'd0, "SAT_COUNT right after START");
    restart_saturation_polling();
    expect_register(STATUS, status_word(PHASE_NOISE), "STATUS right after START");
    expect_register(NOISE_COUNT, 32'd0, "NOISE_COUNT right after START");
    expect_register(CAL_COUNT, 32'd0, "CAL_COUNT right after START");
    expect_register(SKIP_COUNT, 32'd0, "SKIP_COUNT right after START");
    expect_register(SWEEP_COUNT, 32'd0, "SWEEP_COUNT right after START");
  endtask

  // Phases must follow NOISE, CALIBRATE, SWEEP and OUTPUT in order, with busy
  // set and done clear until the end word.
  task automatic poll_status(inout int highest);
    logic [31:0] value;
    int phase;
    read_register(STATUS, value);
    phase = int'(value[2:0]);
    if (phase == PHASE_IDLE) begin
      if (!stream_done) fail($sformatf("STATUS %02h: IDLE before the end word", value));
      return;
    end
    if (value != status_word(phase)) fail($sformatf("STATUS %02h during a run", value));
    if (phase > PHASE_OUTPUT) fail($sformatf("STATUS %02h: phase %0d during a run", value, phase));
    if (phase < highest) fail($sformatf("STATUS %02h: phase %0d after phase %0d", value, phase, highest));
    if (phase > highest) begin
      highest = phase;
      step = $sformatf("%s: phase %0d", case_name, phase);
    end
  endtask

  task automatic poll_sweep_count(inout int finished);
    logic [31:0] value;
    longint seen_at;
    seen_at = cycle + 1;
    read_register(SWEEP_COUNT, value);
    if (value < finished || value > config_words[0]) fail($sformatf("SWEEP_COUNT %0d after %0d", value, finished));
    while (finished < int'(value)) begin
      finished = finished + 1;
      sweep_done_cycles[finished] = seen_at;
      $display("sweep %0d finished near cycle %0d", finished, seen_at);
    end
  endtask

  task automatic restart_saturation_polling();
    saturation_value = 32'd0;
    saturation_cycle = cycle;
    saturation_reads = 0;
    saturation_rising_reads = 0;
    saturation_largest_rise = 0;
    saturation_unplaced = 0;
    saturation_phase = PHASE_NOISE;
    for (int i = 0; i < 8; i++) saturation_in_phase[i] = 0;
  endtask

  // Two reads return the values of cycles as far apart as their acks, and
  // in each cycle between them every lane adds one report at most.
  task automatic poll_saturation();
    logic [31:0] value;
    longint rise;
    read_register(SAT_COUNT, value);
    rise = longint'(value) - longint'(saturation_value);
    if (value > 32'hFFFF) fail($sformatf("SAT_COUNT reads %08h, bits 31:16 set", value));
    if (rise < 0) fail($sformatf("SAT_COUNT fell from %0d to %0d", saturation_value, value));
    if (rise > LANES * (cycle - saturation_cycle)) fail($sformatf("SAT_COUNT rose from %0d to %0d in %0d cycles",
                                                                  saturation_value, value, cycle - saturation_cycle));
    saturation_reads = saturation_reads + 1;
    if (rise > 0) saturation_rising_reads = saturation_rising_reads + 1;
    if (rise > saturation_largest_rise) saturation_largest_rise = int'(rise);
    saturation_unplaced = saturation_unplaced + int'(rise);
    saturation_value = value;
    saturation_cycle = cycle;
  endtask

  task automatic place_saturations(int phase);
    if (phase == saturation_phase) saturation_in_phase[phase] = saturation_in_phase[phase] + saturation_unplaced;
    saturation_unplaced = 0;
    saturation_phase = phase;
  endtask

  task automatic poll_saturation_until(int words);
    longint limit;
    limit = cycle + run_budget();
    while (west_index < words) begin
      if (cycle > limit) fail($sformatf("time-out: %0d of %0d input words taken", west_index, words));
      poll_saturation();
    end
  endtask

  // SWEEP_COUNT and SAT_COUNT polling read STATUS every 16th access, so the
  // phase order is still checked.
  task automatic wait_stream(int poll);
    longint limit;
    int highest;
    int finished;
    int polls;
    limit = cycle + run_budget();
    highest = PHASE_NOISE;
    finished = 0;
    polls = 0;
    while (!stream_done) begin
      if (cycle > limit) fail($sformatf("time-out: %0d of %0d result words and %0d of %0d input words after %0d cycles",
                                        east_index, east_total, west_index, stop_count, run_budget()));
      polls = polls + 1;
      case (poll)
        POLL_STATUS: poll_status(highest);
        POLL_SWEEPS: begin
          if (polls % 16 == 0) poll_status(highest);
          else poll_sweep_count(finished);
        end
        POLL_SATURATION: begin
          if (polls % 16 == 0) begin
            poll_status(highest);
            place_saturations(int'(last_status[2:0]));
          end
          else poll_saturation();
        end
        default: tick();
      endcase
    end
    if (mismatches > 0) fail($sformatf("case %s: %0d of %0d result words differ, the first at word %0d (%s)",
                                       case_name, mismatches, east_total, first_mismatch, part_of(first_mismatch)));
  endtask

  // after the end word: IDLE with done, every listed input word taken, the
  // counters and flags of the case
  task automatic end_run();
    logic [31:0] value;
    int reads;
    step = {case_name, ": end"};
    reads = 0;
    do begin
      read_register(STATUS, value);
      reads = reads + 1;
    end while (value != DONE && reads < 6);
    if (value != DONE) fail($sformatf("STATUS %02h after the end word, expected 10 (IDLE, done)", value));
    west_end();
    if (west_index != stop_count) fail($sformatf("%0d input words accepted, expected %0d (line 11)", west_index, stop_count));
    expect_register(NOISE_COUNT, config_words[6], "NOISE_COUNT after the run");
    expect_register(CAL_COUNT, config_words[7], "CAL_COUNT after the run");
    expect_register(SKIP_COUNT, config_words[8], "SKIP_COUNT after the run");
    expect_register(SWEEP_COUNT, config_words[9], "SWEEP_COUNT after the run");
    expect_register(SAT_COUNT, config_words[12], "SAT_COUNT after the run");
    expect_register(ERROR, config_words[10] | end_flags_extra, "ERROR after the run");
    $display("case %s: %0d result words match, cycle %0d", case_name, east_total, cycle);
  endtask

  task automatic full_run(string name, int west_mode_of_run, int poll);
    load_case(name);
    configure_run();
    begin_run(west_mode_of_run);
    wait_stream(poll);
    end_run();
  endtask

  // rst_n alone for the given cycles; with a request presented in the cycle
  // before, whose acknowledge would fall in the first reset cycle
  task automatic apply_reset(int cycles, bit held_request);
    step = $sformatf("%s: reset", case_name);
    if (held_request) begin
      reg_req = 1'b1;
      reg_write = 1'b0;
      reg_addr = SWEEPS;
      tick();
    end
    rst_n = 1'b0;
    tick();
    east_disarm();
    in_ready_allowed = 1'b0;
    wait_cycles(cycles - 1);
    rst_n = 1'b1;
    if (held_request) wait_held_request(SWEEPS, 32'd6);
    while (quiet_edges > 0) tick();
  endtask

  // ABORT in NOISE, CALIBRATE or SWEEP. During CLEAR a START must be
  // ignored and flagged, and a second ABORT ignored.
  localparam int PLAIN          = 0;
  localparam int START_IN_CLEAR = 1;
  localparam int ABORT_IN_CLEAR = 2;

  task automatic abort_run(int extra);
    logic [31:0] value;
    int reads;
    step = {case_name, ": ABORT"};
    $display("ABORT at cycle %0d: %0d input words taken, last STATUS %02h", cycle, west_index, last_status);
    write_register(CONTROL, ABORT);
    in_ready_allowed = 1'b0;
    east_disarm();
    if (extra == START_IN_CLEAR) write_register(CONTROL, START);
    if (extra == ABORT_IN_CLEAR) write_register(CONTROL, ABORT);
    expect_register(STATUS, status_word(PHASE_CLEAR), "STATUS right after ABORT");
    reads = 0;
    do begin
      read_register(STATUS, value);
      reads = reads + 1;
      if (value != status_word(PHASE_CLEAR) && value != 32'd0) fail($sformatf("STATUS %02h while leaving CLEAR", value));
    end while (value != 32'd0 && reads < 12);
    if (value != 32'd0) fail("still in CLEAR 40 cycles after ABORT");
    wait_cycles(20);
    expect_register(STATUS, 32'd0, "STATUS 20 cycles after CLEAR");
    west_end();
    expect_config(config_words, "configuration after ABORT");
    if (extra == START_IN_CLEAR) begin
      read_register(ERROR, value);
      if (!value[4]) fail("START during CLEAR did not set START_BUSY");
    end
  endtask

  task automatic wait_input(int words);
    longint limit;
    limit = cycle + run_budget();
    while (west_index < words) begin
      if (cycle > limit) fail($sformatf("time-out: %0d of %0d input words taken", west_index, words));
      tick();
    end
  endtask

  task automatic wait_phase(int phase);
    longint limit;
    int highest;
    limit = cycle + run_budget();
    highest = PHASE_NOISE;
    while (highest < phase) begin
      if (cycle > limit) fail($sformatf("time-out waiting for phase %0d", phase));
      poll_status(highest);
    end
    if (highest != phase) fail($sformatf("phase %0d passed unseen", phase));
  endtask

  // Random back-pressure until the given word, which then stands on the port
  // with out_ready low for some cycles.
  task automatic hold_east_word(int index);
    longint limit;
    int standing;
    limit = cycle + run_budget();
    set_east_mode(RANDOM);
    east_hold_at = index;
    while (east_index < index) begin
      if (cycle > limit) fail($sformatf("time-out: %0d result words", east_index));
      tick();
    end
    if (east_index != index) fail($sformatf("result word %0d accepted while out_ready was held low", index));
    standing = 0;
    while (standing < 4) begin
      if (cycle > limit) fail("time-out waiting for a result word");
      tick();
      standing = out_valid ? standing + 1 : 0;
    end
  endtask

  // out_ready falls once the given word stands and stays low for the given
  // cycles, after full rate before it.
  task automatic hold_east_from(int index, int cycles);
    longint limit;
    limit = cycle + run_budget();
    set_east_mode(FULL_RATE);
    east_hold_at = index;
    while (east_index < index) begin
      if (cycle > limit) fail($sformatf("time-out: %0d result words", east_index));
      tick();
    end
    wait_cycles(cycles);
    if (east_index != index) fail($sformatf("result word %0d accepted while out_ready was held low", index));
    set_east_mode(FULL_RATE);
  endtask

  // ==========================================================================
  // Noise rate
  // ==========================================================================
  function automatic longint noise_gap(int vector);
    return noise_starts[vector + 1] - noise_starts[vector];
  endfunction

  // The gaps between the first words of successive noise vectors follow the
  // admission pattern, whose period can hold short and long gaps, so the rate
  // is averaged over whole periods from vector first to the last one. A window
  // in which no period of MAX_PERIOD vectors or fewer repeats three times fails.
  task automatic measure_rate(int first, string what, output real rate);
    int gaps;
    int period;
    int periods;
    bit repeats;
    string pattern;
    if (noise_seen > MAX_NOISE_STARTS) fail($sformatf("%s: %0d noise vectors, more than the %0d recorded", what, noise_seen, MAX_NOISE_STARTS));
    gaps = noise_seen - 1 - first;
    if (gaps < 3) fail($sformatf("%s: %0d noise vectors, too few for a rate from vector %0d", what, noise_seen, first));
    period = 0;
    for (int p = 1; p <= MAX_PERIOD && period == 0 && 3 * p <= gaps; p++) begin
      repeats = 1'b1;
      for (int i = first; i + p < first + gaps; i++) begin
        if (noise_gap(i) != noise_gap(i + p)) repeats = 1'b0;
      end
      if (repeats) period = p;
    end
    pattern = "";
    for (int i = first; i < first + gaps && i < first + MAX_PERIOD * 3; i++) pattern = $sformatf("%s %0d", pattern, noise_gap(i));
    if (period == 0) fail($sformatf("%s: the gaps between noise vectors %0d to %0d repeat with no period of %0d vectors or fewer:%s",
                                    what, first, noise_seen - 1, MAX_PERIOD, pattern));
    periods = gaps / period;
    rate = real'(noise_starts[first + periods * period] - noise_starts[first]) / real'(periods * period);
    pattern = "";
    for (int i = first; i < first + period; i++) pattern = $sformatf("%s %0d", pattern, noise_gap(i));
    $display("%s: noise vectors %0d to %0d start at gaps of%s cycles, %0.2f cycles a vector over %0d periods",
             what, first, first + periods * period, pattern, rate, periods);
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================
  // sample_cycles is the noise rate over whole periods of admission from
  // vector 16 on. sweep_cycles is the time between the first and the last
  // sweep completion divided by SWEEPS - 1, from SWEEP_COUNT polled every 3
  // cycles.
  task automatic test_workload();
    real sample_cycles;
    real sweep_cycles;
    real sweep_error;
    int sweeps;
    full_run_begin("workload", FULL_RATE);
    wait_stream(POLL_SWEEPS);
    end_run();
    sweeps = int'(config_words[0]);
    if (sweeps < 2) fail("sweep_cycles needs SWEEPS of 2 or more");
    measure_rate(RATE_FIRST, "workload", sample_cycles);
    sweep_cycles = real'(sweep_done_cycles[sweeps] - sweep_done_cycles[1]) / real'(sweeps - 1);
    $display("FIGURE sample_cycles %0.2f", sample_cycles);
    $display("FIGURE sweep_cycles %0.1f", sweep_cycles);

    // A sweep takes about 32,600 cycles. One more cycle a row in pass 1 of
    // the two same-bank steps adds 480 cycles (1.5%), so a sweep more than 1%
    // off that figure fails.
    sweep_error = sweep_cycles / SWEEP_CYCLES - 1.0;
    if (sweep_error > SWEEP_TOLERANCE || sweep_error < -SWEEP_TOLERANCE) fail($sformatf("sweep_cycles %0.1f, %0.2f%% off %0.0f",
                                                                                      sweep_cycles, 100.0 * sweep_error, SWEEP_CYCLES));
  endtask

  task automatic full_run_begin(string name, int mode);
    load_case(name);
    configure_run();
    begin_run(mode);
  endtask

  // ==========================================================================
  // Test: gaps
  // ==========================================================================
  task automatic test_gaps();
    set_east_mode(RANDOM);
    full_run_begin("short_a", RANDOM);
    wait_stream(POLL_STATUS);
    end_run();
    if (first_cal_offer != last_noise_accept) fail("the first calibration word did not follow the last noise word");
    $display("first calibration word offered right behind the last noise word, accepted %0d cycles later",
             first_cal_accept - first_cal_offer);
  endtask

  // ==========================================================================
  // Test: malformed, extremes, zero_noise, graded
  // ==========================================================================
  task automatic test_malformed();
    full_run("malformed", FULL_RATE, POLL_STATUS);
  endtask

  // graded whitens with shifts of 21 to 26, which no other case reaches
  task automatic test_extremes();
    full_run("extremes", FULL_RATE, POLL_STATUS);
    apply_reset(RESET_CYCLES, 1'b0);
    expect_reset_values("after reset");
    full_run("zero_noise", FULL_RATE, POLL_STATUS);
    full_run("graded", FULL_RATE, POLL_STATUS);
  endtask

  // ==========================================================================
  // Test: two_runs
  // ==========================================================================
  // The second run's configuration is written during the first run's NOISE,
  // so the first run must keep what START sampled.
  localparam int VECTOR_HOLD = 150;

  task automatic test_two_runs();
    full_run_begin("short_a", FULL_RATE);
    read_other_config("short_b");
    wait_input(16);
    write_config(other_config);
    expect_config(other_config, "configuration written during a run");
    wait_stream(POLL_STATUS);
    end_run();
    expect_config(other_config, "configuration after the run");
    load_case("short_b");
    begin_run(FULL_RATE);

    // The last nine norm words fill the east queue and output register, so
    // lane 3 reads the first vector with no credit left after two words. Its
    // own FIFO must hold the reads back to four.
    wait_phase(PHASE_OUTPUT);
    step = "short_b: east port held at the vectors";
    hold_east_from(FACTOR_WORDS + NORM_WORDS - 9, VECTOR_HOLD);
    wait_stream(POLL_STATUS);
    end_run();
    full_run("converged", FULL_RATE, POLL_STATUS);
  endtask

  // ==========================================================================
  // Test: reset_phases
  // ==========================================================================
  task automatic reset_in_phase(int phase);
    int target;
    full_run_begin("short_a", FULL_RATE);
    case (phase)
      PHASE_NOISE: begin
        target = random_between(0, 32, first_cal_word - 8);
        wait_input(target);
        wait_cycles(random_between(0, 0, 5));
        expect_register(STATUS, status_word(PHASE_NOISE), "STATUS before reset");
      end
      PHASE_CALIBRATE: begin
        target = random_between(0, first_cal_word + 16 * 20, stop_count - 16 * 10);
        wait_input(target);
        wait_cycles(random_between(0, 0, 5));
        expect_register(STATUS, status_word(PHASE_CALIBRATE), "STATUS before reset");
      end
      PHASE_SWEEP: begin
        wait_phase(PHASE_SWEEP);
        wait_cycles(random_between(0, 50, 5000));
        expect_register(STATUS, status_word(PHASE_SWEEP), "STATUS before reset");
      end
      default: begin
        wait_phase(PHASE_OUTPUT);
        hold_east_word(random_between(0, 5, expect_count - 20));
      end
    endcase
    $display("reset in phase %0d at cycle %0d: %0d input and %0d result words taken", phase, cycle, west_index, east_index);
    apply_reset(RESET_CYCLES, 1'b1);
    west_end();
    set_east_mode(FULL_RATE);
    expect_reset_values("after reset");
    full_run("short_b", FULL_RATE, POLL_STATUS);
  endtask

  task automatic test_reset_phases();
    reset_in_phase(PHASE_NOISE);
    reset_in_phase(PHASE_CALIBRATE);
    reset_in_phase(PHASE_SWEEP);
    reset_in_phase(PHASE_OUTPUT);
  endtask

  // ==========================================================================
  // Test: reset_min
  // ==========================================================================
  // In the first cycle after the reset an input word, a read of SWEEPS and
  // out_ready are presented together. The read must be answered with the
  // reset value, the word must wait for the next START, and the east port
  // must stay quiet.
  task automatic reset_and_present(string next_case);
    step = {case_name, ": minimum reset"};
    rst_n = 1'b0;
    tick();
    east_disarm();
    in_ready_allowed = 1'b0;
    west_end();
    wait_cycles(RESET_CYCLES - 2);
    load_case(next_case);
    west_begin(FULL_RATE);
    set_east_mode(FULL_RATE);
    tick();
    rst_n = 1'b1;
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = SWEEPS;
    wait_held_request(SWEEPS, 32'd6);
    wait_cycles(random_between(0, 0, 30));
    if (west_index != 0) fail("input word taken before START");
  endtask

  task automatic test_reset_min();
    int point;
    full_run_begin("short_a", FULL_RATE);
    point = random_between(0, 200, 30000);
    wait_cycles(point);
    $display("minimum reset %0d cycles after START", point);
    reset_and_present("short_b");
    configure_run();
    begin_run(FULL_RATE);
    point = random_between(0, 200, 30000);
    wait_cycles(point);
    $display("minimum reset %0d cycles after START", point);
    reset_and_present("short_b");
    configure_run();
    begin_run(FULL_RATE);
    wait_stream(POLL_STATUS);
    end_run();

    // reset in IDLE, with every lane's clock gated
    wait_cycles(200);
    step = "IDLE after a run";
    reset_and_present("short_a");
    expect_reset_values("after a reset in IDLE");
    configure_run();
    begin_run(FULL_RATE);
    wait_stream(POLL_STATUS);
    end_run();
  endtask

  // ==========================================================================
  // Test: abort
  // ==========================================================================
  task automatic idle_control_write(logic [31:0] data);
    write_register(CONTROL, data);
    expect_register(STATUS, 32'd0, $sformatf("STATUS after CONTROL %0d in IDLE", data));
    wait_cycles(20);
    expect_register(STATUS, 32'd0, $sformatf("STATUS after CONTROL %0d in IDLE", data));
  endtask

  // ABORT with the given result word standing and out_ready low for stall
  // cycles more; a second ABORT during CLEAR must change nothing. The word is
  // then taken, followed by exactly one aborted end word.
  task automatic abort_in_output(int index, int stall);
    logic [31:0] value;
    int waited;
    wait_phase(PHASE_OUTPUT);
    hold_east_word(index);
    wait_cycles(stall);
    $display("ABORT in OUTPUT with result word %0d (%s) standing for %0d cycles or more", east_index, part_of(east_index), stall + 4);
    step = {case_name, ": ABORT in OUTPUT"};
    write_register(CONTROL, ABORT);
    in_ready_allowed = 1'b0;
    abort_expected = 1'b1;
    abort_end_index = east_index + 1;
    abort_flags = config_words[10] | end_flags_extra;
    east_total = abort_end_index + 1;
    expect_register(STATUS, status_word(PHASE_CLEAR), "STATUS after ABORT in OUTPUT");
    write_register(CONTROL, ABORT);
    wait_cycles(30);
    expect_register(STATUS, status_word(PHASE_CLEAR), "STATUS while the aborted run waits for out_ready");
    set_east_mode(FULL_RATE);
    waited = 0;
    while (!stream_done) begin
      if (waited > 200) fail("no aborted end word 200 cycles after out_ready rose");
      tick();
      waited = waited + 1;
    end
    waited = 0;
    do begin
      read_register(STATUS, value);
      waited = waited + 1;
    end while (value != DONE && waited < 6);
    if (value != DONE) fail($sformatf("STATUS %02h after the aborted end word, expected 10 (IDLE, done)", value));
    west_end();
    wait_cycles(20);
    expect_config(config_words, "configuration after ABORT");
    expect_register(ERROR, config_words[10] | end_flags_extra, "ERROR after ABORT in OUTPUT");
  endtask

  task automatic test_abort();
    logic [31:0] value;

    // ABORT in NOISE, then ABORT and START+ABORT in IDLE
    full_run_begin("short_a", FULL_RATE);
    wait_input(random_between(0, 32, first_cal_word - 8));
    abort_run(START_IN_CLEAR);
    idle_control_write(ABORT);
    idle_control_write(START | ABORT);

    // START while busy is ignored and flagged
    full_run_begin("short_b", FULL_RATE);
    wait_input(32);
    write_register(CONTROL, START);
    end_flags_extra = START_BUSY;
    expect_register(STATUS, status_word(PHASE_NOISE), "STATUS after START while busy");
    read_register(ERROR, value);
    if (!value[4]) fail("START while busy did not set START_BUSY");
    wait_stream(POLL_STATUS);
    end_run();

    // ABORT in CALIBRATE
    full_run_begin("short_a", FULL_RATE);
    wait_input(random_between(0, first_cal_word + 16 * 10, stop_count - 16 * 10));
    expect_register(STATUS, status_word(PHASE_CALIBRATE), "STATUS before ABORT");
    abort_run(PLAIN);
    full_run("short_b", FULL_RATE, POLL_STATUS);

    // ABORT in SWEEP
    full_run_begin("short_a", FULL_RATE);
    wait_phase(PHASE_SWEEP);
    wait_cycles(random_between(0, 100, 8000));
    expect_register(STATUS, status_word(PHASE_SWEEP), "STATUS before ABORT");
    abort_run(ABORT_IN_CLEAR);
    full_run("short_b", FULL_RATE, POLL_STATUS);

    // ABORT in OUTPUT with a word standing
    full_run_begin("short_a", FULL_RATE);
    abort_in_output(random_between(0, 20, 300), 0);
    full_run("short_b", FULL_RATE, POLL_STATUS);

    // START and ABORT in one access while busy: ABORT alone
    full_run_begin("short_a", FULL_RATE);
    wait_input(random_between(0, 32, first_cal_word - 8));
    step = "short_a: START+ABORT";
    write_register(CONTROL, START | ABORT);
    in_ready_allowed = 1'b0;
    east_disarm();
    expect_register(STATUS, status_word(PHASE_CLEAR), "STATUS after START+ABORT");
    wait_cycles(40);
    expect_register(STATUS, 32'd0, "STATUS 40 cycles after START+ABORT");
    read_register(ERROR, value);
    if (value[4]) fail("START+ABORT set START_BUSY");
    west_end();

    // ABORT with the run's own end word standing
    full_run_begin("short_b", FULL_RATE);
    abort_in_output(expect_count - 1, 0);
  endtask

  // ==========================================================================
  // Test: regs
  // ==========================================================================
  function automatic string register_name(int address);
    case (address)
      CONTROL: return "CONTROL";
      STATUS: return "STATUS";
      ERROR: return "ERROR";
      SWEEPS: return "SWEEPS";
      LEADING: return "LEADING";
      NOISE_SHIFT: return "NOISE_SHIFT";
      CAL_SHIFT: return "CAL_SHIFT";
      NOISE_COUNT: return "NOISE_COUNT";
      CAL_COUNT: return "CAL_COUNT";
      SKIP_COUNT: return "SKIP_COUNT";
      SWEEP_COUNT: return "SWEEP_COUNT";
      ID: return "ID";
      SAT_COUNT: return "SAT_COUNT";
      default: return "an unlisted address";
    endcase
  endfunction

  task automatic test_regs();
    logic [31:0] value;
    logic [31:0] pattern;

    // every address after reset, back to back
    step = "register map after reset";
    for (int address = 0; address < 256; address++) begin
      case (address)
        SWEEPS: pattern = 32'd6;
        LEADING: pattern = 32'd4;
        CAL_SHIFT: pattern = 32'd12;
        ID: pattern = ID_VALUE;
        default: pattern = 32'd0;
      endcase
      expect_register(8'(address), pattern, {"reset value of ", register_name(address)});
    end

    // configuration fields
    step = "configuration registers";
    for (int round = 0; round < 4; round++) begin
      case (round)
        0: pattern = 32'hFFFF_FFFF;
        1: pattern = 32'h0000_0000;
        2: pattern = 32'hA5A5_A5A5;
        default: pattern = 32'h5A5A_5A5A;
      endcase
      write_register(SWEEPS, pattern);
      write_register(LEADING, pattern);
      write_register(NOISE_SHIFT, pattern);
      write_register(CAL_SHIFT, pattern);
      expect_register(SWEEPS, pattern & 32'hF, "SWEEPS bits 3:0");
      expect_register(LEADING, pattern & 32'h1F, "LEADING bits 4:0");
      expect_register(NOISE_SHIFT, pattern & 32'hF, "NOISE_SHIFT bits 3:0");
      expect_register(CAL_SHIFT, pattern & 32'hF, "CAL_SHIFT bits 3:0");
    end
    for (int leading = 0; leading < 32; leading++) begin
      write_register(LEADING, 32'(leading));
      expect_register(LEADING, 32'(leading), "LEADING read back");
    end

    // read-only and unlisted addresses ignore writes
    step = "read-only and unlisted addresses";
    write_register(SWEEPS, 32'd9);
    write_register(LEADING, 32'd21);
    write_register(NOISE_SHIFT, 32'd3);
    write_register(CAL_SHIFT, 32'd7);
    for (int address = 1; address < 256; address++) begin
      if (address < SWEEPS || address > CAL_SHIFT) write_register(8'(address), 32'hFFFF_FFFF);
    end
    for (int address = 0; address < 256; address++) begin
      case (address)
        SWEEPS: pattern = 32'd9;
        LEADING: pattern = 32'd21;
        NOISE_SHIFT: pattern = 32'd3;
        CAL_SHIFT: pattern = 32'd7;
        ID: pattern = ID_VALUE;
        default: pattern = 32'd0;
      endcase
      expect_register(8'(address), pattern, {register_name(address), " after writes to read-only and unlisted addresses"});
    end

    // START_BUSY and write-1-to-clear
    full_run_begin("short_a", FULL_RATE);
    write_register(CONTROL, START);
    read_register(ERROR, value);
    if (!value[4]) fail($sformatf("ERROR %02h after START while busy, START_BUSY clear", value));
    write_register(ERROR, 32'd0);
    read_register(ERROR, pattern);
    if ((pattern & value) != value) fail($sformatf("writing 0 to ERROR cleared a flag: %02h became %02h", value, pattern));
    write_register(ERROR, START_BUSY);
    read_register(ERROR, pattern);
    if (pattern[4]) fail("writing 1 to START_BUSY did not clear it");
    if ((pattern & value & 32'hF) != (value & 32'hF)) fail($sformatf("clearing START_BUSY cleared another flag: %02h became %02h", value, pattern));
    expect_register(STATUS, status_word(PHASE_NOISE), "STATUS after START while busy");

    // a write during a run is stored
    write_register(SWEEPS, 32'd11);
    expect_register(SWEEPS, 32'd11, "SWEEPS written during a run");

    // nothing after the 240th calibration vector
    step = "short_a: after the 240th calibration vector";
    wait_input(stop_count);
    wait_cycles(2000);
    if (west_index != stop_count) fail("a word was taken after the 240th calibration vector");
    expect_register(CAL_COUNT, 32'd240, "CAL_COUNT after the 240th calibration vector");
    expect_register(NOISE_COUNT, config_words[6], "NOISE_COUNT after the 240th calibration vector");
    expect_register(SAT_COUNT, config_words[12], "SAT_COUNT after the 240th calibration vector");
    read_register(STATUS, value);
    if (value != status_word(PHASE_CALIBRATE) && value != status_word(PHASE_SWEEP)) fail($sformatf("STATUS %02h 2000 cycles after the last vector", value));
    config_words[0] = 32'd11;
    abort_run(PLAIN);
    expect_register(ID, ID_VALUE, "ID");
  endtask

  // ==========================================================================
  // Test: calib_behind
  // ==========================================================================
  task automatic test_calib_behind();
    full_run_begin("short_b", FULL_RATE);
    wait_stream(POLL_STATUS);
    end_run();
    if (first_cal_offer != last_noise_accept) fail("the first calibration word was not offered right behind the last noise word");
    $display("first calibration word offered in the cycle after the last noise word, accepted %0d cycles later",
             first_cal_accept - first_cal_offer);
  endtask

  // ==========================================================================
  // Test: sat_count
  // ==========================================================================
  // extremes saturates in every phase. Its first corner vector starts at
  // input word 32, so SAT_COUNT must read 0 through START's clear until then.
  localparam int FIRST_CORNER_WORD = 32;

  task automatic expect_no_saturation_before_corner(string what);
    longint limit;
    int reads;
    limit = cycle + run_budget();
    reads = 0;
    while (west_index < FIRST_CORNER_WORD || reads < 8) begin
      if (cycle > limit) fail($sformatf("time-out: %0d of %0d input words taken", west_index, FIRST_CORNER_WORD));
      expect_register(SAT_COUNT, 32'd0, what);
      reads = reads + 1;
    end
    saturation_cycle = cycle;
  endtask

  task automatic test_sat_count();
    logic [31:0] value;
    logic [31:0] held;

    // reset value, then a whole run read every 3 cycles
    step = "SAT_COUNT after the first reset";
    expect_reset_values("after the first reset");
    full_run_begin("extremes", FULL_RATE);
    wait_stream(POLL_SATURATION);
    $display("SAT_COUNT read %0d times during the run, %0d reads saw it rise, by %0d at most",
             saturation_reads, saturation_rising_reads, saturation_largest_rise);
    $display("SAT_COUNT rises placed in NOISE %0d, CALIBRATE %0d, SWEEP %0d, last read %0d",
             saturation_in_phase[PHASE_NOISE], saturation_in_phase[PHASE_CALIBRATE],
             saturation_in_phase[PHASE_SWEEP], saturation_value);
    end_run();
    if (saturation_in_phase[PHASE_NOISE] == 0) fail("no SAT_COUNT rise read within NOISE");
    if (saturation_in_phase[PHASE_CALIBRATE] == 0) fail("no SAT_COUNT rise read within CALIBRATE");

    // held in IDLE, cleared by a second START
    step = "extremes: IDLE after the run";
    wait_cycles(30);
    expect_register(SAT_COUNT, config_words[12], "SAT_COUNT 30 cycles after the run");
    begin_run(FULL_RATE);
    expect_no_saturation_before_corner("SAT_COUNT during the clear of a second START");

    // ABORT in CALIBRATE while the lanes report; the count holds after CLEAR
    poll_saturation_until(first_cal_word + 16 * 60);
    expect_register(STATUS, status_word(PHASE_CALIBRATE), "STATUS before ABORT");
    poll_saturation();
    held = saturation_value;
    abort_run(PLAIN);
    read_register(SAT_COUNT, value);
    if (value < held) fail($sformatf("SAT_COUNT fell from %0d to %0d across ABORT", held, value));
    wait_cycles(30);
    expect_register(SAT_COUNT, value, "SAT_COUNT in IDLE after ABORT");
    $display("SAT_COUNT %0d before ABORT, %0d after CLEAR", held, value);

    // a third START, then reset in CALIBRATE while the lanes report
    begin_run(FULL_RATE);
    expect_no_saturation_before_corner("SAT_COUNT during the clear of a START after ABORT");
    poll_saturation_until(first_cal_word + 16 * 40);
    expect_register(STATUS, status_word(PHASE_CALIBRATE), "STATUS before reset");
    poll_saturation();
    if (saturation_value == 0) fail("SAT_COUNT still 0 in CALIBRATE of extremes");
    $display("reset in CALIBRATE with SAT_COUNT at %0d", saturation_value);
    apply_reset(RESET_CYCLES, 1'b0);
    west_end();
    set_east_mode(FULL_RATE);
    expect_reset_values("after a reset in CALIBRATE");
    repeat (16) expect_register(SAT_COUNT, 32'd0, "SAT_COUNT after a reset in CALIBRATE");
  endtask

  // ==========================================================================
  // Test: edges
  // ==========================================================================
  // ABORT on each cycle of windows around two hand-overs, vectors retiring
  // from lane 3 and the end word entering the east queue; STATUS in each
  // cycle after the end word; the noise rate of sources that always have a
  // vector. +part=retire, ends or rate runs one part alone.
  localparam int RETIRE_VECTORS  = 6;
  localparam int LONG_GAP        = 150;
  localparam int BEFORE_RISE     = 12;
  localparam int AFTER_RISE      = 4;
  localparam int RISE_TIMEOUT    = 3000;
  localparam int LAST_BEFORE     = 4;
  localparam int LAST_AFTER      = 6;
  localparam int NORM_BEFORE     = 1;
  localparam int NORM_AFTER      = 1;
  localparam int END_TIMEOUT     = 300;
  localparam int RATE_VECTORS    = 120;
  localparam int GAP_VECTORS     = 80;
  localparam int IDLE_CYCLES     = 5;
  localparam int DRAIN_CYCLES    = 1500;

  function automatic string signed_offset(longint offset);
    return $sformatf("%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
  endfunction

  // NOISE offers six noise vectors back to back and counts from START's
  // acknowledge; CALIBRATE offers calibration vectors alone and counts from
  // the acceptance of the third one's last word.
  task automatic start_retire_trial(int phase, output longint mark);
    west_begin(FULL_RATE);
    if (phase == PHASE_NOISE) begin
      noise_words = 16 * RETIRE_VECTORS;
      offer_limit = noise_words;
    end
    else begin
      noise_words = 0;
    end
    begin_run(FULL_RATE);
    mark = start_cycle;
    if (phase == PHASE_CALIBRATE) begin
      wait_input(48);
      mark = last_accept;
    end
  endtask

  // The first vectors are admitted close together until the triangle is
  // full, and the next ones as the first and second retire from lane 3. A
  // first run reads NOISE_COUNT or CAL_COUNT and takes the first rise after a
  // gap of LONG_GAP cycles and the rise after it; in the runs that follow,
  // ABORT is acknowledged on each cycle from BEFORE_RISE cycles before either
  // rise to AFTER_RISE cycles after it.
  task automatic abort_as_vectors_retire(int phase);
    logic [31:0] value;
    logic [31:0] seen;
    logic [7:0] counter;
    longint mark;
    longint last_rise;
    longint rises [2];
    int found;
    string what;
    counter = CAL_COUNT;
    what = "the third calibration vector";
    if (phase == PHASE_NOISE) begin
      counter = NOISE_COUNT;
      what = "START";
    end
    load_case("graded");
    configure_run();
    start_retire_trial(phase, mark);
    read_register(counter, seen);
    last_rise = cycle;
    found = 0;
    while (found < 2) begin
      if (cycle > mark + RISE_TIMEOUT) fail($sformatf("%s at %0d, no admission after a retirement %0d cycles after %s",
                                                     register_name(counter), seen, RISE_TIMEOUT, what));
      read_register(counter, value);
      if (value != seen) begin
        if (value != seen + 1) fail($sformatf("%s rose from %0d to %0d in 3 cycles", register_name(counter), seen, value));
        if (found > 0 || cycle - last_rise > LONG_GAP) begin
          rises[found] = cycle - 1 - mark;
          found = found + 1;
        end
        seen = value;
        last_rise = cycle;
      end
    end
    $display("%s reaches %0d and %0d in cycles %0d and %0d after %s", register_name(counter), seen - 1, seen, rises[0], rises[1], what);
    abort_run(PLAIN);

    for (longint offset = rises[0] - BEFORE_RISE; offset <= rises[1] + AFTER_RISE; offset++) begin
      if (offset > rises[0] + AFTER_RISE && offset < rises[1] - BEFORE_RISE) continue;
      start_retire_trial(phase, mark);
      if (cycle > mark + offset - 3) fail($sformatf("cycle %0d is past the request planned for cycle %0d", cycle, mark + offset - 2));
      wait_cycles(int'(mark + offset - 3 - cycle));
      $display("ABORT acknowledged %0d cycles after %s", offset, what);
      abort_run(PLAIN);
    end
  endtask

  // Polls STATUS until the stream nears its end, then steps single cycles,
  // so that the caller resumes in the cycle of the end word.
  task automatic wait_stream_end();
    longint limit;
    int highest;
    limit = cycle + run_budget();
    highest = PHASE_NOISE;
    while (!stream_done) begin
      if (cycle > limit) fail($sformatf("time-out: %0d of %0d result words after %0d cycles", east_index, east_total, run_budget()));
      if (east_index < east_total - 24) poll_status(highest);
      else tick();
    end
    if (cycle != end_word_cycle) fail($sformatf("the end word of cycle %0d was seen in cycle %0d", end_word_cycle, cycle));
  endtask

  // Two reads of STATUS, the first from a request presented in cycle
  // E+offset after the end word of cycle E. Each returns a cycle from E+2
  // on, which must read IDLE with done.
  task automatic status_after_end(int offset, output string seen);
    logic [31:0] value;
    if (cycle != end_word_cycle) fail($sformatf("STATUS after the end word of cycle %0d asked in cycle %0d", end_word_cycle, cycle));
    wait_cycles(offset - 1);
    seen = "";
    repeat (2) begin
      read_register(STATUS, value);
      seen = {seen, $sformatf(" E+%0d %02h", cycle - 2 - end_word_cycle, value)};
      if (value != DONE) fail({"STATUS after the end word, from requests presented in", seen, ", expected 10 (IDLE, done)"});
    end
  endtask

  task automatic normal_run(int status_offset);
    string seen;
    begin_run(FULL_RATE);
    wait_stream_end();
    status_after_end(status_offset, seen);
    $display("STATUS after the end word:%s", seen);
    end_run();
  endtask

  // One run with ABORT presented in cycle L+offset, L being the cycle of the
  // last word before the end word. L is predicted from the acceptance of the
  // anchor word by the reference run's distance, and checked when it comes.
  task automatic abort_near_end(int anchor, longint distance, int offset, int status_offset);
    logic [31:0] value;
    longint limit;
    longint present_at;
    longint last_cycle;
    int highest;
    int waited;
    string outcome;
    begin_run(FULL_RATE);
    limit = cycle + run_budget();
    highest = PHASE_NOISE;
    while (east_index <= anchor) begin
      if (cycle > limit) fail($sformatf("time-out: %0d of %0d result words after %0d cycles", east_index, east_total, run_budget()));
      poll_status(highest);
    end
    present_at = accept_cycles[anchor] + distance + offset;
    last_cycle = accept_cycles[anchor] + distance;
    if (cycle >= present_at) fail($sformatf("ABORT for cycle L%s planned too late", signed_offset(offset)));
    wait_cycles(int'(present_at - 1 - cycle));

    step = $sformatf("%s: ABORT in L%s", case_name, signed_offset(offset));
    abort_cycle = present_at + 3;
    abort_flags = config_words[10] | end_flags_extra;
    write_register(CONTROL, ABORT);
    waited = 0;
    while ((!stream_done || cycle < abort_cycle) && waited < END_TIMEOUT) begin
      tick();
      waited = waited + 1;
    end

    // the end word well ahead of ABORT, or an aborted end word
    if (stream_done && !abort_expected) begin
      outcome = $sformatf("end word in L%s, ABORT ignored", signed_offset(end_word_cycle - last_cycle));
      expect_register(STATUS, DONE, "STATUS after ABORT in IDLE");
    end
    else if (stream_done) begin
      status_after_end(status_offset, outcome);
      outcome = $sformatf("%0d stream words, aborted end word in L%s, STATUS%s",
                          abort_end_index, signed_offset(end_word_cycle - last_cycle), outcome);
    end
    else begin
      read_register(STATUS, value);
      fail($sformatf("no aborted end word %0d cycles after ABORT in L%s: %0d result words taken, STATUS %02h",
                     END_TIMEOUT, signed_offset(offset), east_index, value));
    end
    if (east_index >= own_end_index && !(abort_expected && abort_end_index < own_end_index) && accept_cycles[own_end_index - 1] != last_cycle) begin
      fail($sformatf("the last word before the end word came in cycle %0d, the reference run gives %0d", accept_cycles[own_end_index - 1], last_cycle));
    end
    $display("ABORT presented in L%s, CLEAR from L%s: %s", signed_offset(offset), signed_offset(offset + 3), outcome);

    // in_valid falls before the next START, as after other runs: a word still
    // presented from this run when START is written spoils column 0 of the
    // next run's result
    west_end();
    expect_register(ERROR, config_words[10] | end_flags_extra, "ERROR after ABORT near the end word");
    expect_config(config_words, "configuration after ABORT near the end word");
  endtask

  // A normal run of the case with the given LEADING gives the distance from
  // the anchor word, 16 words before the last, to the last word.
  task automatic reference_run(string name, int leading, int status_offset, output int anchor, output longint distance);
    load_case(name);
    config_words[1] = 32'(leading);
    configure_run();
    normal_run(status_offset);
    anchor = own_end_index - 17;
    distance = accept_cycles[own_end_index - 1] - accept_cycles[anchor];
    $display("LEADING %0d: the last word before the end word comes %0d cycles after word %0d, the end word %0d cycles after it",
             leading, distance, anchor, end_word_cycle - accept_cycles[own_end_index - 1]);
  endtask

  task automatic abort_sweep(int anchor, longint distance, int first, int last, inout int trials);
    for (int offset = first; offset <= last; offset++) begin
      abort_near_end(anchor, distance, offset, 1 + trials % 6);
      trials = trials + 1;
    end
  endtask

  // A noise-only source of the workload's vectors, SWEEPS 0; ABORT ends the
  // run once the triangle has drained.
  task automatic noise_rate(int vectors, int gap);
    real rate;
    string what;
    what = gap == 0 ? $sformatf("%0d vectors back to back", vectors) : $sformatf("%0d vectors %0d cycles apart", vectors, gap);
    load_case("workload");
    config_words[0] = 32'd0;
    configure_run();
    west_begin(gap == 0 ? FULL_RATE : VECTOR_GAP);
    noise_words = 16 * vectors;
    offer_limit = noise_words;
    vector_gap = gap;
    begin_run(west_mode);
    wait_input(noise_words);
    wait_cycles(DRAIN_CYCLES);
    expect_register(STATUS, status_word(PHASE_NOISE), {what, ": STATUS"});
    expect_register(NOISE_COUNT, 32'(vectors), {what, ": NOISE_COUNT"});
    abort_run(PLAIN);
    measure_rate(RATE_FIRST, what, rate);
    if (rate > SAMPLE_LIMIT) fail($sformatf("%s: %0.2f cycles a noise vector, above %0.0f", what, rate, SAMPLE_LIMIT));
  endtask

  task automatic test_edges();
    string part;
    int anchor;
    longint distance;
    int trials;
    if (!$value$plusargs("part=%s", part)) part = "all";
    if (part != "all" && part != "retire" && part != "ends" && part != "rate") fail({"unknown part ", part});
    trials = 0;

    // ABORT as vectors retire, then a whole run
    if (part == "all" || part == "retire") begin
      step = "ABORT as noise vectors retire";
      abort_as_vectors_retire(PHASE_NOISE);
      step = "ABORT as calibration vectors retire";
      abort_as_vectors_retire(PHASE_CALIBRATE);
    end
    if (part != "rate") reference_run("zero_noise", 1, 1, anchor, distance);

    // ABORT around the end word with out_ready high; with out_ready low and
    // the end word waiting behind eight words in the east queue; with
    // LEADING 0; then a whole run
    if (part == "all" || part == "ends") begin
      abort_sweep(anchor, distance, -LAST_BEFORE, LAST_AFTER, trials);
      begin_run(FULL_RATE);
      abort_in_output(own_end_index - 9, random_between(0, 96, 2996));
      reference_run("zero_noise", 0, 2, anchor, distance);
      abort_sweep(anchor, distance, -NORM_BEFORE, NORM_AFTER, trials);
      load_case("graded");
      configure_run();
      normal_run(3);
    end

    // noise rate
    if (part == "all" || part == "rate") begin
      noise_rate(RATE_VECTORS, 0);
      noise_rate(GAP_VECTORS, IDLE_CYCLES);
    end
  endtask

  // The test runs in a process of its own, which keeps the main process's
  // body, and its compile time, from growing with it.
  event edges_request;
  event edges_done;

  initial begin
    forever begin
      @(edges_request);
      test_edges();
      -> edges_done;
    end
  end

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    rst_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 8'd0;
    reg_wdata = 32'd0;
    in_valid = 1'b0;
    in_data = 32'd0;
    in_coil = 4'd0;
    in_tag = 2'd0;
    out_ready = 1'b0;
    scan_enable = 1'b0;
    scan_in = 10'd0;
    cycle = 0;
    judging = 1'b0;
    quiet_edges = 0;
    in_quiet = 1'b0;
    ack_gap = 1000;
    last_status = 32'd0;
    case_name = "none";
    step = "first reset";
    input_count = 0;
    expect_count = 0;
    stop_count = 0;
    first_cal_word = 0;
    west_on = 1'b0;
    west_mode = FULL_RATE;
    west_index = 0;
    gap_left = 0;
    in_ready_allowed = 1'b0;
    noise_seen = 0;
    cal_seen = 0;
    last_noise_accept = -1;
    first_cal_offer = -1;
    first_cal_accept = -1;
    east_armed = 1'b0;
    east_mode = FULL_RATE;
    east_index = 0;
    east_total = 0;
    east_hold_at = MAX_EXPECT_WORDS;
    east_pending = 1'b0;
    east_held = '0;
    ready_level = 1'b0;
    ready_left = 0;
    stream_done = 1'b0;
    mismatches = 0;
    first_mismatch = -1;
    end_flags_extra = 32'd0;
    abort_expected = 1'b0;
    abort_end_index = 0;
    abort_flags = 32'd0;
    own_end_index = 0;
    abort_cycle = -1;
    end_word_seen = 1'b0;
    end_word_cycle = 0;
    start_cycle = 0;
    noise_words = 0;
    offer_limit = MAX_INPUT_WORDS;
    vector_gap = 0;
    last_accept = -1;
    for (int i = 0; i < 16; i++) sweep_done_cycles[i] = 0;
    apply_inputs();
    watchdog_cycles = 3000000;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = "tests/cases";
    for (int i = 0; i < 3; i++) random_state[i] = mix_seed(64'(seed) * 3 + 64'(i));
    watchdog_cycles = test_name == "workload" ? 1500000 : 3000000;
    $display("test %s, seed %0d, clock %0.3f ns, cases from %s", test_name, seed, period_ns, case_dir);

    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    wait_cycles(6);
    step = "after the first reset";
    set_east_mode(FULL_RATE);

    case (test_name)
      "workload": test_workload();
      "gaps": test_gaps();
      "malformed": test_malformed();
      "extremes": test_extremes();
      "two_runs": test_two_runs();
      "reset_phases": test_reset_phases();
      "reset_min": test_reset_min();
      "abort": test_abort();
      "regs": test_regs();
      "calib_behind": test_calib_behind();
      "sat_count": test_sat_count();
      "edges": begin
        -> edges_request;
        @(edges_done);
      end
      default: fail({"unknown test ", test_name});
    endcase

    wait_cycles(20);
    $display("test %s finished after %0d cycles", test_name, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
