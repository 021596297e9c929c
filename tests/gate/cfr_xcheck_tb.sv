// Four-state reset bench of a cfr netlist, run by scripts/reset_xcheck.py.
`timescale 1ns/1ps

module cfr_xcheck_tb;

  localparam realtime CORE_HALF = 4.6503ns;   // 107.52 MHz
  localparam realtime REG_HALF = 10ns;        // 50 MHz
  localparam realtime RESET_LENGTH = 40ns;    // the interface notes' minimum
  localparam int ACK_LIMIT = 1200;            // reg_clk cycles, beyond the longest table wait
  localparam int MAX_SHOWN = 20;

  // PORTS
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic [63:0]  in_data;
  logic [1:0]   in_valid;
  logic [1:0]   in_phase;
  wire  [63:0]  out_data;
  wire  [1:0]   out_valid;
  wire  [1:0]   out_phase;
  logic [127:0] cap_in_data;
  logic         cap_in_valid;
  logic         cap_in_frame;
  wire  [127:0] cap_out_data;
  wire          cap_out_valid;
  wire          cap_out_frame;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_we;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in;
  wire  [8:0]   scan_out;

  cfr dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .in_data       (in_data),
    .in_valid      (in_valid),
    .in_phase      (in_phase),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_phase     (out_phase),
    .cap_in_data   (cap_in_data),
    .cap_in_valid  (cap_in_valid),
    .cap_in_frame  (cap_in_frame),
    .cap_out_data  (cap_out_data),
    .cap_out_valid (cap_out_valid),
    .cap_out_frame (cap_out_frame),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  always #(CORE_HALF) core_clk = ~core_clk;
  always #(REG_HALF) reg_clk = ~reg_clk;

  // SAMPLES, CAPTURE BUS AND SCAN INPUTS
  // The phase alternates with a break now and then. Every other input takes a new random value each cycle.
  always @(negedge core_clk) begin
    in_data <= {$urandom, $urandom};
    in_valid <= $urandom;
    in_phase <= ~in_phase ^ (($urandom % 64 == 0) ? 2'b01 : 2'b00) ^ (($urandom % 64 == 0) ? 2'b10 : 2'b00);
    cap_in_data <= {$urandom, $urandom, $urandom, $urandom};
    cap_in_valid <= $urandom;
    cap_in_frame <= $urandom;
    scan_in <= $urandom;
  end

  initial begin
    in_phase = 2'b00;
    in_data = '0;
    in_valid = '0;
    cap_in_data = '0;
    cap_in_valid = 1'b0;
    cap_in_frame = 1'b0;
    scan_in = '0;
  end

  // REGISTER REQUESTER
  // Accesses follow the handshake, to registers only. The pulse tables are never loaded here, so their words stay
  // unknown, and an access to them could wait on an idle status that unknown peaks have made unknown.
  int accesses = 0;
  int stuck = 0;
  bit requests_on = 1'b0;

  function automatic logic [11:0] register_address();
    case ($urandom % 4)
      0: register_address = 12'h001;
      1: register_address = 12'h002;
      2: register_address = 12'h004 + 12'(($urandom % 3) * 4 + ($urandom % 2));
      default: register_address = 12'(($urandom % 2) ? $urandom % 12'h100 : 12'h300 + $urandom % 12'hD00);
    endcase
  endfunction

  initial begin
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    forever begin
      @(negedge reg_clk);
      if (!requests_on) begin
        reg_addr = $urandom;
        reg_we = $urandom;
        reg_wdata = $urandom;
        continue;
      end
      repeat ($urandom % 6) begin
        reg_addr = $urandom;
        reg_we = $urandom;
        reg_wdata = $urandom;
        @(negedge reg_clk);
      end
      reg_addr = register_address();
      reg_we = $urandom;
      reg_wdata = $urandom;
      reg_req = 1'b1;
      for (int wait_cycles = 0; reg_ack !== 1'b1; wait_cycles++) begin
        if (wait_cycles == ACK_LIMIT) begin
          stuck++;
          $display("STUCK no reg_ack for access %0d to 0x%03h at %t", accesses, reg_addr, $realtime);
          break;
        end
        @(negedge reg_clk);
      end
      reg_req = 1'b0;
      accesses++;
      for (int wait_cycles = 0; reg_ack !== 1'b0; wait_cycles++) begin
        if (wait_cycles == ACK_LIMIT) begin
          stuck++;
          $display("STUCK reg_ack high after access %0d at %t", accesses, $realtime);
          break;
        end
        @(negedge reg_clk);
      end
    end
  end

  // CHECKS
  // Every control output is sampled at each rising edge of either clock, and out_data of a lane must be zero while
  // its out_valid is low. While a reset is asserted, the outputs behind it must be low. The flops take a unit
  // delay to clear, so a sample within 2 ns of the assertion is not judged.
  bit checking = 1'b0;
  longint checks = 0;
  int unknown = 0;
  int nonzero = 0;
  int in_reset = 0;
  realtime core_reset_at = 0ns;
  realtime reg_reset_at = 0ns;
  int shown = 0;
  int valid_seen = 0;
  int capture_seen = 0;

  task automatic check_outputs(string clock);
    logic [15:0] control;
    control = {out_valid, out_phase, cap_out_valid, cap_out_frame, reg_ack, scan_out};
    checks++;
    valid_seen += (out_valid !== 2'b00 && !$isunknown(out_valid));
    capture_seen += (cap_out_valid === 1'b1);
    if ($isunknown(control)) begin
      unknown++;
      if (shown++ < MAX_SHOWN)
        $display("UNKNOWN at %t (%s): out_valid %b out_phase %b cap_out_valid %b cap_out_frame %b reg_ack %b %s %b",
                 $realtime, clock, out_valid, out_phase, cap_out_valid, cap_out_frame, reg_ack, "scan_out", scan_out);
    end
    if (core_rst_n === 1'b0 && $realtime - core_reset_at >= 2ns
        && {out_valid, out_phase, cap_out_valid, cap_out_frame, reg_ack, out_data} !== '0) begin
      in_reset++;
      if (shown++ < MAX_SHOWN)
        $display("RESET at %t (%s): in core reset out_valid %b out_phase %b cap_out_valid %b cap_out_frame %b %s %b",
                 $realtime, clock, out_valid, out_phase, cap_out_valid, cap_out_frame, "reg_ack", reg_ack);
    end
    if (reg_rst_n === 1'b0 && $realtime - reg_reset_at >= 2ns && reg_ack !== 1'b0) begin
      in_reset++;
      if (shown++ < MAX_SHOWN)
        $display("RESET at %t (%s): reg_ack %b in register reset", $realtime, clock, reg_ack);
    end
    for (int lane = 0; lane < 2; lane++)
      if (out_valid[lane] === 1'b0 && out_data[32*lane +: 32] !== 32'h0) begin
        nonzero++;
        if (shown++ < MAX_SHOWN)
          $display("DATA at %t (%s): lane %0d out_data %h while out_valid is low", $realtime, clock, lane,
                   out_data[32*lane +: 32]);
      end
  endtask

  always @(posedge core_clk)
    if (checking)
      check_outputs("core_clk");

  always @(posedge reg_clk)
    if (checking)
      check_outputs("reg_clk");

  // RESETS AND RUN
  // Both resets are asserted from the start, while every flop is still unknown, and released apart. Later each
  // reset is asserted alone in mid-traffic, then both together, each for the minimum length.
  int cycles;

  task automatic run_for(int count);
    repeat (count)
      @(posedge core_clk);
    #0.3ns;
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 6000;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #2ns;
    checking = 1'b1;
    #101.3ns;
    reg_rst_n = 1'b1;
    #27.1ns;
    core_rst_n = 1'b1;
    requests_on = 1'b1;
    run_for(cycles / 2);

    core_rst_n = 1'b0;
    core_reset_at = $realtime;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    run_for(cycles / 6);

    reg_rst_n = 1'b0;
    reg_reset_at = $realtime;
    #(RESET_LENGTH);
    reg_rst_n = 1'b1;
    run_for(cycles / 6);

    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_reset_at = $realtime;
    reg_reset_at = $realtime;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    run_for(cycles / 6);

    $display("XCHECK CHECKS %0d UNKNOWN %0d NONZERO %0d RESET %0d ACCESSES %0d STUCK %0d VALID %0d CAPTURE %0d",
             checks, unknown, nonzero, in_reset, accesses, stuck, valid_seen, capture_seen);
    if (unknown > 0 || nonzero > 0 || in_reset > 0 || stuck > 0) begin
      $display("XCHECK FAIL");
      $error("control outputs unknown or not low in reset, out_data not zero while invalid, or a stuck handshake");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
