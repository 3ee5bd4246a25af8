// ----------------------------------------------------------------------------
// lane_tb.sv : unit testbench of one rotation lane
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module lane_tb #(
  parameter int MULTIPLIERS = 4
);

  // ---------------------------------------------------------------------------
  // Clock, reset and the lane
  // ---------------------------------------------------------------------------
  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic        rst_n = 1'b0;
  logic        clock_enable = 1'b1;
  logic [1:0]  lane_id = 2'd0;
  logic        ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic [2:0]  ring_in_kind = '0;
  logic [3:0]  ring_in_row = '0;
  logic        ring_in_first = 1'b0;
  logic        ring_in_last = 1'b0;
  logic        ring_in_credit;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic [2:0]  ring_out_kind;
  logic [3:0]  ring_out_row;
  logic        ring_out_first;
  logic        ring_out_last;
  logic        ring_out_credit = 1'b0;
  logic        cmd_valid = 1'b0;
  logic [3:0]  cmd_op = '0;
  logic [3:0]  cmd_arg = '0;
  logic        cmd_clear = 1'b0;
  logic [3:0]  cmd_cal_shift = '0;
  logic        sts_done;
  logic        sts_skip;
  logic        sts_saturated;
  logic        sts_zero_diagonal;
  logic        xa_rd_en;
  logic        xb_rd_en;
  logic        xa_rd_half;
  logic        xb_rd_half;
  logic        xa_wr_en;
  logic        xb_wr_en;
  logic        xa_wr_half;
  logic        xb_wr_half;
  logic [31:0] xa_wr_data;
  logic [31:0] xb_wr_data;
  logic [31:0] xa_rd_data = '0;
  logic [31:0] xb_rd_data = '0;
  logic [1:0]  scan_out;

  alder_lane #(
    .MULTIPLIERS (MULTIPLIERS)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .clock_enable      (clock_enable),
    .lane_id           (lane_id),
    .scan_enable       (1'b0),
    .scan_in           (2'b00),
    .scan_out          (scan_out),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_in_kind      (ring_in_kind),
    .ring_in_row       (ring_in_row),
    .ring_in_first     (ring_in_first),
    .ring_in_last      (ring_in_last),
    .ring_in_credit    (ring_in_credit),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .ring_out_kind     (ring_out_kind),
    .ring_out_row      (ring_out_row),
    .ring_out_first    (ring_out_first),
    .ring_out_last     (ring_out_last),
    .ring_out_credit   (ring_out_credit),
    .cmd_valid         (cmd_valid),
    .cmd_op            (cmd_op),
    .cmd_arg           (cmd_arg),
    .cmd_clear         (cmd_clear),
    .cmd_cal_shift     (cmd_cal_shift),
    .sts_done          (sts_done),
    .sts_skip          (sts_skip),
    .sts_saturated     (sts_saturated),
    .sts_zero_diagonal (sts_zero_diagonal),
    .xa_rd_en          (xa_rd_en),
    .xb_rd_en          (xb_rd_en),
    .xa_rd_half        (xa_rd_half),
    .xb_rd_half        (xb_rd_half),
    .xa_wr_en          (xa_wr_en),
    .xb_wr_en          (xb_wr_en),
    .xa_wr_half        (xa_wr_half),
    .xb_wr_half        (xb_wr_half),
    .xa_wr_data        (xa_wr_data),
    .xb_wr_data        (xb_wr_data),
    .xa_rd_data        (xa_rd_data),
    .xb_rd_data        (xb_rd_data)
  );

  localparam logic [3:0] OpFreeze = 4'd1;
  localparam logic [3:0] OpIdent = 4'd2;
  localparam logic [3:0] OpPass1 = 4'd3;
  localparam logic [3:0] OpPass2 = 4'd4;
  localparam logic [3:0] OpNorm = 4'd5;
  localparam logic [3:0] OpDump = 4'd6;
  localparam logic [3:0] OpVread = 4'd7;
  localparam logic [31:0] Poison = 32'hDEAD_BEEF;

  string directory;
  int    errors = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Ring: the stage before (16 credits) and the stage after (2 words)
  // ---------------------------------------------------------------------------
  logic [40:0] send_queue [$];
  int          in_credits = 16;
  logic        downstream_open = 1'b1;
  logic [1:0]  credit_delay = '0;
  int          open_percent = 100;
  int          pressure = 100;
  int          owed = 0;

  always @(posedge clk) begin
    int credits;
    credits = in_credits + int'(ring_in_credit);
    if (send_queue.size() != 0 && credits > 0) begin
      {ring_in_data, ring_in_kind, ring_in_row, ring_in_first, ring_in_last} <= send_queue.pop_front();
      ring_in_valid <= 1'b1;
      credits--;
    end else begin
      ring_in_valid <= 1'b0;
    end
    in_credits <= credits;
  end

  logic [40:0] received [$];
  longint      received_cycle [$];

  // Under back-pressure a credit is held back in (100 - pressure)% of the
  // cycles, and returned later.
  always @(posedge clk) begin
    int due;
    credit_delay <= {credit_delay[0], ring_out_valid && downstream_open};
    due = owed + int'(credit_delay[1] && downstream_open);
    if (!downstream_open) begin
      due = 0;
    end
    if (due > 0 && (pressure >= 100 || int'($urandom % 100) < pressure)) begin
      ring_out_credit <= 1'b1;
      due--;
    end else begin
      ring_out_credit <= 1'b0;
    end
    owed <= due;
    if (ring_out_valid) begin
      received.push_back({ring_out_data, ring_out_kind, ring_out_row, ring_out_first, ring_out_last});
      received_cycle.push_back(cycle);
    end
  end

  task automatic clear_received();
    received.delete();
    received_cycle.delete();
  endtask

  function automatic logic [40:0] ring_word(input logic [31:0] data, input int kind, input int row, input int first, input int last);
    return {data, 3'(kind), 4'(row), 1'(first), 1'(last)};
  endfunction

  task automatic read_words(input string name, ref logic [40:0] words [$]);
    int          handle;
    logic [31:0] data;
    int          kind;
    int          row;
    int          first;
    int          last;
    words.delete();
    handle = $fopen({directory, "/", name}, "r");
    if (handle == 0) begin
      fail({"missing file ", name});
      return;
    end
    while ($fscanf(handle, "%h %h %h %h %h\n", data, kind, row, first, last) == 5) begin
      words.push_back(ring_word(data, kind, row, first, last));
    end
    $fclose(handle);
  endtask

  task automatic compare_words(input string what, ref logic [40:0] expected [$], ref logic [40:0] got [$]);
    if (expected.size() != got.size()) begin
      fail($sformatf("%s: %0d words expected, %0d received", what, expected.size(), got.size()));
    end
    for (int n = 0; n < expected.size() && n < got.size(); n++) begin
      if (expected[n] !== got[n]) begin
        fail($sformatf("%s word %0d: expected %h, received %h", what, n, expected[n], got[n]));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Banks: one column behind each port, pointers per pass
  // ---------------------------------------------------------------------------
  logic [31:0] column_a [256];
  logic [31:0] column_b [256];
  int          read_pointer_a = 0;
  int          read_pointer_b = 0;
  int          write_pointer_a = 0;
  int          write_pointer_b = 0;
  logic [31:0] pipe_a [3];
  logic [31:0] pipe_b [3];
  logic        same_bank = 1'b0;
  logic        write_after_read = 1'b0;
  logic        expect_half_a = 1'b0;
  logic        expect_half_b = 1'b0;
  logic [33:0] writes_a [$];
  logic [33:0] writes_b [$];
  longint      first_write_cycle = 0;
  longint      last_write_cycle = 0;

  always @(posedge clk) begin
    pipe_a[0] <= xa_rd_en ? column_a[read_pointer_a[7:0]] : Poison;
    pipe_b[0] <= xb_rd_en ? column_b[read_pointer_b[7:0]] : Poison;
    pipe_a[1] <= pipe_a[0];
    pipe_b[1] <= pipe_b[0];
    pipe_a[2] <= pipe_a[1];
    pipe_b[2] <= pipe_b[1];
    xa_rd_data <= pipe_a[2];
    xb_rd_data <= pipe_b[2];
    if (xa_rd_en) begin
      read_pointer_a <= read_pointer_a + 1;
      if (xa_rd_half !== expect_half_a) begin
        fail("port A read half");
      end
    end
    if (xb_rd_en) begin
      read_pointer_b <= read_pointer_b + 1;
      if (xb_rd_half !== expect_half_b) begin
        fail("port B read half");
      end
    end
    if (same_bank && xa_rd_en && xb_rd_en) begin
      fail("same-bank reads in one cycle");
    end
    if (same_bank && xa_wr_en && xb_wr_en) begin
      fail("same-bank writes in one cycle");
    end
    if (xa_wr_en || xb_wr_en) begin
      if (writes_a.size() == 0 && writes_b.size() == 0) begin
        first_write_cycle <= cycle;
      end
      last_write_cycle <= cycle;
    end
    if (xa_wr_en) begin
      writes_a.push_back({1'b0, xa_wr_half, xa_wr_data});
      if (write_after_read && write_pointer_a >= read_pointer_a) begin
        fail("port A row written before it was read");
      end
      write_pointer_a <= write_pointer_a + 1;
    end
    if (xb_wr_en) begin
      writes_b.push_back({1'b1, xb_wr_half, xb_wr_data});
      if (write_after_read && write_pointer_b >= read_pointer_b) begin
        fail("port B row written before it was read");
      end
      write_pointer_b <= write_pointer_b + 1;
    end
  end

  task automatic load_columns(input string name);
    int          handle;
    logic [31:0] a;
    logic [31:0] b;
    int          t;
    handle = $fopen({directory, "/", name}, "r");
    if (handle == 0) begin
      fail({"missing file ", name});
      return;
    end
    t = 0;
    while (t < 256 && $fscanf(handle, "%h %h\n", a, b) == 2) begin
      column_a[t] = a;
      column_b[t] = b;
      t++;
    end
    $fclose(handle);
  endtask

  task automatic set_pointers(input int value);
    read_pointer_a = value;
    read_pointer_b = value;
    write_pointer_a = value;
    write_pointer_b = value;
    writes_a.delete();
    writes_b.delete();
  endtask

  // ---------------------------------------------------------------------------
  // Commands and status
  // ---------------------------------------------------------------------------
  int   saturations = 0;
  int   zero_diagonals = 0;
  logic last_skip = 1'b0;
  int   done_count = 0;

  always @(posedge clk) begin
    if (sts_saturated) begin
      saturations <= saturations + 1;
    end
    if (sts_zero_diagonal) begin
      zero_diagonals <= zero_diagonals + 1;
    end
    if (sts_done) begin
      last_skip <= sts_skip;
      done_count <= done_count + 1;
    end
    if (sts_skip && !sts_done) begin
      fail("sts_skip without sts_done");
    end
  end

  task automatic command(input logic [3:0] op, input logic [3:0] argument, input int limit);
    int start;
    int waited;
    start = done_count;
    @(posedge clk);
    cmd_valid <= 1'b1;
    cmd_op <= op;
    cmd_arg <= argument;
    @(posedge clk);
    cmd_valid <= 1'b0;
    waited = 0;
    while (done_count == start && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (done_count == start) begin
      fail($sformatf("command %0d never finished", op));
    end
    @(posedge clk);
    if (done_count != start + 1) begin
      fail($sformatf("command %0d: %0d done pulses", op, done_count - start));
    end
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_for_words(input int count, input int limit);
    int waited;
    waited = 0;
    while (received.size() < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    settle(30);
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  logic [40:0] expected [$];
  logic [40:0] inputs [$];
  logic [40:0] got [$];
  int          lane_number;
  int          expected_saturated;
  int          expected_zeros;
  int          expected_cal_saturated;
  int          expected_jacobi_saturated;
  int          cal_shift_value;
  int          handle;
  int          forward_delay;

  initial begin
    automatic int watchdog_cycles = 400000;
    fork
      begin
        repeat (watchdog_cycles) @(posedge clk);
        $display("BENCH FAIL watchdog");
        $fatal(1, "watchdog");
      end
    join_none
  end

  initial begin
    if (!$value$plusargs("dir=%s", directory)) begin
      directory = "build/lane/unit";
    end
    void'($value$plusargs("open=%d", open_percent));
    if (!$value$plusargs("lane=%d", lane_number)) begin
      lane_number = 0;
    end
    lane_id = 2'(lane_number);
    handle = $fopen({directory, "/flags.txt"}, "r");
    if (handle == 0 || $fscanf(handle, "%h %h %h %h %h", expected_saturated, expected_zeros, expected_cal_saturated,
                               expected_jacobi_saturated, cal_shift_value) != 5) begin
      $display("BENCH FAIL missing flags.txt in %s", directory);
      $fatal(1, "no vectors");
    end
    $fclose(handle);
    cmd_cal_shift = 4'(cal_shift_value);

    // reset
    settle(20);
    rst_n <= 1'b1;
    settle(5);

    // FREEZE of a cleared triangle: four zero diagonals
    zero_diagonals = 0;
    command(OpFreeze, 4'd0, 200);
    if (zero_diagonals != 4) begin
      fail($sformatf("FREEZE after reset: %0d zero diagonals", zero_diagonals));
    end

    // noise packets
    pressure = open_percent;
    read_words("noise_in.txt", inputs);
    read_words("noise_out.txt", expected);
    clear_received();
    saturations = 0;
    foreach (inputs[n]) begin
      send_queue.push_back(inputs[n]);
    end
    wait_for_words(expected.size(), 200000);
    compare_words("noise", expected, received);
    if ((saturations != 0) != (expected_saturated != 0)) begin
      fail($sformatf("noise saturation: %0d pulses, expected %0d", saturations, expected_saturated));
    end
    begin
      longint starts [$];
      foreach (received[n]) begin
        if (received[n][1] && received[n][5:2] == 4'(lane_number + 1)) begin
          starts.push_back(received_cycle[n]);
        end
      end
      if (starts.size() > 4) begin
        $display("FIGURE noise_cycles_per_vector %0d", (starts[starts.size()-1] - starts[2]) / longint'(starts.size() - 3));
      end
    end

    // DUMP of the four rows
    pressure = 100;
    read_words("dump_noise.txt", expected);
    clear_received();
    for (int row = 0; row < 4; row++) begin
      command(OpDump, 4'(row), 400);
    end
    compare_words("dump after noise", expected, received);

    // FREEZE and calibration
    zero_diagonals = 0;
    command(OpFreeze, 4'd0, 200);
    if (zero_diagonals != expected_zeros) begin
      fail($sformatf("FREEZE: %0d zero diagonals, expected %0d", zero_diagonals, expected_zeros));
    end
    pressure = open_percent;
    read_words("cal_in.txt", inputs);
    read_words("cal_out.txt", expected);
    clear_received();
    saturations = 0;
    set_pointers(0);
    foreach (inputs[n]) begin
      send_queue.push_back(inputs[n]);
    end
    wait_for_words(expected.size(), 100000);
    pressure = 100;
    compare_words("calibration", expected, received);
    if ((saturations != 0) != (expected_cal_saturated != 0)) begin
      fail($sformatf("calibration saturation: %0d pulses, expected %0d", saturations, expected_cal_saturated));
    end
    begin
      int          port;
      int          half;
      logic [31:0] data;
      int          index_a;
      int          index_b;
      index_a = 0;
      index_b = 0;
      handle = $fopen({directory, "/cal_writes.txt"}, "r");
      while ($fscanf(handle, "%h %h %h\n", port, half, data) == 3) begin
        if (port == 0) begin
          if (index_a >= writes_a.size() || writes_a[index_a] !== {1'b0, 1'(half), data}) begin
            fail($sformatf("calibration write A %0d", index_a));
          end
          index_a++;
        end else begin
          if (index_b >= writes_b.size() || writes_b[index_b] !== {1'b1, 1'(half), data}) begin
            fail($sformatf("calibration write B %0d", index_b));
          end
          index_b++;
        end
      end
      $fclose(handle);
      if (index_a != writes_a.size() || index_b != writes_b.size()) begin
        fail("calibration write count");
      end
    end

    // IDENT
    set_pointers(240);
    command(OpIdent, 4'd0, 200);
    begin
      logic [31:0] a;
      logic [31:0] b;
      int          n;
      n = 0;
      handle = $fopen({directory, "/ident_writes.txt"}, "r");
      while ($fscanf(handle, "%h %h\n", a, b) == 2) begin
        if (n >= writes_a.size() || writes_a[n] !== {1'b0, 1'(n / 16), a}) begin
          fail($sformatf("IDENT write A %0d", n));
        end
        if (n >= writes_b.size() || writes_b[n] !== {1'b1, 1'(n / 16), b}) begin
          fail($sformatf("IDENT write B %0d", n));
        end
        n++;
      end
      $fclose(handle);
      if (writes_a.size() != 32 || writes_b.size() != 32) begin
        fail("IDENT write count");
      end
    end

    // Jacobi steps
    begin
      int          cases;
      int          argument [4];
      int          skip [4];
      logic [31:0] a;
      logic [31:0] b;
      cases = 0;
      handle = $fopen({directory, "/jacobi_cases.txt"}, "r");
      while (cases < 4 && $fscanf(handle, "%h %h\n", argument[cases], skip[cases]) == 2) begin
        cases++;
      end
      $fclose(handle);
      saturations = 0;
      for (int c = 0; c < cases; c++) begin
        int handle_writes;
        int n;
        load_columns($sformatf("jacobi%0d_columns.txt", c));
        same_bank = argument[c][2];
        expect_half_a = argument[c][0];
        expect_half_b = argument[c][1];
        set_pointers(0);
        command(OpPass1, 4'(argument[c]), 2000);
        if (last_skip !== 1'(skip[c])) begin
          fail($sformatf("PASS1 case %0d: skip %b, expected %0d", c, last_skip, skip[c]));
        end
        if (read_pointer_a != 240 || read_pointer_b != 240) begin
          fail($sformatf("PASS1 case %0d: %0d and %0d reads", c, read_pointer_a, read_pointer_b));
        end
        set_pointers(0);
        write_after_read = 1'b1;
        command(OpPass2, 4'(argument[c]), 4000);
        write_after_read = 1'b0;
        if (skip[c] == 0 && writes_a.size() == 256) begin
          $display("FIGURE pass2_cycles_per_row_case%0d %0.2f", c, real'(last_write_cycle - first_write_cycle) / 255.0);
        end
        n = 0;
        handle_writes = $fopen({directory, $sformatf("/jacobi%0d_writes.txt", c)}, "r");
        while ($fscanf(handle_writes, "%h %h\n", a, b) == 2) begin
          if (n >= writes_a.size() || writes_a[n] !== {1'b0, argument[c][0], a}) begin
            fail($sformatf("PASS2 case %0d write A %0d", c, n));
          end
          if (n >= writes_b.size() || writes_b[n] !== {1'b1, argument[c][1], b}) begin
            fail($sformatf("PASS2 case %0d write B %0d", c, n));
          end
          n++;
        end
        $fclose(handle_writes);
        if (writes_a.size() != n || writes_b.size() != n) begin
          fail($sformatf("PASS2 case %0d: %0d and %0d writes, expected %0d", c, writes_a.size(), writes_b.size(), n));
        end
      end
      if ((saturations != 0) != (expected_jacobi_saturated != 0)) begin
        fail($sformatf("Jacobi saturation: %0d pulses, expected %0d", saturations, expected_jacobi_saturated));
      end
      same_bank = 1'b0;
    end

    // NORM with forwarded packets on the ring meanwhile
    begin
      logic [40:0] forward [$];
      logic [40:0] own [$];
      logic [40:0] passed [$];
      logic        in_forward;
      load_columns("norm_columns.txt");
      expect_half_a = 1'b0;
      expect_half_b = 1'b1;
      set_pointers(0);
      read_words("norm.txt", expected);
      read_words("forward.txt", forward);
      clear_received();
      if (!$value$plusargs("forward_delay=%d", forward_delay)) begin
        forward_delay = 236;
      end
      fork
        command(OpNorm, 4'b0010, 2000);
        begin
          settle(forward_delay);
          for (int n = 0; n < 3; n++) begin
            send_queue.push_back(forward[n]);
          end
          settle(8);
          for (int n = 3; n < forward.size(); n++) begin
            send_queue.push_back(forward[n]);
          end
        end
      join
      wait_for_words(expected.size() + forward.size(), 200);
      in_forward = 1'b0;
      foreach (received[n]) begin
        if (received[n][1]) begin
          in_forward = passed.size() < forward.size() && received[n] === forward[passed.size()];
        end
        if (in_forward) begin
          passed.push_back(received[n]);
        end else begin
          own.push_back(received[n]);
        end
      end
      compare_words("norm", expected, own);
      compare_words("forwarded", forward, passed);
    end

    // VREAD of rows 240 to 255 on port A
    expect_half_a = 1'b1;
    set_pointers(240);
    read_words("vread.txt", expected);
    clear_received();
    command(OpVread, 4'd1, 400);
    compare_words("vread", expected, received);

    // gated clock once the last credit is back, then the factor again
    settle(10);
    clock_enable <= 1'b0;
    settle(40);
    clock_enable <= 1'b1;
    settle(4);
    read_words("dump_freeze.txt", expected);
    clear_received();
    for (int row = 0; row < 4; row++) begin
      command(OpDump, 4'(row), 400);
    end
    compare_words("dump after gating", expected, received);

    // CLEAR with ring words arriving: no credits, empty triangle
    downstream_open = 1'b0;
    cmd_clear <= 1'b1;
    settle(2);
    for (int n = 0; n < 8; n++) begin
      send_queue.push_back(ring_word(32'h1111_0000 + 32'(n), 0, lane_number, int'(n == 0), 0));
    end
    settle(16);
    if (in_credits != 8) begin
      fail($sformatf("credits returned during CLEAR: %0d left of 16", in_credits));
    end
    cmd_clear <= 1'b0;
    in_credits = 16;
    downstream_open = 1'b1;
    settle(4);
    clear_received();
    command(OpDump, 4'd0, 400);
    for (int n = 0; n < received.size(); n++) begin
      if (received[n][40:9] !== 32'd0) begin
        fail($sformatf("word %0d after CLEAR is %h", n, received[n][40:9]));
      end
    end
    if (received.size() != 16 - lane_number) begin
      fail($sformatf("dump after CLEAR: %0d words", received.size()));
    end

    settle(10);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
