// ----------------------------------------------------------------------------
// bank_latency_tb.sv : bank read latency of every lane port and bank
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module bank_latency_tb;

  localparam real PERIOD_NS    = 12.2;
  localparam int  LIMIT        = 16;
  localparam int  MOST_CYCLES  = 6;
  localparam int  MAX_WORDS    = 8192;
  localparam int  RUN_CYCLES   = 200000;
  localparam int  PAIR_READS   = 12;
  localparam int  HARNESS      = 0;
  localparam int  TOP          = 1;

  localparam logic [7:0]  SWEEPS      = 8'h03;
  localparam logic [7:0]  LEADING     = 8'h04;
  localparam logic [7:0]  NOISE_SHIFT = 8'h05;
  localparam logic [7:0]  CAL_SHIFT   = 8'h06;
  localparam logic [7:0]  CONTROL     = 8'h00;
  localparam logic [2:0]  TYPE_END    = 3'd3;

  // ==========================================================================
  // Clock
  // ==========================================================================
  logic clk = 1'b0;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Harness: lane ports, crossbar and banks
  // ==========================================================================
  // The lane's own port module stands for each lane, and the bench drives the
  // selects and pointer loads the way the sequencer does.
  logic             h_reset_n = 1'b0;
  logic [3:0]       h_read_a = '0;
  logic [3:0]       h_read_b = '0;
  logic [3:0]       h_read_half_a = '0;
  logic [3:0]       h_read_half_b = '0;
  logic [3:0]       h_write_a = '0;
  logic [3:0]       h_write_b = '0;
  logic [3:0]       h_write_half_a = '0;
  logic [3:0]       h_write_half_b = '0;
  logic [3:0][31:0] h_write_data_a = '0;
  logic [3:0][31:0] h_write_data_b = '0;
  logic [3:0][31:0] h_data_a;
  logic [3:0][31:0] h_data_b;
  logic [3:0]       h_xa_rd_en;
  logic [3:0]       h_xa_rd_half;
  logic [3:0]       h_xa_wr_en;
  logic [3:0]       h_xa_wr_half;
  logic [3:0][31:0] h_xa_wr_data;
  logic [3:0][31:0] h_xa_rd_data;
  logic [3:0]       h_xb_rd_en;
  logic [3:0]       h_xb_rd_half;
  logic [3:0]       h_xb_wr_en;
  logic [3:0]       h_xb_wr_half;
  logic [3:0][31:0] h_xb_wr_data;
  logic [3:0][31:0] h_xb_rd_data;
  logic [7:0][1:0]  h_bank_lane = '0;
  logic [7:0][1:0]  h_bank_mode = '0;
  logic [3:0][2:0]  h_port_a_bank = '0;
  logic [3:0][2:0]  h_port_b_bank = '0;
  logic [7:0][1:0]  h_load_read = '0;
  logic [7:0][1:0]  h_load_write = '0;
  logic             h_load_high = 1'b0;
  logic [7:0]       h_bank_rd_en;
  logic [7:0]       h_bank_rd_half;
  logic [7:0]       h_bank_wr_en;
  logic [7:0]       h_bank_wr_half;
  logic [7:0][31:0] h_bank_wr_data;
  logic [7:0][31:0] h_bank_rd_data;
  logic [7:0]       h_bank_active;

  for (genvar lane = 0; lane < 4; lane++) begin : g_harness_lane
    alder_lane_ports u_ports (
      .clk           (clk),
      .flush         (!h_reset_n),
      .read_a        (h_read_a[lane]),
      .read_b        (h_read_b[lane]),
      .read_half_a   (h_read_half_a[lane]),
      .read_half_b   (h_read_half_b[lane]),
      .write_a       (h_write_a[lane]),
      .write_b       (h_write_b[lane]),
      .write_half_a  (h_write_half_a[lane]),
      .write_half_b  (h_write_half_b[lane]),
      .write_data_a  (h_write_data_a[lane]),
      .write_data_b  (h_write_data_b[lane]),
      .write_final   (1'b0),
      .arrive_a      (),
      .arrive_b      (),
      .data_a        (h_data_a[lane]),
      .data_b        (h_data_b[lane]),
      .final_written (),
      .xa_rd_en      (h_xa_rd_en[lane]),
      .xa_rd_half    (h_xa_rd_half[lane]),
      .xa_wr_en      (h_xa_wr_en[lane]),
      .xa_wr_half    (h_xa_wr_half[lane]),
      .xa_wr_data    (h_xa_wr_data[lane]),
      .xa_rd_data    (h_xa_rd_data[lane]),
      .xb_rd_en      (h_xb_rd_en[lane]),
      .xb_rd_half    (h_xb_rd_half[lane]),
      .xb_wr_en      (h_xb_wr_en[lane]),
      .xb_wr_half    (h_xb_wr_half[lane]),
      .xb_wr_data    (h_xb_wr_data[lane]),
      .xb_rd_data    (h_xb_rd_data[lane])
    );
  end

  alder_cce_crossbar u_crossbar (
    .clk          (clk),
    .reset_n      (h_reset_n),
    .xa_rd_en     (h_xa_rd_en),
    .xa_rd_half   (h_xa_rd_half),
    .xa_wr_en     (h_xa_wr_en),
    .xa_wr_half   (h_xa_wr_half),
    .xa_wr_data   (h_xa_wr_data),
    .xa_rd_data   (h_xa_rd_data),
    .xb_rd_en     (h_xb_rd_en),
    .xb_rd_half   (h_xb_rd_half),
    .xb_wr_en     (h_xb_wr_en),
    .xb_wr_half   (h_xb_wr_half),
    .xb_wr_data   (h_xb_wr_data),
    .xb_rd_data   (h_xb_rd_data),
    .bank_lane    (h_bank_lane),
    .bank_mode    (h_bank_mode),
    .port_a_bank  (h_port_a_bank),
    .port_b_bank  (h_port_b_bank),
    .bank_rd_en   (h_bank_rd_en),
    .bank_rd_half (h_bank_rd_half),
    .bank_wr_en   (h_bank_wr_en),
    .bank_wr_half (h_bank_wr_half),
    .bank_wr_data (h_bank_wr_data),
    .bank_rd_data (h_bank_rd_data)
  );

  for (genvar bank = 0; bank < 8; bank++) begin : g_harness_bank
    alder_bank u_bank (
      .clk        (clk),
      .reset_n    (h_reset_n),
      .rd_en      (h_bank_rd_en[bank]),
      .rd_half    (h_bank_rd_half[bank]),
      .wr_en      (h_bank_wr_en[bank]),
      .wr_half    (h_bank_wr_half[bank]),
      .wr_data    (h_bank_wr_data[bank]),
      .load_read  (h_load_read[bank]),
      .load_write (h_load_write[bank]),
      .load_high  (h_load_high),
      .rd_data    (h_bank_rd_data[bank]),
      .active     (h_bank_active[bank])
    );
  end

  // ==========================================================================
  // Top
  // ==========================================================================
  logic        rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [31:0] in_data = '0;
  logic [3:0]  in_coil = '0;
  logic [1:0]  in_tag = '0;
  logic        out_valid;
  logic [31:0] out_data;
  logic [2:0]  out_type;
  logic [9:0]  scan_out;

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
    .out_ready   (1'b1),
    .out_data    (out_data),
    .out_type    (out_type),
    .scan_enable (1'b0),
    .scan_in     (10'd0),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Probes
  // ==========================================================================
  // For each system: the lanes' port registers (enables) and input
  // registers, the crossbar's bank selects, and each macro's port 1.
  logic [1:0][3:0][1:0]       probe_enable;
  logic [1:0][3:0][1:0][31:0] probe_input;
  logic [1:0][7:0][1:0]       probe_bank_lane;
  logic [1:0][7:0][1:0]       probe_bank_mode;
  logic [1:0][7:0]            probe_select;
  logic [1:0][7:0][31:0]      probe_dout;

  for (genvar lane = 0; lane < 4; lane++) begin : g_probe_harness_lane
    assign probe_enable[HARNESS][lane] = {h_xb_rd_en[lane], h_xa_rd_en[lane]};
    assign probe_input[HARNESS][lane] = {h_data_b[lane], h_data_a[lane]};
  end

  assign probe_enable[TOP][0] = {dut.u_lane0.xb_rd_en, dut.u_lane0.xa_rd_en};
  assign probe_enable[TOP][1] = {dut.u_lane1.xb_rd_en, dut.u_lane1.xa_rd_en};
  assign probe_enable[TOP][2] = {dut.u_lane2.xb_rd_en, dut.u_lane2.xa_rd_en};
  assign probe_enable[TOP][3] = {dut.u_lane3.xb_rd_en, dut.u_lane3.xa_rd_en};
  assign probe_input[TOP][0] = {dut.u_lane0.u_ports.data_b, dut.u_lane0.u_ports.data_a};
  assign probe_input[TOP][1] = {dut.u_lane1.u_ports.data_b, dut.u_lane1.u_ports.data_a};
  assign probe_input[TOP][2] = {dut.u_lane2.u_ports.data_b, dut.u_lane2.u_ports.data_a};
  assign probe_input[TOP][3] = {dut.u_lane3.u_ports.data_b, dut.u_lane3.u_ports.data_a};

  assign probe_bank_lane[HARNESS] = h_bank_lane;
  assign probe_bank_mode[HARNESS] = h_bank_mode;
  assign probe_bank_lane[TOP] = dut.bank_lane;
  assign probe_bank_mode[TOP] = dut.bank_mode;

  for (genvar bank = 0; bank < 8; bank++) begin : g_probe_bank
    assign probe_select[HARNESS][bank] = !g_harness_bank[bank].u_bank.u_sram.csb1;
    assign probe_dout[HARNESS][bank] = g_harness_bank[bank].u_bank.u_sram.dout1;
    assign probe_select[TOP][bank] = !dut.g_bank[bank].u_bank.u_sram.csb1;
    assign probe_dout[TOP][bank] = dut.g_bank[bank].u_bank.u_sram.dout1;
  end

  // ==========================================================================
  // Measurement
  // ==========================================================================
  // Each read enable is sent to the bank that the selects give it and queued
  // there. The macro takes a bank's reads in order, so the word it returns
  // for the oldest queued enable is that read's word. The latency is the
  // number of cycles until the lane's input register holds the word.
  typedef struct {
    int          system;
    int          lane;
    int          port;
    int          bank;
    longint      enabled;
    logic [31:0] held;
    logic [31:0] word;
    bit          known;
    int          cycles;
  } read_t;

  read_t  reads [$];
  int     bank_queue [2][8][$];
  int     waiting [2][4][2][$];
  bit     latched [2][8];
  int     errors = 0;
  bit     top_done = 1'b0;
  bit     harness_done = 1'b0;

  function automatic string port_name(int port);
    return port == 0 ? "A" : "B";
  endfunction

  task automatic error(string text);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  task automatic observe(int system);
    // words of the reads the macros took at the last edge
    for (int bank = 0; bank < 8; bank++) begin
      if (latched[system][bank]) begin
        if (bank_queue[system][bank].size() == 0) begin
          error($sformatf("%s bank %0d read with no lane enable", system == TOP ? "top" : "harness", bank));
        end else begin
          int index = bank_queue[system][bank].pop_front();
          reads[index].word = probe_dout[system][bank];
          reads[index].known = 1'b1;
        end
      end
      latched[system][bank] = probe_select[system][bank];
    end

    // arrivals in the input registers
    for (int lane = 0; lane < 4; lane++) begin
      for (int port = 0; port < 2; port++) begin
        int kept [$];
        for (int position = 0; position < waiting[system][lane][port].size(); position++) begin
          int index = waiting[system][lane][port][position];
          longint age = cycle - reads[index].enabled;
          if (reads[index].known && probe_input[system][lane][port] === reads[index].word) begin
            reads[index].cycles = int'(age);
          end else if (age > LIMIT) begin
            reads[index].cycles = -1;
          end else begin
            kept.push_back(index);
          end
        end
        waiting[system][lane][port] = kept;
      end
    end

    // new enables in the port registers
    for (int lane = 0; lane < 4; lane++) begin
      for (int port = 0; port < 2; port++) begin
        if (probe_enable[system][lane][port] === 1'b1) begin
          int target = -1;
          int routes = 0;
          for (int bank = 0; bank < 8; bank++) begin
            if (probe_bank_mode[system][bank][port] && probe_bank_lane[system][bank] == 2'(lane)) begin
              target = bank;
              routes++;
            end
          end
          if (routes != 1) begin
            error($sformatf("lane %0d port %s enable reaches %0d banks", lane, port_name(port), routes));
          end else begin
            read_t read;
            read.system = system;
            read.lane = lane;
            read.port = port;
            read.bank = target;
            read.enabled = cycle;
            read.held = probe_input[system][lane][port];
            read.word = '0;
            read.known = 1'b0;
            read.cycles = 0;
            reads.push_back(read);
            bank_queue[system][target].push_back(reads.size() - 1);
            waiting[system][lane][port].push_back(reads.size() - 1);
          end
        end else if (probe_enable[system][lane][port] !== 1'b0) begin
          error($sformatf("lane %0d port %s enable is %b", lane, port_name(port), probe_enable[system][lane][port]));
        end
      end
    end
  endtask

  // Every register has settled 1 ns before the next edge, and the macro's
  // read data 3 ns after the falling edge.
  initial begin
    forever begin
      @(posedge clk);
      #(PERIOD_NS - 1.0);
      if (h_reset_n) observe(HARNESS);
      if (dut.reset_n === 1'b1) observe(TOP);
    end
  end

  // ==========================================================================
  // Harness stimulus
  // ==========================================================================
  // Each word is marked with its bank, half and row, so that a word in a
  // lane's input register names the read it came from.
  function automatic logic [31:0] mark(int bank, int half, int row);
    return {8'h5A, 1'b0, 3'(bank), 3'b000, 1'(half), 8'(row), 8'hC3};
  endfunction

  task automatic harness_idle(int count);
    repeat (count) @(negedge clk);
  endtask

  initial begin
    int  half;
    bit  read;

    harness_idle(4);
    h_reset_n = 1'b1;
    harness_idle(2);

    // marks, through the write path: port A of lane k to bank k, port B to bank k+4
    for (int bank = 0; bank < 8; bank++) begin
      h_bank_lane[bank] = 2'(bank % 4);
      h_bank_mode[bank] = bank < 4 ? 2'b01 : 2'b10;
      h_load_write[bank] = 2'b11;
    end
    h_load_high = 1'b0;
    harness_idle(1);
    h_load_write = '0;
    for (int step = 0; step < 512; step++) begin
      for (int lane = 0; lane < 4; lane++) begin
        h_write_a[lane] = 1'b1;
        h_write_b[lane] = 1'b1;
        h_write_half_a[lane] = 1'(step / 256);
        h_write_half_b[lane] = 1'(step / 256);
        h_write_data_a[lane] = mark(lane, step / 256, step % 256);
        h_write_data_b[lane] = mark(lane + 4, step / 256, step % 256);
      end
      harness_idle(1);
    end
    h_write_a = '0;
    h_write_b = '0;
    h_bank_mode = '0;
    harness_idle(8);

    // reads of every pair: a burst, then reads on alternate cycles
    for (int lane = 0; lane < 4; lane++) begin
      for (int port = 0; port < 2; port++) begin
        for (int bank = 0; bank < 8; bank++) begin
          half = bank % 2;
          h_bank_mode = '0;
          h_bank_lane[bank] = 2'(lane);
          h_bank_mode[bank] = port == 0 ? 2'b01 : 2'b10;
          if (port == 0) h_port_a_bank[lane] = 3'(bank);
          else h_port_b_bank[lane] = 3'(bank);
          h_load_read[bank] = half == 1 ? 2'b10 : 2'b01;
          h_load_high = 1'((lane + bank) % 2);
          harness_idle(1);
          h_load_read = '0;
          for (int step = 0; step < PAIR_READS + 4; step++) begin
            read = step < 8 || step % 2 == 0;
            if (port == 0) begin
              h_read_a[lane] = read;
              h_read_half_a[lane] = 1'(half);
            end else begin
              h_read_b[lane] = read;
              h_read_half_b[lane] = 1'(half);
            end
            harness_idle(1);
          end
          h_read_a = '0;
          h_read_b = '0;
          harness_idle(LIMIT + 4);
        end
      end
    end
    h_bank_mode = '0;
    harness_done = 1'b1;
  end

  // ==========================================================================
  // Top stimulus: a real run with one sweep
  // ==========================================================================
  // Inputs change at the falling edge. in_ready and reg_ack are register
  // outputs, so their value at the falling edge decides the next rising edge.
  logic [39:0] input_words [MAX_WORDS];
  logic [31:0] config_words [13];
  string       case_dir;
  int          input_count;
  int          input_index = 0;

  task automatic register_write(logic [7:0] address, logic [31:0] value);
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = address;
    reg_wdata = value;
    do @(negedge clk); while (reg_ack !== 1'b1);
    @(negedge clk);
    reg_req = 1'b0;
    @(negedge clk);
  endtask

  initial begin
    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = "tests/cases/short_a";
    $readmemh({case_dir, "/config.hex"}, config_words);
    $readmemh({case_dir, "/input.hex"}, input_words);
    input_count = int'(config_words[4]);
    if (input_count <= 0 || input_count > MAX_WORDS || $isunknown(input_words[input_count - 1])) begin
      $display("ERROR: cannot read %0d input words from %s", input_count, case_dir);
      $display("BANK LATENCY FAIL");
      $finish;
    end

    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
    register_write(SWEEPS, 32'd1);
    register_write(LEADING, 32'd16);
    register_write(NOISE_SHIFT, config_words[2]);
    register_write(CAL_SHIFT, config_words[3]);
    register_write(CONTROL, 32'd1);

    forever begin
      if (input_index < input_count) begin
        in_valid = 1'b1;
        in_data = input_words[input_index][31:0];
        in_coil = input_words[input_index][35:32];
        in_tag = input_words[input_index][37:36];
      end else begin
        in_valid = 1'b0;
      end
      if (in_valid && in_ready === 1'b1) input_index++;
      if (out_valid === 1'b1 && out_type == TYPE_END) break;
      @(negedge clk);
    end
    repeat (LIMIT + 4) @(negedge clk);
    top_done = 1'b1;
  end

  initial begin
    wait (cycle > RUN_CYCLES);
    error($sformatf("no end word after %0d cycles (%0d input words taken)", RUN_CYCLES, input_index));
    report();
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================
  // A read is left out when its word was already in the input register at
  // the enable, or another read of the same port returns the same word
  // within the limit, since its arrival can't then be told apart.
  function automatic bit ambiguous(int index);
    read_t read = reads[index];
    if (read.held === read.word) return 1'b1;
    for (int other = index - 1; other >= 0; other--) begin
      if (read.enabled - reads[other].enabled > LIMIT) break;
      if (reads[other].system == read.system && reads[other].lane == read.lane
          && reads[other].port == read.port && reads[other].word === read.word) return 1'b1;
    end
    for (int other = index + 1; other < reads.size(); other++) begin
      if (reads[other].enabled - read.enabled > LIMIT) break;
      if (reads[other].system == read.system && reads[other].lane == read.lane
          && reads[other].port == read.port && reads[other].word === read.word) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic report();
    int counted [2][4][2][8];
    int lost [2][4][2][8];
    int left_out [2][4][2][8];
    int lowest [4][2][8];
    int highest [4][2][8];
    int figure = -1;
    bit uniform = 1'b1;
    int unmeasured = 0;
    int top_reads = 0;

    for (int lane = 0; lane < 4; lane++) begin
      for (int port = 0; port < 2; port++) begin
        for (int bank = 0; bank < 8; bank++) begin
          lowest[lane][port][bank] = 1000;
          highest[lane][port][bank] = -1;
          for (int system = 0; system < 2; system++) begin
            counted[system][lane][port][bank] = 0;
            lost[system][lane][port][bank] = 0;
            left_out[system][lane][port][bank] = 0;
          end
        end
      end
    end

    // reads still in flight
    for (int system = 0; system < 2; system++) begin
      for (int bank = 0; bank < 8; bank++) begin
        if (bank_queue[system][bank].size() != 0) begin
          error($sformatf("%0d enables never reached bank %0d", bank_queue[system][bank].size(), bank));
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        for (int port = 0; port < 2; port++) begin
          for (int position = 0; position < waiting[system][lane][port].size(); position++) begin
            reads[waiting[system][lane][port][position]].cycles = -1;
          end
        end
      end
    end

    for (int index = 0; index < reads.size(); index++) begin
      read_t read = reads[index];
      if (read.system == TOP) top_reads++;
      if (read.cycles < 0) begin
        lost[read.system][read.lane][read.port][read.bank]++;
      end else if (ambiguous(index)) begin
        left_out[read.system][read.lane][read.port][read.bank]++;
      end else begin
        counted[read.system][read.lane][read.port][read.bank]++;
        if (read.cycles < lowest[read.lane][read.port][read.bank]) lowest[read.lane][read.port][read.bank] = read.cycles;
        if (read.cycles > highest[read.lane][read.port][read.bank]) highest[read.lane][read.port][read.bank] = read.cycles;
      end
    end

    $display("");
    $display("lane  port  bank  cycles  harness reads  run reads  left out  lost");
    for (int lane = 0; lane < 4; lane++) begin
      for (int port = 0; port < 2; port++) begin
        for (int bank = 0; bank < 8; bank++) begin
          string cycles;
          int low = lowest[lane][port][bank];
          int high = highest[lane][port][bank];
          int missing = lost[HARNESS][lane][port][bank] + lost[TOP][lane][port][bank];
          if (high < 0) begin
            cycles = "none";
            unmeasured++;
          end else if (low == high) begin
            cycles = $sformatf("%0d", low);
          end else begin
            cycles = $sformatf("%0d-%0d", low, high);
            uniform = 1'b0;
          end
          if (high >= 0) begin
            if (figure < 0) figure = low;
            if (low != figure || high != figure) uniform = 1'b0;
          end
          if (counted[HARNESS][lane][port][bank] < PAIR_READS) unmeasured++;
          if (missing != 0) uniform = 1'b0;
          $display("%4d  %4s  %4d  %6s  %13d  %9d  %8d  %4d", lane, port_name(port), bank, cycles,
                   counted[HARNESS][lane][port][bank], counted[TOP][lane][port][bank],
                   left_out[HARNESS][lane][port][bank] + left_out[TOP][lane][port][bank], missing);
        end
      end
    end

    $display("");
    $display("reads: %0d in all, %0d of them in the run", reads.size(), top_reads);
    if (!top_done || !harness_done) error("a part did not finish");
    if (unmeasured != 0) error($sformatf("%0d pairs have fewer than %0d harness reads measured", unmeasured, PAIR_READS));
    if (!uniform) error("the pairs do not all give one figure, or a read was lost");
    if (figure < 0 || figure > MOST_CYCLES) error($sformatf("the figure %0d is not within 1 to %0d cycles", figure, MOST_CYCLES));
    if (errors == 0) $display("BANK LATENCY PASS %0d", figure);
    else $display("BANK LATENCY FAIL");
    $finish;
  endtask

  initial begin
    wait (top_done && harness_done);
    report();
  end

endmodule
