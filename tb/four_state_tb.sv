// ---------------------------------------------------------------------------
// four_state_tb.sv : control outputs known after reset
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module four_state_tb;

  localparam real PERIOD_NS         = 7.936;
  localparam int  CORE_RESET_CYCLES = 8;
  localparam int  LITE_RESET_CYCLES = 4;
  localparam int  RESET_CYCLES      = (CORE_RESET_CYCLES > 2 * LITE_RESET_CYCLES) ? CORE_RESET_CYCLES : 2 * LITE_RESET_CYCLES;
  localparam int  IDLE_CYCLES       = 200;
  localparam int  ROUNDS            = 2;
  localparam int  CONTROLS          = 28;
  localparam int  HANDSHAKES        = 8;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  // lite_clk toggles in the step of each clk rise, so it rises with every
  // other clk edge.
  logic clk      = 1'b0;
  logic lite_clk = 1'b0;
  int   cycle    = 0;

  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      cycle    = cycle + 1;
      clk      = 1'b1;
      lite_clk = ~lite_clk;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
  // Every input is known from the start: sources idle, sinks ready and the
  // scan pins in func mode.
  logic        rst_n      = 1'b0;
  logic        lite_rst_n = 1'b0;
  logic        s_rows_tready;
  logic        s_feat_tready;
  logic        m_res_tvalid;
  logic [63:0] m_res_tdata;
  logic        s_axil_awready;
  logic        s_axil_wready;
  logic        s_axil_bvalid;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arready;
  logic        s_axil_rvalid;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic [19:0] scan_out;

  lk_tracker u_tracker (
    .clk            (clk),
    .rst_n          (rst_n),
    .lite_clk       (lite_clk),
    .lite_rst_n     (lite_rst_n),
    .s_rows_tvalid  (1'b0),
    .s_rows_tready  (s_rows_tready),
    .s_rows_tdata   (64'd0),
    .s_rows_tuser   (5'd0),
    .s_rows_tlast   (1'b0),
    .s_feat_tvalid  (1'b0),
    .s_feat_tready  (s_feat_tready),
    .s_feat_tdata   (64'd0),
    .m_res_tvalid   (m_res_tvalid),
    .m_res_tready   (1'b1),
    .m_res_tdata    (m_res_tdata),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (12'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (12'd0),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (20'd0),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------------------
  // The first three are on clk and the next five on lite_clk; all eight must
  // be 0 while their domain's synchronized reset is asserted.
  logic [CONTROLS-1:0] control;
  string               control_name [CONTROLS];

  assign control = {scan_out, s_axil_rvalid, s_axil_arready, s_axil_bvalid, s_axil_wready,
                    s_axil_awready, m_res_tvalid, s_feat_tready, s_rows_tready};

  initial begin
    control_name[0] = "s_rows_tready";
    control_name[1] = "s_feat_tready";
    control_name[2] = "m_res_tvalid";
    control_name[3] = "s_axil_awready";
    control_name[4] = "s_axil_wready";
    control_name[5] = "s_axil_bvalid";
    control_name[6] = "s_axil_arready";
    control_name[7] = "s_axil_rvalid";
    for (int index = 0; index < 20; index++) begin
      control_name[HANDSHAKES + index] = $sformatf("scan_out[%0d]", index);
    end
  end

  // ---------------------------------------------------------------------------
  // Synchronized resets as the pins give them
  // ---------------------------------------------------------------------------
  // Two flops on each clock follow the pin, so a domain is taken as in reset
  // from the second edge after the pin falls to the second edge after it rises.
  logic core_first;
  logic core_second;
  logic lite_first;
  logic lite_second;

  always_ff @(posedge clk) begin
    core_first  <= rst_n;
    core_second <= core_first;
  end

  always_ff @(posedge lite_clk) begin
    lite_first  <= lite_rst_n;
    lite_second <= lite_first;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // Samples are taken at the falling edge of clk. Unknowns count from the
  // first release of the resets on; zeros count in every sample where the
  // domain's synchronized reset is asserted.
  bit released = 1'b0;
  int first_unknown [CONTROLS];
  int first_busy    [HANDSHAKES];
  int reset_samples   = 0;
  int idle_samples    = 0;
  int unknown_samples = 0;

  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      first_unknown[index] = -1;
    end
    for (int index = 0; index < HANDSHAKES; index++) begin
      first_busy[index] = -1;
    end
  end

  always @(negedge clk) begin
    for (int index = 0; index < HANDSHAKES; index++) begin
      bit in_reset;

      in_reset = (index < 3) ? (core_second === 1'b0) : (lite_second === 1'b0);
      if (in_reset && control[index] !== 1'b0 && first_busy[index] < 0) begin
        first_busy[index] = cycle;
        $display("FAIL %s is %b in cycle %0d with its domain in reset", control_name[index], control[index], cycle);
      end
    end
    if (core_second === 1'b0 && lite_second === 1'b0) begin
      reset_samples++;
    end

    if (!released && $isunknown(control[HANDSHAKES-1:0])) begin
      unknown_samples++;
    end

    if (released) begin
      idle_samples++;
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(control[index]) && first_unknown[index] < 0) begin
          first_unknown[index] = cycle;
          $display("FAIL %s is %b in cycle %0d", control_name[index], control[index], cycle);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Rounds
  // ---------------------------------------------------------------------------
  // The first round starts from the unknown state at power-up, the second
  // resets the idle block again. Each holds both pins for their minimum.
  initial begin
    int failures;

    for (int round = 0; round < ROUNDS; round++) begin
      rst_n      = 1'b0;
      lite_rst_n = 1'b0;
      $display("RESET round %0d asserted in cycle %0d", round, cycle);
      repeat (RESET_CYCLES) @(posedge clk);
      @(negedge clk);
      rst_n      = 1'b1;
      lite_rst_n = 1'b1;
      released   = 1'b1;
      $display("RESET round %0d released in cycle %0d", round, cycle);
      repeat (IDLE_CYCLES) @(negedge clk);
    end
    @(negedge clk);

    failures = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      failures += (first_unknown[index] >= 0);
    end
    for (int index = 0; index < HANDSHAKES; index++) begin
      failures += (first_busy[index] >= 0);
    end
    $display("FIGURE four_state_reset_samples %0d", reset_samples);
    $display("FIGURE four_state_idle_samples %0d", idle_samples);
    $display("FIGURE four_state_unknown_before_release %0d", unknown_samples);
    if (reset_samples == 0) begin
      $display("FAIL no sample saw both domains in reset");
      failures++;
    end

    if (failures == 0) begin
      $display("PASS four-state reset of %0d control outputs", CONTROLS);
    end else begin
      $error("FAIL four-state reset, %0d outputs failed", failures);
    end
    $finish;
  end

endmodule
