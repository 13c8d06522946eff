// -----------------------------------------------------------------------------
// clock_order_cells.sv   Divider multiplexer cell in silicon clock order
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

package clock_order;

  // Driven by the bench from its core reset port, active high
  bit     core_reset;

  // Set by +zero_delay_order, which leaves the divided clocks as plain flop
  // outputs
  bit     zero_delay;

  // div2_q as the clk_div2 multiplexer sees it
  logic   div2_state = 1'b0;

  int     cells       = 0;
  longint early_edges = 0;
  longint late_edges  = 0;
  longint flop_edges  = 0;

endpackage

// In zero-delay simulation the divided clocks are flip-flop outputs, so they
// rise one delta after every clk_core register has taken its edge, and the
// clk_div2 and clk_div4 registers sample clk_core sources after the update.
// In silicon both trees are balanced at the crossing registers, which then
// take the values from before the edge. This model of the kit cell raises the
// divided clock in the same step as clk_core from the divider's next state,
// found from the cell's own pins, and lets it fall with the divider flop.
//
// div2_q toggles at every edge, or is loaded with 1 by a sync pulse in core
// reset, so a rising edge follows from div2_q = 0 alone. div4_q rises where
// both flops are 0, unless that same pulse loads 01, which needs the root
// cluster's reset sampler. clk_div4 therefore keeps zero-delay order for
// three clk_core edges after the core reset port has been low.
module clock_order_ao22 (
  output logic Y,
  input  wire  A1,
  input  wire  A2,
  input  wire  B1,
  input  wire  B2
);

  bit   divide_by_two  = 1'b0;
  bit   divide_by_four = 1'b0;
  int   quiet_edges    = 0;
  logic rise_due       = 1'b0;
  logic predicting     = 1'b0;

  // Divider legs by instance name
  initial begin
    string path;
    path = $sformatf("%m");
    for (int index = 0; index + 10 <= path.len(); index++) begin
      if (path.substr(index, index + 9) == "u_div2_mux")
        divide_by_two = 1'b1;
      if (path.substr(index, index + 9) == "u_div4_mux")
        divide_by_four = 1'b1;
    end
    if (divide_by_two || divide_by_four)
      clock_order::cells++;
    clock_order::zero_delay = $test$plusargs("zero_delay_order");
  end

  always @(A1 or divide_by_two)
    if (divide_by_two)
      clock_order::div2_state = A1;

  always @(posedge B1)
    if (clock_order::core_reset)
      quiet_edges <= 0;
    else if (quiet_edges < 3)
      quiet_edges <= quiet_edges + 1;

  // Next edge of the divider, held while clk_core is high
  always_latch begin
    if (!B1) begin
      predicting = !clock_order::zero_delay && (divide_by_two || divide_by_four && quiet_edges >= 3);
      rise_due   = predicting && !A1 && (divide_by_two || !clock_order::div2_state);
    end
  end

  assign Y = (A1 & A2) | (B1 & B2) | (B1 & A2 & rise_due);

  // Rising edges in functional mode: with clk_core, after the divider flop
  // where an early one was due, or after it by design
  always @(posedge Y) begin
    if (A2 && (divide_by_two || divide_by_four)) begin
      if (!A1)
        clock_order::early_edges++;
      else if (predicting)
        clock_order::late_edges++;
      else
        clock_order::flop_edges++;
    end
  end

endmodule

// The clock tree stage swaps both divider multiplexers to the SLVT cell, and
// the ECO may swap any AO22 to another threshold.
module AO22x2_ASAP7_75t_R (output wire Y, input wire A1, input wire A2, input wire B1, input wire B2);
  clock_order_ao22 u_model (.Y, .A1, .A2, .B1, .B2);
endmodule

module AO22x2_ASAP7_75t_L (output wire Y, input wire A1, input wire A2, input wire B1, input wire B2);
  clock_order_ao22 u_model (.Y, .A1, .A2, .B1, .B2);
endmodule

module AO22x2_ASAP7_75t_SL (output wire Y, input wire A1, input wire A2, input wire B1, input wire B2);
  clock_order_ao22 u_model (.Y, .A1, .A2, .B1, .B2);
endmodule
