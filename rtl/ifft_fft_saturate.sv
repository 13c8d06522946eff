// -----------------------------------------------------------------------------
// ifft_fft_saturate.sv   Signed saturation to a narrower width
// -----------------------------------------------------------------------------

module ifft_fft_saturate #(
  parameter int IN_WIDTH  = 18,
  parameter int OUT_WIDTH = 16
) (
  input  logic [IN_WIDTH-1:0]  value,
  output logic [OUT_WIDTH-1:0] result,
  output logic                 saturated
);

  logic [IN_WIDTH-OUT_WIDTH:0] top_bits;

  assign top_bits  = value[IN_WIDTH-1:OUT_WIDTH-1];
  assign saturated = (top_bits != '0) && (top_bits != '1);
  assign result    = saturated ? {value[IN_WIDTH-1], {(OUT_WIDTH-1){~value[IN_WIDTH-1]}}}
                               : value[OUT_WIDTH-1:0];

endmodule
