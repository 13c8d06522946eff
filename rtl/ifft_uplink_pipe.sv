// -----------------------------------------------------------------------------
// ifft_uplink_pipe.sv   Two-stage uplink pass-through pipeline
// -----------------------------------------------------------------------------

module ifft_uplink_pipe (
  input  logic         clk_ul,
  input  logic         ul_rst,
  input  logic         ul_in_valid,
  input  logic [255:0] ul_in_data,
  output logic         ul_out_valid,
  output logic [255:0] ul_out_data
);

  logic         stage_a_valid_q;
  logic [255:0] stage_a_data_q;
  logic         stage_b_valid_q;
  logic [255:0] stage_b_data_q;

  // valid bits
  always_ff @(posedge clk_ul) begin
    if (ul_rst) begin
      stage_a_valid_q <= 1'b0;
      stage_b_valid_q <= 1'b0;
    end else begin
      stage_a_valid_q <= ul_in_valid;
      stage_b_valid_q <= stage_a_valid_q;
    end
  end

  // data, no reset
  always_ff @(posedge clk_ul) begin
    stage_a_data_q <= ul_in_data;
    stage_b_data_q <= stage_a_data_q;
  end

  assign ul_out_valid = stage_b_valid_q;
  assign ul_out_data  = stage_b_data_q;

endmodule
