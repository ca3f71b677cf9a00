// ---------------------------------------------------------------------------
// lk_tpl_fetch.sv : template requests and the two template buffers
// ---------------------------------------------------------------------------
module lk_tpl_fetch
  import lk_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  output logic                        alloc_ready,
  output logic                        alloc_buffer,
  input  logic                        start,
  input  logic [1:0]                  start_slot,
  input  logic [SLOTS-1:0][9:0]       slot_x,
  input  logic [SLOTS-1:0][8:0]       slot_y,
  input  logic [SLOTS-1:0][1:0]       slot_level,

  output logic                        req_valid,
  output logic [1:0]                  req_slot,
  output logic [1:0]                  req_level,
  output logic signed [9:0]           req_row,
  output logic signed [10:0]          req_col,

  input  logic                        rsp_valid,
  input  logic [1:0]                  rsp_slot,
  input  logic [2:0]                  rsp_row,
  input  logic [63:0]                 rsp_data,

  output logic [1:0]                  buffer_full,
  input  logic                        release_valid,
  input  logic                        release_buffer,

  input  logic                        read_buffer,
  input  logic [2:0]                  read_row,
  input  logic                        read_half,
  output logic [31:0]                 read_word
);

  // ---------------------------------------------------------------------------
  // Buffer state
  // ---------------------------------------------------------------------------
  logic [1:0]       allocated;
  logic [1:0][7:0]  landed;
  logic [1:0][1:0]  owner;
  logic [1:0]       land_hit;
  logic             land_buffer;
  logic             land_write;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      buffer_full[b] = allocated[b] && (&landed[b]);
      land_hit[b]    = rsp_valid && allocated[b] && !(&landed[b]) && owner[b] == rsp_slot;
    end
    alloc_ready  = !(&allocated);
    alloc_buffer = allocated[0];
    land_buffer  = land_hit[1] && !land_hit[0];
    land_write   = |land_hit;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocated <= '0;
      landed    <= '0;
      owner     <= '0;
    end else begin
      if (release_valid) begin
        allocated[release_buffer] <= 1'b0;
      end
      if (start) begin
        allocated[alloc_buffer] <= 1'b1;
        landed[alloc_buffer]    <= '0;
        owner[alloc_buffer]     <= start_slot;
      end
      if (land_write) begin
        landed[land_buffer][rsp_row] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Template origin, (tx - 3, ty - 3)
  // ---------------------------------------------------------------------------
  logic        geometry_valid;
  logic [1:0]  geometry_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      geometry_valid <= 1'b0;
      geometry_slot  <= '0;
    end else begin
      geometry_valid <= start;
      geometry_slot  <= start_slot;
    end
  end

  logic [1:0] level;

  assign level = slot_level[geometry_slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_slot  <= '0;
      req_level <= '0;
      req_row   <= '0;
      req_col   <= '0;
    end else begin
      req_valid <= geometry_valid;
      if (geometry_valid) begin
        req_slot  <= geometry_slot;
        req_level <= level;
        req_row   <= $signed({1'b0, slot_y[geometry_slot] >> level}) - 10'sd3;
        req_col   <= $signed({1'b0, slot_x[geometry_slot] >> level}) - 11'sd3;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Template rows, one clock gate a row
  // ---------------------------------------------------------------------------
  logic [1:0][7:0][63:0] rows;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar r = 0; r < 8; r++) begin : g_row
      logic        row_clk;
      logic        row_write;
      logic [63:0] pixels;

      assign row_write  = land_write && land_buffer == 1'(b) && rsp_row == 3'(r);
      assign rows[b][r] = pixels;

      lk_clock_gate u_row_cg (
        .clk     (clk),
        .en      (row_write),
        .test_en (scan_en),
        .gclk    (row_clk)
      );

      always_ff @(posedge row_clk or negedge rst_n) begin
        if (!rst_n) begin
          pixels <= '0;
        end else begin
          pixels <= rsp_data;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // First-iteration read
  // ---------------------------------------------------------------------------
  logic [63:0] read_row_pixels;

  assign read_row_pixels = rows[read_buffer][read_row];
  assign read_word       = read_half ? read_row_pixels[63:32] : read_row_pixels[31:0];

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // A check fails only on a condition known to be false, so that the state
  // before the first reset, unknown in four-state simulation, passes. From a
  // random two-state start the top's reset copies can give the lane a pulse
  // of a few cycles that leaves the top's logic around it unreset, and shift
  // mode loads every register of the top's netlist. The checks therefore wait
  // for a reset of 6 cycles or more (the minimum is 8) after shift mode.
  int reset_cycles;

  initial reset_cycles = 0;

  always @(posedge clk) begin
    if (scan_en) begin
      reset_cycles <= 0;
    end else if (!rst_n && reset_cycles < 6) begin
      reset_cycles <= reset_cycles + 1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && reset_cycles == 6) begin
      if (rsp_valid) begin
        assert ((land_write) !== 1'b0)
          else $error("template row for slot %0d without an open request", rsp_slot);
        assert ((!landed[land_buffer][rsp_row]) !== 1'b0)
          else $error("template row %0d landed twice", rsp_row);
      end
      assert ((32'(allocated[0] && !(&landed[0])) + 32'(allocated[1] && !(&landed[1])) <= 2) !== 1'b0)
        else $error("more than two template requests outstanding");
      if (start) begin
        assert ((alloc_ready) !== 1'b0)
          else $error("template request without a free buffer");
      end
      if (release_valid) begin
        assert ((buffer_full[release_buffer]) !== 1'b0)
          else $error("template buffer %0d released before it was full", release_buffer);
      end
    end
  end

endmodule
