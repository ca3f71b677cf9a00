// ---------------------------------------------------------------------------
// lk_tracker_tb.sv : self-checking top-level testbench of lk_tracker
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module lk_tracker_tb;

  import lk_tb_pkg::*;

  localparam string CASES          = "tests/cases";
  localparam int    STREAM_LINES   = 1260;
  localparam int    MAX_FEATURES   = 512;
  localparam int    OUTSTANDING    = 256;
  localparam int    CORE_RESET_MIN = 8;
  localparam int    LITE_RESET_MIN = 4;

  typedef enum int {READY_ON, READY_OFF, READY_RANDOM, READY_PHASE, READY_EDGE} ready_mode_t;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  real    period_ns = 7.936;
  logic   clk       = 1'b0;
  logic   lite_clk  = 1'b0;
  longint cycle     = 0;

  // The count advances before the edge, so every process sees one number for an edge.
  // lite_clk toggles in the same step as clk so that both domains sample the same values.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      cycle    = cycle + 1;
      clk      = 1'b1;
      lite_clk = ~lite_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
  logic        rst_n          = 1'b0;
  logic        lite_rst_n     = 1'b0;
  logic        s_rows_tvalid  = 1'b0;
  logic        s_rows_tready;
  logic [63:0] s_rows_tdata   = '0;
  logic [4:0]  s_rows_tuser   = '0;
  logic        s_rows_tlast   = 1'b0;
  logic        s_feat_tvalid  = 1'b0;
  logic        s_feat_tready;
  logic [63:0] s_feat_tdata   = '0;
  logic        m_res_tvalid;
  logic        m_res_tready   = 1'b0;
  logic [63:0] m_res_tdata;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [11:0] s_axil_awaddr  = '0;
  logic        s_axil_wvalid  = 1'b0;
  logic        s_axil_wready;
  logic [31:0] s_axil_wdata   = '0;
  logic [3:0]  s_axil_wstrb   = '0;
  logic        s_axil_bvalid;
  logic        s_axil_bready  = 1'b0;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [11:0] s_axil_araddr  = '0;
  logic        s_axil_rvalid;
  logic        s_axil_rready  = 1'b0;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        scan_en        = 1'b0;
  logic        test_mode      = 1'b0;
  logic [19:0] scan_in        = '0;
  logic [19:0] scan_out;

  lk_tracker dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .lite_clk       (lite_clk),
    .lite_rst_n     (lite_rst_n),
    .s_rows_tvalid  (s_rows_tvalid),
    .s_rows_tready  (s_rows_tready),
    .s_rows_tdata   (s_rows_tdata),
    .s_rows_tuser   (s_rows_tuser),
    .s_rows_tlast   (s_rows_tlast),
    .s_feat_tvalid  (s_feat_tvalid),
    .s_feat_tready  (s_feat_tready),
    .s_feat_tdata   (s_feat_tdata),
    .m_res_tvalid   (m_res_tvalid),
    .m_res_tready   (m_res_tready),
    .m_res_tdata    (m_res_tdata),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Failure reporting
  // ---------------------------------------------------------------------------
  string test_name   = "workload";
  int    fail_count  = 0;
  bit    keep_going  = 1'b0;

  function automatic void fail(string message);
    fail_count++;
    $display("BENCH FAIL %s (cycle %0d, %0t)", message, cycle, $time);
    if (!keep_going) begin
      $error("%s", message);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE %s (cycle %0d)", message, cycle);
  endfunction

  // ---------------------------------------------------------------------------
  // Test data
  // ---------------------------------------------------------------------------
  logic [11:0] stream_order [0:STREAM_LINES-1];
  int          line_of_row  [2][3][360];

  logic [63:0] image0_prev0 [0:28799];
  logic [63:0] image0_prev1 [0:7199];
  logic [63:0] image0_prev2 [0:1799];
  logic [63:0] image0_cur0  [0:28799];
  logic [63:0] image0_cur1  [0:7199];
  logic [63:0] image0_cur2  [0:1799];
  logic [63:0] image1_prev0 [0:28799];
  logic [63:0] image1_prev1 [0:7199];
  logic [63:0] image1_prev2 [0:1799];
  logic [63:0] image1_cur0  [0:28799];
  logic [63:0] image1_cur1  [0:7199];
  logic [63:0] image1_cur2  [0:1799];
  string       image_name   [2] = '{"", ""};

  string       case_name          = "";
  int          case_pairs         = 0;
  string       case_pair_name [2] = '{"", ""};
  int          case_last_needed [2] = '{0, 0};
  int          case_writes        = 0;
  int          case_features      = 0;
  int          case_results       = 0;
  int          case_stop_zero     = 0;
  int          case_gaps          = 0;
  logic [43:0] case_setting  [0:15];
  logic [63:0] case_feature  [0:MAX_FEATURES-1];
  logic [63:0] case_expected [0:MAX_FEATURES-1];
  int          case_intent   [0:MAX_FEATURES-1];
  int          case_gap      [0:MAX_FEATURES-1];

  function automatic int stream_line_row(int line);
    return int'(stream_order[line][8:0]);
  endfunction

  function automatic int stream_line_frame(int line);
    return int'(stream_order[line][9]);
  endfunction

  function automatic int stream_line_level(int line);
    return int'(stream_order[line][11:10]);
  endfunction

  function automatic logic [63:0] image_beat(int slot, int frame, int level, int index);
    case ({slot[0], frame[0], level[1:0]})
      4'b0000: return image0_prev0[index];
      4'b0001: return image0_prev1[index];
      4'b0010: return image0_prev2[index];
      4'b0100: return image0_cur0[index];
      4'b0101: return image0_cur1[index];
      4'b0110: return image0_cur2[index];
      4'b1000: return image1_prev0[index];
      4'b1001: return image1_prev1[index];
      4'b1010: return image1_prev2[index];
      4'b1100: return image1_cur0[index];
      4'b1101: return image1_cur1[index];
      default: return image1_cur2[index];
    endcase
  endfunction

  task automatic load_stream_order();
    int seen [2][3];
    $readmemh({CASES, "/stream_order.hex"}, stream_order);
    for (int frame = 0; frame < 2; frame++)
      for (int level = 0; level < 3; level++)
        seen[frame][level] = 0;
    for (int line = 0; line < STREAM_LINES; line++) begin
      int frame;
      int level;
      int row;
      frame = stream_line_frame(line);
      level = stream_line_level(line);
      row   = stream_line_row(line);
      if ($isunknown(stream_order[line]) || level > 2 || row >= (360 >> level)) begin
        fail($sformatf("stream_order.hex line %0d is not a row (%h)", line, stream_order[line]));
        return;
      end
      line_of_row[frame][level][row] = line;
      seen[frame][level]++;
    end
    for (int frame = 0; frame < 2; frame++)
      for (int level = 0; level < 3; level++)
        if (seen[frame][level] != (360 >> level))
          fail($sformatf("stream_order.hex holds %0d rows of frame %0d level %0d", seen[frame][level], frame, level));
  endtask

  task automatic load_pair(int slot, string name);
    string folder;
    folder = {CASES, "/frames/", name};
    if (slot == 0) begin
      $readmemh({folder, "/prev_l0.hex"}, image0_prev0);
      $readmemh({folder, "/prev_l1.hex"}, image0_prev1);
      $readmemh({folder, "/prev_l2.hex"}, image0_prev2);
      $readmemh({folder, "/cur_l0.hex"},  image0_cur0);
      $readmemh({folder, "/cur_l1.hex"},  image0_cur1);
      $readmemh({folder, "/cur_l2.hex"},  image0_cur2);
      if ($isunknown(image0_prev0[28799]) || $isunknown(image0_cur2[1799]))
        fail($sformatf("frames %s did not load", name));
    end else begin
      $readmemh({folder, "/prev_l0.hex"}, image1_prev0);
      $readmemh({folder, "/prev_l1.hex"}, image1_prev1);
      $readmemh({folder, "/prev_l2.hex"}, image1_prev2);
      $readmemh({folder, "/cur_l0.hex"},  image1_cur0);
      $readmemh({folder, "/cur_l1.hex"},  image1_cur1);
      $readmemh({folder, "/cur_l2.hex"},  image1_cur2);
      if ($isunknown(image1_prev0[28799]) || $isunknown(image1_cur2[1799]))
        fail($sformatf("frames %s did not load", name));
    end
    image_name[slot] = name;
  endtask

  task automatic load_case(string name);
    string folder;
    string key;
    string value;
    string header;
    int    file;
    folder = {CASES, "/", name};
    file   = $fopen({folder, "/case.txt"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s/case.txt", folder));
      return;
    end
    void'($fgets(header, file));
    case_pairs     = 0;
    case_writes    = 0;
    case_features  = 0;
    case_results   = 0;
    case_stop_zero = 0;
    case_gaps      = 0;
    while ($fscanf(file, "%s %s", key, value) == 2) begin
      case (key)
        "pairs":         case_pairs          = value.atoi();
        "pair0":         case_pair_name[0]   = value;
        "pair1":         case_pair_name[1]   = value;
        "last_needed0":  case_last_needed[0] = value.atoi();
        "last_needed1":  case_last_needed[1] = value.atoi();
        "writes":        case_writes         = value.atoi();
        "features":      case_features       = value.atoi();
        "results":       case_results        = value.atoi();
        "stop_thr_zero": case_stop_zero      = value.atoi();
        "gaps":          case_gaps           = value.atoi();
        default:         note($sformatf("case %s: key %s not used", name, key));
      endcase
    end
    $fclose(file);
    if (case_features < 1 || case_features > MAX_FEATURES || case_results != case_features || case_writes > 16) begin
      fail($sformatf("case %s: manifest gives %0d features, %0d results, %0d writes", name, case_features,
                     case_results, case_writes));
      return;
    end
    for (int index = 0; index < MAX_FEATURES; index++) begin
      case_feature[index]  = 'x;
      case_expected[index] = 'x;
      case_gap[index]      = 0;
    end
    if (case_writes > 0)
      $readmemh({folder, "/settings.hex"}, case_setting, 0, case_writes - 1);
    $readmemh({folder, "/features.hex"}, case_feature, 0, case_features - 1);
    $readmemh({folder, "/expected.hex"}, case_expected, 0, case_results - 1);
    if (case_gaps > 0)
      $readmemh({folder, "/gaps.hex"}, case_gap, 0, case_gaps - 1);
    if ($isunknown(case_feature[case_features - 1]) || $isunknown(case_expected[case_results - 1]))
      fail($sformatf("case %s did not load", name));
    case_name = name;
    mark_case_intents();
  endtask

  // A feature inside the image that the case expects rejected breaks feature rule 1 (order) or 2 (late)
  task automatic mark_case_intents();
    int highest [2];
    bit seen    [2];
    seen = '{1'b0, 1'b0};
    for (int index = 0; index < case_features; index++) begin
      int x;
      int y;
      int parity;
      x      = feature_x(case_feature[index]);
      y      = feature_y(case_feature[index]);
      parity = int'(case_feature[index][32]);
      case_intent[index] = 0;
      if (x < 640 && y < 360) begin
        if (result_status(case_expected[index]) == lk_pkg::STATUS_REJECTED) begin
          case_intent[index] = (seen[parity] && y < highest[parity]) ? 1 : 2;
        end else begin
          seen[parity]    = 1'b1;
          highest[parity] = y;
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Register shadow
  // ---------------------------------------------------------------------------
  logic [31:0] setting_value [SETTINGS] = '{32'd8, 32'd2, 32'd64, 32'd2048, 32'd256, 32'd64};

  function automatic int setting_index(logic [11:0] address);
    if (address >= REG_ITER_LIMIT && address <= REG_LIM_V2 && address[1:0] == 2'b00)
      return int'(address - REG_ITER_LIMIT) >> 2;
    return -1;
  endfunction

  function automatic logic [31:0] strobe_mask(logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  // Row margins c0, c1, c2 of the working set that the lite registers give
  function automatic int row_margin(int level);
    int limit_v2;
    int limit_v;
    int margin_2;
    limit_v2 = int'(setting_value[5] & 32'h7F);
    if (limit_v2 > 64)
      limit_v2 = 64;
    margin_2 = (limit_v2 + 63) / 64;
    limit_v  = int'(setting_value[4] & 32'h3FF);
    if (limit_v > 64 * (8 - 4 * margin_2))
      limit_v = 64 * (8 - 4 * margin_2);
    case (level)
      0:       return (limit_v + 63) / 64;
      1:       return (limit_v + 127) / 128;
      default: return margin_2;
    endcase
  endfunction

  // Last stream line that the case features first..last can need (current frame rows come last)
  function automatic int last_needed_line(int first, int last);
    int line;
    line = -1;
    for (int index = first; index <= last; index++) begin
      int x;
      int y;
      x = feature_x(case_feature[index]);
      y = feature_y(case_feature[index]);
      if (x < 640 && y < 360) begin
        for (int level = 0; level < 3; level++) begin
          int high;
          high = (y >> level) + 5 + row_margin(level);
          if (high > (360 >> level) - 1)
            high = (360 >> level) - 1;
          if (line_of_row[1][level][high] > line)
            line = line_of_row[1][level][high];
        end
      end
    end
    return line;
  endfunction

  // ---------------------------------------------------------------------------
  // Reset tracking
  // ---------------------------------------------------------------------------
  // The synchronized reset is asserted in the cycle before edge e exactly when the pin was
  // low at edge e - 2, so the ports must be quiet at that edge. Shift mode bypasses the
  // synchronizers, so its pulses are left unchecked. In a netlist the scan chains load every
  // register in shift mode, so the ports are judged again only after the next reset.
  logic   core_pin_1        = 1'b1;
  logic   core_pin_2        = 1'b1;
  bit     core_reset_seen   = 1'b0;
  bit     core_in_reset     = 1'b0;
  logic   lite_pin_1        = 1'b1;
  logic   lite_pin_2        = 1'b1;
  bit     lite_reset_seen   = 1'b0;
  bit     lite_in_reset     = 1'b0;

  // ---------------------------------------------------------------------------
  // Scoreboard and counter model
  // ---------------------------------------------------------------------------
  logic [63:0] expected_queue [$];
  logic [63:0] feature_expected = '0;
  int          accepted         = 0;
  int          handed_out       = 0;
  int          lost_handed_out  = 0;
  longint      feature_events   [$];
  longint      result_events    [$];
  longint      lost_events      [$];
  longint      reject_events    [$];
  longint      clear_low         = 0;
  longint      clear_high        = 0;
  bit          counters_unknown  = 1'b0;
  int          rows_stall_cycles = 0;
  int          longest_burst     = 0;
  int          burst             = 0;

  always @(posedge clk) begin
    core_in_reset = (core_pin_2 === 1'b0);
    if (test_mode !== 1'b0) begin
      core_reset_seen = 1'b0;
    end else if (core_in_reset) begin
      core_reset_seen = 1'b1;
      if ({s_rows_tready, s_feat_tready} !== 2'b00)
        fail($sformatf("s_rows_tready %b s_feat_tready %b while the core is in reset", s_rows_tready, s_feat_tready));
      expected_queue.delete();
      feature_events.delete();
      result_events.delete();
      lost_events.delete();
      reject_events.delete();
      accepted         = 0;
      handed_out       = 0;
      lost_handed_out  = 0;
      clear_low        = 0;
      clear_high       = 0;
      counters_unknown = 1'b0;
      burst            = 0;
    end else if (core_reset_seen) begin
      if ($isunknown({s_rows_tready, s_feat_tready}) && lite_reset_seen)
        fail($sformatf("s_rows_tready %b s_feat_tready %b unknown after reset", s_rows_tready, s_feat_tready));
      if (s_feat_tready === 1'b1 && accepted - handed_out >= OUTSTANDING)
        fail($sformatf("s_feat_tready high with %0d features outstanding", accepted - handed_out));
      if (s_rows_tvalid && s_rows_tready !== 1'b1)
        rows_stall_cycles++;

      // Results in order
      if (m_res_tvalid === 1'b1 && m_res_tready) begin
        logic [63:0] expected;
        if (expected_queue.size() == 0) begin
          fail($sformatf("result without an outstanding feature: %s", result_text(m_res_tdata)));
        end else begin
          expected = expected_queue.pop_front();
          if (m_res_tdata !== expected) begin
            if (m_res_tdata[47:40] !== expected[47:40])
              fail($sformatf("result %0d out of order: expected sequence %0d, got %s", handed_out,
                             expected[47:40], result_text(m_res_tdata)));
            else
              fail($sformatf("result %0d (tag %0d): expected %s, got %s", handed_out, expected[59:48],
                             result_text(expected), result_text(m_res_tdata)));
          end
        end
        handed_out++;
        result_events.push_back(cycle);
        if (m_res_tdata[35:34] != 2'd0) begin
          lost_handed_out++;
          lost_events.push_back(cycle);
        end
        if (m_res_tdata[35:34] == lk_pkg::STATUS_REJECTED)
          reject_events.push_back(cycle);
        burst++;
        if (burst > longest_burst)
          longest_burst = burst;
      end else begin
        burst = 0;
      end

      // Features accepted
      if (s_feat_tvalid && s_feat_tready === 1'b1) begin
        expected_queue.push_back(with_sequence(feature_expected, accepted[7:0]));
        feature_events.push_back(cycle);
        accepted++;
      end
    end
    core_pin_2 <= core_pin_1;
    core_pin_1 <= rst_n | test_mode;
  end

  always @(posedge lite_clk) begin
    lite_in_reset = (lite_pin_2 === 1'b0);
    if (test_mode !== 1'b0) begin
      lite_reset_seen = 1'b0;
    end else if (lite_in_reset) begin
      lite_reset_seen = 1'b1;
      for (int index = 0; index < SETTINGS; index++)
        setting_value[index] = setting_default(index);
    end
    lite_pin_2 <= lite_pin_1;
    lite_pin_1 <= lite_rst_n | test_mode;
  end

  // Events after the clear and up to the capture; ends may shift by a few cycles
  function automatic int events_between(ref longint events [$], input longint after, input longint up_to);
    int count;
    count = 0;
    foreach (events[index])
      if (events[index] > after && events[index] <= up_to)
        count++;
    return count;
  endfunction

  // ---------------------------------------------------------------------------
  // Protocol monitors
  // ---------------------------------------------------------------------------
  int result_stream_errors;
  int lite_port_errors;

  lk_stream_monitor #(
    .NAME  ("m_res"),
    .WIDTH (64)
  ) u_result_monitor (
    .clk           (clk),
    .rst_n         (rst_n | test_mode),
    .tvalid        (m_res_tvalid),
    .tready        (m_res_tready),
    .tdata         (m_res_tdata),
    .test_mode     (test_mode),
    .check_unknown (core_reset_seen && lite_reset_seen),
    .errors        (result_stream_errors)
  );

  lk_axil_monitor u_lite_monitor (
    .lite_clk   (lite_clk),
    .lite_rst_n (lite_rst_n | test_mode),
    .test_mode  (test_mode),
    .awvalid    (s_axil_awvalid),
    .awready    (s_axil_awready),
    .wvalid     (s_axil_wvalid),
    .wready     (s_axil_wready),
    .bvalid     (s_axil_bvalid),
    .bready     (s_axil_bready),
    .bresp      (s_axil_bresp),
    .arvalid    (s_axil_arvalid),
    .arready    (s_axil_arready),
    .rvalid     (s_axil_rvalid),
    .rready     (s_axil_rready),
    .rdata      (s_axil_rdata),
    .rresp      (s_axil_rresp),
    .errors     (lite_port_errors)
  );

  // The front end's obligations are checked, not assumed; the feature agent gives the
  // rule that a feature breaks on purpose
  int feature_intent = 0;
  int front_errors;
  int front_intended [5];
  int front_margin [3]  = '{4, 2, 1};
  int empty_pairs_expected = 0;

  always @(posedge clk)
    for (int level = 0; level < 3; level++)
      front_margin[level] = row_margin(level);

  lk_front_monitor u_front_monitor (
    .clk                  (clk),
    .rst_n                (rst_n | test_mode),
    .test_mode            (test_mode),
    .rows_tvalid          (s_rows_tvalid),
    .rows_tready          (s_rows_tready),
    .rows_tuser           (s_rows_tuser),
    .rows_tlast           (s_rows_tlast),
    .feat_tvalid          (s_feat_tvalid),
    .feat_tready          (s_feat_tready),
    .feat_tdata           (s_feat_tdata),
    .feat_intent          (feature_intent),
    .res_tvalid           (m_res_tvalid),
    .res_tready           (m_res_tready),
    .margin_0             (front_margin[0]),
    .margin_1             (front_margin[1]),
    .margin_2             (front_margin[2]),
    .empty_pairs_expected (empty_pairs_expected),
    .errors               (front_errors),
    .intended             (front_intended)
  );

  // ---------------------------------------------------------------------------
  // Waits
  // ---------------------------------------------------------------------------
  task automatic clk_wait(int cycles);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  task automatic lite_wait(int cycles);
    repeat (cycles) @(posedge lite_clk);
    #1;
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  task automatic core_reset_pulse(int cycles);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    clk_wait(cycles);
    rst_n = 1'b1;
  endtask

  // From any clk phase; lasts exactly the given number of lite_clk periods
  task automatic lite_reset_pulse(int lite_cycles);
    @(posedge clk);
    #1;
    lite_rst_n = 1'b0;
    clk_wait(2 * lite_cycles);
    lite_rst_n = 1'b1;
  endtask

  task automatic reset_both(int cycles);
    @(posedge lite_clk);
    #1;
    rst_n      = 1'b0;
    lite_rst_n = 1'b0;
    clk_wait(cycles);
    rst_n      = 1'b1;
    lite_rst_n = 1'b1;
    clk_wait(6);
  endtask

  // ---------------------------------------------------------------------------
  // Register agent
  // ---------------------------------------------------------------------------
  // Every request runs in one agent process, so each access is built once; callers wait for it.
  typedef enum int {LITE_WRITE, LITE_READ, LITE_EXPECT, LITE_COUNTER, LITE_JOINT, LITE_IDLE} lite_request_t;

  lite_request_t lite_kind          = LITE_READ;
  logic [11:0]   lite_address       = '0;
  logic [31:0]   lite_value         = '0;
  logic [3:0]    lite_strobe        = '0;
  string         lite_what          = "";
  int            lite_limit         = 0;
  int            lite_requests      = 0;
  int            lite_replies       = 0;
  bit            axil_random_ready  = 1'b0;
  bit            axil_at_once       = 1'b0;
  bit            axil_aborted       = 1'b0;
  logic [31:0]   axil_data          = '0;
  longint        axil_request_cycle = 0;
  longint        axil_accept_cycle  = 0;
  longint        axil_reply_cycle   = 0;

  task automatic lite_request(lite_request_t kind, logic [11:0] address, logic [31:0] value, logic [3:0] strobe,
                              string what);
    if (lite_requests != lite_replies) begin
      fail("two register requests at once");
      return;
    end
    lite_kind    = kind;
    lite_address = address;
    lite_value   = value;
    lite_strobe  = strobe;
    lite_what    = what;
    lite_requests++;
    wait (lite_replies == lite_requests);
  endtask

  task automatic axil_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    lite_request(LITE_WRITE, address, data, strobe, "");
  endtask

  task automatic axil_read(logic [11:0] address);
    lite_request(LITE_READ, address, '0, '0, "");
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] value, string what);
    lite_request(LITE_EXPECT, address, value, '0, what);
  endtask

  task automatic expect_counter(logic [11:0] address, string what);
    lite_request(LITE_COUNTER, address, '0, '0, what);
  endtask

  task automatic expect_counters(string when);
    for (int index = 0; index < 3; index++)
      expect_counter(REG_FEAT_COUNT + 12'(4 * index), $sformatf("counter %03h %s", REG_FEAT_COUNT + 4 * index, when));
  endtask

  // After a CLEAR among events: one clear cycle must explain the three counters and STATUS[3] at once
  task automatic expect_counters_joint(string when);
    lite_request(LITE_JOINT, '0, '0, '0, when);
  endtask

  task automatic wait_idle(int limit);
    lite_limit = limit;
    lite_request(LITE_IDLE, REG_STATUS, '0, '0, "");
  endtask

  task automatic expect_settings(string when);
    for (int index = 0; index < SETTINGS; index++)
      expect_register(setting_address(index), setting_value[index], $sformatf("setting %03h %s",
                      setting_address(index), when));
  endtask

  task automatic apply_case_settings();
    for (int index = 0; index < case_writes; index++)
      axil_write(case_setting[index][43:32], case_setting[index][31:0]);
    for (int index = 0; index < case_writes; index++)
      expect_register(case_setting[index][43:32], case_setting[index][31:0], "case setting");
  endtask

  task automatic write_defaults();
    for (int index = 0; index < SETTINGS; index++)
      axil_write(setting_address(index), setting_default(index));
  endtask

  task automatic clear_counters();
    axil_write(REG_CLEAR, 32'h1);
    clk_wait(12);
  endtask

  task automatic axil_abort();
    axil_aborted   = 1'b1;
    #1;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b0;
  endtask

  // An access at once starts in the caller's step, else after the next lite_clk edge
  task automatic lite_do_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    bit address_done;
    bit data_done;
    int waited;
    axil_aborted = 1'b0;
    if (axil_at_once) begin
      axil_at_once = 1'b0;
    end else begin
      @(posedge lite_clk);
      #1;
    end
    if (lite_rst_n !== 1'b1) begin
      axil_aborted = 1'b1;
      return;
    end
    s_axil_awaddr      = address;
    s_axil_awvalid     = 1'b1;
    s_axil_wdata       = data;
    s_axil_wstrb       = strobe;
    s_axil_wvalid      = 1'b1;
    axil_request_cycle = cycle;
    address_done       = 1'b0;
    data_done          = 1'b0;
    waited             = 0;
    while (!(address_done && data_done)) begin
      @(posedge lite_clk);
      if (lite_rst_n !== 1'b1) begin
        axil_abort();
        return;
      end
      if (s_axil_awvalid && s_axil_awready === 1'b1)
        address_done = 1'b1;
      if (s_axil_wvalid && s_axil_wready === 1'b1)
        data_done = 1'b1;
      axil_accept_cycle = cycle;
      #1;
      if (address_done)
        s_axil_awvalid = 1'b0;
      if (data_done)
        s_axil_wvalid = 1'b0;
      if (++waited > 2000) begin
        fail($sformatf("AXI4-Lite write to %03h not accepted", address));
        axil_abort();
        return;
      end
    end
    if (axil_random_ready)
      lite_wait($urandom_range(2));
    s_axil_bready = 1'b1;
    forever begin
      @(posedge lite_clk);
      if (lite_rst_n !== 1'b1) begin
        axil_abort();
        return;
      end
      if (s_axil_bvalid === 1'b1)
        break;
      if (++waited > 2000) begin
        fail($sformatf("AXI4-Lite write to %03h got no response", address));
        axil_abort();
        return;
      end
    end
    axil_reply_cycle = cycle;
    if (s_axil_bresp !== 2'b00)
      fail($sformatf("AXI4-Lite write to %03h answered %b", address, s_axil_bresp));
    #1;
    s_axil_bready = 1'b0;

    // Shadow
    if (setting_index(address) >= 0) begin
      int index;
      index = setting_index(address);
      setting_value[index] = ((setting_value[index] & ~strobe_mask(strobe)) | (data & strobe_mask(strobe)))
                             & setting_mask(index);
    end
    if (address == REG_CLEAR && data[0] && strobe[0]) begin
      clear_low        = axil_accept_cycle - 1;
      clear_high       = axil_reply_cycle + 8;
      counters_unknown = 1'b0;
    end
  endtask

  task automatic lite_do_read(logic [11:0] address);
    int waited;
    axil_aborted = 1'b0;
    if (axil_at_once) begin
      axil_at_once = 1'b0;
    end else begin
      @(posedge lite_clk);
      #1;
    end
    if (lite_rst_n !== 1'b1) begin
      axil_aborted = 1'b1;
      return;
    end
    s_axil_araddr      = address;
    s_axil_arvalid     = 1'b1;
    axil_request_cycle = cycle;
    waited             = 0;
    forever begin
      @(posedge lite_clk);
      if (lite_rst_n !== 1'b1) begin
        axil_abort();
        return;
      end
      if (s_axil_arready === 1'b1)
        break;
      if (++waited > 2000) begin
        fail($sformatf("AXI4-Lite read of %03h not accepted", address));
        axil_abort();
        return;
      end
    end
    axil_accept_cycle = cycle;
    #1;
    s_axil_arvalid = 1'b0;
    if (axil_random_ready)
      lite_wait($urandom_range(2));
    s_axil_rready = 1'b1;
    forever begin
      @(posedge lite_clk);
      if (lite_rst_n !== 1'b1) begin
        axil_abort();
        return;
      end
      if (s_axil_rvalid === 1'b1)
        break;
      if (++waited > 2000) begin
        fail($sformatf("AXI4-Lite read of %03h got no data", address));
        axil_abort();
        return;
      end
    end
    axil_reply_cycle = cycle;
    axil_data        = s_axil_rdata;
    if (s_axil_rresp !== 2'b00)
      fail($sformatf("AXI4-Lite read of %03h answered %b", address, s_axil_rresp));
    #1;
    s_axil_rready = 1'b0;
  endtask

  // Counter reads: the value must fit the events between the clear and the capture
  function automatic void check_counter(logic [11:0] address, logic [31:0] value, string what);
    longint low_end;
    longint high_end;
    int     least;
    int     most;
    low_end  = axil_request_cycle - 4;
    high_end = axil_reply_cycle;
    case (address)
      REG_FEAT_COUNT: begin
        least = events_between(feature_events, clear_high + 1, low_end);
        most  = events_between(feature_events, clear_low - 2, high_end);
      end
      REG_RES_COUNT: begin
        least = events_between(result_events, clear_high + 1, low_end);
        most  = events_between(result_events, clear_low - 2, high_end);
      end
      default: begin
        least = events_between(lost_events, clear_high + 1, low_end);
        most  = events_between(lost_events, clear_low - 2, high_end);
      end
    endcase
    if (int'(value) < least || int'(value) > most)
      fail($sformatf("%s reads %0d, expected %0d..%0d events", what, value, least, most));
  endfunction

  // STATUS[3]: a rejected result after the clear sets it, by the counters' rule
  function automatic void check_flag(logic [31:0] value, string what);
    int least;
    int most;
    least = events_between(reject_events, clear_high + 1, axil_request_cycle - 4);
    most  = events_between(reject_events, clear_low - 2, axil_reply_cycle);
    if (value[STATUS_REJECTED_SEEN] === 1'b1 && most == 0)
      fail($sformatf("STATUS %h %s: rejected seen with no rejected result since the clear", value, what));
    if (value[STATUS_REJECTED_SEEN] !== 1'b1 && least > 0)
      fail($sformatf("STATUS %h %s: rejected seen is 0 after %0d rejected results since the clear", value, what,
                     least));
  endfunction

  // The flag must follow the clear cycle that explains the counters
  function automatic void check_joint(int counts [4], string what);
    bit found;
    found = 1'b0;
    for (longint clear_cycle = clear_low - 2; clear_cycle <= clear_high + 1; clear_cycle++)
      if (events_between(feature_events, clear_cycle, cycle) == counts[0]
          && events_between(result_events, clear_cycle, cycle) == counts[1]
          && events_between(lost_events, clear_cycle, cycle) == counts[2]
          && (events_between(reject_events, clear_cycle, cycle) > 0) == (counts[3] != 0))
        found = 1'b1;
    if (!found)
      fail($sformatf("counters and rejected seen %s read %0d/%0d/%0d/%0d: no single clear cycle in %0d..%0d explains them",
                     what, counts[0], counts[1], counts[2], counts[3], clear_low, clear_high));
  endfunction

  initial begin : register_agent
    forever begin
      wait (lite_requests != lite_replies);
      if (lite_kind == LITE_WRITE) begin
        lite_do_write(lite_address, lite_value, lite_strobe);
      end else begin
        int     reads;
        int     counts [4];
        longint start;
        reads = (lite_kind == LITE_JOINT) ? 4 : 1;
        start = cycle;
        for (int index = 0; index < reads; index++) begin
          if (lite_kind == LITE_JOINT)
            lite_do_read((index < 3) ? REG_FEAT_COUNT + 12'(4 * index) : REG_STATUS);
          else
            lite_do_read(lite_address);
          counts[index] = (lite_kind == LITE_JOINT && index == 3) ? int'(axil_data[STATUS_REJECTED_SEEN])
                                                                  : int'(axil_data);
          if (axil_aborted && lite_kind != LITE_READ) begin
            fail($sformatf("register read for %s aborted", lite_what));
            break;
          end
          if (!axil_aborted && lite_kind != LITE_JOINT && lite_address == REG_STATUS && !counters_unknown)
            check_flag(axil_data, (lite_what == "") ? "on a read" : lite_what);
          case (lite_kind)
            LITE_EXPECT:
              if (axil_data !== lite_value)
                fail($sformatf("%s (%03h) reads %h, expected %h", lite_what, lite_address, axil_data, lite_value));
            LITE_COUNTER:
              if (!counters_unknown)
                check_counter(lite_address, axil_data, lite_what);
            LITE_IDLE:
              if (axil_data[0] !== 1'b0) begin
                if (cycle - start > lite_limit) begin
                  fail($sformatf("STATUS busy for %0d cycles", lite_limit));
                end else begin
                  clk_wait(64);
                  index--;
                end
              end
            default: ;
          endcase
        end
        if (lite_kind == LITE_JOINT && !axil_aborted)
          check_joint(counts, lite_what);
      end
      lite_replies++;
    end
  end

  // ---------------------------------------------------------------------------
  // Result ready
  // ---------------------------------------------------------------------------
  ready_mode_t result_ready_mode    = READY_OFF;
  int          result_ready_percent = 100;
  int          result_ready_phase   = 0;
  longint      result_ready_edge    = 0;

  // Phase p takes results at the edges where cycle mod 2 = p; odd cycles are lite_clk edges
  initial begin
    forever begin
      @(posedge clk);
      #1;
      case (result_ready_mode)
        READY_ON:     m_res_tready = 1'b1;
        READY_OFF:    m_res_tready = 1'b0;
        READY_RANDOM: m_res_tready = ($urandom_range(99) < result_ready_percent);
        READY_EDGE:   m_res_tready = (cycle + 1 == result_ready_edge);
        default:      m_res_tready = ((cycle + 1) % 2 == result_ready_phase);
      endcase
    end
  end

  task automatic wait_results(int count, int limit);
    longint start;
    start = cycle;
    while (handed_out < count) begin
      if (cycle - start > limit) begin
        fail($sformatf("missing results: %0d of %0d after %0d cycles (%0d outstanding)", handed_out, count,
                       limit, expected_queue.size()));
        return;
      end
      clk_wait(8);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Feature agent
  // ---------------------------------------------------------------------------
  typedef enum int {FEATURES_CASE, FEATURES_REJECTS} feature_request_t;

  feature_request_t feature_kind        = FEATURES_CASE;
  int               feature_first       = 0;
  int               feature_last        = 0;
  int               feature_parity      = -1;
  int               feature_requests    = 0;
  int               feature_replies     = 0;
  bit               feature_aborted     = 1'b0;
  int               feature_gap_percent = 0;
  int               feature_phase       = -1;

  task automatic feature_request(feature_request_t kind, int first, int last, int parity, output bit aborted);
    if (feature_requests != feature_replies) begin
      fail("two feature requests at once");
      return;
    end
    feature_kind   = kind;
    feature_first  = first;
    feature_last   = last;
    feature_parity = parity;
    feature_requests++;
    wait (feature_replies == feature_requests);
    aborted = feature_aborted;
  endtask

  // Case features first..last; parity -1 keeps the file's bit
  task automatic send_case_features(int first, int last, int parity, output bit aborted);
    feature_request(FEATURES_CASE, first, last, parity, aborted);
  endtask

  // Features outside the image are rejected without rows; tags from 0xF00 up
  task automatic send_rejects(int count, bit parity, output bit aborted);
    feature_request(FEATURES_REJECTS, 0, count - 1, int'(parity), aborted);
  endtask

  initial begin : feature_agent
    forever begin
      wait (feature_requests != feature_replies);
      feature_aborted = 1'b0;
      for (int index = feature_first; index <= feature_last && !feature_aborted; index++) begin
        logic [63:0] word;
        logic [63:0] expected;
        int          intent;
        if (feature_kind == FEATURES_CASE) begin
          word     = case_feature[index];
          expected = case_expected[index];
          intent   = case_intent[index];
          if (feature_parity >= 0)
            word = with_parity(word, feature_parity[0]);
          if (case_gaps > 0)
            clk_wait(case_gap[index]);
        end else begin
          word     = feature_word(640 + $urandom_range(383), $urandom_range(511), feature_parity[0], 'hF00 + index);
          expected = reject_result(word);
          intent   = 0;
        end
        while ((feature_gap_percent > 0 && $urandom_range(99) < feature_gap_percent)
               || (feature_phase >= 0 && (cycle + 1) % 2 != longint'(feature_phase))) begin
          @(posedge clk);
          #1;
        end
        if (rst_n !== 1'b1) begin
          feature_aborted = 1'b1;
          break;
        end
        s_feat_tdata     = word;
        feature_expected = expected;
        feature_intent   = intent;
        s_feat_tvalid    = 1'b1;
        forever begin
          @(posedge clk);
          if (rst_n !== 1'b1) begin
            feature_aborted = 1'b1;
            break;
          end
          if (s_feat_tready === 1'b1)
            break;
        end
        #1;
        s_feat_tvalid = 1'b0;
      end
      feature_replies++;
    end
  end

  // ---------------------------------------------------------------------------
  // Row agent
  // ---------------------------------------------------------------------------
  int     row_slot              = 0;
  bit     row_parity            = 1'b0;
  int     row_first_line        = 0;
  int     row_first_beat        = 0;
  int     row_last_line         = 0;
  bit     row_single            = 1'b0;
  int     row_requests          = 0;
  int     row_replies           = 0;
  bit     row_aborted           = 1'b0;
  int     rows_gap_percent      = 0;
  bit     rows_hold_for_feature = 1'b0;
  bit     rows_expect_ready     = 1'b0;
  int     rows_invalid_every    = 0;
  longint beat_cycle            = 0;
  longint line_done_cycle       = 0;
  int     lines_done            = 0;
  int     skip_line             = -1;

  task automatic row_request(int slot, bit parity, int first_line, int first_beat, int last_line, bit single,
                             output bit aborted);
    if (row_requests != row_replies) begin
      fail("two row requests at once");
      return;
    end
    row_slot       = slot;
    row_parity     = parity;
    row_first_line = first_line;
    row_first_beat = first_beat;
    row_last_line  = last_line;
    row_single     = single;
    row_requests++;
    wait (row_replies == row_requests);
    aborted = row_aborted;
  endtask

  task automatic stream_lines(int slot, bit parity, int first_line, int first_beat, int last_line,
                              output bit aborted);
    row_request(slot, parity, first_line, first_beat, last_line, 1'b0, aborted);
  endtask

  // One beat, leaving tvalid high so that a following beat can come in the next cycle
  task automatic send_beat(int slot, bit parity, int line, int beat, output bit aborted);
    row_request(slot, parity, line, beat, line, 1'b1, aborted);
  endtask

  task automatic rows_idle();
    s_rows_tvalid = 1'b0;
  endtask

  // Gaps, then the stream lines; a beat of level 3 between some rows, which the block drops
  initial begin : row_agent
    forever begin
      wait (row_requests != row_replies);
      row_aborted = 1'b0;
      for (int line = row_first_line; line <= row_last_line && !row_aborted; line++) begin
        int frame;
        int level;
        int row;
        int words;
        int start;
        bit invalid;
        if (line == skip_line)
          continue;
        frame   = stream_line_frame(line);
        level   = stream_line_level(line);
        row     = stream_line_row(line);
        words   = 80 >> level;
        start   = (line == row_first_line) ? row_first_beat : 0;
        invalid = !row_single && start == 0 && rows_invalid_every > 0
                  && line % rows_invalid_every == rows_invalid_every - 1;
        for (int beat = invalid ? -1 : start; beat < words && !row_aborted; beat = (beat < 0) ? start : beat + 1) begin
          while (!row_single && ((rows_gap_percent > 0 && $urandom_range(99) < rows_gap_percent)
                 || (rows_hold_for_feature && s_feat_tvalid && s_feat_tready !== 1'b1))) begin
            rows_idle();
            @(posedge clk);
            #1;
          end
          if (rst_n !== 1'b1) begin
            rows_idle();
            row_aborted = 1'b1;
            break;
          end
          if (beat < 0) begin
            s_rows_tdata = {$urandom, $urandom};
            s_rows_tuser = {1'b0, row_parity, 2'd3, 1'($urandom_range(1))};
            s_rows_tlast = 1'($urandom_range(1));
          end else begin
            s_rows_tdata = image_beat(row_slot, frame, level, row * words + beat);
            s_rows_tuser = {row == 0 && beat == 0, row_parity, 2'(level), 1'(frame)};
            s_rows_tlast = (beat == words - 1);
          end
          s_rows_tvalid = 1'b1;
          forever begin
            @(posedge clk);
            if (rst_n !== 1'b1) begin
              row_aborted = 1'b1;
              break;
            end
            if (s_rows_tready === 1'b1)
              break;
            if (rows_expect_ready && core_reset_seen && !core_in_reset)
              fail($sformatf("s_rows_tready low at line %0d beat %0d with no feature to hold the band", line, beat));
          end
          beat_cycle = cycle;
          #1;
          if (row_aborted)
            rows_idle();
          if (row_single)
            break;
        end
        if (!row_aborted && !row_single) begin
          line_done_cycle = beat_cycle;
          lines_done      = line + 1;
        end
      end
      if (!row_single)
        rows_idle();
      row_replies++;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane watchdog
  // ---------------------------------------------------------------------------
  // With every row stored, the oldest outstanding feature runs in a lane that retires an
  // iteration every 16 x 4/P cycles and serves its four slots in rotation. Its three levels
  // of ITER_LIMIT iterations therefore end within 12 x ITER_LIMIT such intervals, and four
  // more cover its dispatch, its first rows, its last solve and the reorder buffer. A lane
  // that stops with work outstanding holds that result back.
  bit     lane_watch        = 1'b0;
  longint lane_wait_longest = 0;

  function automatic longint lane_watch_cycles();
    int limit;
    limit = int'(setting_value[0] & 32'hF);
    if (limit < 1)
      limit = 1;
    if (limit > 8)
      limit = 8;
    return longint'(12 * limit + 4) * 64 / lk_pkg::PIXELS_PER_CYCLE;
  endfunction

  always @(posedge clk) begin
    if (lane_watch && !core_in_reset && accepted > handed_out && feature_events.size() > handed_out) begin
      longint since;
      since = feature_events[handed_out];
      if (result_events.size() > 0 && result_events[result_events.size() - 1] > since)
        since = result_events[result_events.size() - 1];
      if (cycle - since > lane_wait_longest)
        lane_wait_longest = cycle - since;
      if (cycle - since == lane_watch_cycles() + 1)
        fail($sformatf("lane watchdog: no result for %0d cycles with %0d features outstanding and every row stored",
                       cycle - since, accepted - handed_out));
    end
  end

  // ---------------------------------------------------------------------------
  // Case runs
  // ---------------------------------------------------------------------------
  task automatic check_final_counters(string when);
    clk_wait(16);
    expect_counters(when);
  endtask

  // One whole case from reset with random back-pressure
  task automatic run_case(string name, int rows_gap, int feature_gap, int ready_percent, int invalid_every);
    bit aborted;
    int pairs;
    load_case(name);
    for (int pair = 0; pair < case_pairs; pair++)
      if (image_name[pair] != case_pair_name[pair])
        load_pair(pair, case_pair_name[pair]);
    reset_both(16);
    apply_case_settings();
    if (last_needed_line(0, case_features - 1) != case_last_needed[case_pairs - 1] && case_pairs == 1)
      note($sformatf("bench gives last needed line %0d, manifest %0d", last_needed_line(0, case_features - 1),
                     case_last_needed[0]));
    rows_gap_percent     = rows_gap;
    feature_gap_percent  = feature_gap;
    rows_invalid_every   = invalid_every;
    result_ready_percent = ready_percent;
    result_ready_mode    = (ready_percent >= 100) ? READY_ON : READY_RANDOM;
    axil_random_ready    = 1'b1;
    send_case_features(0, case_features - 1, -1, aborted);
    pairs = case_pairs;
    for (int pair = 0; pair < pairs && !aborted; pair++)
      stream_lines(pair, pair[0], 0, 0, STREAM_LINES - 1, aborted);
    wait_results(case_features, 400000);
    $display("NOTE row stream stalled %0d cycles by the band", rows_stall_cycles);
    check_final_counters({"after case ", name});
    axil_read(REG_STATUS);
    if (axil_data[0] !== 1'b0 || axil_data[1] !== 1'((case_pairs - 1) % 2))
      fail($sformatf("STATUS %h after case %s, expected idle in pair %0d", axil_data, name, case_pairs - 1));
  endtask

  // ---------------------------------------------------------------------------
  // workload: 128 features at the full iteration count
  // ---------------------------------------------------------------------------
  task automatic test_workload();
    bit     aborted;
    int     last_line;
    longint rows_stored;
    longint track_cycles;
    longint span;
    int     iteration_cycles;
    load_pair(0, "glide");
    load_case("workload");
    reset_both(16);
    apply_case_settings();
    result_ready_mode = READY_ON;
    last_line = last_needed_line(0, case_features - 1);
    if (case_stop_zero != 1)
      fail("the workload case does not run every level to ITER_LIMIT");
    if (last_line != case_last_needed[0])
      fail($sformatf("workload: bench gives last needed line %0d, manifest %0d", last_line, case_last_needed[0]));
    send_case_features(0, case_features - 1, -1, aborted);
    stream_lines(0, 1'b0, 0, 0, last_line, aborted);
    rows_stored = line_done_cycle;
    wait_results(case_features, 200000);
    if (result_events.size() < case_features)
      return;
    if (result_events[0] <= rows_stored)
      fail($sformatf("a workload result came %0d cycles before the last row it needs was stored",
                     rows_stored - result_events[0]));
    track_cycles     = result_events[case_features - 1] - rows_stored;
    span             = result_events[95] - result_events[31];
    iteration_cycles = int'((span + 192) / 384);
    $display("FIGURE track_cycles %0d", track_cycles);
    $display("FIGURE iteration_cycles %0d", iteration_cycles);
    $display("FIGURE pixels_per_cycle %0d", lk_pkg::PIXELS_PER_CYCLE);
    $display("NOTE results 32 to 96 took %0d cycles; first result %0d cycles after the last stored row",
             span, result_events[0] - rows_stored);
    if (track_cycles * lk_pkg::PIXELS_PER_CYCLE > 4 * 16000)
      fail($sformatf("track_cycles %0d at %0d pixels a cycle is over 16000 at 4", track_cycles,
                     lk_pkg::PIXELS_PER_CYCLE));
    if (iteration_cycles * lk_pkg::PIXELS_PER_CYCLE > 4 * 16)
      fail($sformatf("iteration_cycles %0d at %0d pixels a cycle is over 16 at 4", iteration_cycles,
                     lk_pkg::PIXELS_PER_CYCLE));
    check_final_counters("after the workload");
  endtask

  // ---------------------------------------------------------------------------
  // latency: uncontended row write and window latencies
  // ---------------------------------------------------------------------------
  task automatic row_latency_probe(int line, int beat, bit paired, string what, inout int worst);
    bit     aborted;
    longint first_cycle;
    rows_idle();
    clk_wait(4);
    clear_counters();
    expect_register(REG_ROW_LAT_MAX, 32'd0, {"ROW_LAT_MAX after CLEAR before ", what});
    send_beat(0, 1'b0, line, beat, aborted);
    first_cycle = beat_cycle;
    if (paired && !aborted) begin
      send_beat(0, 1'b0, line, beat + 1, aborted);
      if (beat_cycle != first_cycle + 1)
        fail($sformatf("%s: the two beats were accepted %0d cycles apart", what, beat_cycle - first_cycle));
    end
    rows_idle();
    clk_wait(12);
    axil_read(REG_ROW_LAT_MAX);
    $display("NOTE row write latency, %s: %0d cycles", what, axil_data);
    if (axil_data == 0 || axil_data > 4)
      fail($sformatf("row write latency of %s is %0d cycles, expected 1..4", what, axil_data));
    if (int'(axil_data) > worst)
      worst = int'(axil_data);
  endtask

  task automatic test_latency();
    bit aborted;
    int last_line;
    int row_worst;
    int probe_line;
    load_pair(0, "glide");
    load_case("edges");
    reset_both(16);
    apply_case_settings();
    result_ready_mode = READY_ON;
    last_line         = last_needed_line(0, 0);
    rows_expect_ready = 1'b1;
    row_worst         = 0;

    // Paired, lone even and lone odd beats in a base row
    probe_line = 6;
    while (stream_line_level(probe_line) != 0)
      probe_line++;
    stream_lines(0, 1'b0, 0, 0, probe_line - 1, aborted);
    row_latency_probe(probe_line, 0, 1'b1, "a paired beat", row_worst);
    row_latency_probe(probe_line, 2, 1'b0, "a lone even beat", row_worst);
    row_latency_probe(probe_line, 3, 1'b0, "a lone odd beat", row_worst);
    row_latency_probe(probe_line, 4, 1'b1, "a paired beat after a gap", row_worst);
    clear_counters();
    stream_lines(0, 1'b0, probe_line, 6, last_line, aborted);
    clk_wait(12);
    axil_read(REG_ROW_LAT_MAX);
    $display("NOTE row write latency, full-rate stream: %0d cycles", axil_data);
    if (axil_data == 0 || axil_data > 4)
      fail($sformatf("row write latency over the full-rate stream is %0d cycles, expected 1..4", axil_data));
    if (int'(axil_data) > row_worst)
      row_worst = int'(axil_data);
    rows_expect_ready = 1'b0;

    // One feature, so one lane, and no rows while its windows are read
    clk_wait(16);
    clear_counters();
    expect_register(REG_WIN_LAT_MAX, 32'd0, "WIN_LAT_MAX after CLEAR");
    send_case_features(0, 0, -1, aborted);
    wait_results(1, 40000);
    clk_wait(8);
    axil_read(REG_WIN_LAT_MAX);
    $display("FIGURE window_latency_cycles %0d", axil_data);
    $display("FIGURE row_write_latency_cycles %0d", row_worst);
    if (axil_data == 0 || axil_data > 8)
      fail($sformatf("window latency %0d cycles, expected 1..8", axil_data));
    check_final_counters("after the latency run");
  endtask

  // ---------------------------------------------------------------------------
  // lanes: each lane's window latency, a held feature's settings, rows and pair, buffer order
  // ---------------------------------------------------------------------------
  // A feature goes to lane k only while the lanes below it are full, so each round
  // sends 4k features of the flat patch, lost at their first solve, ahead of it.
  task automatic test_lanes();
    bit aborted;
    int first;
    int last_line;
    int margin_line;
    int results;
    load_pair(0, "regions");
    load_case("lanes");
    reset_both(16);
    apply_case_settings();
    result_ready_mode = READY_ON;
    axil_random_ready = 1'b1;
    last_line         = last_needed_line(0, case_features - 1);
    if (last_line != case_last_needed[0])
      fail($sformatf("lanes: bench gives last needed line %0d, manifest %0d", last_line, case_last_needed[0]));
    stream_lines(0, 1'b0, 0, 0, last_line, aborted);

    // One round a lane; the lane's feature runs alone after the CLEAR
    first = 0;
    for (int lane = 0; lane < lk_pkg::LANES && !aborted; lane++) begin
      int last;
      last = first + 4 * lane;
      send_case_features(first, last, -1, aborted);
      wait_results(last, 20000);
      clear_counters();

      // Thirteen features were dispatched in the last round, and the one left still runs, so a
      // write now must wait for it and the block must read as busy
      if (lane == lk_pkg::LANES - 1) begin
        axil_write(REG_ITER_LIMIT, 32'd1);
        axil_read(REG_STATUS);
        if (axil_data[0] !== 1'b1 || axil_data[2] !== 1'b1)
          fail($sformatf("STATUS %h with the feature of lane %0d running after a write, expected busy and settings waiting",
                         axil_data, lane));
      end
      wait_results(last + 1, 20000);
      clk_wait(8);
      axil_read(REG_WIN_LAT_MAX);
      $display("NOTE window latency of lane %0d alone: %0d cycles", lane, axil_data);
      if (axil_data == 0 || axil_data > 8)
        fail($sformatf("window latency of lane %0d is %0d cycles, expected 1..8", lane, axil_data));
      first = last + 1;
    end

    // LIM_V2 = 4 gives c2 = 1, so the feature waits for level-2 row ty + 6
    load_case("margins");
    write_defaults();
    apply_case_settings();
    margin_line = last_needed_line(0, 0);
    results     = handed_out;
    send_case_features(0, 0, -1, aborted);
    stream_lines(0, 1'b0, last_line + 1, 0, margin_line - 1, aborted);
    clk_wait(3000);
    if (handed_out != results)
      fail($sformatf("a result came while line %0d, the last that the feature can need, was held back", margin_line));
    axil_read(REG_STATUS);
    if (axil_data[0] !== 1'b1)
      fail($sformatf("STATUS %h with a feature waiting for its rows, expected busy", axil_data));
    stream_lines(0, 1'b0, margin_line, 0, margin_line, aborted);

    // Pair change behind the running feature; its held first beat is excused from ROW_LAT_MAX
    clear_counters();
    stream_lines(0, 1'b1, 0, 0, 3, aborted);
    wait_results(results + 1, 20000);
    clk_wait(12);
    axil_read(REG_ROW_LAT_MAX);
    $display("NOTE row write latency across a pair change: %0d cycles", axil_data);
    if (axil_data == 0 || axil_data > 4)
      fail($sformatf("row write latency across a pair change is %0d cycles, expected 1..4", axil_data));
    axil_read(REG_STATUS);
    if (axil_data[1:0] !== 2'b10)
      fail($sformatf("STATUS %h after the pair change, expected idle in pair 1", axil_data));
    check_final_counters("after the lanes run");
    test_buffer_order();
  endtask

  // ---------------------------------------------------------------------------
  // Buffer order: both window buffers of a lane near slots without templates
  // ---------------------------------------------------------------------------
  // The case's gaps were chosen so that, from this reset and with every row stored, lane 1
  // holds a window buffer for a slot still waiting for its template while the other buffer
  // comes free with more such slots ready. The results and the lane watchdog judge the run.
  task automatic test_buffer_order();
    bit aborted;
    int last_line;
    load_case("buffer_order");
    if (image_name[0] != case_pair_name[0])
      load_pair(0, case_pair_name[0]);
    reset_both(16);
    apply_case_settings();
    result_ready_mode = READY_ON;
    axil_random_ready = 1'b0;
    last_line         = last_needed_line(0, case_features - 1);
    if (last_line != case_last_needed[0])
      fail($sformatf("buffer_order: bench gives last needed line %0d, manifest %0d", last_line,
                     case_last_needed[0]));
    stream_lines(0, 1'b0, 0, 0, last_line, aborted);
    clk_wait(50);
    lane_watch = 1'b1;
    send_case_features(0, case_features - 1, -1, aborted);
    wait_results(case_features, 20000);
    lane_watch = 1'b0;
    $display("NOTE buffer order: longest wait for the oldest result %0d cycles, limit %0d", lane_wait_longest,
             lane_watch_cycles());
    check_final_counters("after the buffer-order case");
  endtask

  // ---------------------------------------------------------------------------
  // backpressure: results held for over 25,000 cycles with 300 features offered
  // ---------------------------------------------------------------------------
  task automatic test_backpressure();
    bit     aborted;
    bit     late_aborted;
    int     first_lines;
    longint hold_start;
    load_pair(0, "glide");
    load_case("wrap");
    reset_both(16);
    apply_case_settings();
    rows_gap_percent    = 10;
    feature_gap_percent = 20;
    axil_random_ready   = 1'b1;
    result_ready_mode   = READY_OFF;
    hold_start          = cycle;

    // The first 256 fill the reorder buffer while their rows stream
    send_case_features(0, OUTSTANDING - 1, -1, aborted);
    if (accepted != OUTSTANDING)
      fail($sformatf("%0d features accepted with no result out, expected %0d", accepted, OUTSTANDING));
    first_lines = last_needed_line(0, OUTSTANDING - 1);
    stream_lines(0, 1'b0, 0, 0, first_lines, aborted);
    while (cycle - hold_start < 25000)
      clk_wait(100);
    wait_idle(200000);
    expect_counters("with every result held");

    // Feature 257 must wait while the buffer is full; no rows meanwhile
    rows_hold_for_feature = 1'b1;
    fork
      send_case_features(OUTSTANDING, case_features - 1, -1, late_aborted);
      begin
        clk_wait(3000);
        if (accepted != OUTSTANDING || handed_out != 0)
          fail($sformatf("%0d accepted and %0d out while results were held", accepted, handed_out));
        $display("NOTE results held for %0d cycles", cycle - hold_start);

        // Back-to-back drain of the full buffer, then random back-pressure
        result_ready_mode = READY_ON;
        wait_results(OUTSTANDING, 20000);
        $display("NOTE longest burst of results %0d", longest_burst);
        result_ready_mode    = READY_RANDOM;
        result_ready_percent = 70;
        stream_lines(0, 1'b0, first_lines + 1, 0, STREAM_LINES - 1, aborted);
      end
    join
    wait_results(case_features, 200000);
    check_final_counters("after the wrap case");
  endtask

  // ---------------------------------------------------------------------------
  // core_reset: rst_n alone in mid-traffic
  // ---------------------------------------------------------------------------
  task automatic test_core_reset();
    bit aborted;
    bit feature_aborted;
    bit rows_aborted;
    load_pair(0, "regions");
    load_case("lost");
    reset_both(16);
    apply_case_settings();
    rows_gap_percent     = 5;
    result_ready_mode    = READY_RANDOM;
    result_ready_percent = 80;
    axil_random_ready    = 1'b1;

    // Traffic on every port, then the core reset alone
    fork
      send_case_features(0, case_features - 1, -1, feature_aborted);
      stream_lines(0, 1'b0, 0, 0, STREAM_LINES - 1, rows_aborted);
      begin
        while (lines_done < 300 && handed_out < 2)
          clk_wait(50);
        clk_wait($urandom_range(63));
        $display("NOTE rst_n falls after %0d lines and %0d results", lines_done, handed_out);
        @(posedge clk);
        #1;
        rst_n = 1'b0;
      end
    join
    if (!rows_aborted)
      note("the row stream ended before the core reset");

    // The register port stays usable; clk registers read their reset values
    clk_wait(4);
    expect_register(REG_FEAT_COUNT,  32'd0, "FEAT_COUNT in core reset");
    expect_register(REG_RES_COUNT,   32'd0, "RES_COUNT in core reset");
    expect_register(REG_LOST_COUNT,  32'd0, "LOST_COUNT in core reset");
    expect_register(REG_STATUS,      32'd0, "STATUS in core reset");
    expect_register(REG_WIN_LAT_MAX, 32'd0, "WIN_LAT_MAX in core reset");
    expect_register(REG_ROW_LAT_MAX, 32'd0, "ROW_LAT_MAX in core reset");
    expect_register(REG_ID,          ID_VALUE, "ID in core reset");
    axil_write(REG_MIN_DET, 32'd64);
    expect_settings("in core reset");
    @(posedge clk);
    #1;
    rst_n = 1'b1;

    // Beats without a start of image come first and are dropped; the case then runs again
    result_ready_mode = READY_ON;
    rows_gap_percent  = 0;
    @(posedge clk);
    #1;
    fork
      send_case_features(0, case_features - 1, -1, feature_aborted);
      begin
        for (int beat = 0; beat < 3; beat++)
          send_beat(0, 1'b0, 12, beat, rows_aborted);
        rows_idle();
        rows_gap_percent = 4;
        stream_lines(0, 1'b0, 0, 0, STREAM_LINES - 1, rows_aborted);
      end
      begin
        axil_read(REG_FEAT_COUNT);
        if (axil_data > 2)
          fail($sformatf("FEAT_COUNT %0d right after the core reset", axil_data));
      end
    join
    wait_results(case_features, 400000);
    expect_settings("after core reset");
    check_final_counters("after the core reset run");
  endtask

  // ---------------------------------------------------------------------------
  // lite: lite_rst_n alone and register writes while busy, counters by phase
  // ---------------------------------------------------------------------------
  // Results held until idle; a back-to-back part, then one phase with a CLEAR and rejects between
  task automatic drain_by_phase(int phase, bit parity, string when);
    int  total;
    int  first_part;
    int  reject_index;
    bit  aborted;
    wait_idle(400000);
    axil_read(REG_STATUS);
    if (axil_data[2] !== 1'b0)
      fail($sformatf("STATUS %h: settings still waiting while idle (%s)", axil_data, when));
    clear_counters();
    expect_counters({"after a quiet CLEAR, ", when});
    total      = expected_queue.size();
    first_part = handed_out + total / 3;
    result_ready_mode = READY_ON;
    while (handed_out < first_part)
      clk_wait(1);
    result_ready_mode = READY_OFF;
    clk_wait(20);
    expect_counters({"after a back-to-back drain, ", when});
    axil_read(REG_STATUS);
    $display("NOTE longest burst of results %0d", longest_burst);

    // Through the first rejected result and one after it
    reject_index = -1;
    foreach (expected_queue[index])
      if (reject_index < 0 && result_status(expected_queue[index]) == lk_pkg::STATUS_REJECTED)
        reject_index = index;
    if (reject_index >= 0 && reject_index + 1 < expected_queue.size()) begin
      first_part = handed_out + reject_index + 2;
      result_ready_mode = READY_ON;
      while (handed_out < first_part)
        clk_wait(1);
      result_ready_mode = READY_OFF;
      clk_wait(20);
      expect_counter(REG_LOST_COUNT, {"LOST_COUNT after a rejected result, ", when});
      axil_read(REG_STATUS);
      if (axil_data[STATUS_REJECTED_SEEN] !== 1'b1)
        fail($sformatf("STATUS %h after a rejected result and a later one, expected rejected seen (%s)",
                       axil_data, when));
    end
    result_ready_phase = phase;
    result_ready_mode  = READY_PHASE;
    feature_phase      = 1 - phase;
    fork
      send_rejects(6, parity, aborted);
      begin
        clk_wait(7);
        axil_write(REG_CLEAR, 32'h1);
      end
    join
    wait_results(accepted, 20000);
    feature_phase     = -1;
    result_ready_mode = READY_OFF;
    clk_wait(20);
    expect_counters_joint({"after a CLEAR in phase ", $sformatf("%0d, ", phase), when});
  endtask

  // STATUS[3] against LOST_COUNT around a CLEAR. Each step hands out one rejected result at
  // an edge one clk cycle later than the step before, counted from the start of the CLEAR
  // write, so that the steps cross the clear's own cycle.
  task automatic rejected_seen_sweep(bit parity);
    bit     aborted;
    int     counts [3];
    int     lost [$];
    int     target;
    int     rise;
    longint start_edge;
    longint waited;
    axil_random_ready = 1'b0;
    for (int offset = 1; offset <= 24; offset++) begin
      result_ready_mode = READY_OFF;
      target            = handed_out + 1;
      send_rejects(1, parity, aborted);
      waited = 0;
      while (m_res_tvalid !== 1'b1 && waited < 400) begin
        clk_wait(1);
        waited++;
      end
      if (m_res_tvalid !== 1'b1) begin
        fail("rejected result not offered on m_res");
        return;
      end
      // Set in the edge's own step, ahead of the ready process's step
      @(posedge lite_clk);
      start_edge        = cycle;
      result_ready_edge = start_edge + offset;
      result_ready_mode = READY_EDGE;
      #1;
      axil_at_once      = 1'b1;
      axil_write(REG_CLEAR, 32'h1);
      while (cycle <= result_ready_edge)
        clk_wait(1);
      result_ready_mode = READY_OFF;
      clk_wait(8);
      if (handed_out != target || result_events[result_events.size() - 1] != result_ready_edge) begin
        fail($sformatf("rejected result not handed out at edge %0d", result_ready_edge));
        return;
      end
      read_counters(counts);
      axil_read(REG_STATUS);
      if (counts[0] != 0 || counts[1] != counts[2] || counts[2] > 1)
        fail($sformatf("counters %0d/%0d/%0d after a CLEAR around one rejected result", counts[0], counts[1],
                       counts[2]));
      if (axil_data[STATUS_REJECTED_SEEN] !== 1'(counts[2]))
        fail($sformatf("STATUS %h with LOST_COUNT %0d, rejected result handed out %0d cycles after the CLEAR started",
                       axil_data, counts[2], offset));
      lost.push_back(counts[2]);
    end

    // Early steps are cleared and late ones counted, with one change between
    rise = -1;
    foreach (lost[index])
      if (rise < 0 && lost[index] == 1)
        rise = index;
    if (rise < 1) begin
      fail("rejected seen sweep: no step handed out its result before the clear");
      return;
    end
    foreach (lost[index])
      if ((index < rise && lost[index] != 0) || (index >= rise && lost[index] != 1))
        fail($sformatf("rejected seen sweep: step %0d counted %0d across the clear", index + 1, lost[index]));
    if (rise + 1 >= lost.size())
      fail("rejected seen sweep: too few steps after the clear");
    $display("NOTE rejected seen sweep: the clear's own cycle takes the event of step %0d, one cycle before it step %0d",
             rise + 1, rise + 2);
  endtask

  // Held with time and across lite_rst_n alone, cleared by a quiet CLEAR, reset by rst_n
  task automatic rejected_seen_rules(bit parity);
    int counts [3];
    axil_read(REG_STATUS);
    if (axil_data[STATUS_REJECTED_SEEN] !== 1'b1)
      fail($sformatf("STATUS %h after a rejected result, expected rejected seen", axil_data));
    clk_wait(200);
    axil_read(REG_STATUS);
    if (axil_data[STATUS_REJECTED_SEEN] !== 1'b1)
      fail($sformatf("STATUS %h 200 cycles later, expected rejected seen held", axil_data));
    lite_reset_pulse(LITE_RESET_MIN);
    axil_read(REG_STATUS);
    if (axil_data[STATUS_REJECTED_SEEN] !== 1'b1)
      fail($sformatf("STATUS %h after lite_rst_n alone, expected rejected seen kept", axil_data));
    expect_counters("after lite_rst_n with rejected seen");
    clear_counters();
    read_counters(counts);
    axil_read(REG_STATUS);
    if (axil_data[STATUS_REJECTED_SEEN] !== 1'b0 || counts[2] != 0)
      fail($sformatf("STATUS %h, LOST_COUNT %0d after a CLEAR with no result, expected both 0", axil_data, counts[2]));
    result_ready_mode = READY_ON;
    send_rejects_counted(1);
    axil_read(REG_STATUS);
    if (axil_data[STATUS_REJECTED_SEEN] !== 1'b1)
      fail($sformatf("STATUS %h after one rejected result, expected rejected seen", axil_data));
    core_reset_pulse(CORE_RESET_MIN);
    clk_wait(8);
    read_counters(counts);
    axil_read(REG_STATUS);
    if (axil_data[STATUS_REJECTED_SEEN] !== 1'b0 || counts[2] != 0)
      fail($sformatf("STATUS %h, LOST_COUNT %0d after rst_n, expected both 0", axil_data, counts[2]));
  endtask

  task automatic test_lite();
    bit aborted;
    bit feature_aborted;
    bit rows_aborted;
    int second_last;
    int second_line;
    load_pair(0, "regions");
    load_case("lost");
    reset_both(16);
    apply_case_settings();
    rows_gap_percent  = 3;
    result_ready_mode = READY_OFF;
    axil_random_ready = 1'b1;

    // Job with LIM_H = 128; writes and lite resets while it runs must not reach it
    send_case_features(0, case_features - 1, -1, feature_aborted);
    fork
      stream_lines(0, 1'b0, 0, 0, STREAM_LINES - 1, rows_aborted);
      begin
        axil_read(REG_STATUS);
        if (axil_data[0] !== 1'b1)
          fail($sformatf("STATUS %h with features queued, expected busy", axil_data));
        axil_write(REG_LIM_H,      32'd2048);
        axil_write(REG_ITER_LIMIT, 32'd1);
        axil_write(REG_STOP_THR,   32'd255);
        axil_write(REG_MIN_DET,    32'hFFFF_FFFF);
        axil_write(REG_LIM_V,      32'd0);
        axil_write(REG_LIM_V2,     32'd0);
        expect_settings("written while busy");
        axil_read(REG_STATUS);
        if (axil_data[2:0] !== 3'b101)
          fail($sformatf("STATUS %h after writes while busy, expected busy and settings waiting", axil_data));

        // Byte strobes, read-only and unused addresses
        axil_write(REG_MIN_DET, 32'h1122_3344);
        axil_write(REG_MIN_DET, 32'hAABB_CCDD, 4'b0101);
        expect_register(REG_MIN_DET, 32'h11BB_33DD, "MIN_DET after a strobed write");
        axil_write(REG_ID,         32'h0);
        axil_write(REG_STATUS,     32'hFFFF_FFFF);
        axil_write(REG_FEAT_COUNT, 32'h1234);
        axil_write(12'h040,        32'hDEAD_BEEF);
        expect_register(REG_ID,    ID_VALUE, "ID after a write");
        expect_register(12'h040,   32'd0, "unused address 040");
        expect_register(12'hFFC,   32'd0, "unused address FFC");
        expect_counter(REG_FEAT_COUNT, "FEAT_COUNT after a write to it");

        // Lite resets at scattered times; the first access follows each at once
        for (int pulse = 0; pulse < 12; pulse++) begin
          clk_wait($urandom_range(300) + 20);
          lite_reset_pulse(LITE_RESET_MIN + $urandom_range(2));
          expect_register(REG_LIM_H, setting_default(3), "LIM_H right after lite_rst_n");
          expect_settings("after lite_rst_n");
          expect_counters("after lite_rst_n");
          if (pulse % 4 == 1) begin
            axil_write(REG_ITER_LIMIT, 32'd2);
            axil_write(REG_LIM_H, 32'd64);
          end
        end
        axil_read(REG_STATUS);
        if (axil_data[0] !== 1'b1)
          note($sformatf("STATUS %h: the job ended before the last lite reset", axil_data));
        write_defaults();
      end
    join
    drain_by_phase(0, 1'b0, "first job");

    // Later job on the defaults: region features that LIM_H = 128 would lose
    load_case("mixed");
    second_last = 79;
    second_line = last_needed_line(0, second_last);
    send_case_features(0, second_last, 1, feature_aborted);
    stream_lines(0, 1'b1, 0, 0, second_line, rows_aborted);
    drain_by_phase(1, 1'b1, "second job");
    axil_read(REG_STATUS);
    if (axil_data[1:0] !== 2'b10)
      fail($sformatf("STATUS %h after the second pair, expected idle in pair 1", axil_data));

    // Rejected seen after the jobs
    rejected_seen_sweep(1'b1);
    rejected_seen_rules(1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // reset_min: minimum resets, alone and together, and across register transfers
  // ---------------------------------------------------------------------------
  task automatic expect_reset_registers(string when);
    expect_register(REG_ID,          ID_VALUE, {"ID ", when});
    expect_register(REG_STATUS,      32'd0, {"STATUS ", when});
    expect_register(REG_FEAT_COUNT,  32'd0, {"FEAT_COUNT ", when});
    expect_register(REG_RES_COUNT,   32'd0, {"RES_COUNT ", when});
    expect_register(REG_LOST_COUNT,  32'd0, {"LOST_COUNT ", when});
    expect_register(REG_WIN_LAT_MAX, 32'd0, {"WIN_LAT_MAX ", when});
    expect_register(REG_ROW_LAT_MAX, 32'd0, {"ROW_LAT_MAX ", when});
    expect_settings(when);
  endtask

  // A short job near the top of the image, restarted from its first row
  int short_last = 0;

  task automatic short_job(output bit aborted);
    bit feature_aborted;
    bit rows_aborted;
    int first;
    first = handed_out;
    fork
      send_case_features(0, short_last, 0, feature_aborted);
      stream_lines(0, 1'b0, 0, 0, last_needed_line(0, short_last), rows_aborted);
    join
    aborted = feature_aborted || rows_aborted;
    if (!aborted)
      wait_results(first + short_last + 1, 100000);
  endtask

  task automatic send_rejects_counted(int count);
    bit aborted;
    int target;
    target = handed_out + count;
    send_rejects(count, 1'b0, aborted);
    wait_results(target, 2000);
    clk_wait(8);
  endtask

  // Minimum resets released just after a lite_clk edge; a feature, a row beat and a register
  // access are presented in the step of the release, so each is sampled in the first cycle
  // after its reset ends
  task automatic first_access_after(bit core, bit lite);
    bit aborted;
    @(posedge lite_clk);
    #1;
    if (core)
      rst_n = 1'b0;
    if (lite)
      lite_rst_n = 1'b0;
    lite_wait(core ? CORE_RESET_MIN / 2 : LITE_RESET_MIN);
    rst_n        = 1'b1;
    lite_rst_n   = 1'b1;
    axil_at_once = 1'b1;
    aborted      = 1'b0;
    fork
      begin
        @(posedge clk);
        if (core && !(s_feat_tvalid && s_rows_tvalid))
          fail("the feature and the row beat were not presented in the first clk cycle after rst_n");
      end
      begin
        @(posedge lite_clk);
        if (!s_axil_arvalid)
          fail("the register read was not presented in the first lite_clk cycle after the reset");
      end
    join_none
    fork
      if (core)
        short_job(aborted);
      if (lite)
        expect_register(REG_ID, ID_VALUE, "ID read in the first cycle after lite_rst_n");
      else
        expect_counter(REG_FEAT_COUNT, "FEAT_COUNT read in the first cycle after rst_n");
    join
    if (aborted)
      fail("a transfer in the first cycle after the reset was lost");
    if (lite) begin
      @(posedge lite_clk);
      #1;
      lite_rst_n = 1'b0;
      lite_wait(LITE_RESET_MIN);
      lite_rst_n   = 1'b1;
      axil_at_once = 1'b1;
      axil_write(REG_STOP_THR, 32'd5);
      expect_register(REG_STOP_THR, 32'd5, "STOP_THR written in the first cycle after lite_rst_n");
      axil_write(REG_STOP_THR, 32'd2);
    end
    clk_wait(4);
    expect_counters($sformatf("after the first transfers (core %0d, lite %0d)", core, lite));
  endtask

  // The three counters, read one after another with no events between
  task automatic read_counters(output int counts [3]);
    for (int index = 0; index < 3; index++) begin
      axil_read(REG_FEAT_COUNT + 12'(4 * index));
      counts[index] = int'(axil_data);
    end
  endtask

  // A CLEAR that a reset cuts takes effect on all three counters or on none
  task automatic clear_under_reset(int delay, bit core, bit lite);
    int  counts_before [3];
    int  counts_after  [3];
    bit  flag_after;
    bit  write_aborted;
    bit  kept;
    bit  cleared;
    send_rejects_counted(3);
    read_counters(counts_before);
    axil_read(REG_STATUS);
    if (axil_data[STATUS_REJECTED_SEEN] !== 1'b1)
      fail($sformatf("STATUS %h after three rejected results, expected rejected seen", axil_data));

    // A cut write may clear or not, so only the joint rule below judges the flag
    counters_unknown = 1'b1;
    fork
      begin
        axil_write(REG_CLEAR, 32'h1);
        write_aborted = axil_aborted;
      end
      begin
        clk_wait(delay);
        fork
          if (core)
            core_reset_pulse(CORE_RESET_MIN);
          if (lite)
            lite_reset_pulse(LITE_RESET_MIN);
        join
      end
    join
    clk_wait(4);
    read_counters(counts_after);
    axil_read(REG_STATUS);
    flag_after = axil_data[STATUS_REJECTED_SEEN];
    kept    = flag_after === 1'b1;
    cleared = flag_after === 1'b0;
    for (int index = 0; index < 3; index++) begin
      kept    = kept && counts_after[index] == counts_before[index];
      cleared = cleared && counts_after[index] == 0;
    end
    if (!cleared && (core || !kept || !write_aborted))
      fail($sformatf("counters %0d/%0d/%0d, rejected seen %0d, after a CLEAR with %s %0d cycles into it (before %0d/%0d/%0d, write %s)",
                     counts_after[0], counts_after[1], counts_after[2], flag_after,
                     core ? (lite ? "both resets" : "rst_n") : "lite_rst_n", delay,
                     counts_before[0], counts_before[1], counts_before[2], write_aborted ? "cut" : "answered"));
    if (cleared) begin
      clear_low  = cycle;
      clear_high = cycle;
    end
    counters_unknown = 1'b0;
  endtask

  task automatic test_reset_min();
    bit aborted;
    int offset;
    load_pair(0, "glide");
    load_case("edges");
    short_last = 0;
    while (short_last + 1 < case_features && feature_y(case_feature[short_last + 1]) <= 7)
      short_last++;
    result_ready_mode = READY_ON;
    axil_random_ready = 1'b1;

    // From the power-up state: core alone, lite alone, then both with an offset
    rst_n      = 1'b1;
    lite_rst_n = 1'b1;
    clk_wait(3);
    core_reset_pulse(CORE_RESET_MIN);
    clk_wait(5);
    lite_reset_pulse(LITE_RESET_MIN);
    clk_wait(5);
    expect_reset_registers("after minimum resets from power-up");
    offset = $urandom_range(7);
    fork
      core_reset_pulse(CORE_RESET_MIN);
      begin
        clk_wait(offset);
        lite_reset_pulse(LITE_RESET_MIN);
      end
    join
    clk_wait(5);
    expect_reset_registers("after both minimum resets");
    short_job(aborted);

    // The first transfer after each reset
    first_access_after(1'b1, 1'b0);
    first_access_after(1'b0, 1'b1);
    first_access_after(1'b1, 1'b1);

    // Core alone in mid-traffic, with a setting written during the job; the next job starts afresh
    core_reset_pulse(CORE_RESET_MIN);
    clk_wait(4);
    fork
      short_job(aborted);
      begin
        clk_wait(1500 + $urandom_range(2000));
        axil_write(REG_STOP_THR, 32'd3);
        core_reset_pulse(CORE_RESET_MIN);
      end
    join
    if (!aborted)
      note("the short job ended before the core reset");
    clk_wait(4);
    expect_register(REG_STOP_THR, 32'd3, "STOP_THR kept by rst_n");
    expect_counters("after a minimum core reset in traffic");
    axil_write(REG_STOP_THR, 32'd2);

    // Lite alone in mid-traffic: the job keeps its settings and counters
    fork
      short_job(aborted);
      begin
        clk_wait(1500 + $urandom_range(2000));
        lite_reset_pulse(LITE_RESET_MIN);
        expect_settings("after a minimum lite reset in traffic");
        expect_counters("after a minimum lite reset in traffic");
      end
    join
    if (aborted)
      fail("the short job was cut by the lite reset");

    // Both in mid-traffic
    core_reset_pulse(CORE_RESET_MIN);
    clk_wait(4);
    fork
      short_job(aborted);
      begin
        clk_wait(1500 + $urandom_range(2000));
        fork
          core_reset_pulse(CORE_RESET_MIN);
          begin
            clk_wait($urandom_range(7));
            lite_reset_pulse(LITE_RESET_MIN);
          end
        join
      end
    join
    clk_wait(5);
    expect_reset_registers("after both minimum resets in traffic");

    // Each clk cycle of a register write: the core reset keeps the written value
    for (int delay = 0; delay < 12; delay++) begin
      logic [31:0] value;
      value = (delay % 2 == 0) ? 32'd5 : 32'd7;
      send_rejects_counted(2);
      fork
        axil_write(REG_ITER_LIMIT, value);
        begin
          clk_wait(delay);
          core_reset_pulse(CORE_RESET_MIN);
        end
      join
      if (axil_aborted)
        fail("a register write was lost to the core reset");
      clk_wait(4);
      expect_register(REG_ITER_LIMIT, value, $sformatf("ITER_LIMIT after rst_n %0d cycles into its write", delay));
      expect_counters($sformatf("after rst_n %0d cycles into a write", delay));
    end

    // Each clk cycle of a counter read under the core reset: old value or reset value
    for (int delay = 0; delay < 12; delay++) begin
      send_rejects_counted(3);
      fork
        axil_read(REG_FEAT_COUNT);
        begin
          clk_wait(delay);
          core_reset_pulse(CORE_RESET_MIN);
        end
      join
      if (axil_data !== 32'd3 && axil_data !== 32'd0)
        fail($sformatf("FEAT_COUNT read %0d with rst_n %0d cycles into the read, expected 3 or 0", axil_data,
                       delay));
      clk_wait(4);
      expect_counters($sformatf("after rst_n %0d cycles into a read", delay));
    end

    // Each clk cycle of a register write and of a counter read under the lite reset
    send_rejects_counted(3);
    for (int delay = 0; delay < 12; delay++) begin
      fork
        axil_write(REG_ITER_LIMIT, 32'd3);
        begin
          clk_wait(delay);
          lite_reset_pulse(LITE_RESET_MIN);
        end
      join
      clk_wait(2);
      expect_settings($sformatf("after lite_rst_n %0d cycles into a write", delay));
      expect_counters($sformatf("after lite_rst_n %0d cycles into a write", delay));
      fork
        axil_read(REG_FEAT_COUNT);
        begin
          clk_wait(delay);
          lite_reset_pulse(LITE_RESET_MIN);
        end
      join
      if (!axil_aborted && axil_data !== 32'd3)
        fail($sformatf("FEAT_COUNT read %0d with lite_rst_n %0d cycles into the read", axil_data, delay));
      clk_wait(2);
      expect_counters($sformatf("after lite_rst_n %0d cycles into a read", delay));
    end

    // Each clk cycle of a write under both resets
    for (int delay = 0; delay < 12; delay++) begin
      fork
        axil_write(REG_ITER_LIMIT, 32'd6);
        begin
          clk_wait(delay);
          fork
            core_reset_pulse(CORE_RESET_MIN);
            lite_reset_pulse(LITE_RESET_MIN);
          join
        end
      join
      clk_wait(5);
      expect_reset_registers($sformatf("after both resets %0d cycles into a write", delay));
    end

    // Each clk cycle of a CLEAR under each reset, and of a counter read under both
    for (int delay = 0; delay < 12; delay++) begin
      clear_under_reset(delay, 1'b1, 1'b0);
      clear_under_reset(delay, 1'b0, 1'b1);
      clear_under_reset(delay, 1'b1, 1'b1);
    end
    for (int delay = 0; delay < 12; delay++) begin
      send_rejects_counted(3);
      fork
        axil_read(REG_FEAT_COUNT);
        begin
          clk_wait(delay);
          fork
            core_reset_pulse(CORE_RESET_MIN);
            lite_reset_pulse(LITE_RESET_MIN);
          join
        end
      join
      if (!axil_aborted && axil_data !== 32'd3 && axil_data !== 32'd0)
        fail($sformatf("FEAT_COUNT read %0d with both resets %0d cycles into the read, expected 3 or 0", axil_data,
                       delay));
      clk_wait(5);
      expect_counters($sformatf("after both resets %0d cycles into a read", delay));
    end

    // Shift mode: reset pins pass straight through and every clock gate is open; func mode then
    // needs its own resets again
    scan_en   = 1'b1;
    test_mode = 1'b1;
    scan_in   = 20'($urandom);
    clk_wait(20);
    rst_n      = 1'b0;
    lite_rst_n = 1'b0;
    clk_wait(4);
    rst_n      = 1'b1;
    lite_rst_n = 1'b1;
    scan_in    = 20'($urandom);
    clk_wait(20);
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = '0;
    clk_wait(2);
    fork
      core_reset_pulse(CORE_RESET_MIN);
      lite_reset_pulse(LITE_RESET_MIN);
    join
    clk_wait(5);
    expect_reset_registers("after shift mode and both minimum resets");

    // A working set of one iteration, then lite_rst_n: the next idle cycle must bring back the defaults
    axil_write(REG_ITER_LIMIT, 32'd1);
    clk_wait(20);
    core_reset_pulse(CORE_RESET_MIN);
    clk_wait(20);
    lite_reset_pulse(LITE_RESET_MIN);
    clk_wait(5);
    short_job(aborted);
    check_final_counters("at the end of the reset run");
  endtask

  // ---------------------------------------------------------------------------
  // pair_rules: the protocol model's late-pair runs at the ports
  // ---------------------------------------------------------------------------
  // Features of the case: a pair-0 feature, one out of order behind it, one late, two outside
  // the image with parity 0 and 1, and two features of parity 0, each once as tracked on the
  // rows of pair 2 and once as rejected. Pair 2 streams the frames of pair 1.
  localparam int PAIR_GOOD           = 0;
  localparam int PAIR_ORDER          = 1;
  localparam int PAIR_LATE           = 2;
  localparam int PAIR_OUTSIDE_0      = 3;
  localparam int PAIR_OUTSIDE_1      = 4;
  localparam int PAIR_NEXT_TRACKED   = 5;
  localparam int PAIR_NEXT_REJECTED  = 6;
  localparam int PAIR_AFTER_TRACKED  = 7;
  localparam int PAIR_AFTER_REJECTED = 8;

  task automatic send_feature(int index, int intent);
    bit aborted;
    case_intent[index] = intent;
    send_case_features(index, index, -1, aborted);
  endtask

  task automatic stream_rows(int slot, bit parity, int first_line, int last_line);
    bit aborted;
    stream_lines(slot, parity, first_line, 0, last_line, aborted);
  endtask

  task automatic wait_band_pair(bit pair);
    longint start;
    start = cycle;
    forever begin
      axil_read(REG_STATUS);
      if (axil_data[1] === pair)
        return;
      if (cycle - start > 2000) begin
        fail($sformatf("STATUS %h: the band did not reach pair parity %0d", axil_data, pair));
        return;
      end
      clk_wait(8);
    end
  endtask

  // Results, and the breaches of the feature rules that the case makes on purpose
  task automatic pair_case_end(string name, int results, int order, int late, int after, int empty);
    int expected [5];
    expected = '{0, order, late, after, empty};
    wait_results(results, 20000);
    clk_wait(8);
    for (int rule = 1; rule < 5; rule++)
      if (front_intended[rule] != expected[rule])
        fail($sformatf("%s: the monitor saw feature rule %0d broken %0d times, the case breaks it %0d times",
                       name, rule, front_intended[rule], expected[rule]));
    $display("NOTE pair case %s: %0d results as specified", name, handed_out);
  endtask

  task automatic pair_case(int index);
    string name;
    int    next_line;
    int    after_line;
    int    good_line;
    next_line  = last_needed_line(PAIR_NEXT_TRACKED, PAIR_NEXT_TRACKED);
    after_line = last_needed_line(PAIR_AFTER_TRACKED, PAIR_AFTER_TRACKED);
    good_line  = last_needed_line(PAIR_GOOD, PAIR_GOOD);
    reset_both(16);
    result_ready_mode = READY_ON;
    case (index)

      // pipe_pair: pair 0 without features, pair 1 with one outside the image, and a feature
      // of parity 0 at the head while the band holds pair 1. No dispatch has recorded a
      // pair, so it waits and is tracked on the rows of pair 2.
      0: begin
        name                 = "pipe_pair";
        empty_pairs_expected = 2;
        stream_rows(0, 1'b0, 0, 3);
        stream_rows(0, 1'b1, 0, 0);
        wait_band_pair(1'b1);
        send_feature(PAIR_OUTSIDE_1, 0);
        send_feature(PAIR_NEXT_TRACKED, 0);
        clk_wait(200);
        if (handed_out != 1)
          fail($sformatf("%s: %0d results with the next pair's feature waiting, expected 1", name, handed_out));
        stream_rows(0, 1'b1, 1, 3);
        stream_rows(1, 1'b0, 0, next_line);
        pair_case_end(name, 2, 0, 0, 0, 2);
      end

      // The same after a dispatch in pair 0, which records its parity: the feature of
      // parity 0 is rejected as a late pair
      1: begin
        name                 = "pipe_pair recorded";
        empty_pairs_expected = 1;
        send_feature(PAIR_GOOD, 0);
        send_feature(PAIR_ORDER, 1);
        stream_rows(0, 1'b0, 0, good_line);
        wait_results(2, 20000);
        stream_rows(0, 1'b1, 0, 0);
        wait_band_pair(1'b1);
        send_feature(PAIR_OUTSIDE_1, 0);
        send_feature(PAIR_NEXT_REJECTED, 0);
        pair_case_end(name, 4, 1, 0, 0, 1);
      end

      // pipe_outside: a feature of pair 1 outside the image is rejected at once while the
      // band still holds pair 0, and records nothing
      2: begin
        name                 = "pipe_outside";
        empty_pairs_expected = 2;
        send_feature(PAIR_OUTSIDE_0, 0);
        stream_rows(0, 1'b0, 0, 3);
        send_feature(PAIR_OUTSIDE_1, 0);
        wait_results(2, 2000);
        axil_read(REG_STATUS);
        if (axil_data[1] !== 1'b0)
          fail($sformatf("%s: STATUS %h, expected the band in pair 0 after both rejects", name, axil_data));
        stream_rows(0, 1'b1, 0, 0);
        wait_band_pair(1'b1);
        send_feature(PAIR_NEXT_TRACKED, 0);
        stream_rows(0, 1'b1, 1, 3);
        stream_rows(1, 1'b0, 0, next_line);
        pair_case_end(name, 3, 0, 0, 0, 2);
      end

      // The same after a dispatch in pair 0; a late feature of pair 0 comes before
      3: begin
        name                 = "pipe_outside recorded";
        empty_pairs_expected = 1;
        send_feature(PAIR_GOOD, 0);
        stream_rows(0, 1'b0, 0, good_line);
        wait_results(1, 20000);
        stream_rows(0, 1'b0, good_line + 1, line_of_row[0][0][35]);
        send_feature(PAIR_LATE, 2);
        send_feature(PAIR_OUTSIDE_1, 0);
        wait_results(3, 2000);
        stream_rows(0, 1'b1, 0, 0);
        wait_band_pair(1'b1);
        send_feature(PAIR_NEXT_REJECTED, 0);
        pair_case_end(name, 4, 0, 1, 0, 1);
      end

      // pipe_change: a feature of pair 0 arrives after pair 1 has begun. With no pair
      // recorded it waits as a feature of the next pair and is tracked on pair 2's rows.
      4: begin
        name                 = "pipe_change";
        empty_pairs_expected = 2;
        stream_rows(0, 1'b0, 0, 3);
        stream_rows(0, 1'b1, 0, 0);
        wait_band_pair(1'b1);
        send_feature(PAIR_AFTER_TRACKED, 3);
        stream_rows(0, 1'b1, 1, 3);
        stream_rows(1, 1'b0, 0, after_line);
        pair_case_end(name, 1, 0, 0, 1, 2);
      end

      // The same after a dispatch in pair 0: the feature is rejected as a late pair
      default: begin
        name                 = "pipe_change recorded";
        empty_pairs_expected = 0;
        send_feature(PAIR_GOOD, 0);
        stream_rows(0, 1'b0, 0, good_line);
        wait_results(1, 20000);
        stream_rows(0, 1'b1, 0, 0);
        wait_band_pair(1'b1);
        send_feature(PAIR_AFTER_REJECTED, 3);
        pair_case_end(name, 2, 0, 0, 1, 0);
      end
    endcase
  endtask

  task automatic test_pair_rules();
    int only;
    only = -1;
    void'($value$plusargs("pair_case=%d", only));
    load_pair(0, "glide");
    load_pair(1, "regions");
    load_case("pair_rules");
    for (int index = 0; index < 6; index++)
      if (only < 0 || only == index)
        pair_case(index);
    empty_pairs_expected = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------
  longint watchdog_cycles = 1500000;
  longint last_progress   = 0;

  initial begin
    forever begin
      @(posedge clk);
      if ((s_rows_tvalid && s_rows_tready === 1'b1) || (s_feat_tvalid && s_feat_tready === 1'b1)
          || (m_res_tvalid === 1'b1 && m_res_tready) || (s_axil_rvalid === 1'b1 && s_axil_rready)
          || (s_axil_bvalid === 1'b1 && s_axil_bready) || (!s_rows_tvalid && !s_feat_tvalid))
        last_progress = cycle;
      if (cycle - last_progress > 100000) begin
        fail($sformatf("watchdog: no transfer for 100000 cycles (rows waiting %b, feature waiting %b, %0d in, %0d out)",
                       s_rows_tvalid, s_feat_tvalid, accepted, handed_out));
        $finish;
      end
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: the run passed %0d cycles", watchdog_cycles));
        $finish;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------
  // One process a run keeps each run's code apart in the simulator's build
  bit test_started = 1'b0;
  bit test_done    = 1'b0;

  initial begin
    wait (test_started);
    case (test_name)
      "workload",
      "latency",
      "lanes",
      "backpressure",
      "edges",
      "maxdisp",
      "lost",
      "mixed",
      "core_reset",
      "lite",
      "reset_min",
      "pair_rules": ;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        test_done = 1'b1;
      end
    endcase
  end

  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "latency") begin
      test_latency();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "lanes") begin
      test_lanes();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "backpressure") begin
      test_backpressure();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "edges") begin
      run_case("edges", 3, 10, 80, 97);
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "maxdisp") begin
      run_case("maxdisp", 2, 0, 90, 0);
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "lost") begin
      run_case("lost", 4, 30, 60, 0);
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "mixed") begin
      run_case("mixed", 4, 10, 70, 0);
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "core_reset") begin
      test_core_reset();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "lite") begin
      test_lite();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_min") begin
      test_reset_min();
      test_done = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "pair_rules") begin
      test_pair_rules();
      test_done = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------
  initial begin
    int seed;
    seed       = 1;
    keep_going = $test$plusargs("keep_going");
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    void'($value$plusargs("skip_line=%d", skip_line));
    void'($urandom(seed));
    $display("NOTE test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    load_stream_order();
    test_started = 1'b1;
    wait (test_done);
    clk_wait(20);
    if (expected_queue.size() != 0)
      fail($sformatf("%0d results missing at the end", expected_queue.size()));
    if (fail_count + result_stream_errors + lite_port_errors + front_errors == 0) begin
      $display("NOTE %0d cycles, %0d results", cycle, handed_out);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d check(s) failed", fail_count + result_stream_errors + lite_port_errors + front_errors);
    end
    $finish;
  end

endmodule
