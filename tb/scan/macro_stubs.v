// -----------------------------------------------------------------------------
// macro_stubs.v   SRAM and register file stubs for the scan flush
// -----------------------------------------------------------------------------

// No macro is on a chain, and in shift every flop takes SI, so the read ports
// only need a known value.

`timescale 1ns / 10ps

`define SRAM_STUB(name, bits, address_bits) \
module name (rd_out, addr_in, we_in, wd_in, clk, ce_in); \
  output [bits-1:0] rd_out; \
  input  [address_bits-1:0] addr_in; \
  input  we_in; \
  input  [bits-1:0] wd_in; \
  input  clk; \
  input  ce_in; \
  assign rd_out = {bits{1'b0}}; \
endmodule

`define REGFILE_STUB(name, bits, address_bits) \
module name (rdata_out, raddr_in, ren_in, wdata_in, waddr_in, wen_in, wmask_in, rclk, wclk); \
  output [bits-1:0] rdata_out; \
  input  [address_bits-1:0] raddr_in; \
  input  ren_in; \
  input  [bits-1:0] wdata_in; \
  input  [address_bits-1:0] waddr_in; \
  input  wen_in; \
  input  [bits-1:0] wmask_in; \
  input  rclk; \
  input  wclk; \
  assign rdata_out = {bits{1'b0}}; \
endmodule

`SRAM_STUB(fakeram_256x128, 128, 8)
`SRAM_STUB(fakeram_256x64, 64, 8)
`SRAM_STUB(fakeram7_128x64, 64, 7)
`REGFILE_STUB(fakeregfile_64x64, 64, 6)
`REGFILE_STUB(fakeregfile_32x46, 46, 5)
