`timescale 1ns/1ps
module mdd_xprop_tb;

  logic core_clk = 1'b0;
  logic rxa_clk = 1'b0;
  logic rxb_clk = 1'b0;
  logic rxr_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rxa_rst_n = 1'b0;
  logic rxb_rst_n = 1'b0;
  logic rxr_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic rxa_valid = 1'b0;
  logic [1:0] rxa_header = 2'b01;
  logic [63:0] rxa_data = '0;
  logic rxb_valid = 1'b0;
  logic [1:0] rxb_header = 2'b01;
  logic [63:0] rxb_data = '0;
  logic rxr_valid = 1'b0;
  logic [1:0] rxr_header = 2'b01;
  logic [63:0] rxr_data = '0;
  logic m_axis_tready = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;

  wire [255:0] m_axis_tdata;
  wire [47:0] m_axis_tuser;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  wire ring_out_valid;
  wire [15:0] ring_out_data;
  wire [7:0] scan_out;

  mdd dut (.*);

  // clocks at their own periods, with odd phases
  initial begin
    #0.137;
    forever #0.4445 core_clk = ~core_clk;
  end
  initial begin
    #0.511;
    forever #1.241 rxa_clk = ~rxa_clk;
  end
  initial begin
    #1.733;
    forever #1.2415 rxb_clk = ~rxb_clk;
  end
  initial begin
    #2.901;
    forever #3.103 rxr_clk = ~rxr_clk;
  end
  initial begin
    #4.307;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // outputs sampled at every falling core edge once the reset of their domain has acted, from
  // the fourth edge of its clock
  localparam int COUNT = 6;
  string names [COUNT] = '{"m_axis_tvalid", "m_axis_tlast", "ring_out_valid", "scan_out",
                           "m_axis_tdata", "m_axis_tuser"};
  int samples [COUNT];
  int unknown [COUNT];
  realtime first [COUNT];
  logic checking = 1'b0;
  logic checking_ring = 1'b0;
  logic start_unknown;
  int failed = 0;

  function automatic void sample(int index, logic known, logic counted);
    if (!counted) return;
    samples[index]++;
    if (!known) begin
      if (unknown[index] == 0) first[index] = $realtime;
      unknown[index]++;
    end
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      sample(0, !$isunknown(m_axis_tvalid), 1'b1);
      sample(1, !$isunknown(m_axis_tlast), 1'b1);
      sample(2, !$isunknown(ring_out_valid), checking_ring);
      sample(3, !$isunknown(scan_out), 1'b1);
      sample(4, !$isunknown(m_axis_tdata), m_axis_tvalid === 1'b1);
      sample(5, !$isunknown(m_axis_tuser), m_axis_tvalid === 1'b1);
    end
  end

  initial begin
    #0.1 start_unknown = $isunknown(m_axis_tvalid);
    fork
      begin
        repeat (4) @(posedge core_clk);
        checking = 1'b1;
      end
      begin
        repeat (4) @(posedge ring_clk);
        checking_ring = 1'b1;
      end
    join_none

    // 30 ring cycles in reset, then release in a mixed order
    #300;
    core_rst_n = 1'b1;
    #3.1 ring_rst_n = 1'b1;
    #1.7 rxa_rst_n = 1'b1;
    #2.3 rxb_rst_n = 1'b1;
    #4.9 rxr_rst_n = 1'b1;

    // the stream stalled across the release, so no output is cleared by a transfer
    repeat (40) @(posedge core_clk);
    #0.1 m_axis_tready = 1'b1;
    repeat (600) @(posedge core_clk);

    $display("XPROP start m_axis_tvalid unknown %0d", start_unknown);
    for (int i = 0; i < COUNT; i++) begin
      $display("XPROP %s samples %0d unknown %0d first_ns %0.3f", names[i], samples[i], unknown[i],
               unknown[i] ? first[i] : 0.0);
      if (unknown[i] != 0) failed++;
    end
    if (failed != 0) $error("%0d outputs were unknown once the reset had acted", failed);
    $display("XPROP DONE");
    $finish;
  end

endmodule
