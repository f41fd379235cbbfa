module list_access_diff;

  int unsigned seed;
  int          cycles;
  int          cycle;
  int          mismatches;
  int          first_mismatch;
  int          walk_reads;
  int          predecessor_writes;
  int          extra_reads;
  int          extra_reads_in_episode;
  int          extra_reads_by_state [16];
  real         ring_half_ns;
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        traffic = 1'b0;

  logic        wake;
  logic        op_valid;
  logic [71:0] op_data;
  logic        fire_credit;
  int          operations;
  int          appends;
  int          fires;

  logic [2:0]  scan_out [2];
  logic        hold [2];
  logic        init_done [2];
  logic        rsp_valid [2];
  logic [1:0]  rsp_port [2];
  logic [47:0] rsp_data [2];
  logic        fire_valid [2];
  logic [21:0] fire_data [2];
  logic        ring_out_valid [2];
  logic [7:0]  ring_out_data [2];

  always #0.588 clk = ~clk;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 40000;
    void'($urandom(seed));
    ring_half_ns = 4.0 + real'($urandom_range(0, 100)) / 1000.0 - 0.05;
    #(real'($urandom_range(0, 7999)) / 1000.0);
    forever #(ring_half_ns) ring_clk = ~ring_clk;
  end

  bank_port_driver u_driver (
    .clk (clk), .enable (traffic), .init_done (init_done[0]), .hold (hold[0]), .fire_valid (fire_valid[0]),
    .wake (wake), .op_valid (op_valid), .op_data (op_data), .fire_credit (fire_credit),
    .operations (operations), .appends (appends), .fires (fires)
  );

  tce_bank u_released (
    .clk (clk), .rst_n (rst_n), .ring_clk (ring_clk), .ring_rst_n (ring_rst_n), .scan_en (1'b0),
    .test_mode (1'b0), .scan_in (3'b000), .scan_out (scan_out[0]),
    .wake (wake), .op_valid (op_valid), .op_data (op_data), .hold (hold[0]), .init_done (init_done[0]),
    .rsp_valid (rsp_valid[0]), .rsp_port (rsp_port[0]), .rsp_data (rsp_data[0]),
    .fire_valid (fire_valid[0]), .fire_data (fire_data[0]), .fire_credit (fire_credit),
    .ring_in_valid (1'b0), .ring_in_data (8'h00),
    .ring_out_valid (ring_out_valid[0]), .ring_out_data (ring_out_data[0])
  );

  tce_bank_mutant u_mutant (
    .clk (clk), .rst_n (rst_n), .ring_clk (ring_clk), .ring_rst_n (ring_rst_n), .scan_en (1'b0),
    .test_mode (1'b0), .scan_in (3'b000), .scan_out (scan_out[1]),
    .wake (wake), .op_valid (op_valid), .op_data (op_data), .hold (hold[1]), .init_done (init_done[1]),
    .rsp_valid (rsp_valid[1]), .rsp_port (rsp_port[1]), .rsp_data (rsp_data[1]),
    .fire_valid (fire_valid[1]), .fire_data (fire_data[1]), .fire_credit (fire_credit),
    .ring_in_valid (1'b0), .ring_in_data (8'h00),
    .ring_out_valid (ring_out_valid[1]), .ring_out_data (ring_out_data[1])
  );

  // every output of both banks
  task automatic compare(input string clock);
    if (scan_out[0] !== scan_out[1] || hold[0] !== hold[1] || init_done[0] !== init_done[1]
        || rsp_valid[0] !== rsp_valid[1] || rsp_port[0] !== rsp_port[1] || rsp_data[0] !== rsp_data[1]
        || fire_valid[0] !== fire_valid[1] || fire_data[0] !== fire_data[1]
        || ring_out_valid[0] !== ring_out_valid[1] || ring_out_data[0] !== ring_out_data[1]) begin
      mismatches++;
      if (mismatches == 1) first_mismatch = cycle;
      if (mismatches <= 5) begin
        $display("MISMATCH %0.3f ns at %s edge: hold %b/%b rsp %b %h/%b %h fire %b %h/%b %h", $realtime, clock,
                 hold[0], hold[1], rsp_valid[0], rsp_data[0], rsp_valid[1], rsp_data[1],
                 fire_valid[0], fire_data[0], fire_valid[1], fire_data[1]);
      end
    end
  endtask

  always @(negedge clk) if (rst_n) compare("clk");
  always @(negedge ring_clk) if (ring_rst_n) compare("ring_clk");

  // Stop soon after the first difference, because the driver follows the
  // released bank's fires and its credits overflow the other bank's count.
  always @(negedge clk) if (mismatches >= 20) summary();

  // A trigger read happens at an edge of the gated clock with access_valid
  // high. The mutant reads where the released list manager does not.
  always @(posedge clk) begin
    cycle++;
    if (u_released.clock_enable && u_released.u_list_manager.state == u_released.u_list_manager.STATE_WALK_READ
        && u_released.u_list_manager.access_valid) walk_reads++;
    if (u_released.clock_enable
        && u_released.u_list_manager.state == u_released.u_list_manager.STATE_WRITE_PREDECESSOR
        && u_released.u_list_manager.access_valid) predecessor_writes++;
    if (u_mutant.clock_enable && u_mutant.u_list_manager.access_valid
        && !u_released.u_list_manager.access_valid) begin
      extra_reads++;
      extra_reads_by_state[u_mutant.u_list_manager.state]++;
      if (u_mutant.u_list_manager.episode) extra_reads_in_episode++;
    end
  end

  // list manager states in the order of their encoding
  string state_names [16] = '{"idle", "fire_now", "pop_issue", "pop_wait", "read_issue", "read_wait", "decide",
                              "walk_read", "walk_check", "allocate_read", "allocate_check", "write_new",
                              "write_predecessor", "pop_decide", "strand", "finish"};

  task automatic summary();
    string by_state;
    by_state = "";
    for (int state = 0; state < 16; state++) begin
      if (extra_reads_by_state[state] > 0) begin
        by_state = {by_state, $sformatf(" %s %0d", state_names[state], extra_reads_by_state[state])};
      end
    end
    $display("seed %0d: %0d cycles, %0d operations, %0d appends, %0d walk reads, %0d predecessor writes, %0d fires",
             seed, cycle, operations, appends, walk_reads, predecessor_writes, fires);
    $display("seed %0d: %0d extra reads, %0d of them inside an episode, by state:%s", seed, extra_reads,
             extra_reads_in_episode, by_state);
    $display("LIST seed %0d cycles %0d operations %0d appends %0d walks %0d fires %0d extra %0d episode %0d mismatches %0d first %0d",
             seed, cycle, operations, appends, walk_reads, fires, extra_reads, extra_reads_in_episode, mismatches,
             first_mismatch);
    $finish;
  endtask

  initial begin
    #20.3;
    ring_rst_n = 1'b1;
    #3.1;
    rst_n = 1'b1;
    wait (init_done[0]);
    traffic = 1'b1;
    repeat (cycles) @(posedge clk);
    traffic = 1'b0;
    repeat (3000) @(posedge clk);
    summary();
  end

endmodule
