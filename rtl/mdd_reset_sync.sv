module mdd_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic [1:0] async_q;
  logic [1:0] hold_q;

  // assertion is asynchronous here only; the plain flops below make both edges synchronous
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      async_q <= 2'b00;
    end else begin
      async_q <= {async_q[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    hold_q <= {hold_q[0], async_q[1]};
  end

  // the pin is gated by scan_mode on a net of its own, so that the functional mode's case analysis
  // cuts it; folded into the reset logic as a mux, it let the pin reach registers as data
  (* keep *) logic pin_in_scan;

  assign pin_in_scan = scan_mode & rst_n_in;

  assign rst_n_out = pin_in_scan | (!scan_mode & hold_q[1]);

endmodule
