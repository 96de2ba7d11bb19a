`timescale 1ns / 1ps

module mdd_lane_overflow_tb;

  // eight entries and the read register
  localparam int HELD = 9;
  localparam int SENT = 14;

  logic rx_clk = 1'b0;
  logic core_clk = 1'b0;
  logic rx_rst = 1'b1;
  logic rx_rst_n = 1'b0;
  logic core_rst = 1'b1;
  logic rx_valid = 1'b0;
  logic [1:0] rx_header = 2'b01;
  logic [63:0] rx_data = '0;
  logic rd_ready = 1'b0;

  wire rd_valid;
  wire [1:0] rd_header;
  wire [63:0] rd_data;
  wire rd_loss;
  wire lane_rst;

  mdd_lane_eb dut (
`ifdef MDD_LANE_SCAN_EN
    .scan_en(1'b0),
`endif
    .rx_clk, .rx_rst, .rx_rst_n, .core_clk, .core_rst, .scan_mode(1'b0), .rx_valid, .rx_header, .rx_data,
    .rd_valid, .rd_ready, .rd_header, .rd_data, .rd_loss, .lane_rst
  );

  always #1.241 rx_clk = ~rx_clk;
  always #0.444 core_clk = ~core_clk;

  int checks = 0;
  int errors = 0;

  function automatic logic [63:0] word(int index);
    return 64'hA5A5_0000_0000_0000 | 64'(index);
  endfunction

  task automatic expect_word(int index, logic loss);
    checks++;
    if (rd_data !== word(index) || rd_loss !== loss) begin
      errors++;
      $display("lane_overflow: read %0d gave %h loss %b, expected %h loss %b", checks, rd_data, rd_loss, word(index), loss);
    end
  endtask

  // a full buffer must keep the words it holds and drop the rest, flagging the next word taken
  initial begin
    repeat (4) @(posedge core_clk);
    rx_rst = 1'b0;
    rx_rst_n = 1'b1;
    core_rst = 1'b0;
    wait (!lane_rst);
    repeat (20) @(posedge rx_clk);

    for (int i = 1; i <= SENT; i++) begin
      @(negedge rx_clk);
      rx_valid = 1'b1;
      rx_data = word(i);
    end
    @(negedge rx_clk);
    rx_valid = 1'b0;
    repeat (10) @(posedge core_clk);

    @(negedge core_clk);
    rd_ready = 1'b1;
    for (int i = 1; i <= HELD; i++) begin
      while (!rd_valid) @(negedge core_clk);
      expect_word(i, 1'b0);
      @(negedge core_clk);
    end
    rd_ready = 1'b0;

    @(negedge rx_clk);
    rx_valid = 1'b1;
    rx_data = word(SENT + 1);
    @(negedge rx_clk);
    rx_valid = 1'b0;
    repeat (10) @(posedge core_clk);
    @(negedge core_clk);
    rd_ready = 1'b1;
    while (!rd_valid) @(negedge core_clk);
    expect_word(SENT + 1, 1'b1);

    if (errors == 0)
      $display("lane_overflow: PASS %0d checks", checks);
    else
      $display("lane_overflow: FAIL %0d of %0d checks", errors, checks);
    $finish;
  end

  initial begin
    #20000;
    $display("lane_overflow: FAIL 1 of 1 checks (time-out)");
    $finish;
  end

endmodule
