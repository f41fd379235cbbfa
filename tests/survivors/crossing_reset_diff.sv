module crossing_reset_diff;

  real         ring_half_ns;
  real         ring_offset_ns;
  int unsigned seed;
  int          frames;
  int          mismatches;
  int          core_resets;
  int          ring_resets;
  int          resets_in_access;
  int          statuses [4];
  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        core_rst;
  logic        ring_rst;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = 8'h0;
  logic        init_done;
  logic [8:0]  sweep;
  logic [31:0] core_register;

  logic        ring_out_valid [2];
  logic [7:0]  ring_out_data [2];
  logic        core_access_valid [2];
  logic        core_write [2];
  logic [7:0]  core_address [2];
  logic [31:0] core_write_data [2];
  logic        core_pending [2];
  logic [7:0]  received [$];

  always #0.588 clk = ~clk;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    ring_half_ns   = 4.0 + real'($urandom_range(0, 100)) / 1000.0 - 0.05;
    ring_offset_ns = real'($urandom_range(0, 7999)) / 1000.0;
    #(ring_offset_ns);
    forever #(ring_half_ns) ring_clk = ~ring_clk;
  end

  tce_reset_sync u_core_reset (.clk (clk), .rst_n (rst_n), .test_mode (1'b0), .rst (core_rst));
  tce_reset_sync u_ring_reset (.clk (ring_clk), .rst_n (ring_rst_n), .test_mode (1'b0), .rst (ring_rst));

  // init_done as the partition drives it: cleared by the second clk edge of a
  // core reset, set at the end of a 256-cycle sweep
  logic reset_seen;
  always @(posedge clk) begin
    reset_seen <= core_rst;
    if (core_rst && reset_seen) begin
      init_done <= 1'b0;
      sweep     <= 9'd0;
    end else if (!core_rst && !init_done) begin
      sweep <= sweep + 9'd1;
      if (sweep == 9'd259) begin
        init_done <= 1'b1;
      end
    end
    core_register <= $urandom;
  end

  tce_ring_node u_released (
    .ring_clk (ring_clk), .ring_rst (ring_rst), .clk (clk), .core_rst (core_rst),
    .ring_in_valid (ring_in_valid), .ring_in_data (ring_in_data),
    .ring_out_valid (ring_out_valid[0]), .ring_out_data (ring_out_data[0]),
    .core_access_valid (core_access_valid[0]), .core_write (core_write[0]), .core_address (core_address[0]),
    .core_write_data (core_write_data[0]), .core_read_data (core_register),
    .core_address_ok (!core_write[0] && core_address[0] >= 8'h10 && core_address[0] <= 8'h18),
    .core_ready (init_done), .core_pending (core_pending[0])
  );

  tce_ring_node_mutant u_mutant (
    .ring_clk (ring_clk), .ring_rst (ring_rst), .clk (clk), .core_rst (core_rst),
    .ring_in_valid (ring_in_valid), .ring_in_data (ring_in_data),
    .ring_out_valid (ring_out_valid[1]), .ring_out_data (ring_out_data[1]),
    .core_access_valid (core_access_valid[1]), .core_write (core_write[1]), .core_address (core_address[1]),
    .core_write_data (core_write_data[1]), .core_read_data (core_register),
    .core_address_ok (!core_write[1] && core_address[1] >= 8'h10 && core_address[1] <= 8'h18),
    .core_ready (init_done), .core_pending (core_pending[1])
  );

  // every output of both nodes, at every edge of either clock
  task automatic compare(input string clock);
    if (ring_out_valid[0] !== ring_out_valid[1] || ring_out_data[0] !== ring_out_data[1]
        || core_access_valid[0] !== core_access_valid[1] || core_write[0] !== core_write[1]
        || core_address[0] !== core_address[1] || core_write_data[0] !== core_write_data[1]
        || core_pending[0] !== core_pending[1]) begin
      mismatches++;
      if (mismatches <= 5) begin
        $display("MISMATCH %0.3f ns at %s edge", $realtime, clock);
      end
    end
  endtask

  always @(negedge clk) if (ring_rst_n && rst_n !== 1'bx) compare("clk");
  always @(negedge ring_clk) if (ring_rst_n) compare("ring_clk");

  always @(posedge ring_clk) begin
    if (ring_out_valid[0]) received.push_back(ring_out_data[0]);
    if (core_rst && u_released.state inside {u_released.CORE_REQUEST, u_released.CORE_RELEASE}) resets_in_access++;
  end

  // Drive the inputs 0.1 ns after the ring edge, since this simulator runs
  // a nonblocking assignment in an initial block as a blocking one and the
  // nodes would sample them at the edge that drives them.
  task automatic send_frame();
    logic [7:0] header;
    logic [7:0] address;
    logic [31:0] data;
    int waited;
    header  = {1'($urandom_range(0, 1)), 3'($urandom_range(0, 1)), 1'b0, 3'b000};
    address = ($urandom_range(0, 3) == 0) ? 8'h01 : 8'(8'h10 + $urandom_range(0, 9));
    data    = $urandom;
    received.delete();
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
    while (received.size() < 6 && waited < 200 && ring_rst_n) begin
      @(posedge ring_clk);
      waited++;
    end
    if (received.size() >= 6) statuses[received[0][2:1]]++;
    frames++;
  endtask

  // core and ring resets of 40 to 200 ns at random times
  initial begin
    #60.3;
    ring_rst_n = 1'b1;
    #3.1;
    rst_n = 1'b1;
    forever begin
      #($urandom_range(50, 1500) * 1.0);
      if ($urandom_range(0, 3) != 0) begin
        rst_n = 1'b0;
        core_resets++;
        #(40.0 + $urandom_range(0, 160));
        rst_n = 1'b1;
      end else begin
        ring_rst_n = 1'b0;
        ring_resets++;
        #(40.0 + $urandom_range(0, 160));
        ring_rst_n = 1'b1;
      end
    end
  end

  // the master: frames back to back, starting over after a ring reset
  initial begin
    repeat (12) @(posedge ring_clk);
    repeat (4000) begin
      if (!ring_rst_n) begin
        ring_in_valid <= #0.1 1'b0;
        wait (ring_rst_n);
        repeat (8) @(posedge ring_clk);
      end
      send_frame();
    end
    $display("seed %0d ring half period %0.3f ns: %0d frames, statuses %0d done %0d not ready %0d bad address, %0d core resets (%0d ring cycles of them inside an access), %0d ring resets, %0d mismatches",
             seed, ring_half_ns, frames, statuses[0], statuses[1], statuses[2], core_resets, resets_in_access,
             ring_resets, mismatches);
    $display("DIFF seed %0d frames %0d core_resets %0d ring_resets %0d mismatches %0d", seed, frames, core_resets,
             ring_resets, mismatches);
    $finish;
  end

endmodule
