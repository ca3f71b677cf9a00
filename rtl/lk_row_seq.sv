// ---------------------------------------------------------------------------
// lk_row_seq.sv : row read sequencer of one lane and kind
// ---------------------------------------------------------------------------
module lk_row_seq
  import lk_pkg::*;
#(
  parameter int ROWS     = 9,
  parameter int TAG_BITS = 3
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                new_valid,
  input  logic [TAG_BITS-1:0] new_tag,
  input  logic [1:0]          new_level,
  input  logic [10:0]         new_virtual,
  input  logic [1:0]          new_pair,
  input  logic [3:0]          new_band_slot,
  input  logic [8:0]          new_addr_even,
  input  logic [8:0]          new_addr_odd,

  output logic                candidate_valid,
  output logic [1:0]          candidate_pair,
  output logic [8:0]          candidate_addr_even,
  output logic [8:0]          candidate_addr_odd,
  output logic [3:0]          candidate_index,
  output logic [TAG_BITS-1:0] candidate_tag,
  input  logic                grant,
  output logic                new_take
);

  // Tables by level, level 3 read as level 2
  localparam logic [9:0] MOVE_LAST [4] = '{10'(IMG_H0 - 2), 10'((IMG_H0 >> 1) - 2), 10'((IMG_H0 >> 2) - 2),
                                          10'((IMG_H0 >> 2) - 2)};
  localparam logic [3:0] SLOT_LAST [4] = '{4'(BAND_ROWS_L0 / 4 - 1), 4'(BAND_ROWS_L1 / 4 - 1), 4'(BAND_ROWS_L2 / 4 - 1),
                                          4'(BAND_ROWS_L2 / 4 - 1)};
  localparam logic [8:0] SLOT_STEP [4] = '{9'(WORDS_L0 / 2), 9'(WORDS_L1 / 2), 9'(WORDS_L2 / 2), 9'(WORDS_L2 / 2)};
  localparam logic [8:0] SLOT_WRAP [4] = '{9'((BAND_ROWS_L0 / 4 - 1) * (WORDS_L0 / 2)),
                                          9'((BAND_ROWS_L1 / 4 - 1) * (WORDS_L1 / 2)),
                                          9'((BAND_ROWS_L2 / 4 - 1) * (WORDS_L2 / 2)),
                                          9'((BAND_ROWS_L2 / 4 - 1) * (WORDS_L2 / 2))};

  typedef struct packed {
    logic [TAG_BITS-1:0] tag;
    logic [1:0]          level;
    logic [10:0]         virtual_row;
    logic [3:0]          index;
    logic [1:0]          pair;
    logic [3:0]          band_slot;
    logic [8:0]          addr_even;
    logic [8:0]          addr_odd;
  } entry_t;

  logic       head_valid;
  entry_t     head;
  entry_t     incoming;
  entry_t     current;
  entry_t     stepped;
  logic       moves;
  logic       last_row;
  logic [1:0] level;

  assign incoming.tag         = new_tag;
  assign incoming.level       = new_level;
  assign incoming.virtual_row = new_virtual;
  assign incoming.index       = 4'd0;
  assign incoming.pair        = new_pair;
  assign incoming.band_slot   = new_band_slot;
  assign incoming.addr_even   = new_addr_even;
  assign incoming.addr_odd    = new_addr_odd;

  // A new request is a candidate in the cycle it reaches the station. A
  // second request waits in the station until the first has all its rows
  // granted; the lane sends no third before the first has returned.
  assign current             = head_valid ? head : incoming;
  assign new_take            = ~head_valid & new_valid;
  assign candidate_valid     = head_valid | new_valid;
  assign candidate_pair      = current.pair;
  assign candidate_addr_even = current.addr_even;
  assign candidate_addr_odd  = current.addr_odd;
  assign candidate_index     = current.index;
  assign candidate_tag       = current.tag;

  // ---------------------------------------------------------------------------
  // Next row
  // ---------------------------------------------------------------------------
  // The row moves only while the virtual row lies inside the image, so edge
  // rows repeat; a move past pair 3 enters the next band slot.
  assign level    = current.level;
  assign moves    = ~current.virtual_row[10] & (current.virtual_row[9:0] <= MOVE_LAST[level]);
  assign last_row = current.index == 4'(ROWS - 1);

  always_comb begin
    stepped             = current;
    stepped.virtual_row = current.virtual_row + 11'd1;
    stepped.index       = current.index + 4'd1;
    if (moves) begin
      stepped.pair = current.pair + 2'd1;
      if (current.pair == 2'd3) begin
        if (current.band_slot == SLOT_LAST[level]) begin
          stepped.band_slot = 4'd0;
          stepped.addr_even = current.addr_even - SLOT_WRAP[level];
          stepped.addr_odd  = current.addr_odd - SLOT_WRAP[level];
        end else begin
          stepped.band_slot = current.band_slot + 4'd1;
          stepped.addr_even = current.addr_even + SLOT_STEP[level];
          stepped.addr_odd  = current.addr_odd + SLOT_STEP[level];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Request in progress
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head       <= '0;
    end else if (head_valid) begin
      if (grant & last_row) begin
        head_valid <= 1'b0;
      end else if (grant) begin
        head <= stepped;
      end
    end else if (new_valid) begin
      head_valid <= 1'b1;
      head       <= grant ? stepped : incoming;
    end
  end

endmodule
