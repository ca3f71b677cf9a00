// ---------------------------------------------------------------------------
// lk_win_fetch.sv : window requests and the two window buffers
// ---------------------------------------------------------------------------
module lk_win_fetch
  import lk_pkg::*;
#(
  parameter int P = PIXELS_PER_CYCLE
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  output logic                        alloc_ready,
  input  logic                        start,
  input  logic [1:0]                  start_slot,
  input  logic [SLOTS-1:0][9:0]       slot_x,
  input  logic [SLOTS-1:0][8:0]       slot_y,
  input  logic [SLOTS-1:0][1:0]       slot_level,
  input  logic [SLOTS-1:0][17:0]      slot_vx,
  input  logic [SLOTS-1:0][17:0]      slot_vy,

  output logic                        req_valid,
  output logic [1:0]                  req_slot,
  output logic [1:0]                  req_level,
  output logic signed [9:0]           req_row,
  output logic [6:0]                  req_word,

  input  logic                        rsp_valid,
  input  logic [1:0]                  rsp_slot,
  input  logic [3:0]                  rsp_row,
  input  logic [127:0]                rsp_data,

  output logic [1:0]                  buffer_held,
  output logic [1:0]                  buffer_full,
  output logic [1:0][1:0]             buffer_owner,
  output logic                        buffer_older,
  input  logic                        turn_start,
  input  logic                        turn_buffer,

  input  logic                        read_valid,
  input  logic                        read_last,
  input  logic                        read_buffer,
  input  logic [2:0]                  read_row,
  input  logic [2:0]                  read_chunk,
  output logic [71:0]                 read_upper,
  output logic [71:0]                 read_lower,
  output logic [2:0]                  read_column
);

  // A request may go out while its buffer is still read, as long as its
  // first row (6 cycles after the port register) lands after the last read.
  localparam int REUSE_CYCLES = 72 / P - 9;

  // ---------------------------------------------------------------------------
  // Buffer state
  // ---------------------------------------------------------------------------
  logic [1:0]       allocated;
  logic [1:0][8:0]  landed;
  logic [1:0][6:0]  reuse_count;
  logic [1:0][4:0]  column_offset;
  logic [1:0]       reading;
  logic [1:0]       free;
  logic             alloc_buffer;

  assign buffer_held = allocated;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      free[b]        = !allocated[b] && reuse_count[b] == 7'd0;
      buffer_full[b] = allocated[b] && (&landed[b]);
    end
    alloc_ready  = |free;
    alloc_buffer = free[0] ? 1'b0 : 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Row landing
  // ---------------------------------------------------------------------------
  logic             land_buffer;
  logic [1:0]       land_hit;
  logic             land_write;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      land_hit[b] = rsp_valid && allocated[b] && !(&landed[b]) && buffer_owner[b] == rsp_slot;
    end
    land_buffer = land_hit[1] && !land_hit[0];
    land_write  = |land_hit;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocated    <= '0;
      landed       <= '0;
      buffer_owner <= '0;
      buffer_older <= 1'b0;
      reuse_count  <= '0;
      reading      <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (reuse_count[b] != 7'd0) begin
          reuse_count[b] <= reuse_count[b] - 7'd1;
        end
        if (read_valid && read_last && read_buffer == 1'(b)) begin
          reading[b] <= 1'b0;
        end
      end
      if (turn_start) begin
        allocated[turn_buffer]   <= 1'b0;
        reuse_count[turn_buffer] <= 7'(REUSE_CYCLES);
        reading[turn_buffer]     <= 1'b1;
      end
      if (start) begin
        allocated[alloc_buffer]    <= 1'b1;
        landed[alloc_buffer]       <= '0;
        buffer_owner[alloc_buffer] <= start_slot;
        buffer_older               <= allocated[!alloc_buffer] ? !alloc_buffer : alloc_buffer;
      end
      if (land_write) begin
        landed[land_buffer][rsp_row] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Window geometry
  // ---------------------------------------------------------------------------
  logic        geometry_valid;
  logic [1:0]  geometry_slot;
  logic        geometry_buffer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      geometry_valid  <= 1'b0;
      geometry_slot   <= '0;
      geometry_buffer <= 1'b0;
    end else begin
      geometry_valid  <= start;
      geometry_slot   <= start_slot;
      geometry_buffer <= alloc_buffer;
    end
  end

  logic [1:0]         level;
  logic signed [12:0] window_x;
  logic signed [12:0] window_y;
  logic signed [12:0] word_floor;
  logic signed [12:0] word_top;
  logic [6:0]         word;
  logic signed [12:0] offset;
  logic [4:0]         offset_clamped;

  always_comb begin
    level      = slot_level[geometry_slot];
    window_x   = $signed({3'd0, slot_x[geometry_slot] >> level})
               + 13'($signed(slot_vx[geometry_slot]) >>> 6) - 13'sd3;
    window_y   = $signed({4'd0, slot_y[geometry_slot] >> level})
               + 13'($signed(slot_vy[geometry_slot]) >>> 6) - 13'sd3;
    word_floor = window_x >>> 3;
    word_top   = $signed({6'd0, (7'd80 >> level) - 7'd2});
    if (word_floor < 13'sd0) begin
      word = 7'd0;
    end else if (word_floor > word_top) begin
      word = 7'(word_top);
    end else begin
      word = 7'(word_floor);
    end
    offset = window_x - $signed({3'd0, word, 3'd0});
    if (offset < -13'sd8) begin
      offset_clamped = 5'(-8);
    end else if (offset > 13'sd15) begin
      offset_clamped = 5'd15;
    end else begin
      offset_clamped = 5'(offset);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid     <= 1'b0;
      req_slot      <= '0;
      req_level     <= '0;
      req_row       <= '0;
      req_word      <= '0;
      column_offset <= '0;
    end else begin
      req_valid <= geometry_valid;
      if (geometry_valid) begin
        req_slot                       <= geometry_slot;
        req_level                      <= level;
        req_row                        <= 10'(window_y);
        req_word                       <= word;
        column_offset[geometry_buffer] <= offset_clamped;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Column extraction, clampX(wx + j) - 8w
  // ---------------------------------------------------------------------------
  logic [71:0] land_pixels;

  always_comb begin
    for (int j = 0; j < 9; j++) begin
      logic signed [5:0] index;

      index = $signed({column_offset[land_buffer][4], column_offset[land_buffer]}) + 6'(j);
      if (index < 6'sd0) begin
        index = 6'sd0;
      end else if (index > 6'sd15) begin
        index = 6'sd15;
      end
      land_pixels[j*8 +: 8] = rsp_data[index[3:0]*8 +: 8];
    end
  end

  // ---------------------------------------------------------------------------
  // Window rows, one clock gate a row
  // ---------------------------------------------------------------------------
  logic [1:0][8:0][71:0] rows;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar r = 0; r < 9; r++) begin : g_row
      logic        row_clk;
      logic        row_write;
      logic [71:0] pixels;

      assign row_write  = land_write && land_buffer == 1'(b) && rsp_row == 4'(r);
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
          pixels <= land_pixels;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Warp read, rows i and i + 1
  // ---------------------------------------------------------------------------
  // Row i + 1 is read once at the first pixel group of row i, and it serves
  // as row i at the next row, so one row multiplexer feeds the warp.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_upper  <= '0;
      read_lower  <= '0;
      read_column <= '0;
    end else begin
      read_column <= read_chunk;
      if (read_valid && read_chunk == 3'd0) begin
        read_lower <= rows[read_buffer][4'(read_row) + 4'd1];
        if (read_row == 3'd0) begin
          read_upper <= rows[read_buffer][0];
        end else begin
          read_upper <= read_lower;
        end
      end
    end
  end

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
        assert ((|land_hit) !== 1'b0)
          else $error("window row for slot %0d without an open request", rsp_slot);
        assert ((!reading[land_buffer] || (read_valid && read_last && read_buffer == land_buffer)) !== 1'b0)
          else $error("window row lands in buffer %0d while it is warped", land_buffer);
        assert ((!landed[land_buffer][rsp_row]) !== 1'b0)
          else $error("window row %0d landed twice", rsp_row);
        assert ((rsp_row < 4'd9) !== 1'b0)
          else $error("window row index %0d out of range", rsp_row);
      end
      assert ((32'(allocated[0] && !(&landed[0])) + 32'(allocated[1] && !(&landed[1])) <= 2) !== 1'b0)
        else $error("more than two window requests outstanding");
      if (start) begin
        assert ((alloc_ready) !== 1'b0)
          else $error("window request without a free buffer");
      end
    end
  end

endmodule
