SAT_COUNT, release 1.3: the run test=sat_count and the count in every full
run of the top testbench, the register file unit bench, and the bank latency
bench reading the longer config.hex.

diff --git a/design.json b/design.json
index 8ca20d7..110566b 100644
--- a/design.json
+++ b/design.json
@@ -65,7 +65,8 @@
       "+test=reset_min +seed=3",
       "+test=abort +seed=4",
       "+test=regs",
-      "+test=calib_behind"
+      "+test=calib_behind",
+      "+test=sat_count"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/tb/alder_tb.sv b/tb/alder_tb.sv
index f69e543..5a0a927 100644
--- a/tb/alder_tb.sv
+++ b/tb/alder_tb.sv
@@ -101,6 +101,7 @@ module alder_tb;
   localparam logic [7:0] SKIP_COUNT  = 8'h09;
   localparam logic [7:0] SWEEP_COUNT = 8'h0A;
   localparam logic [7:0] ID          = 8'h0B;
+  localparam logic [7:0] SAT_COUNT   = 8'h0C;
 
   localparam logic [31:0] START       = 32'h1;
   localparam logic [31:0] ABORT       = 32'h2;
@@ -125,6 +126,8 @@ module alder_tb;
   localparam int MAX_INPUT_WORDS  = 8192;
   localparam int MAX_EXPECT_WORDS = 1024;
   localparam int MAX_NOISE_STARTS = 256;
+  localparam int CONFIG_LINES     = 13;
+  localparam int LANES            = 4;
   localparam real SWEEP_CYCLES    = 32600.0;
   localparam real SWEEP_TOLERANCE = 0.01;
 
@@ -137,6 +140,7 @@ module alder_tb;
   localparam int POLL_NONE   = 0;
   localparam int POLL_STATUS = 1;
   localparam int POLL_SWEEPS = 2;
+  localparam int POLL_SATURATION = 3;
 
   // ==========================================================================
   // Clock
@@ -172,8 +176,8 @@ module alder_tb;
   string       case_name;
   logic [39:0] input_words  [MAX_INPUT_WORDS];
   logic [35:0] expect_words [MAX_EXPECT_WORDS];
-  logic [31:0] config_words [12];
-  logic [31:0] other_config [12];
+  logic [31:0] config_words [CONFIG_LINES];
+  logic [31:0] other_config [CONFIG_LINES];
   int          input_count;
   int          expect_count;
   int          stop_count;
@@ -213,6 +217,17 @@ module alder_tb;
   // figures
   longint      sweep_done_cycles [16];
 
+  // SAT_COUNT polling; reports are placed in a phase once STATUS reads that
+  // phase both before and after the reads that saw them
+  logic [31:0] saturation_value;
+  longint      saturation_cycle;
+  int          saturation_reads;
+  int          saturation_rising_reads;
+  int          saturation_largest_rise;
+  int          saturation_unplaced;
+  int          saturation_phase;
+  int          saturation_in_phase [8];
+
   // ==========================================================================
   // Reporting and random numbers
   // ==========================================================================
@@ -273,20 +288,22 @@ module alder_tb;
     return 1;
   endfunction
 
-  task automatic read_config_file(string name, output logic [31:0] values [12]);
+  task automatic read_config_file(string name, output logic [31:0] values [CONFIG_LINES]);
     string path;
-    logic [31:0] lines [13];
+    logic [31:0] lines [CONFIG_LINES + 1];
     path = {case_dir, "/", name, "/config.hex"};
     if (!file_exists(path)) fail({"missing case file ", path});
-    for (int i = 0; i < 13; i++) lines[i] = 32'hFFFF_FFFF;
+    for (int i = 0; i <= CONFIG_LINES; i++) lines[i] = 32'hFFFF_FFFF;
     $readmemh(path, lines);
