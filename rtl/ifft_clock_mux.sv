// -----------------------------------------------------------------------------
// ifft_clock_mux.sv   Static clock select from PDK cells
// -----------------------------------------------------------------------------

module ifft_clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic sel,
  output logic clk_out
);

  logic sel_n;

  // The PDK has no two-input multiplexer, so an AND-OR cell selects the clock.
  // sel is a static mode pin, so the select needs no glitch protection.
  INVx2_ASAP7_75t_R u_sel_inv (
    .A (sel),
    .Y (sel_n)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .A1 (clk_a),
    .A2 (sel_n),
    .B1 (clk_b),
    .B2 (sel),
    .Y  (clk_out)
  );

endmodule
