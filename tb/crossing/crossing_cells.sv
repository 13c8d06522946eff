// -----------------------------------------------------------------------------
// crossing_cells.sv   Kit cell and SRAM models for the crossing runs
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

// -----------------------------------------------------------------------------
// Cells
// -----------------------------------------------------------------------------

module INVx2_ASAP7_75t_R (
  output wire Y,
  input  wire A
);
  assign Y = ~A;
endmodule

// The RTL uses this cell only for the two divider multiplexers. With
// +silicon_order the output is the divided clock of the order checks, which
// rises in the same step as clk_core; a force on the multiplexer output would
// not wake the processes that the net clocks.
module AO22x2_ASAP7_75t_R (
  output logic Y,
  input  wire  A1,
  input  wire  A2,
  input  wire  B1,
  input  wire  B2
);
  bit    silicon_order;
  bit    divide_by_four;
  string path;

  initial begin
    silicon_order = $test$plusargs("silicon_order");
    path = $sformatf("%m");
    divide_by_four = 1'b0;
    for (int index = 0; index + 10 <= path.len(); index++)
      if (path.substr(index, index + 9) == "u_div4_mux")
        divide_by_four = 1'b1;
  end

  always_comb begin
    if (silicon_order)
      Y = divide_by_four ? ilheus_ifft_tb.u_crossing_checks.early_div4
                         : ilheus_ifft_tb.u_crossing_checks.early_div2;
    else
      Y = (A1 & A2) | (B1 & B2);
  end
endmodule

// Enable latch open while CLK is low
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);
  logic enable;

  always_latch begin
    if (!CLK)
      enable = ENA | SE;
  end

  assign GCLK = CLK & enable;
endmodule

// -----------------------------------------------------------------------------
// Kit SRAMs
// -----------------------------------------------------------------------------

// As the kit's models, except that a write stores the word instead of ORing
// it into the old one. The output goes undefined at an edge without enable,
// as in the kit's model, so a capture that races the macro is still seen.
module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);
  reg [127:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end
endmodule

// fakeram_256x64 comes from the bench files (tb/twiddle_ram_cells.sv), whose
// model also counts the twiddle RAM writes for the bench.
