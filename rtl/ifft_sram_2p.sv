// -----------------------------------------------------------------------------
// ifft_sram_2p.sv   Two-port register file macro wrapper
// -----------------------------------------------------------------------------

module ifft_sram_2p #(
  parameter int DEPTH = 64,
  parameter int WIDTH = 64
) (
  input  logic                     write_clk,
  input  logic                     write_enable,
  input  logic [$clog2(DEPTH)-1:0] write_address,
  input  logic [WIDTH-1:0]         write_data,
  input  logic                     read_clk,
  input  logic                     read_enable,
  input  logic [$clog2(DEPTH)-1:0] read_address,
  output logic [WIDTH-1:0]         read_data
);

  // Whole words only, so every mask bit is set.
  if (DEPTH == 64 && WIDTH == 64) begin : g_macro
    fakeregfile_64x64 u_macro (
      .wclk      (write_clk),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (write_data),
      .wmask_in  ({WIDTH{1'b1}}),
      .rclk      (read_clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (read_data)
    );
  end else if (DEPTH == 32 && WIDTH == 46) begin : g_macro
    fakeregfile_32x46 u_macro (
      .wclk      (write_clk),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (write_data),
      .wmask_in  ({WIDTH{1'b1}}),
      .rclk      (read_clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (read_data)
    );
  end

endmodule
