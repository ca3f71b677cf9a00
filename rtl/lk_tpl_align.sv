// ---------------------------------------------------------------------------
// lk_tpl_align.sv : eight template pixels from a sixteen-pixel read
// ---------------------------------------------------------------------------
module lk_tpl_align (
  input  logic [127:0] row,
  input  logic [3:0]   shift,
  output logic [63:0]  pixels
);

  // Edge pixels repeat: three copies of pixel 0 below, four of pixel 15 above
  logic [183:0] padded;
  logic [183:0] shifted;

  assign padded  = {{4{row[127:120]}}, row, {3{row[7:0]}}};
  assign shifted = padded >> {shift, 3'b000};
  assign pixels  = shifted[63:0];

endmodule
