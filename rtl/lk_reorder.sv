// ---------------------------------------------------------------------------
// lk_reorder.sv : result collection and in-order output
// ---------------------------------------------------------------------------
module lk_reorder
  import lk_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic [LANES-1:0] res_req,
  output logic [LANES-1:0] res_gnt,
  input  logic [LANES-1:0] res_valid,
  input  logic [59:0]      res_data,

  input  logic             reject_valid,
  input  logic [59:0]      reject_data,
  output logic             reject_ready,

  output logic             m_res_tvalid,
  input  logic             m_res_tready,
  output logic [63:0]      m_res_tdata,

  output logic             done_valid,
  output logic [7:0]       done_seq,
  output logic             out_fire,
  output logic             lost_event,
  output logic             reject_event
);

  localparam int          ENTRIES        = 256;
  localparam int          BUFFER_DEPTH   = 3;
  localparam logic [2:0]  CAPACITY       = 3'd4;
  localparam logic [1:0]  REQUEST_SETTLE = 2'd2;

  // ---------------------------------------------------------------------------
  // Result bus input
  // ---------------------------------------------------------------------------
  logic [LANES-1:0] request_in;
  logic [LANES-1:0] result_in_valid;
  logic [59:0]      result_in_data;
  logic             lane_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_in      <= '0;
      result_in_valid <= '0;
      result_in_data  <= '0;
    end else begin
      request_in      <= res_req;
      result_in_valid <= res_valid;
      result_in_data  <= res_data;
    end
  end

  assign lane_write = |result_in_valid;

  // ---------------------------------------------------------------------------
  // Result arbiter
  // ---------------------------------------------------------------------------
  // A lane is not granted again until its answer has arrived and its request
  // has had time to show whether another result waits behind it.
  logic [LANES-1:0] grant_waiting;
  logic [1:0]       request_settle [LANES];
  logic [LANES-1:0] eligible;
  logic [1:0]       grant_last;
  logic [1:0]       grant_pick;
  logic             grant_any;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      eligible[lane] = request_in[lane] & ~grant_waiting[lane] & (request_settle[lane] == 2'd0);
    end
  end

  // Round robin, starting after the last lane granted
  always_comb begin
    grant_any  = 1'b0;
    grant_pick = 2'd0;
    for (int offset = LANES; offset >= 1; offset--) begin
      if (eligible[2'(grant_last + 2'(offset))]) begin
        grant_any  = 1'b1;
        grant_pick = 2'(grant_last + 2'(offset));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_gnt       <= '0;
      grant_last    <= 2'd3;
      grant_waiting <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        request_settle[lane] <= '0;
      end
    end else begin
      res_gnt <= '0;

      if (grant_any) begin
        res_gnt[grant_pick] <= 1'b1;
        grant_last          <= grant_pick;
      end

      for (int lane = 0; lane < LANES; lane++) begin
        if (grant_any && grant_pick == 2'(lane)) begin
          grant_waiting[lane] <= 1'b1;
        end else if (result_in_valid[lane]) begin
          grant_waiting[lane] <= 1'b0;
        end

        if (result_in_valid[lane]) begin
          request_settle[lane] <= REQUEST_SETTLE;
        end else if (request_settle[lane] != 2'd0) begin
          request_settle[lane] <= request_settle[lane] - 2'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer port
  // ---------------------------------------------------------------------------
  // Lane results cannot wait, so they take the port first. A reject waits for
  // a free cycle, and gives way to the head read after a reject write.
  logic [ENTRIES-1:0] entry_valid;
  logic [7:0]         head_seq;
  logic               read_want;
  logic               read_issue;
  logic               reject_write;
  logic               reject_last;
  logic               write_any;
  logic [7:0]         write_seq;
  logic [59:0]        write_data;
  logic [7:0]         memory_addr;
  logic [31:0]        dout_low;
  logic [31:0]        dout_high;
  logic [2:0]         occupancy;

  logic               read_pending;
  logic               capture_valid;
  logic [59:0]        capture_data;
  logic [59:0]        out_data;
  logic [59:0]        buffer_data [BUFFER_DEPTH];
  logic [1:0]         buffer_count;
  logic [1:0]         buffer_fill;

  assign occupancy    = {2'd0, m_res_tvalid} + {1'b0, buffer_count} + {2'd0, capture_valid} + {2'd0, read_pending};
  assign read_want    = entry_valid[head_seq] & (occupancy < CAPACITY);
  assign reject_ready = reject_valid & ~lane_write & ~(read_want & reject_last);
  assign reject_write = reject_ready;
  assign write_any    = lane_write | reject_write;
  assign read_issue   = read_want & ~write_any;
  assign write_data   = lane_write ? result_in_data : reject_data;
  assign write_seq    = write_data[47:40];
  assign memory_addr  = write_any ? write_seq : head_seq;

  lk_sram_256x32 u_rob_lo (
    .clk  (clk),
    .men  (write_any | read_issue),
    .wen  (write_any),
    .ren  (read_issue),
    .addr (memory_addr),
    .din  (write_data[31:0]),
    .dout (dout_low)
  );

  lk_sram_256x32 u_rob_hi (
    .clk  (clk),
    .men  (write_any | read_issue),
    .wen  (write_any),
    .ren  (read_issue),
    .addr (memory_addr),
    .din  ({4'd0, write_data[59:32]}),
    .dout (dout_high)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      head_seq    <= '0;
      reject_last <= 1'b0;
    end else begin
      reject_last <= reject_write;

      if (write_any) begin
        entry_valid[write_seq] <= 1'b1;
      end

      if (read_issue) begin
        entry_valid[head_seq] <= 1'b0;
        head_seq              <= head_seq + 8'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output buffer
  // ---------------------------------------------------------------------------
  logic out_load;
  logic from_buffer;
  logic from_capture;
  logic capture_to_buffer;

  assign out_load          = ~m_res_tvalid | m_res_tready;
  assign from_buffer       = out_load & (buffer_count != 2'd0);
  assign from_capture      = out_load & (buffer_count == 2'd0) & capture_valid;
  assign capture_to_buffer = capture_valid & ~from_capture;
  assign buffer_fill       = buffer_count - {1'b0, from_buffer};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending  <= 1'b0;
      capture_valid <= 1'b0;
      capture_data  <= '0;
    end else begin
      read_pending  <= read_issue;
      capture_valid <= read_pending;
      capture_data  <= {dout_high[27:0], dout_low};
    end
  end

  // The buffer shifts towards entry 0, which feeds the output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_res_tvalid <= 1'b0;
      out_data     <= '0;
      buffer_count <= '0;
      for (int index = 0; index < BUFFER_DEPTH; index++) begin
        buffer_data[index] <= '0;
      end
    end else begin
      if (from_buffer) begin
        m_res_tvalid <= 1'b1;
        out_data     <= buffer_data[0];
      end else if (from_capture) begin
        m_res_tvalid <= 1'b1;
        out_data     <= capture_data;
      end else if (out_load) begin
        m_res_tvalid <= 1'b0;
      end

      for (int index = 0; index < BUFFER_DEPTH; index++) begin
        if (capture_to_buffer && buffer_fill == 2'(index)) begin
          buffer_data[index] <= capture_data;
        end else if (from_buffer && index < BUFFER_DEPTH - 1) begin
          buffer_data[index] <= buffer_data[index + 1];
        end
      end

      buffer_count <= buffer_fill + {1'b0, capture_to_buffer};
    end
  end

  assign m_res_tdata = {4'd0, out_data};

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid   <= 1'b0;
      done_seq     <= '0;
      out_fire     <= 1'b0;
      lost_event   <= 1'b0;
      reject_event <= 1'b0;
    end else begin
      done_valid   <= lane_write;
      done_seq     <= result_in_data[47:40];
      out_fire     <= m_res_tvalid & m_res_tready;
      lost_event   <= m_res_tvalid & m_res_tready & (out_data[35:34] != STATUS_TRACKED);
      reject_event <= m_res_tvalid & m_res_tready & (out_data[35:34] == STATUS_REJECTED);
    end
  end

endmodule
