`timescale 1ns/1ps

module tce_xcheck_tb;

  localparam real DEFAULT_PERIOD_NS = 1.176;
  localparam real RING_PERIOD_NS  = 8.0;
  localparam real RESET_NS        = 60.0;
  localparam int  READY_LIMIT     = 400;
  localparam int  RESPONSE_LIMIT  = 200;
  localparam int  RING_LIMIT      = 512;
  localparam int  PORTS           = 4;
  localparam int  FIRE_PORTS      = 2;

  logic        clk;
  logic        ring_clk;
  logic        rst_n;
  logic        ring_rst_n;
  logic        scan_en;
  logic        test_mode;
  logic [9:0]  scan_in;
  logic [9:0]  scan_out;

  logic [3:0]        req_valid;
  logic [3:0][71:0]  req_data;
  logic [3:0]        req_ready;
  logic [3:0]        rsp_valid;
  logic [3:0][47:0]  rsp_data;
  logic [1:0]        fire_valid;
  logic [1:0][23:0]  fire_data;
  logic [1:0]        fire_credit;
  logic [1:0]        fire_link_up;
  logic        ring_in_valid;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;

  real core_period_ns;

  initial begin
    core_period_ns = DEFAULT_PERIOD_NS;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    $display("core clock period %0.3f ns", core_period_ns);
    clk = 1'b0;
    forever begin
      #(core_period_ns / 2.0);
      clk = !clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #1.93;
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = !ring_clk;
    end
  end

  tce_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .req0_valid     (req_valid[0]),
    .req0_data      (req_data[0]),
    .req0_ready     (req_ready[0]),
    .req1_valid     (req_valid[1]),
    .req1_data      (req_data[1]),
    .req1_ready     (req_ready[1]),
    .req2_valid     (req_valid[2]),
    .req2_data      (req_data[2]),
    .req2_ready     (req_ready[2]),
    .req3_valid     (req_valid[3]),
    .req3_data      (req_data[3]),
    .req3_ready     (req_ready[3]),
    .rsp0_valid     (rsp_valid[0]),
    .rsp0_data      (rsp_data[0]),
    .rsp1_valid     (rsp_valid[1]),
    .rsp1_data      (rsp_data[1]),
    .rsp2_valid     (rsp_valid[2]),
    .rsp2_data      (rsp_data[2]),
    .rsp3_valid     (rsp_valid[3]),
    .rsp3_data      (rsp_data[3]),
    .fire0_valid    (fire_valid[0]),
    .fire0_data     (fire_data[0]),
    .fire0_credit   (fire_credit[0]),
    .fire0_link_up  (fire_link_up[0]),
    .fire1_valid    (fire_valid[1]),
    .fire1_data     (fire_data[1]),
    .fire1_credit   (fire_credit[1]),
    .fire1_link_up  (fire_link_up[1]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // control signals inside the partitions
  wire [3:0] bank_hold = {dut.u_bank3.hold, dut.u_bank2.hold, dut.u_bank1.hold, dut.u_bank0.hold};
  wire [3:0] bank_init_done = {dut.u_bank3.init_done, dut.u_bank2.init_done,
                               dut.u_bank1.init_done, dut.u_bank0.init_done};
  wire [3:0] bank_rsp_valid = {dut.u_bank3.rsp_valid, dut.u_bank2.rsp_valid,
                               dut.u_bank1.rsp_valid, dut.u_bank0.rsp_valid};
  wire [3:0] bank_fire_valid = {dut.u_bank3.fire_valid, dut.u_bank2.fire_valid,
                                dut.u_bank1.fire_valid, dut.u_bank0.fire_valid};
  wire [3:0] gate_enable = {dut.u_bank3.u_root_gate.enable, dut.u_bank2.u_root_gate.enable,
                            dut.u_bank1.u_root_gate.enable, dut.u_bank0.u_root_gate.enable};
  wire [3:0] gated_clock = {dut.u_bank3.u_root_gate.gated_clk, dut.u_bank2.u_root_gate.gated_clk,
                            dut.u_bank1.u_root_gate.gated_clk, dut.u_bank0.u_root_gate.gated_clk};

  bit  checking;
  int  unknown_count;
  int  error_count;
  int  responses [PORTS];
  int  fires [FIRE_PORTS];
  int  ring_bytes;
  longint cycle;

  task automatic report_unknown(input string name, input logic [3:0] value);
    if ($isunknown(value)) begin
      if (unknown_count < 20) begin
        $display("UNKNOWN cycle %0d: %s = %b", cycle, name, value);
      end
      unknown_count++;
    end
  endtask

  // core domain, sampled mid-cycle
  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      report_unknown("req_ready", req_ready);
      report_unknown("rsp_valid", rsp_valid);
      report_unknown("fire_valid", {2'b00, fire_valid});
      report_unknown("fire_link_up", {2'b00, fire_link_up});
      report_unknown("bank hold", bank_hold);
      report_unknown("bank init_done", bank_init_done);
      report_unknown("bank rsp_valid", bank_rsp_valid);
      report_unknown("bank fire_valid", bank_fire_valid);
      report_unknown("root gate enable", gate_enable);
    end
  end

  // gated clocks, on both phases of clk
  always @(clk) begin
    if (checking) begin
      report_unknown("root gate clock", gated_clock);
    end
  end

  // ring domain
  always @(negedge ring_clk) begin
    if (checking) begin
      report_unknown("ring_out_valid", {3'b000, ring_out_valid});
    end
  end

  // counts of what comes back
  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (rsp_valid[p] === 1'b1) begin
        responses[p]++;
      end
    end
    for (int f = 0; f < FIRE_PORTS; f++) begin
      if (fire_valid[f] === 1'b1) begin
        fires[f]++;
      end
    end
  end

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      ring_bytes++;
    end
  end

  task automatic fail(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    error_count++;
  endtask

  function automatic logic [71:0] request(input logic [1:0] opcode, input int counter,
                                          input logic [39:0] operand, input logic [11:0] action,
                                          input logic [6:0] tag);
    return {opcode, 11'(counter), operand, action, tag};
  endfunction

  // one request, with the data unknown outside the transfer
  task automatic send(input int port, input logic [71:0] word);
    int waited;
    @(negedge clk);
    req_valid[port] = 1'b1;
    req_data[port]  = word;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (req_ready[port] !== 1'b1 && waited < READY_LIMIT);
    if (waited >= READY_LIMIT) begin
      fail($sformatf("req%0d_ready stayed low", port));
    end
    @(negedge clk);
    req_valid[port] = 1'b0;
    req_data[port]  = 'x;
  endtask

  task automatic credit_pulses(input int port, input int count);
    for (int k = 0; k < count; k++) begin
      @(negedge clk);
      fire_credit[port] = 1'b1;
    end
    @(negedge clk);
    fire_credit[port] = 1'b0;
  endtask

  task automatic ring_frame(input logic [7:0] first, input logic [7:0] address);
    logic [7:0] frame [6];
    int start;
    int waited;
    frame = '{first, address, 8'h00, 8'h00, 8'h00, 8'h00};
    start = ring_bytes;
    for (int k = 0; k < 6; k++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = frame[k];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 'x;
    waited = 0;
    while (ring_bytes < start + 6 && waited < RING_LIMIT) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_bytes < start + 6) begin
      fail("ring frame did not come back");
    end
  endtask

  initial begin
    int waited;
    int expected_responses;

    rst_n         = 1'b0;
    ring_rst_n    = 1'b0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = 'x;
    req_valid     = '0;
    req_data      = 'x;
    fire_credit   = '0;
    ring_in_valid = 1'b0;
    ring_in_data  = 'x;

    // both resets held past their minimum before any check
    #40.0;
    checking = 1'b1;
    #(RESET_NS - 40.0);
    ring_rst_n = 1'b1;
    #3.3;
    rst_n = 1'b1;

    // sweep, then ready on every port
    waited = 0;
    while (req_ready !== 4'b1111 && waited < READY_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (req_ready !== 4'b1111) begin
      fail($sformatf("ports not ready %0d cycles after reset", READY_LIMIT));
    end

    // fire links up, then the command engine's credits
    if (fire_link_up !== 2'b11) begin
      fail("fire links not up after the sweep");
    end
    fork
      credit_pulses(0, 8);
      credit_pulses(1, 8);
    join

    // an append, an increment that fires it, a fetch-and-add and a set on each port
    for (int p = 0; p < PORTS; p++) begin
      send(p, request(2'd3, p, 40'd2, 12'(16 + p), 7'(4 * p)));
      send(p, request(2'd0, p, 40'd1, 12'd0, 7'(4 * p + 1)));
      send(p, request(2'd1, p, 40'd1, 12'd0, 7'(4 * p + 2)));
      send(p, request(2'd2, p, 40'd0, 12'd0, 7'(4 * p + 3)));
    end

    expected_responses = 3;
    waited = 0;
    while ((responses[0] < expected_responses || responses[1] < expected_responses
            || responses[2] < expected_responses || responses[3] < expected_responses
            || fires[0] < 2 || fires[1] < 2) && waited < RESPONSE_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    for (int p = 0; p < PORTS; p++) begin
      if (responses[p] != expected_responses) begin
        fail($sformatf("port %0d gave %0d responses for %0d", p, responses[p], expected_responses));
      end
    end
    for (int f = 0; f < FIRE_PORTS; f++) begin
      if (fires[f] != 2) begin
        fail($sformatf("fire%0d sent %0d words for 2", f, fires[f]));
      end
    end

    // a register read on the spine node and on a bank node
    repeat (8) @(posedge ring_clk);
    ring_frame(8'h00, 8'h00);
    ring_frame(8'h10, 8'h10);

    // quiet, so the root gates close
    repeat (200) @(posedge clk);

    $display("%0d cycles, responses %0d %0d %0d %0d, fires %0d %0d, %0d ring bytes back", cycle,
             responses[0], responses[1], responses[2], responses[3], fires[0], fires[1], ring_bytes);
    if (unknown_count == 0 && error_count == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("%0d unknown control samples, %0d errors", unknown_count, error_count);
      $display("XCHECK FAIL");
    end
    $finish;
  end

  initial begin
    #50_000.0;
    $error("watchdog after 50 us");
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
