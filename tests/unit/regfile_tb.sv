// =============================================================================
// regfile_tb.sv : unit testbench of the register file's SAT_COUNT
// =============================================================================

`timescale 1ns / 1ps

module regfile_tb;

  localparam logic [7:0]  CONTROL       = 8'h00;
  localparam logic [7:0]  ERROR         = 8'h02;
  localparam logic [7:0]  NOISE_COUNT   = 8'h07;
  localparam logic [7:0]  ID            = 8'h0B;
  localparam logic [7:0]  SAT_COUNT     = 8'h0C;
  localparam logic [7:0]  UNLISTED      = 8'h0D;
  localparam logic [31:0] START         = 32'h1;
  localparam logic [31:0] ABORT         = 32'h2;
  localparam logic [31:0] ID_VALUE      = 32'h414C_4343;
  localparam logic [2:0]  PHASE_IDLE    = 3'd0;
  localparam logic [2:0]  PHASE_NOISE   = 3'd1;
  localparam int          COUNT_MAX     = 32'hFFFF;
  localparam int          LANES         = 4;
  localparam int          RESET_CYCLES  = 16;
  localparam int          RANDOM_CYCLES = 40000;
  localparam int          SHOWN         = 20;

  // lane report modes
  localparam int QUIET  = 0;
  localparam int ALL    = 1;
  localparam int RANDOM = 2;

  // ---------------------------------------------------------------------------
  // Clock and device
  // ---------------------------------------------------------------------------
  real  period_ns = 12.2;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  logic        rst_n;
  logic        reset_n;
  logic        ports_open;
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [2:0]  phase;
  logic        done_set;
  logic        start_run;
  logic        abort_run;
  logic [3:0]  run_sweeps;
  logic [4:0]  run_leading;
  logic [3:0]  run_noise_shift;
  logic [3:0]  run_cal_shift;
  logic        noise_admitted;
  logic        calibration_admitted;
  logic [2:0]  skipped_pairs;
  logic        sweep_finished;
  logic        calibration_full;
  logic        saturation_set;
  logic        zero_diagonal_set;
  logic        malformed_set;
  logic        noise_in_cal_set;
  logic [4:0]  error_flags;
  logic [3:0]  saturation_lanes;

  alder_cce_regfile dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .reset_n              (reset_n),
    .ports_open           (ports_open),
    .reg_req              (reg_req),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .phase                (phase),
    .done_set             (done_set),
    .start_run            (start_run),
    .abort_run            (abort_run),
    .run_sweeps           (run_sweeps),
    .run_leading          (run_leading),
    .run_noise_shift      (run_noise_shift),
    .run_cal_shift        (run_cal_shift),
    .noise_admitted       (noise_admitted),
    .calibration_admitted (calibration_admitted),
    .skipped_pairs        (skipped_pairs),
    .sweep_finished       (sweep_finished),
    .calibration_full     (calibration_full),
    .saturation_set       (saturation_set),
    .zero_diagonal_set    (zero_diagonal_set),
    .malformed_set        (malformed_set),
    .noise_in_cal_set     (noise_in_cal_set),
    .error_flags          (error_flags),
    .saturation_lanes     (saturation_lanes)
  );

  // ---------------------------------------------------------------------------
  // Checking
  // ---------------------------------------------------------------------------
  longint cycle = 0;
  int     errors = 0;
  int     reads_checked = 0;
  bit     judging = 1'b0;

  task automatic error(string message);
    errors++;
    if (errors <= SHOWN) $display("BENCH ERROR cycle %0d: %s", cycle, message);
  endtask

  // ---------------------------------------------------------------------------
  // Model
  // ---------------------------------------------------------------------------
  // count is SAT_COUNT in the present cycle and count_before in the one
  // before, which is the cycle a read acknowledged now returns.
  int count = 0;
  int count_before = 0;

  function automatic int reports_of(logic [3:0] lanes);
    return int'(lanes[0]) + int'(lanes[1]) + int'(lanes[2]) + int'(lanes[3]);
  endfunction

  // A report in the cycle of START counts in the new run
  function automatic int next_count(int value, logic [3:0] lanes, bit reset, bit started);
    int base = started ? 0 : value;
    if (reset) return 0;
    if (base + reports_of(lanes) > COUNT_MAX) return COUNT_MAX;
    return base + reports_of(lanes);
  endfunction

  // ---------------------------------------------------------------------------
  // Register requests
  // ---------------------------------------------------------------------------
  // A request presented in cycle t is taken in t+1 and acknowledged in t+2;
  // the next may be presented from t+3.
  bit          request_open = 1'b0;
  longint      request_cycle;
  bit          request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic [31:0] request_wanted;
  logic [31:0] request_mask;
  logic [31:0] request_value;

  task automatic present(bit write, logic [7:0] address, logic [31:0] data,
                         logic [31:0] wanted, logic [31:0] mask);
    if (request_open) error("a request was presented before the last one ended");
    request_open = 1'b1;
    request_cycle = cycle;
    request_write = write;
    request_address = address;
    request_data = data;
    request_wanted = wanted;
    request_mask = mask;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
  endtask

  function automatic bit start_taken();
    return request_open && request_write && request_address == CONTROL && cycle == request_cycle + 1
           && request_data[0] && !request_data[1] && phase == PHASE_IDLE;
  endfunction

  task automatic check_port();
    logic [31:0] wanted;
    if (!judging) return;
    if (request_open && cycle == request_cycle + 2) begin
      if (reg_ack !== 1'b1) begin
        error($sformatf("no reg_ack in cycle t+2 for register %02h", request_address));
        return;
      end
      request_value = reg_rdata;
      if (request_write) return;
      wanted = request_address == SAT_COUNT ? 32'(count_before) : request_wanted;
      reads_checked++;
      if ((reg_rdata & request_mask) !== (wanted & request_mask)) begin
        error($sformatf("register %02h reads %08h, expected %08h (mask %08h)",
                        request_address, reg_rdata, wanted, request_mask));
      end
    end
    else if (reg_ack !== 1'b0) begin
      error("reg_ack with no request due");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Cycle step
  // ---------------------------------------------------------------------------
  // Inputs change after the falling edge only. Reports come from the plan
  // for that cycle, else from the mode.
  int          lane_mode = QUIET;
  bit          polling = 1'b0;
  logic [3:0]  plan [longint];

  task automatic step();
    int next;
    if (polling && !request_open && reset_n) present(1'b0, SAT_COUNT, '0, '0, '1);
    if (plan.exists(cycle)) saturation_lanes = plan[cycle];
    else if (lane_mode == ALL) saturation_lanes = 4'hF;
    else if (lane_mode == RANDOM) saturation_lanes = $urandom_range(5) == 0 ? 4'h0 : 4'($urandom);
    else saturation_lanes = 4'h0;
    next = next_count(count, saturation_lanes, !reset_n, start_taken());
    @(posedge clk);
    @(negedge clk);
    cycle++;
    count_before = count;
    count = next;
    check_port();
    if (request_open && cycle == request_cycle + 3) begin
      request_open = 1'b0;
      reg_req = 1'b0;
    end
  endtask

  task automatic steps(int cycles);
    repeat (cycles) step();
  endtask

  // end the open request
  task automatic settle();
    while (request_open) step();
  endtask

  task automatic reset_for(int cycles);
    settle();
    rst_n = 1'b0;
    reset_n = 1'b0;
    ports_open = 1'b0;
    judging = 1'b1;
    steps(cycles);
    rst_n = 1'b1;
    reset_n = 1'b1;
    ports_open = 1'b1;
    step();
  endtask

  // ---------------------------------------------------------------------------
  // Accesses
  // ---------------------------------------------------------------------------
  task automatic read_sat(output int value);
    settle();
    present(1'b0, SAT_COUNT, '0, '0, '1);
    steps(3);
    value = int'(request_value);
  endtask

  task automatic expect_sat(int wanted, string what);
    int value;
    read_sat(value);
    if (value != wanted) error($sformatf("%s: SAT_COUNT %04h, expected %04h", what, value, wanted));
  endtask

  task automatic expect_read(logic [7:0] address, logic [31:0] wanted, logic [31:0] mask);
    settle();
    present(1'b0, address, '0, wanted, mask);
    steps(3);
  endtask

  task automatic write(logic [7:0] address, logic [31:0] data);
    settle();
    present(1'b1, address, data, '0, '0);
    steps(3);
  endtask

  // SAT_COUNT cleared by START, then raised to value by four reports a cycle
  task automatic fill(int value);
    write(CONTROL, START);
    for (int i = 0; i < value / LANES; i++) plan[cycle + i] = 4'hF;
    plan[cycle + value / LANES] = 4'((1 << (value % LANES)) - 1);
    steps(value / LANES + 1);
    expect_sat(value, $sformatf("after filling to %04h", value));
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  initial begin
    int value;
    int first;
    int second;
    longint t;

    rst_n = 1'b0;
    reset_n = 1'b0;
    ports_open = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    phase = PHASE_IDLE;
    done_set = 1'b0;
    noise_admitted = 1'b0;
    calibration_admitted = 1'b0;
    skipped_pairs = '0;
    sweep_finished = 1'b0;
    saturation_set = 1'b0;
    zero_diagonal_set = 1'b0;
    malformed_set = 1'b0;
    noise_in_cal_set = 1'b0;
    saturation_lanes = '0;
    @(negedge clk);

    // reset value
    reset_for(RESET_CYCLES);
    expect_sat(0, "after reset");
    expect_read(ID, ID_VALUE, '1);
    expect_read(UNLISTED, '0, '1);

    // every lane pattern, one cycle each
    for (int lanes = 1; lanes < 16; lanes++) begin
      read_sat(first);
      plan[cycle] = 4'(lanes);
      step();
      read_sat(second);
      if (second != first + reports_of(4'(lanes))) begin
        error($sformatf("lanes %04b: SAT_COUNT %0d to %0d", lanes, first, second));
      end
    end

    // reports around the sampled cycle t+1 of a read presented in cycle t
    read_sat(first);
    t = cycle;
    plan[t] = 4'b0001;
    plan[t + 1] = 4'b0110;
    plan[t + 2] = 4'b1000;
    read_sat(value);
    read_sat(second);
    if (value != first + 1) error($sformatf("read with reports in t, t+1, t+2: %0d, expected %0d", value, first + 1));
    if (second != first + 4) error($sformatf("next read: %0d, expected %0d", second, first + 4));

    // START with reports in its own cycle and the one before; reports after it count
    read_sat(first);
    if (first == 0) error("SAT_COUNT 0 before START");
    t = cycle;
    plan[t] = 4'hF;
    plan[t + 1] = 4'hF;
    write(CONTROL, START);
    expect_sat(LANES, "START with reports in its cycle");
    t = cycle;
    plan[t + 2] = 4'b0101;
    write(CONTROL, START);
    expect_sat(2, "reports in the cycle after START");

    // START refused outside IDLE, START with ABORT, and ABORT leave it
    phase = PHASE_NOISE;
    steps(2);
    read_sat(first);
    plan[cycle + 1] = 4'b0011;
    write(CONTROL, START);
    expect_sat(first + 2, "START outside IDLE");
    write(CONTROL, ABORT);
    expect_sat(first + 2, "ABORT");
    phase = PHASE_IDLE;
    steps(2);
    write(CONTROL, START | ABORT);
    expect_sat(first + 2, "START with ABORT in IDLE");
    expect_read(ERROR, '0, 32'h1);
    expect_read(NOISE_COUNT, '0, '1);

    // saturation at 0xFFFF
    fill(16'hFFFC);
    plan[cycle] = 4'hF;
    step();
    expect_sat(16'hFFFF, "four reports from FFFC");
    fill(16'hFFFE);
    plan[cycle] = 4'b0111;
    step();
    expect_sat(16'hFFFF, "three reports from FFFE");
    fill(16'hFFFB);
    plan[cycle] = 4'hF;
    step();
    expect_sat(16'hFFFF, "four reports from FFFB");
    lane_mode = ALL;
    polling = 1'b1;
    steps(60);
    lane_mode = QUIET;
    polling = 1'b0;
    expect_sat(16'hFFFF, "more reports at FFFF");
    expect_read(ERROR, '0, 32'h1);

    // reset while the lanes report, and reports in the first cycle after it
    lane_mode = ALL;
    reset_for(RESET_CYCLES);
    lane_mode = QUIET;
    expect_sat(LANES, "reset with reports");
    write(CONTROL, START);
    expect_sat(0, "START after reset");

    // random reports under back-to-back reads, with STARTs and resets
    fill(16'hFF00);
    lane_mode = RANDOM;
    polling = 1'b1;
    for (int i = 0; i < RANDOM_CYCLES; i++) begin
      if (!request_open && $urandom_range(400) == 0) present(1'b1, CONTROL, START, '0, '0);
      if ($urandom_range(3000) == 0) phase = phase == PHASE_IDLE ? PHASE_NOISE : PHASE_IDLE;
      if (i == RANDOM_CYCLES / 3 || i == 2 * RANDOM_CYCLES / 3) reset_for(RESET_CYCLES);
      step();
    end
    lane_mode = QUIET;
    polling = 1'b0;
    settle();

    $display("regfile_tb: %0d cycles, %0d reads checked, %0d errors", cycle, reads_checked, errors);
    if (errors == 0 && reads_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    repeat (1_000_000) begin
      @(posedge clk);
    end
    $display("regfile_tb: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
