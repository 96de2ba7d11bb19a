module mdd_lane_eb (
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic        rx_rst_n,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        scan_mode,
  input  logic        rx_valid,
  input  logic [1:0]  rx_header,
  input  logic [63:0] rx_data,
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [1:0]  rd_header,
  output logic [63:0] rd_data,
  output logic        rd_loss,
  output logic        lane_rst
);

  localparam int DEPTH = 8;

  localparam int ENTRY_WIDTH = 67;

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  logic [DEPTH-1:0][ENTRY_WIDTH-1:0] mem_q;

  logic [3:0] wptr_q;
  logic [3:0] wptr_gray_q;
  logic [3:0] rptr_q;
  logic [3:0] rptr_gray_q;
  logic [3:0] wptr_gray_sync;
  logic [3:0] rptr_gray_sync;

  // lane side
  logic        core_reset_sync;
  logic        write_reset;
  logic        write_reset_q;
  logic [2:0]  start_count_q;
  logic        accept;
  logic        in_valid_q;
  logic [1:0]  in_header_q;
  logic [63:0] in_data_q;
  logic        loss_q;
  logic        full;

  // core side
  logic core_side_rst_n;
  logic write_reset_seen;
  logic write_side_clear;
  logic lane_rst_q;
  logic empty;
  logic load;
  logic rd_valid_q;
  logic [DEPTH-1:0] read_select_q;
  logic [ENTRY_WIDTH-1:0] read_entry;
  logic [ENTRY_WIDTH-1:0] rd_entry_q;

  // write side reset: the lane's own reset, or the core side still in reset
  mdd_sync u_core_reset_sync (
    .clk (rx_clk),
    .d   (lane_rst_q),
    .q   (core_reset_sync)
  );

  assign write_reset = rx_rst | core_reset_sync;

  always_ff @(posedge rx_clk) begin
    write_reset_q <= write_reset;
  end

  // words are taken from the 12th lane edge after the reset pin rises
  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      start_count_q <= '0;
    end else if (start_count_q != 3'd7) begin
      start_count_q <= start_count_q + 3'd1;
    end
  end

  assign accept = !write_reset_q && start_count_q == 3'd7;

  // input register
  always_ff @(posedge rx_clk) begin
    in_valid_q <= rx_valid & accept;
    in_header_q <= rx_header;
    in_data_q <= rx_data;
  end

  // write
  mdd_sync #(.WIDTH(4)) u_rptr_sync (
    .clk (rx_clk),
    .d   (rptr_gray_q),
    .q   (rptr_gray_sync)
  );

  assign full = wptr_gray_q == {~rptr_gray_sync[3:2], rptr_gray_sync[1:0]};

  always_ff @(posedge rx_clk) begin
    if (in_valid_q && !full) begin
      mem_q[wptr_q[2:0]] <= {loss_q, in_header_q, in_data_q};
    end
  end

  always_ff @(posedge rx_clk) begin
    if (write_reset) begin
      wptr_q <= '0;
      wptr_gray_q <= '0;
      loss_q <= 1'b0;
    end else if (in_valid_q) begin
      if (full) begin
        loss_q <= 1'b1;
      end else begin
        wptr_q <= wptr_q + 4'd1;
        wptr_gray_q <= to_gray(wptr_q + 4'd1);
        loss_q <= 1'b0;
      end
    end
  end

  // core side reset
  mdd_reset_sync u_core_side_rst (
    .clk       (core_clk),
    .rst_n_in  (rx_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_side_rst_n)
  );

  mdd_sync u_write_reset_sync (
    .clk (core_clk),
    .d   (write_reset_q),
    .q   (write_reset_seen)
  );

  // The read side leaves reset only once the write side has been seen in reset with its
  // pointer at zero, so that a short core reset cannot restart the read pointer against a
  // stale write pointer.
  assign write_side_clear = write_reset_seen && wptr_gray_sync == '0;

  always_ff @(posedge core_clk) begin
    lane_rst_q <= core_rst | !core_side_rst_n | (lane_rst_q & !write_side_clear);
  end

  assign lane_rst = lane_rst_q;

  // read
  mdd_sync #(.WIDTH(4)) u_wptr_sync (
    .clk (core_clk),
    .d   (wptr_gray_q),
    .q   (wptr_gray_sync)
  );

  assign empty = rptr_gray_q == wptr_gray_sync;

  assign load = !empty && (!rd_valid_q || rd_ready);

  always_ff @(posedge core_clk) begin
    if (lane_rst_q) begin
      rptr_q <= '0;
      rptr_gray_q <= '0;
      read_select_q <= DEPTH'(1);
      rd_valid_q <= 1'b0;
    end else if (load) begin
      rptr_q <= rptr_q + 4'd1;
      rptr_gray_q <= to_gray(rptr_q + 4'd1);
      read_select_q <= {read_select_q[DEPTH-2:0], read_select_q[DEPTH-1]};
      rd_valid_q <= 1'b1;
    end else if (rd_ready) begin
      rd_valid_q <= 1'b0;
    end
  end

  // the entry is picked by a one-hot copy of the read pointer
  always_comb begin
    read_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      read_entry = read_entry | ({ENTRY_WIDTH{read_select_q[i]}} & mem_q[i]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (load) begin
      rd_entry_q <= read_entry;
    end
  end

  assign rd_valid = rd_valid_q;
  assign rd_data = rd_entry_q[63:0];
  assign rd_header = rd_entry_q[65:64];
  assign rd_loss = rd_entry_q[66];

endmodule
