// -----------------------------------------------------------------------------
// ifft_fft_delay_flops.sv   Short delay line in flip-flops
// -----------------------------------------------------------------------------

module ifft_fft_delay_flops #(
  parameter int SAMPLE_BITS = 32,
  parameter int DELAY       = 1
) (
  input  logic                   clk,
  input  logic [SAMPLE_BITS-1:0] delay_in,
  output logic [SAMPLE_BITS-1:0] delay_out
);

  logic [SAMPLE_BITS-1:0] chain_q [DELAY];

  always_ff @(posedge clk) begin
    chain_q[0] <= delay_in;
    for (int index = 1; index < DELAY; index++) begin
      chain_q[index] <= chain_q[index-1];
    end
  end

  assign delay_out = chain_q[DELAY-1];

endmodule
