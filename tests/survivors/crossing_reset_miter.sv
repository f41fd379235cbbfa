module crossing_reset_miter (
  input logic        clk,
  input logic        ring_clk,
  input logic        rst_n,
  input logic        ring_rst_n,
  input logic        ring_in_valid,
  input logic [7:0]  ring_in_data,
  input logic [31:0] core_read_data,
  input logic        core_address_ok,
  input logic        core_ready
);

  logic        core_rst;
  logic        ring_rst;
  logic        ring_out_valid [2];
  logic [7:0]  ring_out_data [2];
  logic        core_access_valid [2];
  logic        core_write [2];
  logic [7:0]  core_address [2];
  logic [31:0] core_write_data [2];
  logic        core_pending [2];

  tce_reset_sync u_core_reset (.clk (clk), .rst_n (rst_n), .test_mode (1'b0), .rst (core_rst));
  tce_reset_sync u_ring_reset (.clk (ring_clk), .rst_n (ring_rst_n), .test_mode (1'b0), .rst (ring_rst));

  tce_ring_node u_released (
    .ring_clk          (ring_clk),
    .ring_rst          (ring_rst),
    .clk               (clk),
    .core_rst          (core_rst),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid[0]),
    .ring_out_data     (ring_out_data[0]),
    .core_access_valid (core_access_valid[0]),
    .core_write        (core_write[0]),
    .core_address      (core_address[0]),
    .core_write_data   (core_write_data[0]),
    .core_read_data    (core_read_data),
    .core_address_ok   (core_address_ok),
    .core_ready        (core_ready),
    .core_pending      (core_pending[0])
  );

  tce_ring_node_mutant u_mutant (
    .ring_clk          (ring_clk),
    .ring_rst          (ring_rst),
    .clk               (clk),
    .core_rst          (core_rst),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid[1]),
    .ring_out_data     (ring_out_data[1]),
    .core_access_valid (core_access_valid[1]),
    .core_write        (core_write[1]),
    .core_address      (core_address[1]),
    .core_write_data   (core_write_data[1]),
    .core_read_data    (core_read_data),
    .core_address_ok   (core_address_ok),
    .core_ready        (core_ready),
    .core_pending      (core_pending[1])
  );

  // clock edges, counted on the solver's own time step
  logic       started = 1'b0;
  logic       clk_past;
  logic       ring_clk_past;
  logic       rst_n_past;
  logic       ring_rst_n_past;
  logic       core_rst_past;
  logic       core_ready_past;
  logic [2:0] ring_edges_in_reset;
  logic [2:0] ring_edges_in_ring_reset;
  logic [1:0] clk_edges_since_ring_edge;
  logic [1:0] clk_edges_in_core_rst;
  logic [2:0] ring_edges_since_core_rst;
  logic       checking = 1'b0;

  wire clk_rise  = clk && !clk_past;
  wire ring_rise = ring_clk && !ring_clk_past;

  always @($global_clock) begin
    started         <= 1'b1;
    clk_past        <= clk;
    ring_clk_past   <= ring_clk;
    rst_n_past      <= rst_n;
    ring_rst_n_past <= ring_rst_n;
    core_rst_past   <= core_rst;
    core_ready_past <= core_ready;

    if (rst_n) begin
      ring_edges_in_reset <= 3'd0;
    end else if (ring_rise && ring_edges_in_reset != 3'd7) begin
      ring_edges_in_reset <= ring_edges_in_reset + 3'd1;
    end

    if (ring_rst_n) begin
      ring_edges_in_ring_reset <= 3'd0;
    end else if (ring_rise && ring_edges_in_ring_reset != 3'd7) begin
      ring_edges_in_ring_reset <= ring_edges_in_ring_reset + 3'd1;
    end

    if (ring_rise) begin
      clk_edges_since_ring_edge <= 2'd0;
    end else if (clk_rise && clk_edges_since_ring_edge != 2'd3) begin
      clk_edges_since_ring_edge <= clk_edges_since_ring_edge + 2'd1;
    end

    // a register samples the value of the step before its clock edge
    if (!core_rst) begin
      clk_edges_in_core_rst <= 2'd0;
    end else if (clk_rise && core_rst_past && clk_edges_in_core_rst != 2'd3) begin
      clk_edges_in_core_rst <= clk_edges_in_core_rst + 2'd1;
    end

    if (core_rst) begin
      ring_edges_since_core_rst <= 3'd0;
    end else if (ring_rise && ring_edges_since_core_rst != 3'd7) begin
      ring_edges_since_core_rst <= ring_edges_since_core_rst + 3'd1;
    end

    if (started && !core_rst && !ring_rst) begin
      checking <= 1'b1;
    end
  end

  // both pins low at power-up
  always @* begin
    if (!started) begin
      assume (!rst_n && !ring_rst_n);
      assume (ring_edges_in_reset == 3'd0 && ring_edges_in_ring_reset == 3'd0);
      assume (clk_edges_since_ring_edge == 2'd0 && clk_edges_in_core_rst == 2'd0);
      assume (ring_edges_since_core_rst == 3'd0);
    end
  end

  // each reset pin is held across 5 ring_clk edges, and the specification's
  // further 34 clk cycles are left out, which only widens what is proved
  always @* begin
    if (started && rst_n && !rst_n_past) begin
      assume (ring_edges_in_reset >= 3'd5);
    end
    if (started && ring_rst_n && !ring_rst_n_past) begin
      assume (ring_edges_in_ring_reset >= 3'd5);
    end
  end

  // at least three clk edges between ring edges, against about 6.8 at speed
  always @* begin
    if (started && ring_rise) begin
      assume (clk_edges_since_ring_edge == 2'd3);
    end
  end

  // core_ready is the partition's init_done, a clk register cleared by the
  // second clk edge of a core reset, when the root gate has opened. It rises
  // at the end of the 256-cycle sweep, so 4 ring edges after the release is a
  // wide bound.
  always @* begin
    if (started && !clk_rise) begin
      assume (core_ready == core_ready_past);
    end
    if (clk_edges_in_core_rst >= 2'd2) begin
      assume (!core_ready);
    end
    if (started && core_ready && !core_ready_past) begin
      assume (!core_rst && ring_edges_since_core_rst >= 3'd4);
    end
  end

  always @* begin
    if (checking) begin
      assert (ring_out_valid[0] == ring_out_valid[1]);
      assert (ring_out_data[0] == ring_out_data[1]);
      assert (core_access_valid[0] == core_access_valid[1]);
      assert (core_write[0] == core_write[1]);
      assert (core_address[0] == core_address[1]);
      assert (core_write_data[0] == core_write_data[1]);
      assert (core_pending[0] == core_pending[1]);
    end
  end

endmodule
