// -----------------------------------------------------------------------------
// twiddle_ram_cells.sv   Twiddle RAM model with a write count
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

package twiddle_ram;

  // Instances of the model at the twiddle RAM, expected 1
  int          cells = 0;

  // Writes by word, and the last word written there
  int unsigned total = 0;
  int unsigned writes [256];
  logic [63:0] written [256];

endpackage

// The kit's 256x64 macro, with its write-OR corrected as sign-off corrects it.
// The instance at u_sram_tw also counts its writes, so that the bench can see
// a word written twice with the same value.
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] mem [0:255];
  bit        counted = 1'b0;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int index = 0; index + 9 <= path.len(); index++)
      if (path.substr(index, index + 8) == "u_sram_tw")
        counted = 1'b1;
    if (counted)
      twiddle_ram::cells++;
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (int j = 0; j < 256; j++)
          mem[j] <= 'x;
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
        if (counted) begin
          twiddle_ram::total++;
          twiddle_ram::writes[addr_in]++;
          twiddle_ram::written[addr_in] = wd_in;
        end
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
