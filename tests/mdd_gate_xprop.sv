`timescale 1ns / 1ps

module mdd_gate_xprop (
  input logic clk,
  input logic enable,
  input logic gclk
);

  int samples = 0;
  int unknown = 0;
  realtime first = 0.0;

  function automatic void sample(logic known);
    samples++;
    if (!known) begin
      if (unknown == 0) first = $realtime;
      unknown++;
    end
  endfunction

  // once every reset pin has been released: the enable mid-cycle, and the gated clock just after
  // the root's rising edge
  logic released;

  assign released = $root.mdd_xprop_tb.core_rst_n && $root.mdd_xprop_tb.rxa_rst_n && $root.mdd_xprop_tb.rxb_rst_n
                    && $root.mdd_xprop_tb.rxr_rst_n && $root.mdd_xprop_tb.ring_rst_n;

  always @(negedge clk)
    if (released) sample(!$isunknown(enable));

  always @(posedge clk)
    if (released) #0.05 sample(!$isunknown(gclk));

  final
    $display("XGATE %m samples %0d unknown %0d first_ns %0.3f", samples, unknown, unknown ? first : 0.0);

endmodule

bind mdd_clock_gate mdd_gate_xprop u_gate_xprop (
  .clk    (clk),
  .enable (enable),
  .gclk   (gclk)
);
