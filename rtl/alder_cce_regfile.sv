// ----------------------------------------------------------------------------
// alder_cce_regfile.sv : north register port and run registers
// ----------------------------------------------------------------------------

module alder_cce_regfile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_n,
  input  logic        ports_open,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic [2:0]  phase,
  input  logic        done_set,
  output logic        start_run,
  output logic        abort_run,
  output logic [3:0]  run_sweeps,
  output logic [4:0]  run_leading,
  output logic [3:0]  run_noise_shift,
  output logic [3:0]  run_cal_shift,

  input  logic        noise_admitted,
  input  logic        calibration_admitted,
  input  logic [2:0]  skipped_pairs,
  input  logic        sweep_finished,
  output logic        calibration_full,

  input  logic        saturation_set,
  input  logic [3:0]  saturation_lanes,
  input  logic        zero_diagonal_set,
  input  logic        malformed_set,
  input  logic        noise_in_cal_set,
  output logic [4:0]  error_flags
);

  localparam logic [7:0] ADDR_CONTROL     = 8'h00;
  localparam logic [7:0] ADDR_STATUS      = 8'h01;
  localparam logic [7:0] ADDR_ERROR       = 8'h02;
  localparam logic [7:0] ADDR_SWEEPS      = 8'h03;
  localparam logic [7:0] ADDR_LEADING     = 8'h04;
  localparam logic [7:0] ADDR_NOISE_SHIFT = 8'h05;
  localparam logic [7:0] ADDR_CAL_SHIFT   = 8'h06;
  localparam logic [7:0] ADDR_NOISE_COUNT = 8'h07;
  localparam logic [7:0] ADDR_CAL_COUNT   = 8'h08;
  localparam logic [7:0] ADDR_SKIP_COUNT  = 8'h09;
  localparam logic [7:0] ADDR_SWEEP_COUNT = 8'h0A;
  localparam logic [7:0] ADDR_ID          = 8'h0B;
  localparam logic [7:0] ADDR_SAT_COUNT   = 8'h0C;

  localparam logic [31:0] ID_VALUE        = 32'h414C4343;
  localparam logic [2:0]  PHASE_IDLE      = 3'd0;
  localparam logic [2:0]  PHASE_CLEAR     = 3'd5;
  localparam logic [7:0]  CAL_VECTORS     = 8'd240;

  logic        request_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [31:0] wdata_q;
  logic [1:0]  hold_count;
  logic        accept;
  logic        write_access;
  logic        read_access;
  logic        control_write;
  logic        start_accepted;
  logic        start_refused;
  logic        abort_accepted;

  logic [3:0]  sweeps;
  logic [4:0]  leading;
  logic [3:0]  noise_shift;
  logic [3:0]  cal_shift;
  logic        done;
  logic [15:0] noise_count;
  logic [7:0]  cal_count;
  logic [15:0] skip_count;
  logic [3:0]  sweep_count;
  logic [31:0] read_value;
  logic [4:0]  error_next;
  logic [16:0] skip_sum;
  logic [15:0] sat_count;
  logic [15:0] sat_base;
  logic [2:0]  sat_reports;
  logic [16:0] sat_sum;

  // --------------------------------------------------------------------------
  // Request handshake
  // --------------------------------------------------------------------------
  // A request seen in the input registers is taken once, then the next two
  // samples are skipped, since they still show the request that was acked.
  always_ff @(posedge clk) begin
    request_q <= reg_req;
    write_q <= reg_write;
    address_q <= reg_addr;
    wdata_q <= reg_wdata;
  end

  assign accept = request_q & ports_open & (hold_count == 2'd0);
  assign write_access = accept & write_q;
  assign read_access = accept & ~write_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_count <= 2'd0;
    end else if (accept) begin
      hold_count <= 2'd2;
    end else if (hold_count != 2'd0) begin
      hold_count <= hold_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (read_access) begin
      reg_rdata <= read_value;
    end else begin
      reg_rdata <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------
  // ABORT wins over START in one access, and START alone is refused
  // outside IDLE.
  assign control_write = write_access & (address_q == ADDR_CONTROL);
  assign abort_accepted = control_write & wdata_q[1] & (phase != PHASE_IDLE) & (phase != PHASE_CLEAR);
  assign start_accepted = control_write & wdata_q[0] & ~wdata_q[1] & (phase == PHASE_IDLE);
  assign start_refused = control_write & wdata_q[0] & ~wdata_q[1] & (phase != PHASE_IDLE);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_run <= 1'b0;
      abort_run <= 1'b0;
    end else begin
      start_run <= start_accepted;
      abort_run <= abort_accepted;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweeps <= 4'd6;
      leading <= 5'd4;
      noise_shift <= 4'd0;
      cal_shift <= 4'd12;
    end else if (write_access) begin
      if (address_q == ADDR_SWEEPS) begin
        sweeps <= wdata_q[3:0];
      end
      if (address_q == ADDR_LEADING) begin
        leading <= wdata_q[4:0];
      end
      if (address_q == ADDR_NOISE_SHIFT) begin
        noise_shift <= wdata_q[3:0];
      end
      if (address_q == ADDR_CAL_SHIFT) begin
        cal_shift <= wdata_q[3:0];
      end
    end
  end

  // run copies
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      run_sweeps <= 4'd6;
      run_leading <= 5'd4;
      run_noise_shift <= 4'd0;
      run_cal_shift <= 4'd12;
    end else if (start_accepted) begin
      run_sweeps <= sweeps;
      run_leading <= (leading > 5'd16) ? 5'd16 : leading;
      run_noise_shift <= noise_shift;
      run_cal_shift <= cal_shift;
    end
  end

  // --------------------------------------------------------------------------
  // Status and counters
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done <= 1'b0;
    end else if (start_accepted) begin
      done <= 1'b0;
    end else if (done_set) begin
      done <= 1'b1;
    end
  end

  assign skip_sum = {1'b0, skip_count} + {14'd0, skipped_pairs};

  always_ff @(posedge clk) begin
    if (!reset_n || start_accepted) begin
      noise_count <= '0;
      cal_count <= '0;
      skip_count <= '0;
      sweep_count <= '0;
    end else begin
      if (noise_admitted && (noise_count != 16'hFFFF)) begin
        noise_count <= noise_count + 16'd1;
      end
      if (calibration_admitted) begin
        cal_count <= cal_count + 8'd1;
      end
      skip_count <= skip_sum[16] ? 16'hFFFF : skip_sum[15:0];
      if (sweep_finished) begin
        sweep_count <= sweep_count + 4'd1;
      end
    end
  end

  assign calibration_full = (cal_count == CAL_VECTORS);

  // --------------------------------------------------------------------------
  // Saturation count
  // --------------------------------------------------------------------------
  // A report in the cycle of START counts in the new run, as it sets ERROR
  // bit 0 there.
  assign sat_reports = 3'(saturation_lanes[0]) + 3'(saturation_lanes[1])
                     + 3'(saturation_lanes[2]) + 3'(saturation_lanes[3]);
  assign sat_base = start_accepted ? 16'd0 : sat_count;
  assign sat_sum = {1'b0, sat_base} + {14'd0, sat_reports};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sat_count <= '0;
    end else begin
      sat_count <= sat_sum[16] ? 16'hFFFF : sat_sum[15:0];
    end
  end

  // --------------------------------------------------------------------------
  // Error flags
  // --------------------------------------------------------------------------
  // A flag set in the cycle of its W1C clear stays set.
  always_comb begin
    error_next = error_flags;
    if (start_accepted) begin
      error_next = '0;
    end
    if (write_access && (address_q == ADDR_ERROR)) begin
      error_next = error_next & ~wdata_q[4:0];
    end
    error_next[0] = error_next[0] | saturation_set;
    error_next[1] = error_next[1] | zero_diagonal_set;
    error_next[2] = error_next[2] | malformed_set;
    error_next[3] = error_next[3] | noise_in_cal_set;
    error_next[4] = error_next[4] | start_refused;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_flags <= '0;
    end else begin
      error_flags <= error_next;
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  always_comb begin
    read_value = '0;
    case (address_q)
      ADDR_STATUS:      read_value = {27'd0, done, (phase != PHASE_IDLE), phase};
      ADDR_ERROR:       read_value = {27'd0, error_flags};
      ADDR_SWEEPS:      read_value = {28'd0, sweeps};
      ADDR_LEADING:     read_value = {27'd0, leading};
      ADDR_NOISE_SHIFT: read_value = {28'd0, noise_shift};
      ADDR_CAL_SHIFT:   read_value = {28'd0, cal_shift};
      ADDR_NOISE_COUNT: read_value = {16'd0, noise_count};
      ADDR_CAL_COUNT:   read_value = {24'd0, cal_count};
      ADDR_SKIP_COUNT:  read_value = {16'd0, skip_count};
      ADDR_SWEEP_COUNT: read_value = {28'd0, sweep_count};
      ADDR_ID:          read_value = ID_VALUE;
      ADDR_SAT_COUNT:   read_value = {16'd0, sat_count};
      default:          read_value = '0;
    endcase
  end

endmodule
