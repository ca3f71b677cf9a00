// ---------------------------------------------------------------------------
// lk_row_writer.sv : band writes, beat pairing and pair change
// ---------------------------------------------------------------------------
module lk_row_writer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic        beat_frame,
  input  logic [1:0]  beat_level,
  input  logic [8:0]  beat_row,
  input  logic [8:0]  beat_addr,
  input  logic        beat_odd,
  input  logic        beat_last,
  input  logic [7:0]  beat_age,
  input  logic        beat_excused,
  input  logic        beat_follow,

  input  logic        pair_wait,
  input  logic        pair_wait_pair,
  output logic        band_pair,
  output logic        pair_take,

  output logic        pair_change_req,
  output logic        pair_change_pair,
  input  logic        pair_change_ack,

  output logic        row_done_valid,
  output logic        row_done_frame,
  output logic [1:0]  row_done_level,
  output logic [8:0]  row_done_row,

  output logic [7:0]  write_take,
  output logic [7:0]  wr_sel,
  output logic        wr_even,
  output logic        wr_odd,
  output logic [8:0]  wr_addr,
  output logic [63:0] wr_data_even,
  output logic [63:0] wr_data_odd,

  input  logic        lat_clear,
  output logic [7:0]  row_lat_max
);

  // ---------------------------------------------------------------------------
  // Channel station
  // ---------------------------------------------------------------------------
  logic        channel_valid;
  logic [63:0] channel_data;
  logic        channel_frame;
  logic [1:0]  channel_level;
  logic [8:0]  channel_row;
  logic [8:0]  channel_addr;
  logic        channel_odd;
  logic        channel_last;
  logic [7:0]  channel_age;
  logic        channel_excused;
  logic        channel_follow;

  lk_row_channel u_channel (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (beat_valid),
    .in_data     (beat_data),
    .in_frame    (beat_frame),
    .in_level    (beat_level),
    .in_row      (beat_row),
    .in_addr     (beat_addr),
    .in_odd      (beat_odd),
    .in_last     (beat_last),
    .in_age      (beat_age),
    .in_excused  (beat_excused),
    .in_follow   (beat_follow),
    .out_valid   (channel_valid),
    .out_data    (channel_data),
    .out_frame   (channel_frame),
    .out_level   (channel_level),
    .out_row     (channel_row),
    .out_addr    (channel_addr),
    .out_odd     (channel_odd),
    .out_last    (channel_last),
    .out_age     (channel_age),
    .out_excused (channel_excused),
    .out_follow  (channel_follow)
  );

  // ---------------------------------------------------------------------------
  // Pairing
  // ---------------------------------------------------------------------------
  // An even beat whose odd partner sits in the west station waits one cycle in
  // the command register and is written with it at one address. The partner
  // can only be that beat, or nothing if the station holds it. The channel
  // register carries that fact with the beat, so the write take below and the
  // read arbiter behind it start from registers only.
  logic        held;
  logic [7:0]  held_sel;
  logic [7:0]  channel_sel;
  logic        hold_even;
  logic        write_alone;
  logic [7:0]  age_next;
  logic [7:0]  channel_age_next;
  logic [7:0]  held_age_next;

  logic [7:0]  command_sel;
  logic        command_last;
  logic        command_frame;
  logic [1:0]  command_level;
  logic [8:0]  command_row;
  logic [7:0]  command_age;
  logic        command_excused;

  assign channel_sel      = 8'b1 << {channel_frame, channel_row[1:0]};
  assign hold_even        = channel_valid & ~channel_odd & ~channel_last & channel_follow & ~held;
  assign write_alone      = channel_valid & ~held & ~hold_even;
  assign channel_age_next = (channel_age == 8'hFF) ? channel_age : channel_age + 8'd1;
  assign held_age_next    = (command_age == 8'hFF) ? command_age : command_age + 8'd1;
  assign age_next         = held ? held_age_next : channel_age_next;

  always_comb begin
    if (held) begin
      write_take = held_sel;
    end else if (write_alone) begin
      write_take = channel_sel;
    end else begin
      write_take = 8'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Write command
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held            <= 1'b0;
      held_sel        <= '0;
      wr_sel          <= '0;
      wr_even         <= 1'b0;
      wr_odd          <= 1'b0;
      wr_addr         <= '0;
      wr_data_even    <= '0;
      wr_data_odd     <= '0;
      command_sel     <= '0;
      command_last    <= 1'b0;
      command_frame   <= 1'b0;
      command_level   <= 2'd0;
      command_row     <= '0;
      command_age     <= '0;
      command_excused <= 1'b0;
    end else begin
      wr_sel      <= write_take;
      command_sel <= write_take;
      command_age <= age_next;

      if (held) begin
        held            <= 1'b0;
        wr_even         <= 1'b1;
        wr_odd          <= channel_valid;
        wr_data_odd     <= channel_data;
        command_last    <= channel_valid & channel_last;
        command_frame   <= channel_frame;
        command_level   <= channel_level;
        command_row     <= channel_row;
        command_excused <= command_excused | (channel_valid & channel_excused);
      end else if (channel_valid) begin
        held            <= hold_even;
        held_sel        <= channel_sel;
        wr_even         <= ~channel_odd;
        wr_odd          <= channel_odd;
        wr_addr         <= channel_addr;
        command_last    <= channel_last;
        command_frame   <= channel_frame;
        command_level   <= channel_level;
        command_row     <= channel_row;
        command_excused <= channel_excused;
        if (channel_odd) begin
          wr_data_odd <= channel_data;
        end else begin
          wr_data_even <= channel_data;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Row done and latency monitor, at the SRAM edge
  // ---------------------------------------------------------------------------
  logic       written;
  logic [8:0] latency;
  logic [7:0] latency_seen;

  assign written      = |command_sel;
  assign latency      = {1'b0, command_age} + 9'd1;
  assign latency_seen = (written & ~command_excused) ? (latency[8] ? 8'hFF : latency[7:0]) : 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_done_valid <= 1'b0;
      row_done_frame <= 1'b0;
      row_done_level <= 2'd0;
      row_done_row   <= '0;
      row_lat_max    <= '0;
    end else begin
      row_done_valid <= written & command_last;
      row_done_frame <= command_frame;
      row_done_level <= command_level;
      row_done_row   <= command_row;
      if (lat_clear) begin
        row_lat_max <= latency_seen;
      end else if (latency_seen > row_lat_max) begin
        row_lat_max <= latency_seen;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pair change
  // ---------------------------------------------------------------------------
  // The request waits until every beat of the old pair has been written and
  // its row reported, so no row_done of the old pair follows the ack.
  logic pipe_busy;
  logic take_now;

  assign pipe_busy = channel_valid | held | written | row_done_valid;
  assign take_now  = pair_change_req & pair_change_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_pair        <= 1'b0;
      pair_take        <= 1'b0;
      pair_change_req  <= 1'b0;
      pair_change_pair <= 1'b0;
    end else begin
      pair_take <= take_now;
      if (take_now) begin
        band_pair       <= pair_change_pair;
        pair_change_req <= 1'b0;
      end else begin
        pair_change_req  <= pair_wait & (pair_wait_pair != band_pair) & ~pipe_busy;
        pair_change_pair <= pair_wait_pair;
      end
    end
  end

endmodule
