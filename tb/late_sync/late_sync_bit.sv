// -----------------------------------------------------------------------------
// late_sync_bit.sv   ifft_sync_bit that can resolve one edge late
// -----------------------------------------------------------------------------

module ifft_sync_bit (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  logic        meta_q;
  logic        sync_q;
  logic        last_q;
  bit          late;
  int unsigned late_edges = 0;

  initial begin
    if ($test$plusargs("list_sync"))
      $display("SYNC %s", late_sites::plain($sformatf("%m")));
    late = late_sites::is_late($sformatf("%m"));
    if (late)
      $display("LATE %s armed", late_sites::plain($sformatf("%m")));
  end

  // The first stage keeps the value of the edge before for one edge after
  // every change of d
  always @(posedge clk) begin
    last_q <= d;
    if (rst) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= (late && d !== last_q) ? last_q : d;
      sync_q <= meta_q;
      if (late && d !== last_q)
        late_edges++;
    end
  end

  assign q = sync_q;

  final
    if (late)
      $display("LATE %s edges %0d", late_sites::plain($sformatf("%m")), late_edges);

endmodule
