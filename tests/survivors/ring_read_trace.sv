module ring_read_trace;

  int unsigned seed;
  int          frame_limit;
  int          trace_limit;
  bit          busy_reads;
  int          frames;
  int          core_reads;
  int          mismatches;
  int          statuses [4];
  int          reloads [2];
  int          reload_frames;
  int          hazard_frames;
  int          samples;
  int          traced;
  real         ring_half_ns;
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        traffic = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = 8'h00;
  logic [7:0]  received [$];
  logic [7:0]  received_mutant [$];
  int          differing_frames;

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
    if (!$value$plusargs("frames=%d", frame_limit)) frame_limit = 400;
    if (!$value$plusargs("trace=%d", trace_limit)) trace_limit = 0;
    busy_reads = $test$plusargs("busy_reads");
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
    .ring_in_valid (ring_in_valid), .ring_in_data (ring_in_data),
    .ring_out_valid (ring_out_valid[0]), .ring_out_data (ring_out_data[0])
  );

  tce_bank_mutant u_mutant (
    .clk (clk), .rst_n (rst_n), .ring_clk (ring_clk), .ring_rst_n (ring_rst_n), .scan_en (1'b0),
    .test_mode (1'b0), .scan_in (3'b000), .scan_out (scan_out[1]),
    .wake (wake), .op_valid (op_valid), .op_data (op_data), .hold (hold[1]), .init_done (init_done[1]),
    .rsp_valid (rsp_valid[1]), .rsp_port (rsp_port[1]), .rsp_data (rsp_data[1]),
    .fire_valid (fire_valid[1]), .fire_data (fire_data[1]), .fire_credit (fire_credit),
    .ring_in_valid (ring_in_valid), .ring_in_data (ring_in_data),
    .ring_out_valid (ring_out_valid[1]), .ring_out_data (ring_out_data[1])
  );

  // every output of both banks
  task automatic compare(input string clock);
    if (scan_out[0] !== scan_out[1] || hold[0] !== hold[1] || init_done[0] !== init_done[1]
        || rsp_valid[0] !== rsp_valid[1] || rsp_port[0] !== rsp_port[1] || rsp_data[0] !== rsp_data[1]
        || fire_valid[0] !== fire_valid[1] || fire_data[0] !== fire_data[1]
        || ring_out_valid[0] !== ring_out_valid[1] || ring_out_data[0] !== ring_out_data[1]) begin
      mismatches++;
      if (mismatches <= 5) begin
        $display("MISMATCH %0.3f ns at %s edge: ring out %b %h/%b %h", $realtime, clock,
                 ring_out_valid[0], ring_out_data[0], ring_out_valid[1], ring_out_data[1]);
      end
    end
  endtask

  always @(negedge clk) if (rst_n) compare("clk");
  always @(negedge ring_clk) if (ring_rst_n) compare("ring_clk");

  // response loads at each clk edge, from the values before the edge
  real  last_load_ns;
  logic frame_reloaded;
  int   access_cycle;
  logic trace_armed;
  logic tracing;

  always @(posedge clk) begin
    logic load [2];
    load[0] = u_released.u_ring_node.core_access_valid;
    load[1] = u_mutant.u_ring_node.core_access_valid;
    if (load[0] && u_released.u_ring_node.acknowledge) reloads[0]++;
    if (load[1] && u_mutant.u_ring_node.acknowledge) begin
      reloads[1]++;
      frame_reloaded = 1'b1;
    end
    if (load[1]) last_load_ns = $realtime;

    if (u_released.u_ring_node.core_pending) begin
      tracing = tracing || trace_armed;
      if (access_cycle >= 0) begin
        access_cycle++;
      end else if (u_released.u_ring_node.request_seen) begin
        access_cycle = 0;
      end
    end else begin
      trace_armed  = trace_armed && !tracing;
      tracing      = 1'b0;
      access_cycle = -1;
    end
    if (tracing) begin
      $display("TRACE %9.3f ns  clk edge   cycle %3s  request_seen %b  acknowledge %b  loads released %b mutant %b",
               $realtime, access_cycle < 0 ? "" : $sformatf("%0d", access_cycle),
               u_released.u_ring_node.request_seen, u_released.u_ring_node.acknowledge, load[0], load[1]);
    end
  end

  // The ring half takes the response at the edge that finds acknowledge_ring
  // high in CORE_REQUEST. A mutant load less than one clk period before that
  // edge is the reload that the released node never makes.
  always @(posedge ring_clk) begin
    if (ring_out_valid[0]) received.push_back(ring_out_data[0]);
    if (ring_out_valid[1]) received_mutant.push_back(ring_out_data[1]);
    if (u_released.u_ring_node.state == u_released.u_ring_node.CORE_REQUEST
        && u_released.u_ring_node.acknowledge_ring) begin
      samples++;
      if (frame_reloaded && $realtime - last_load_ns < 1.176) hazard_frames++;
      if (frame_reloaded) reload_frames++;
      if (tracing) begin
        $display("TRACE %9.3f ns  ring edge             acknowledge_ring %b  samples response released %h mutant %h",
                 $realtime, u_released.u_ring_node.acknowledge_ring, u_released.u_ring_node.response,
                 u_mutant.u_ring_node.response);
      end
    end
  end

  // Drive the ring inputs 0.1 ns after the ring edge, as the crossing reset
  // bench does, so the nodes never sample them at the edge that drives them.
  task automatic send_frame();
    logic [7:0]  header;
    logic [7:0]  address;
    logic [31:0] data;
    int          pick;
    int          waited;
    bit          core_read;
    pick    = $urandom_range(0, 99);
    header  = 8'h00;
    address = 8'(8'h10 + $urandom_range(0, 8));
    data    = $urandom;
    if (pick < 10) begin
      header[7] = 1'b1;
    end else if (pick < 15) begin
      address = 8'($urandom_range(8'h19, 8'hff));
    end else if (pick < 25) begin
      header[7] = 1'($urandom);
      address   = 8'h01;
    end else if (pick < 32) begin
      header[6:4] = 3'($urandom_range(1, 7));
    end else if (pick < 36) begin
      header[3] = 1'b1;
    end
    core_read = header == 8'h00 && address >= 8'h10;
    frame_reloaded = 1'b0;
    if (core_read && address >= 8'h17 && traced < trace_limit) begin
      trace_armed = 1'b1;
      traced++;
      $display("TRACE frame %0d: read of 0x%h", frames, address);
    end
    received.delete();
    received_mutant.delete();
    for (int k = 0; k < 6; k++) begin
      @(posedge ring_clk);
      while ($urandom_range(0, 3) == 0) begin
        ring_in_valid <= #0.1 1'b0;
        @(posedge ring_clk);
      end
      ring_in_valid <= #0.1 1'b1;
      ring_in_data  <= #0.1 k == 0 ? header : k == 1 ? address : data[8*(k-2) +: 8];
    end
    @(posedge ring_clk);
    ring_in_valid <= #0.1 1'b0;
    waited = 0;
    while (received.size() < 6 && waited < 512) begin
      @(posedge ring_clk);
      waited++;
    end
    if (received.size() < 6) begin
      $display("ERROR frame %0d did not return", frames);
      $finish;
    end
    statuses[received[0][2:1]]++;
    if (received_mutant != received) differing_frames++;
    if (core_read && received[0][2:1] == 2'd0) core_reads++;
    frames++;
  endtask

  // Port traffic between bursts of frames, then silence until the root gate
  // of the released bank closes, so no core register moves during a read.
  initial begin
    int wait_cycles;
    last_load_ns = 0.0;
    access_cycle = -1;
    trace_armed  = 1'b0;
    tracing      = 1'b0;
    #20.3;
    ring_rst_n = 1'b1;
    #3.1;
    rst_n = 1'b1;
    wait (init_done[0]);
    while (frames < frame_limit) begin
      traffic = 1'b1;
      repeat ($urandom_range(200, 3000)) @(posedge clk);
      if (!busy_reads) begin
        traffic = 1'b0;
        wait_cycles = 0;
        while (wait_cycles < 20) begin
          @(posedge clk);
          wait_cycles = u_released.clock_enable ? 0 : wait_cycles + 1;
        end
      end
      repeat ($urandom_range(3, 10)) send_frame();
    end
    $display("seed %0d ring half period %0.3f ns: %0d frames, statuses %0d done %0d not ready %0d bad address, %0d core reads, %0d port operations, %0d fires",
             seed, ring_half_ns, frames, statuses[0], statuses[1], statuses[2], core_reads, operations, fires);
    $display("seed %0d: %0d responses taken, %0d with a mutant reload before them, %0d reloaded within one clk period of the ring edge; loads with acknowledge high, released %0d, mutant %0d",
             seed, samples, reload_frames, hazard_frames, reloads[0], reloads[1]);
    $display("RING seed %0d frames %0d reads %0d samples %0d reload_frames %0d hazard_frames %0d released_reloads %0d mutant_reloads %0d mismatches %0d differing_frames %0d",
             seed, frames, core_reads, samples, reload_frames, hazard_frames, reloads[0], reloads[1], mismatches,
             differing_frames);
    $finish;
  end

endmodule