-    for (int i = 0; i < 12; i++) begin
-      if (lines[i] == 32'hFFFF_FFFF) fail($sformatf("%s holds %0d lines, not 12", path, i));
+    for (int i = 0; i < CONFIG_LINES; i++) begin
+      if (lines[i] == 32'hFFFF_FFFF) fail($sformatf("%s holds %0d lines, not %0d", path, i, CONFIG_LINES));
       values[i] = lines[i];
     end
-    if (lines[12] != 32'hFFFF_FFFF) fail($sformatf("%s holds more than 12 lines", path));
+    if (lines[CONFIG_LINES] != 32'hFFFF_FFFF) fail($sformatf("%s holds more than %0d lines", path, CONFIG_LINES));
     if (values[0] > 15 || values[1] > 31 || values[2] > 15 || values[3] > 15) fail({"configuration out of range in ", path});
     if (values[10] > 32'h1F) fail({"expected ERROR out of range in ", path});
+    if (values[12] > 32'hFFFF) fail({"expected SAT_COUNT out of range in ", path});
+    if ((values[12] != 0) != values[10][0]) fail({"expected SAT_COUNT and SATURATION disagree in ", path});
   endtask
 
   task automatic load_case_files(string name);
@@ -678,16 +695,17 @@ module alder_tb;
     expect_register(CAL_COUNT, 32'd0, what);
     expect_register(SKIP_COUNT, 32'd0, what);
     expect_register(SWEEP_COUNT, 32'd0, what);
+    expect_register(SAT_COUNT, 32'd0, what);
   endtask
 
-  task automatic write_config(logic [31:0] values [12]);
+  task automatic write_config(logic [31:0] values [CONFIG_LINES]);
     write_register(SWEEPS, values[0]);
     write_register(LEADING, values[1]);
     write_register(NOISE_SHIFT, values[2]);
     write_register(CAL_SHIFT, values[3]);
   endtask
 
-  task automatic expect_config(logic [31:0] values [12], string what);
+  task automatic expect_config(logic [31:0] values [CONFIG_LINES], string what);
     expect_register(SWEEPS, values[0], what);
     expect_register(LEADING, values[1], what);
     expect_register(NOISE_SHIFT, values[2], what);
@@ -758,6 +776,8 @@ module alder_tb;
     in_ready_allowed = 1'b1;
     step = {case_name, ": NOISE"};
     expect_register(ERROR, 32'd0, "ERROR right after START");
+    expect_register(SAT_COUNT, 32'd0, "SAT_COUNT right after START");
+    restart_saturation_polling();
     expect_register(STATUS, status_word(PHASE_NOISE), "STATUS right after START");
     expect_register(NOISE_COUNT, 32'd0, "NOISE_COUNT right after START");
     expect_register(CAL_COUNT, 32'd0, "CAL_COUNT right after START");
@@ -798,8 +818,53 @@ module alder_tb;
     end
   endtask
 
-  // SWEEP_COUNT polling reads STATUS every 16th access, so the phase order
-  // is still checked.
+  task automatic restart_saturation_polling();
+    saturation_value = 32'd0;
+    saturation_cycle = cycle;
+    saturation_reads = 0;
+    saturation_rising_reads = 0;
+    saturation_largest_rise = 0;
+    saturation_unplaced = 0;
+    saturation_phase = PHASE_NOISE;
+    for (int i = 0; i < 8; i++) saturation_in_phase[i] = 0;
+  endtask
+
+  // Two reads return the values of cycles as far apart as their acks, and
+  // in each cycle between them every lane adds one report at most.
+  task automatic poll_saturation();
+    logic [31:0] value;
+    longint rise;
+    read_register(SAT_COUNT, value);
+    rise = longint'(value) - longint'(saturation_value);
+    if (value > 32'hFFFF) fail($sformatf("SAT_COUNT reads %08h, bits 31:16 set", value));
+    if (rise < 0) fail($sformatf("SAT_COUNT fell from %0d to %0d", saturation_value, value));
+    if (rise > LANES * (cycle - saturation_cycle)) fail($sformatf("SAT_COUNT rose from %0d to %0d in %0d cycles",
+                                                                  saturation_value, value, cycle - saturation_cycle));
+    saturation_reads = saturation_reads + 1;
+    if (rise > 0) saturation_rising_reads = saturation_rising_reads + 1;
+    if (rise > saturation_largest_rise) saturation_largest_rise = int'(rise);
+    saturation_unplaced = saturation_unplaced + int'(rise);
+    saturation_value = value;
+    saturation_cycle = cycle;
+  endtask
+
+  task automatic place_saturations(int phase);
+    if (phase == saturation_phase) saturation_in_phase[phase] = saturation_in_phase[phase] + saturation_unplaced;
+    saturation_unplaced = 0;
+    saturation_phase = phase;
+  endtask
+
+  task automatic poll_saturation_until(int words);
+    longint limit;
+    limit = cycle + run_budget();
+    while (west_index < words) begin
+      if (cycle > limit) fail($sformatf("time-out: %0d of %0d input words taken", west_index, words));
+      poll_saturation();
+    end
+  endtask
+
+  // SWEEP_COUNT and SAT_COUNT polling read STATUS every 16th access, so the
+  // phase order is still checked.
   task automatic wait_stream(int poll);
     longint limit;
     int highest;
@@ -819,6 +884,13 @@ module alder_tb;
           if (polls % 16 == 0) poll_status(highest);
           else poll_sweep_count(finished);
         end
+        POLL_SATURATION: begin
+          if (polls % 16 == 0) begin
+            poll_status(highest);
+            place_saturations(int'(last_status[2:0]));
+          end
+          else poll_saturation();
+        end
         default: tick();
       endcase
     end
@@ -844,6 +916,7 @@ module alder_tb;
     expect_register(CAL_COUNT, config_words[7], "CAL_COUNT after the run");
     expect_register(SKIP_COUNT, config_words[8], "SKIP_COUNT after the run");
     expect_register(SWEEP_COUNT, config_words[9], "SWEEP_COUNT after the run");
+    expect_register(SAT_COUNT, config_words[12], "SAT_COUNT after the run");
     expect_register(ERROR, config_words[10] | end_flags_extra, "ERROR after the run");
     $display("case %s: %0d result words match, cycle %0d", case_name, east_total, cycle);
   endtask
@@ -1250,6 +1323,25 @@ module alder_tb;
   // ==========================================================================
   // Test: regs
   // ==========================================================================
+  function automatic string register_name(int address);
+    case (address)
+      CONTROL: return "CONTROL";
+      STATUS: return "STATUS";
+      ERROR: return "ERROR";
+      SWEEPS: return "SWEEPS";
+      LEADING: return "LEADING";
+      NOISE_SHIFT: return "NOISE_SHIFT";
+      CAL_SHIFT: return "CAL_SHIFT";
+      NOISE_COUNT: return "NOISE_COUNT";
+      CAL_COUNT: return "CAL_COUNT";
+      SKIP_COUNT: return "SKIP_COUNT";
+      SWEEP_COUNT: return "SWEEP_COUNT";
+      ID: return "ID";
+      SAT_COUNT: return "SAT_COUNT";
+      default: return "an unlisted address";
+    endcase
+  endfunction
+
   task automatic test_regs();
     logic [31:0] value;
     logic [31:0] pattern;
@@ -1264,7 +1356,7 @@ module alder_tb;
         ID: pattern = ID_VALUE;
         default: pattern = 32'd0;
       endcase
-      expect_register(8'(address), pattern, "reset value");
+      expect_register(8'(address), pattern, {"reset value of ", register_name(address)});
     end
 
     // configuration fields
@@ -1308,7 +1400,7 @@ module alder_tb;
         ID: pattern = ID_VALUE;
         default: pattern = 32'd0;
       endcase
-      expect_register(8'(address), pattern, "after writes to read-only and unlisted addresses");
+      expect_register(8'(address), pattern, {register_name(address), " after writes to read-only and unlisted addresses"});
     end
 
     // START_BUSY and write-1-to-clear
@@ -1336,6 +1428,7 @@ module alder_tb;
     if (west_index != stop_count) fail("a word was taken after the 240th calibration vector");
     expect_register(CAL_COUNT, 32'd240, "CAL_COUNT after the 240th calibration vector");
     expect_register(NOISE_COUNT, config_words[6], "NOISE_COUNT after the 240th calibration vector");
+    expect_register(SAT_COUNT, config_words[12], "SAT_COUNT after the 240th calibration vector");
     read_register(STATUS, value);
     if (value != status_word(PHASE_CALIBRATE) && value != status_word(PHASE_SWEEP)) fail($sformatf("STATUS %02h 2000 cycles after the last vector", value));
     config_words[0] = 32'd11;
@@ -1355,6 +1448,78 @@ module alder_tb;
              first_cal_accept - first_cal_offer);
   endtask
 
+  // ==========================================================================
+  // Test: sat_count
+  // ==========================================================================
+  // extremes saturates in every phase. Its first corner vector starts at
+  // input word 32, so SAT_COUNT must read 0 through START's clear until then.
+  localparam int FIRST_CORNER_WORD = 32;
+
+  task automatic expect_no_saturation_before_corner(string what);
+    longint limit;
+    int reads;
+    limit = cycle + run_budget();
+    reads = 0;
+    while (west_index < FIRST_CORNER_WORD || reads < 8) begin
+      if (cycle > limit) fail($sformatf("time-out: %0d of %0d input words taken", west_index, FIRST_CORNER_WORD));
+      expect_register(SAT_COUNT, 32'd0, what);
+      reads = reads + 1;
+    end
+    saturation_cycle = cycle;
+  endtask
+
+  task automatic test_sat_count();
+    logic [31:0] value;
+    logic [31:0] held;
+
+    // reset value, then a whole run read every 3 cycles
+    step = "SAT_COUNT after the first reset";
+    expect_reset_values("after the first reset");
+    full_run_begin("extremes", FULL_RATE);
+    wait_stream(POLL_SATURATION);
+    $display("SAT_COUNT read %0d times during the run, %0d reads saw it rise, by %0d at most",
+             saturation_reads, saturation_rising_reads, saturation_largest_rise);
+    $display("SAT_COUNT rises placed in NOISE %0d, CALIBRATE %0d, SWEEP %0d, last read %0d",
+             saturation_in_phase[PHASE_NOISE], saturation_in_phase[PHASE_CALIBRATE],
+             saturation_in_phase[PHASE_SWEEP], saturation_value);
+    end_run();
+    if (saturation_in_phase[PHASE_NOISE] == 0) fail("no SAT_COUNT rise read within NOISE");
+    if (saturation_in_phase[PHASE_CALIBRATE] == 0) fail("no SAT_COUNT rise read within CALIBRATE");
+
+    // held in IDLE, cleared by a second START
+    step = "extremes: IDLE after the run";
+    wait_cycles(30);
+    expect_register(SAT_COUNT, config_words[12], "SAT_COUNT 30 cycles after the run");
+    begin_run(FULL_RATE);
+    expect_no_saturation_before_corner("SAT_COUNT during the clear of a second START");
+
+    // ABORT in CALIBRATE while the lanes report; the count holds after CLEAR
+    poll_saturation_until(first_cal_word + 16 * 60);
+    expect_register(STATUS, status_word(PHASE_CALIBRATE), "STATUS before ABORT");
+    poll_saturation();
+    held = saturation_value;
+    abort_run(PLAIN);
+    read_register(SAT_COUNT, value);
+    if (value < held) fail($sformatf("SAT_COUNT fell from %0d to %0d across ABORT", held, value));
+    wait_cycles(30);
+    expect_register(SAT_COUNT, value, "SAT_COUNT in IDLE after ABORT");
+    $display("SAT_COUNT %0d before ABORT, %0d after CLEAR", held, value);
+
+    // a third START, then reset in CALIBRATE while the lanes report
+    begin_run(FULL_RATE);
+    expect_no_saturation_before_corner("SAT_COUNT during the clear of a START after ABORT");
+    poll_saturation_until(first_cal_word + 16 * 40);
+    expect_register(STATUS, status_word(PHASE_CALIBRATE), "STATUS before reset");
+    poll_saturation();
+    if (saturation_value == 0) fail("SAT_COUNT still 0 in CALIBRATE of extremes");
+    $display("reset in CALIBRATE with SAT_COUNT at %0d", saturation_value);
+    apply_reset(RESET_CYCLES, 1'b0);
+    west_end();
+    set_east_mode(FULL_RATE);
+    expect_reset_values("after a reset in CALIBRATE");
+    repeat (16) expect_register(SAT_COUNT, 32'd0, "SAT_COUNT after a reset in CALIBRATE");
+  endtask
+
   // ==========================================================================
   // Main
   // ==========================================================================
@@ -1437,6 +1602,7 @@ module alder_tb;
       "abort": test_abort();
       "regs": test_regs();
       "calib_behind": test_calib_behind();
+      "sat_count": test_sat_count();
       default: fail({"unknown test ", test_name});
     endcase
 
diff --git a/tb/run_bench.sh b/tb/run_bench.sh
index 9decf1f..d2faa91 100755
--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -25,6 +25,7 @@ runs=(
   "+test=abort +seed=4"
   "+test=regs"
   "+test=calib_behind"
+  "+test=sat_count"
 )
 design_json=${DESIGN_JSON:-design.json}
 pdk_verilog=${PDK_ROOT:-/missing-PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
diff --git a/tests/bank_latency/bank_latency_tb.sv b/tests/bank_latency/bank_latency_tb.sv
index ac0acd3..40ee3a9 100644
--- a/tests/bank_latency/bank_latency_tb.sv
+++ b/tests/bank_latency/bank_latency_tb.sv
@@ -442,7 +442,7 @@ module bank_latency_tb;
   // Inputs change at the falling edge. in_ready and reg_ack are register
   // outputs, so their value at the falling edge decides the next rising edge.
   logic [39:0] input_words [MAX_WORDS];
-  logic [31:0] config_words [12];
+  logic [31:0] config_words [13];
   string       case_dir;
   int          input_count;
   int          input_index = 0;
diff --git a/tests/unit/regfile_tb.sv b/tests/unit/regfile_tb.sv
new file mode 100644
index 0000000..6f8a1fb
--- /dev/null
+++ b/tests/unit/regfile_tb.sv
@@ -0,0 +1,432 @@
+// =============================================================================
+// regfile_tb.sv : unit testbench of the register file's SAT_COUNT
+// =============================================================================
+
+`timescale 1ns / 1ps
+
+module regfile_tb;
+
+  localparam logic [7:0]  CONTROL       = 8'h00;
+  localparam logic [7:0]  ERROR         = 8'h02;
+  localparam logic [7:0]  NOISE_COUNT   = 8'h07;
+  localparam logic [7:0]  ID            = 8'h0B;
+  localparam logic [7:0]  SAT_COUNT     = 8'h0C;
+  localparam logic [7:0]  UNLISTED      = 8'h0D;
+  localparam logic [31:0] START         = 32'h1;
+  localparam logic [31:0] ABORT         = 32'h2;
+  localparam logic [31:0] ID_VALUE      = 32'h414C_4343;
+  localparam logic [2:0]  PHASE_IDLE    = 3'd0;
+  localparam logic [2:0]  PHASE_NOISE   = 3'd1;
+  localparam int          COUNT_MAX     = 32'hFFFF;
+  localparam int          LANES         = 4;
+  localparam int          RESET_CYCLES  = 16;
+  localparam int          RANDOM_CYCLES = 40000;
+  localparam int          SHOWN         = 20;
+
+  // lane report modes
+  localparam int QUIET  = 0;
+  localparam int ALL    = 1;
+  localparam int RANDOM = 2;
+
+  // ---------------------------------------------------------------------------
+  // Clock and device
+  // ---------------------------------------------------------------------------
+  real  period_ns = 12.2;
+  logic clk = 1'b0;
+
+  initial begin
+    void'($value$plusargs("period_ns=%f", period_ns));
+    forever begin
+      #(period_ns / 2.0);
+      clk = ~clk;
+    end
+  end
+
+  logic        rst_n;
+  logic        reset_n;
+  logic        ports_open;
+  logic        reg_req;
+  logic        reg_write;
+  logic [7:0]  reg_addr;
+  logic [31:0] reg_wdata;
+  logic        reg_ack;
+  logic [31:0] reg_rdata;
+  logic [2:0]  phase;
+  logic        done_set;
+  logic        start_run;
+  logic        abort_run;
+  logic [3:0]  run_sweeps;
+  logic [4:0]  run_leading;
+  logic [3:0]  run_noise_shift;
+  logic [3:0]  run_cal_shift;
+  logic        noise_admitted;
+  logic        calibration_admitted;
+  logic [2:0]  skipped_pairs;
+  logic        sweep_finished;
+  logic        calibration_full;
+  logic        saturation_set;
+  logic        zero_diagonal_set;
+  logic        malformed_set;
+  logic        noise_in_cal_set;
+  logic [4:0]  error_flags;
+  logic [3:0]  saturation_lanes;
+
+  alder_cce_regfile dut (
+    .clk                  (clk),
+    .rst_n                (rst_n),
+    .reset_n              (reset_n),
+    .ports_open           (ports_open),
+    .reg_req              (reg_req),
+    .reg_write            (reg_write),
+    .reg_addr             (reg_addr),
+    .reg_wdata            (reg_wdata),
+    .reg_ack              (reg_ack),
+    .reg_rdata            (reg_rdata),
+    .phase                (phase),
+    .done_set             (done_set),
+    .start_run            (start_run),
+    .abort_run            (abort_run),
+    .run_sweeps           (run_sweeps),
+    .run_leading          (run_leading),
+    .run_noise_shift      (run_noise_shift),
+    .run_cal_shift        (run_cal_shift),
+    .noise_admitted       (noise_admitted),
+    .calibration_admitted (calibration_admitted),
+    .skipped_pairs        (skipped_pairs),
+    .sweep_finished       (sweep_finished),
+    .calibration_full     (calibration_full),
+    .saturation_set       (saturation_set),
+    .zero_diagonal_set    (zero_diagonal_set),
+    .malformed_set        (malformed_set),
+    .noise_in_cal_set     (noise_in_cal_set),
+    .error_flags          (error_flags),
+    .saturation_lanes     (saturation_lanes)
+  );
+
+  // ---------------------------------------------------------------------------
+  // Checking
+  // ---------------------------------------------------------------------------
+  longint cycle = 0;
+  int     errors = 0;
+  int     reads_checked = 0;
+  bit     judging = 1'b0;
+
+  task automatic error(string message);
+    errors++;
+    if (errors <= SHOWN) $display("BENCH ERROR cycle %0d: %s", cycle, message);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Model
+  // ---------------------------------------------------------------------------
+  // count is SAT_COUNT in the present cycle and count_before in the one
+  // before, which is the cycle a read acknowledged now returns.
+  int count = 0;
+  int count_before = 0;
+
+  function automatic int reports_of(logic [3:0] lanes);
+    return int'(lanes[0]) + int'(lanes[1]) + int'(lanes[2]) + int'(lanes[3]);
+  endfunction
+
+  // A report in the cycle of START counts in the new run
+  function automatic int next_count(int value, logic [3:0] lanes, bit reset, bit started);
+    int base = started ? 0 : value;
+    if (reset) return 0;
+    if (base + reports_of(lanes) > COUNT_MAX) return COUNT_MAX;
+    return base + reports_of(lanes);
+  endfunction
+
+  // ---------------------------------------------------------------------------
+  // Register requests
+  // ---------------------------------------------------------------------------
+  // A request presented in cycle t is taken in t+1 and acknowledged in t+2;
+  // the next may be presented from t+3.
+  bit          request_open = 1'b0;
+  longint      request_cycle;
+  bit          request_write;
+  logic [7:0]  request_address;
+  logic [31:0] request_data;
+  logic [31:0] request_wanted;
+  logic [31:0] request_mask;
+  logic [31:0] request_value;
+
+  task automatic present(bit write, logic [7:0] address, logic [31:0] data,
+                         logic [31:0] wanted, logic [31:0] mask);
+    if (request_open) error("a request was presented before the last one ended");
+    request_open = 1'b1;
+    request_cycle = cycle;
+    request_write = write;
+    request_address = address;
+    request_data = data;
+    request_wanted = wanted;
+    request_mask = mask;
+    reg_req = 1'b1;
+    reg_write = write;
+    reg_addr = address;
+    reg_wdata = data;
+  endtask
+
+  function automatic bit start_taken();
+    return request_open && request_write && request_address == CONTROL && cycle == request_cycle + 1
+           && request_data[0] && !request_data[1] && phase == PHASE_IDLE;
+  endfunction
+
+  task automatic check_port();
+    logic [31:0] wanted;
+    if (!judging) return;
+    if (request_open && cycle == request_cycle + 2) begin
+      if (reg_ack !== 1'b1) begin
+        error($sformatf("no reg_ack in cycle t+2 for register %02h", request_address));
+        return;
+      end
+      request_value = reg_rdata;
+      if (request_write) return;
+      wanted = request_address == SAT_COUNT ? 32'(count_before) : request_wanted;
+      reads_checked++;
+      if ((reg_rdata & request_mask) !== (wanted & request_mask)) begin
+        error($sformatf("register %02h reads %08h, expected %08h (mask %08h)",
+                        request_address, reg_rdata, wanted, request_mask));
+      end
+    end
+    else if (reg_ack !== 1'b0) begin
+      error("reg_ack with no request due");
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Cycle step
+  // ---------------------------------------------------------------------------
+  // Inputs change after the falling edge only. Reports come from the plan
+  // for that cycle, else from the mode.
+  int          lane_mode = QUIET;
+  bit          polling = 1'b0;
+  logic [3:0]  plan [longint];
+
+  task automatic step();
+    int next;
+    if (polling && !request_open && reset_n) present(1'b0, SAT_COUNT, '0, '0, '1);
+    if (plan.exists(cycle)) saturation_lanes = plan[cycle];
+    else if (lane_mode == ALL) saturation_lanes = 4'hF;
+    else if (lane_mode == RANDOM) saturation_lanes = $urandom_range(5) == 0 ? 4'h0 : 4'($urandom);
+    else saturation_lanes = 4'h0;
+    next = next_count(count, saturation_lanes, !reset_n, start_taken());
+    @(posedge clk);
+    @(negedge clk);
+    cycle++;
+    count_before = count;
+    count = next;
+    check_port();
+    if (request_open && cycle == request_cycle + 3) begin
+      request_open = 1'b0;
+      reg_req = 1'b0;
+    end
+  endtask
+
+  task automatic steps(int cycles);
+    repeat (cycles) step();
+  endtask
+
+  // end the open request
+  task automatic settle();
+    while (request_open) step();
+  endtask
+
+  task automatic reset_for(int cycles);
+    settle();
+    rst_n = 1'b0;
+    reset_n = 1'b0;
+    ports_open = 1'b0;
+    judging = 1'b1;
+    steps(cycles);
+    rst_n = 1'b1;
+    reset_n = 1'b1;
+    ports_open = 1'b1;
+    step();
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Accesses
+  // ---------------------------------------------------------------------------
+  task automatic read_sat(output int value);
+    settle();
+    present(1'b0, SAT_COUNT, '0, '0, '1);
+    steps(3);
+    value = int'(request_value);
+  endtask
+
+  task automatic expect_sat(int wanted, string what);
+    int value;
+    read_sat(value);
+    if (value != wanted) error($sformatf("%s: SAT_COUNT %04h, expected %04h", what, value, wanted));
+  endtask
+
+  task automatic expect_read(logic [7:0] address, logic [31:0] wanted, logic [31:0] mask);
+    settle();
+    present(1'b0, address, '0, wanted, mask);
+    steps(3);
+  endtask
+
+  task automatic write(logic [7:0] address, logic [31:0] data);
+    settle();
+    present(1'b1, address, data, '0, '0);
+    steps(3);
+  endtask
+
+  // SAT_COUNT cleared by START, then raised to value by four reports a cycle
+  task automatic fill(int value);
+    write(CONTROL, START);
+    for (int i = 0; i < value / LANES; i++) plan[cycle + i] = 4'hF;
+    plan[cycle + value / LANES] = 4'((1 << (value % LANES)) - 1);
+    steps(value / LANES + 1);
+    expect_sat(value, $sformatf("after filling to %04h", value));
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Sequence
+  // ---------------------------------------------------------------------------
+  initial begin
+    int value;
+    int first;
+    int second;
+    longint t;
+
+    rst_n = 1'b0;
+    reset_n = 1'b0;
+    ports_open = 1'b0;
+    reg_req = 1'b0;
+    reg_write = 1'b0;
+    reg_addr = '0;
+    reg_wdata = '0;
+    phase = PHASE_IDLE;
+    done_set = 1'b0;
+    noise_admitted = 1'b0;
+    calibration_admitted = 1'b0;
+    skipped_pairs = '0;
+    sweep_finished = 1'b0;
+    saturation_set = 1'b0;
+    zero_diagonal_set = 1'b0;
+    malformed_set = 1'b0;
+    noise_in_cal_set = 1'b0;
+    saturation_lanes = '0;
+    @(negedge clk);
+
+    // reset value
+    reset_for(RESET_CYCLES);
+    expect_sat(0, "after reset");
+    expect_read(ID, ID_VALUE, '1);
+    expect_read(UNLISTED, '0, '1);
+
+    // every lane pattern, one cycle each
+    for (int lanes = 1; lanes < 16; lanes++) begin
+      read_sat(first);
+      plan[cycle] = 4'(lanes);
+      step();
+      read_sat(second);
+      if (second != first + reports_of(4'(lanes))) begin
+        error($sformatf("lanes %04b: SAT_COUNT %0d to %0d", lanes, first, second));
+      end
+    end
+
+    // reports around the sampled cycle t+1 of a read presented in cycle t
+    read_sat(first);
+    t = cycle;
+    plan[t] = 4'b0001;
+    plan[t + 1] = 4'b0110;
+    plan[t + 2] = 4'b1000;
+    read_sat(value);
+    read_sat(second);
+    if (value != first + 1) error($sformatf("read with reports in t, t+1, t+2: %0d, expected %0d", value, first + 1));
+    if (second != first + 4) error($sformatf("next read: %0d, expected %0d", second, first + 4));
+
+    // START with reports in its own cycle and the one before; reports after it count
+    read_sat(first);
+    if (first == 0) error("SAT_COUNT 0 before START");
+    t = cycle;
+    plan[t] = 4'hF;
+    plan[t + 1] = 4'hF;
+    write(CONTROL, START);
+    expect_sat(LANES, "START with reports in its cycle");
+    t = cycle;
+    plan[t + 2] = 4'b0101;
+    write(CONTROL, START);
+    expect_sat(2, "reports in the cycle after START");
+
+    // START refused outside IDLE, START with ABORT, and ABORT leave it
+    phase = PHASE_NOISE;
+    steps(2);
+    read_sat(first);
+    plan[cycle + 1] = 4'b0011;
+    write(CONTROL, START);
+    expect_sat(first + 2, "START outside IDLE");
+    write(CONTROL, ABORT);
+    expect_sat(first + 2, "ABORT");
+    phase = PHASE_IDLE;
+    steps(2);
+    write(CONTROL, START | ABORT);
+    expect_sat(first + 2, "START with ABORT in IDLE");
+    expect_read(ERROR, '0, 32'h1);
+    expect_read(NOISE_COUNT, '0, '1);
+
+    // saturation at 0xFFFF
+    fill(16'hFFFC);
+    plan[cycle] = 4'hF;
+    step();
+    expect_sat(16'hFFFF, "four reports from FFFC");
+    fill(16'hFFFE);
+    plan[cycle] = 4'b0111;
+    step();
+    expect_sat(16'hFFFF, "three reports from FFFE");
+    fill(16'hFFFB);
+    plan[cycle] = 4'hF;
+    step();
+    expect_sat(16'hFFFF, "four reports from FFFB");
+    lane_mode = ALL;
+    polling = 1'b1;
+    steps(60);
+    lane_mode = QUIET;
+    polling = 1'b0;
+    expect_sat(16'hFFFF, "more reports at FFFF");
+    expect_read(ERROR, '0, 32'h1);
+
+    // reset while the lanes report, and reports in the first cycle after it
+    lane_mode = ALL;
+    reset_for(RESET_CYCLES);
+    lane_mode = QUIET;
+    expect_sat(LANES, "reset with reports");
+    write(CONTROL, START);
+    expect_sat(0, "START after reset");
+
+    // random reports under back-to-back reads, with STARTs and resets
+    fill(16'hFF00);
+    lane_mode = RANDOM;
+    polling = 1'b1;
+    for (int i = 0; i < RANDOM_CYCLES; i++) begin
+      if (!request_open && $urandom_range(400) == 0) present(1'b1, CONTROL, START, '0, '0);
+      if ($urandom_range(3000) == 0) phase = phase == PHASE_IDLE ? PHASE_NOISE : PHASE_IDLE;
+      if (i == RANDOM_CYCLES / 3 || i == 2 * RANDOM_CYCLES / 3) reset_for(RESET_CYCLES);
+      step();
+    end
+    lane_mode = QUIET;
+    polling = 1'b0;
+    settle();
+
+    $display("regfile_tb: %0d cycles, %0d reads checked, %0d errors", cycle, reads_checked, errors);
+    if (errors == 0 && reads_checked > 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("BENCH FAIL");
+    end
+    $finish;
+  end
+
+  // Watchdog
+  initial begin
+    repeat (1_000_000) begin
+      @(posedge clk);
+    end
+    $display("regfile_tb: watchdog expired");
+    $display("BENCH FAIL");
+    $finish;
+  end
+
+endmodule
diff --git a/tests/unit/run_regfile.sh b/tests/unit/run_regfile.sh
new file mode 100755
index 0000000..0b6fb72
--- /dev/null
+++ b/tests/unit/run_regfile.sh
@@ -0,0 +1,71 @@
+#!/usr/bin/env bash
+# =============================================================================
+# run_regfile.sh : build and run the register file testbench
+# =============================================================================
+# Usage: tests/unit/run_regfile.sh
+
+set -u
+
+root=$(cd "$(dirname "$0")/../.." && pwd)
+cd "$root" || exit 2
+
+build=${REGFILE_BUILD:-build/regfile/unit}
+threads=4
+
+sources=(
+  rtl/alder_cce_regfile.sv
+  tests/unit/regfile_tb.sv
+)
+
+verdict() {
+  echo "REGFILE $1"
+  exit "$2"
+}
+
+# -----------------------------------------------------------------------------
+# Tools and files
+# -----------------------------------------------------------------------------
+if ! command -v verilator > /dev/null; then
+  echo "run_regfile: verilator not found"
+  verdict FAIL 2
+fi
+
+for file in "${sources[@]}"; do
+  if [ ! -s "$file" ]; then
+    echo "run_regfile: missing $file"
+    verdict FAIL 2
+  fi
+done
+
+# -----------------------------------------------------------------------------
+# Build
+# -----------------------------------------------------------------------------
+mkdir -p "$build"
+rm -f "$build/obj/regfile_tb"
+if ! verilator --binary --timing --assert -Wno-fatal -O1 \
+    --build-jobs "$threads" --top-module regfile_tb \
+    -Mdir "$build/obj" -o regfile_tb "${sources[@]}" > "$build/build.log" 2>&1; then
+  grep -m 20 '%Error' "$build/build.log"
+  echo "run_regfile: build failed, see $build/build.log"
+  verdict FAIL 1
+fi
+
+# -----------------------------------------------------------------------------
+# Run
+# -----------------------------------------------------------------------------
+timeout 120 "$build/obj/regfile_tb" > "$build/run.log" 2>&1
+status=$?
+grep -v "^- " "$build/run.log" | tail -25
+
+if [ "$status" -ne 0 ]; then
+  echo "run_regfile: simulation exited with status $status"
+  verdict FAIL 1
+fi
+if grep -q -E "%Error|Assertion failed|BENCH FAIL|BENCH ERROR" "$build/run.log"; then
+  verdict FAIL 1
+fi
+if [ "$(grep -v "^- " "$build/run.log" | tail -1)" != "BENCH PASS" ]; then
+  echo "run_regfile: no BENCH PASS line"
+  verdict FAIL 1
+fi
+verdict PASS 0
