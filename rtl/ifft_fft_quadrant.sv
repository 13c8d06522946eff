// -----------------------------------------------------------------------------
// ifft_fft_quadrant.sv   Quadrant rotation of an octant twiddle
// -----------------------------------------------------------------------------

module ifft_fft_quadrant (
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  quadrant,
  input  logic [15:0] octant_cos,
  input  logic [15:0] octant_sin,
  input  logic        octant_real,
  output logic [15:0] twiddle_cos,
  output logic [15:0] twiddle_sin,
  output logic        twiddle_real
);

  logic [15:0] negative_cos;
  logic [15:0] negative_sin;

  assign negative_cos = 16'd0 - octant_cos;
  assign negative_sin = 16'd0 - octant_sin;

  always_ff @(posedge clk) begin
    case (quadrant)
      2'd0: begin
        twiddle_cos <= octant_cos;
        twiddle_sin <= octant_sin;
      end
      2'd1: begin
        twiddle_cos <= negative_sin;
        twiddle_sin <= octant_cos;
      end
      2'd2: begin
        twiddle_cos <= negative_cos;
        twiddle_sin <= negative_sin;
      end
      default: begin
        twiddle_cos <= octant_sin;
        twiddle_sin <= negative_cos;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      twiddle_real <= 1'b0;
    end else begin
      twiddle_real <= octant_real;
    end
  end

endmodule
