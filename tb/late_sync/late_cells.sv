// -----------------------------------------------------------------------------
// late_cells.sv   Flop and clock gate models with late resolution
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

package late_sites;

  // +late_sync=NAME,NAME lists the synchronizers or first-stage flops that
  // resolve one edge late. A name matches the end of an instance path, with
  // the escapes of netlist names removed.
  function automatic string plain(string path);
    string result = "";
    for (int index = 0; index < path.len(); index++)
      if (path[index] != "\\" && path[index] != " ")
        result = {result, path.substr(index, index)};
    return result;
  endfunction

  function automatic bit ends_with(string text, string tail);
    if (tail.len() == 0 || tail.len() > text.len())
      return 1'b0;
    if (text.substr(text.len() - tail.len(), text.len() - 1) != tail)
      return 1'b0;
    return tail.len() == text.len() || text[text.len() - tail.len() - 1] == ".";
  endfunction

  function automatic bit is_late(string path);
    string list;
    int    start = 0;
    if (!$value$plusargs("late_sync=%s", list))
      return 1'b0;
    path = plain(path);
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list[index] == ",") begin
        if (index > start && ends_with(path, plain(list.substr(start, index - 1))))
          return 1'b1;
        start = index + 1;
      end
    end
    return 1'b0;
  endfunction

endpackage

// A late flop takes the value of the edge before whenever its input has
// changed since then, as a first stage that resolves one edge late does.
// The harness gives this model to the named flops alone, because a model
// with its own initial and final blocks in every flop slows the build.
module late_dff (
  output reg  QN,
  input  wire D,
  input  wire CLK
);

  wire data = D;

  reg          last;
  bit          late;
  int unsigned late_edges = 0;

  initial begin
    late = late_sites::is_late($sformatf("%m"));
    if (late)
      $display("LATE %s armed", late_sites::plain($sformatf("%m")));
  end

  always @(posedge CLK) begin
    if (late && data !== last) begin
      QN <= ~last;
      late_edges++;
    end else begin
      QN <= ~data;
    end
    last <= data;
  end

  final
    if (late)
      $display("LATE %s edges %0d", late_sites::plain($sformatf("%m")), late_edges);

endmodule

module late_sdff (
  output reg  QN,
  input  wire D,
  input  wire SE,
  input  wire SI,
  input  wire CLK
);

  wire data = SE ? SI : D;

  reg          last;
  bit          late;
  int unsigned late_edges = 0;

  initial begin
    late = late_sites::is_late($sformatf("%m"));
    if (late)
      $display("LATE %s armed", late_sites::plain($sformatf("%m")));
  end

  always @(posedge CLK) begin
    if (late && data !== last) begin
      QN <= ~last;
      late_edges++;
    end else begin
      QN <= ~data;
    end
    last <= data;
  end

  final
    if (late)
      $display("LATE %s edges %0d", late_sites::plain($sformatf("%m")), late_edges);

endmodule

// Plain cells, updated in the NBA region
`define FLOP(name) \
module name (output reg QN, input wire D, input wire CLK); \
  always @(posedge CLK) QN <= ~D; \
endmodule

`define SCAN_FLOP(name) \
module name (output reg QN, input wire D, input wire SE, input wire SI, input wire CLK); \
  always @(posedge CLK) QN <= SE ? ~SI : ~D; \
endmodule

`define CLOCK_GATE(name) \
module name (output wire GCLK, input wire ENA, input wire SE, input wire CLK); \
  logic enable; \
  always_latch if (!CLK) enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

`FLOP(DFFHQNx1_ASAP7_75t_R)
`FLOP(DFFHQNx2_ASAP7_75t_R)
`FLOP(DFFHQNx3_ASAP7_75t_R)

`SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R)

`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
