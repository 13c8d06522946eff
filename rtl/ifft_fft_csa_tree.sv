// -----------------------------------------------------------------------------
// ifft_fft_csa_tree.sv   Carry-save reduction of many rows to two
// -----------------------------------------------------------------------------

module ifft_fft_csa_tree #(
  parameter int ROWS = 18,
  parameter int BITS = 32
) (
  input  logic [BITS-1:0] rows [ROWS],
  output logic [BITS-1:0] sum,
  output logic [BITS-1:0] carry
);

  function automatic int rows_after(input int count, input int levels);
    int remaining;
    remaining = count;
    for (int level = 0; level < levels; level++) begin
      remaining = (remaining / 3) * 2 + remaining % 3;
    end
    return remaining;
  endfunction

  function automatic int level_count(input int count);
    int levels;
    levels = 0;
    while (rows_after(count, levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  // Each level turns groups of three rows into a sum row and a carry row.
  // Arithmetic is modulo 2^BITS, so the carry out of the top bit is dropped.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT  = rows_after(ROWS, level);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT   = rows_after(ROWS, level + 1);

    logic [BITS-1:0] level_in  [COUNT];
    logic [BITS-1:0] level_out [NEXT];

    if (level == 0) begin : g_first
      assign level_in = rows;
    end else begin : g_next
      assign level_in = g_level[level-1].level_out;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [BITS-1:0] x;
      logic [BITS-1:0] y;
      logic [BITS-1:0] z;
      logic [BITS-2:0] majority;

      assign x        = level_in[3*group];
      assign y        = level_in[3*group+1];
      assign z        = level_in[3*group+2];
      assign majority = (x[BITS-2:0] & y[BITS-2:0]) | (x[BITS-2:0] & z[BITS-2:0]) | (y[BITS-2:0] & z[BITS-2:0]);

      assign level_out[2*group]   = x ^ y ^ z;
      assign level_out[2*group+1] = {majority, 1'b0};
    end

    for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : g_pass
      assign level_out[row - GROUPS] = level_in[row];
    end
  end

  assign sum   = g_level[LEVELS-1].level_out[0];
  assign carry = g_level[LEVELS-1].level_out[1];

endmodule
