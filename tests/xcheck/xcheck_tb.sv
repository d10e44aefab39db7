// Four-state reset bench that checks no control output of otlrx is unknown after reset.
`timescale 1ps/1ps

module xcheck_tb;
  import otl_pkg::*;

  // TIMING
  localparam int CORE_HALF_PS  = 444;
  localparam int RESET_CYCLES  = 16;     // four times the specification's minimum pulse
  localparam int WINDOW_CYCLES = 1200;
  localparam int READY_TIMEOUT = 200;
  localparam int SETTLE_CYCLES = 300;    // idle entry takes about 40
  localparam int IDLE_CYCLES   = 200;

  localparam logic [6:0] ADDR_CONTROL = 7'h01;
  localparam logic [6:0] ADDR_STATUS  = 7'h02;
  localparam int         STATUS_IDLE  = 4;

  // PORTS
  logic                     clk;
  logic                     rst_n;
  logic [PHY_LANES-1:0]     rx_clk;
  logic [PHY_LANES-1:0]     rx_rst_n;
  logic [PHY_WORD_BITS-1:0] rx_data [PHY_LANES];
  logic [PHY_LANES-1:0]     rx_valid;
  logic [PHY_LANES-1:0]     rx_los;

  logic [BLOCK_BITS-1:0]    out_data;
  logic                     out_valid;
  logic                     out_sof;

  logic [31:0]              mgmt_in_data;
  logic                     mgmt_in_valid;
  logic                     mgmt_in_last;
  logic                     mgmt_in_ready;
  logic [31:0]              mgmt_out_data;
  logic                     mgmt_out_valid;
  logic                     mgmt_out_last;
  logic                     mgmt_out_ready;

  logic                     scan_en;
  logic [SCAN_CHAINS-1:0]   scan_in;
  logic [SCAN_CHAINS-1:0]   scan_out;

  string                    test_case;   // +case=reset or +case=idle
  logic                     idle_case;

  otlrx dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rx_clk0        (rx_clk[0]),
    .rx_rst_n0      (rx_rst_n[0]),
    .rx_data0       (rx_data[0]),
    .rx_valid0      (rx_valid[0]),
    .rx_los0        (rx_los[0]),
    .rx_clk1        (rx_clk[1]),
    .rx_rst_n1      (rx_rst_n[1]),
    .rx_data1       (rx_data[1]),
    .rx_valid1      (rx_valid[1]),
    .rx_los1        (rx_los[1]),
    .rx_clk2        (rx_clk[2]),
    .rx_rst_n2      (rx_rst_n[2]),
    .rx_data2       (rx_data[2]),
    .rx_valid2      (rx_valid[2]),
    .rx_los2        (rx_los[2]),
    .rx_clk3        (rx_clk[3]),
    .rx_rst_n3      (rx_rst_n[3]),
    .rx_data3       (rx_data[3]),
    .rx_valid3      (rx_valid[3]),
    .rx_los3        (rx_los[3]),
    .out_data       (out_data),
    .out_valid      (out_valid),
    .out_sof        (out_sof),
    .mgmt_in_data   (mgmt_in_data),
    .mgmt_in_valid  (mgmt_in_valid),
    .mgmt_in_last   (mgmt_in_last),
    .mgmt_in_ready  (mgmt_in_ready),
    .mgmt_out_data  (mgmt_out_data),
    .mgmt_out_valid (mgmt_out_valid),
    .mgmt_out_last  (mgmt_out_last),
    .mgmt_out_ready (mgmt_out_ready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCKS
  // The lane clocks sit near 699 MHz with slightly different periods, so
  // that their edges walk against the core clock and against each other.
  initial begin
    clk    = 1'b0;
    rx_clk = '0;
  end

  always #(CORE_HALF_PS) clk = ~clk;
  always #715 rx_clk[0] = ~rx_clk[0];
  always #713 rx_clk[1] = ~rx_clk[1];
  always #717 rx_clk[2] = ~rx_clk[2];
  always #711 rx_clk[3] = ~rx_clk[3];

  // OUTPUT CHECK
  // Control outputs must be known on every cycle of the window. A data
  // output may be unknown only while its valid is low. Each rule keeps its
  // own count and first cycle, so one stuck output does not hide another.
  localparam int RULES = 7;

  logic             checking;
  int               cycle;
  int               failures;
  logic [RULES-1:0] broken;
  int               rule_count [RULES];
  int               rule_first [RULES];

  initial begin
    checking = 1'b0;
    cycle    = 0;
    failures = 0;
    for (int rule = 0; rule < RULES; rule++) begin
      rule_count[rule] = 0;
      rule_first[rule] = 0;
    end
  end

  function automatic string rule_name(input int rule);
    case (rule)
      0:       return "out_valid is unknown";
      1:       return "out_sof is unknown";
      2:       return "mgmt_in_ready is unknown";
      3:       return "mgmt_out_valid is unknown";
      4:       return "mgmt_out_last is unknown";
      5:       return "out_data is unknown while out_valid is high";
      default: return "mgmt_out_data is unknown while mgmt_out_valid is high";
    endcase
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      cycle++;
      broken[0] = $isunknown(out_valid);
      broken[1] = $isunknown(out_sof);
      broken[2] = $isunknown(mgmt_in_ready);
      broken[3] = $isunknown(mgmt_out_valid);
      broken[4] = $isunknown(mgmt_out_last);
      broken[5] = out_valid === 1'b1 && $isunknown(out_data);
      broken[6] = mgmt_out_valid === 1'b1 && $isunknown(mgmt_out_data);
      for (int rule = 0; rule < RULES; rule++) begin
        if (broken[rule]) begin
          if (rule_count[rule] == 0) begin
            rule_first[rule] = cycle;
          end
          rule_count[rule]++;
          failures++;
        end
      end
    end
  end

  task automatic report(input string text);
    failures++;
    $display("xcheck: cycle %0d after reset: %s", cycle, text);
  endtask

  // RESPONSE MONITOR
  int          responses;
  logic        response_open;
  logic [31:0] response_header;
  logic [31:0] response_last;

  initial begin
    responses     = 0;
    response_open = 1'b0;
  end

  always @(posedge clk) begin
    if (checking && mgmt_out_valid === 1'b1 && mgmt_out_ready === 1'b1) begin
      if (!response_open) begin
        response_header = mgmt_out_data;
      end
      response_last = mgmt_out_data;
      response_open = (mgmt_out_last !== 1'b1);
      if (mgmt_out_last === 1'b1) begin
        responses++;
      end
    end
  end

  // MANAGEMENT REQUESTS
  task automatic send_word(input logic [31:0] data, input logic last);
    int waited;
    mgmt_in_data  <= data;
    mgmt_in_valid <= 1'b1;
    mgmt_in_last  <= last;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > READY_TIMEOUT) begin
        report("mgmt_in_ready stayed low for a whole request word");
        finish_case();
      end
    end while (mgmt_in_ready !== 1'b1);
    mgmt_in_valid <= 1'b0;
    mgmt_in_last  <= 1'b0;
    mgmt_in_data  <= '0;
  endtask

  task automatic wait_response(input int expected);
    int waited;
    waited = 0;
    while (responses < expected) begin
      @(posedge clk);
      waited++;
      if (waited > READY_TIMEOUT) begin
        report($sformatf("response %0d did not arrive", expected));
        finish_case();
      end
    end
  endtask

  // Write header: opcode 2, tag 1, count 1.
  task automatic write_register(input logic [6:0] address, input logic [31:0] value);
    int expected;
    expected = responses + 1;
    send_word({4'd2, 4'd1, 8'd1, 8'd0, 1'b0, address}, 1'b0);
    send_word(value, 1'b1);
    wait_response(expected);
    if (response_header[15:8] !== 8'd0) begin
      report($sformatf("write of register %02h answered with status %0d", address, response_header[15:8]));
    end
  endtask

  // Read header: opcode 1, tag 2, count 1.
  task automatic read_register(input logic [6:0] address, output logic [31:0] value);
    int expected;
    expected = responses + 1;
    send_word({4'd1, 4'd2, 8'd1, 8'd0, 1'b0, address}, 1'b1);
    wait_response(expected);
    value = response_last;
  endtask

  task automatic check_idle(input logic expected);
    logic [31:0] status;
    read_register(ADDR_STATUS, status);
    if (status[STATUS_IDLE] !== expected) begin
      report($sformatf("STATUS reads %08h, IDLE should be %0d", status, expected));
    end
  endtask

  task automatic finish_case();
    checking = 1'b0;
    for (int rule = 0; rule < RULES; rule++) begin
      if (rule_count[rule] != 0) begin
        $display("xcheck: %s on %0d cycles, first at cycle %0d after reset",
                 rule_name(rule), rule_count[rule], rule_first[rule]);
      end
    end
    if (failures == 0) begin
      $display("XCHECK PASS case=%s: control outputs known for %0d core cycles after reset", test_case, cycle);
      $finish;
    end
    $display("XCHECK FAIL case=%s: %0d failures in %0d core cycles after reset", test_case, failures, cycle);
    $fatal(1, "four-state reset check failed");
  endtask

  // STIMULUS
  // Every input starts at a known level. The reset case powers up with all
  // four lanes in loss of signal, so the port goes idle straight out of reset.
  // The idle case powers up with signal and enters and leaves idle through
  // CONTROL.ENABLE.
  initial begin
    if (!$value$plusargs("case=%s", test_case)) begin
      test_case = "reset";
    end
    if (test_case != "reset" && test_case != "idle") begin
      $display("XCHECK FAIL case=%s: unknown case, expected reset or idle", test_case);
      $fatal(1, "unknown case");
    end
    idle_case = (test_case == "idle");

    rst_n          = 1'b0;
    rx_rst_n       = '0;
    rx_valid       = '0;
    for (int lane = 0; lane < PHY_LANES; lane++) begin
      rx_data[lane] = '0;
    end
    mgmt_in_data   = '0;
    mgmt_in_valid  = 1'b0;
    mgmt_in_last   = 1'b0;
    mgmt_out_ready = 1'b1;
    scan_en        = 1'b0;
    scan_in        = '0;
    rx_los         = idle_case ? 4'b0000 : 4'b1111;

    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n    = 1'b1;
    rx_rst_n = '1;
    checking = 1'b1;

    repeat (SETTLE_CYCLES) @(posedge clk);
    if (idle_case) begin
      check_idle(1'b0);
      write_register(ADDR_CONTROL, 32'd0);
      repeat (IDLE_CYCLES) @(posedge clk);
      check_idle(1'b1);
      write_register(ADDR_CONTROL, 32'd1);
      repeat (IDLE_CYCLES) @(posedge clk);
      check_idle(1'b0);
    end else begin
      check_idle(1'b1);
    end

    while (cycle < WINDOW_CYCLES) @(posedge clk);
    finish_case();
  end

  // WATCHDOG
  initial begin
    #((RESET_CYCLES + WINDOW_CYCLES + 4 * READY_TIMEOUT) * 2 * CORE_HALF_PS);
    report("watchdog expired");
    finish_case();
  end

endmodule
