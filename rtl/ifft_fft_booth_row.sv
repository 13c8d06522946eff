// -----------------------------------------------------------------------------
// ifft_fft_booth_row.sv   One radix-4 Booth partial product row
// -----------------------------------------------------------------------------

module ifft_fft_booth_row (
  input  logic [15:0] operand,
  input  logic        one,
  input  logic        two,
  input  logic        negative,
  output logic [16:0] row
);

  logic [16:0] magnitude;
  logic [16:0] signed_row;

  assign magnitude  = two ? {operand, 1'b0} : (one ? {operand[15], operand} : 17'd0);
  assign signed_row = magnitude ^ {17{negative}};

  // The sign bit is inverted so that the row needs no sign extension. The
  // multiplier removes the resulting 2^16 offset with a constant row.
  assign row = {~signed_row[16], signed_row[15:0]};

endmodule
