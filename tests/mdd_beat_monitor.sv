`timescale 1ns / 1ps

module mdd_beat_monitor (
  input logic         core_clk,
  input logic         ring_clk,
  input logic [255:0] m_axis_tdata,
  input logic [47:0]  m_axis_tuser,
  input logic         m_axis_tvalid,
  input logic         m_axis_tlast,
  input logic         m_axis_tready,
  input logic         ring_out_valid,
  input logic [15:0]  ring_out_data
);

  longint core_cycle = 0;
  realtime core_edge = -1.0;

  always @(posedge core_clk) begin
    core_cycle++;
    core_edge = $realtime;
    if (m_axis_tvalid && m_axis_tready)
      $display("BEAT %0d %h %h %b", core_cycle, m_axis_tdata, m_axis_tuser, m_axis_tlast);
  end

  // A ring edge can fall in the same time step as a core edge, in either order of the two blocks,
  // so a ring line counts the core edges before its time step only.
  always @(posedge ring_clk)
    if (ring_out_valid)
      $display("RING %0d %h", core_cycle - (core_edge == $realtime ? 1 : 0), ring_out_data);

endmodule

bind mdd mdd_beat_monitor u_beat_monitor (
  .core_clk       (core_clk),
  .ring_clk       (ring_clk),
  .m_axis_tdata   (m_axis_tdata),
  .m_axis_tuser   (m_axis_tuser),
  .m_axis_tvalid  (m_axis_tvalid),
  .m_axis_tlast   (m_axis_tlast),
  .m_axis_tready  (m_axis_tready),
  .ring_out_valid (ring_out_valid),
  .ring_out_data  (ring_out_data)
);
