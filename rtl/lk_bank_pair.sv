// ---------------------------------------------------------------------------
// lk_bank_pair.sv : even and odd band banks with output registers
// ---------------------------------------------------------------------------
module lk_bank_pair (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        wr_en,
  input  logic        wr_even,
  input  logic        wr_odd,
  input  logic [8:0]  wr_addr,
  input  logic [63:0] wr_data_even,
  input  logic [63:0] wr_data_odd,

  input  logic        rd_en,
  input  logic [8:0]  rd_addr_even,
  input  logic [8:0]  rd_addr_odd,

  output logic [63:0] rd_data_even,
  output logic [63:0] rd_data_odd
);

  // ---------------------------------------------------------------------------
  // Macro controls
  // ---------------------------------------------------------------------------
  logic        write_even;
  logic        write_odd;
  logic        read;
  logic [8:0]  addr_even;
  logic [8:0]  addr_odd;
  logic [63:0] dout_even;
  logic [63:0] dout_odd;

  assign write_even = wr_en & wr_even;
  assign write_odd  = wr_en & wr_odd;
  assign read       = rd_en & ~wr_en;
  assign addr_even  = wr_en ? wr_addr : rd_addr_even;
  assign addr_odd   = wr_en ? wr_addr : rd_addr_odd;

  lk_sram_512x64 u_even (
    .clk  (clk),
    .men  (write_even | read),
    .wen  (write_even),
    .ren  (read),
    .addr (addr_even),
    .din  (wr_data_even),
    .dout (dout_even)
  );

  lk_sram_512x64 u_odd (
    .clk  (clk),
    .men  (write_odd | read),
    .wen  (write_odd),
    .ren  (read),
    .addr (addr_odd),
    .din  (wr_data_odd),
    .dout (dout_odd)
  );

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------
  // The read access takes most of the period, so dout goes straight into a
  // register at the macro pins; its clock runs only in the cycle after a read.
  logic read_done;
  logic clk_even;
  logic clk_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read;
    end
  end

  lk_clock_gate u_gate_even (
    .clk     (clk),
    .en      (read_done),
    .test_en (scan_en),
    .gclk    (clk_even)
  );

  lk_clock_gate u_gate_odd (
    .clk     (clk),
    .en      (read_done),
    .test_en (scan_en),
    .gclk    (clk_odd)
  );

  always_ff @(posedge clk_even or negedge rst_n) begin
    if (!rst_n) begin
      rd_data_even <= '0;
    end else begin
      rd_data_even <= dout_even;
    end
  end

  always_ff @(posedge clk_odd or negedge rst_n) begin
    if (!rst_n) begin
      rd_data_odd <= '0;
    end else begin
      rd_data_odd <= dout_odd;
    end
  end

endmodule
