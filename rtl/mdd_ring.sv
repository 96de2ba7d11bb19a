module mdd_ring (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic [1:0]  reg_status
);

  localparam logic [1:0] STATUS_NOT_READY = 2'd1;

  logic        req_toggle_q;
  logic        req_write_q;
  logic [7:0]  req_tag_q;
  logic [15:0] req_addr_q;
  logic [31:0] req_wdata_q;
  logic        wait_q;

  logic        ack_toggle_q;
  logic        busy_q;
  logic [31:0] rsp_rdata_q;
  logic [1:0]  rsp_status_q;

  logic        req_toggle_core;
  logic        ack_toggle_ring;
  logic        core_rst_ring;
  logic        core_rst_echo;

  // crossings
  mdd_sync u_req_sync (
    .clk (core_clk),
    .d   (req_toggle_q),
    .q   (req_toggle_core)
  );

  mdd_sync u_ack_sync (
    .clk (ring_clk),
    .d   (ack_toggle_q),
    .q   (ack_toggle_ring)
  );

  mdd_sync u_core_rst_sync (
    .clk (ring_clk),
    .d   (core_rst),
    .q   (core_rst_ring)
  );

  mdd_sync u_core_rst_echo_sync (
    .clk (core_clk),
    .d   (core_rst_ring),
    .q   (core_rst_echo)
  );

  // input framing
  logic [1:0] flit_q;
  logic       frame_first;
  logic [3:0] in_hop;
  logic       in_response;
  logic       in_mine;

  assign frame_first = ring_in_valid && flit_q == 2'd0;

  assign in_hop = ring_in_data[15:12];

  assign in_response = ring_in_data[11];

  assign in_mine = frame_first && !in_response && in_hop == 4'd0;

  always_ff @(posedge ring_clk) begin
    if (ring_rst || !ring_in_valid) begin
      flit_q <= 2'd0;
    end else begin
      flit_q <= flit_q + 2'd1;
    end
  end

  // consume or refuse own requests
  logic access_open;
  logic refuse_first;
  logic consume_first;
  logic consume_q;
  logic in_consume;

  assign access_open = wait_q || req_toggle_q != ack_toggle_ring;

  assign refuse_first = in_mine && (access_open || core_rst_ring);

  assign consume_first = in_mine && !refuse_first && !ring_rst;

  assign in_consume = frame_first ? consume_first : ring_in_valid && consume_q;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      consume_q <= 1'b0;
    end else if (frame_first) begin
      consume_q <= consume_first;
    end
  end

  // forwarded flit
  // A refused request becomes its own response in place, so it needs no slot.
  logic        forward_valid;
  logic [15:0] forward_data;

  assign forward_valid = ring_in_valid && !in_consume;

  always_comb begin
    forward_data = ring_in_data;
    if (frame_first && !in_response && in_hop != 4'd0) begin
      forward_data[15:12] = in_hop - 4'd1;
    end
    if (frame_first && refuse_first) begin
      forward_data[11:8] = {1'b1, ring_in_data[10], STATUS_NOT_READY};
    end
  end

  // request capture
  always_ff @(posedge ring_clk) begin
    if (consume_first) begin
      req_write_q <= ring_in_data[10];
      req_tag_q <= ring_in_data[7:0];
    end
    if (in_consume && flit_q == 2'd1) begin
      req_addr_q <= ring_in_data;
    end
    if (in_consume && flit_q == 2'd2) begin
      req_wdata_q[15:0] <= ring_in_data;
    end
    if (in_consume && flit_q == 2'd3) begin
      req_wdata_q[31:16] <= ring_in_data;
    end
  end

  // request toggle
  // The toggle keeps its parity through a ring reset, so an access still open
  // in the core stays open here until its late acknowledge arrives. It is
  // cleared only while the core is in reset too, when the core side follows it.
  logic issue;

  assign issue = in_consume && flit_q == 2'd3 && !ring_rst;

  always_ff @(posedge ring_clk) begin
    if (ring_rst && core_rst_ring) begin
      req_toggle_q <= 1'b0;
    end else if (issue) begin
      req_toggle_q <= !req_toggle_q;
    end
  end

  // response sequencing
  logic       send_q;
  logic [1:0] send_flit_q;
  logic       buffer_empty;
  logic       response_start;
  logic       response_last;

  assign response_start = wait_q && !send_q && req_toggle_q == ack_toggle_ring && !ring_in_valid && buffer_empty;

  assign response_last = send_q && send_flit_q == 2'd3;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      wait_q <= 1'b0;
      send_q <= 1'b0;
      send_flit_q <= 2'd0;
    end else begin
      if (issue) begin
        wait_q <= 1'b1;
      end else if (response_last) begin
        wait_q <= 1'b0;
      end
      if (response_start) begin
        send_q <= 1'b1;
        send_flit_q <= 2'd1;
      end else if (response_last) begin
        send_q <= 1'b0;
      end else if (send_q) begin
        send_flit_q <= send_flit_q + 2'd1;
      end
    end
  end

  // The core's response registers are read here only after the acknowledge
  // toggle has arrived, and the core changes them only for the next request.
  logic [1:0]  response_flit;
  logic [15:0] response_data;

  assign response_flit = send_q ? send_flit_q : 2'd0;

  always_comb begin
    case (response_flit)
      2'd0: response_data = {4'd0, 1'b1, req_write_q, rsp_status_q, req_tag_q};
      2'd1: response_data = req_addr_q;
      2'd2: response_data = req_write_q ? req_wdata_q[15:0] : rsp_rdata_q[15:0];
      default: response_data = req_write_q ? req_wdata_q[31:16] : rsp_rdata_q[31:16];
    endcase
  end

  // forward buffer
  logic [3:0][15:0] buffer_q;
  logic [1:0]       buffer_head_q;
  logic [1:0]       buffer_tail_q;
  logic [2:0]       buffer_count_q;
  logic             buffer_push;
  logic             buffer_pop;

  assign buffer_empty = buffer_count_q == 3'd0;

  assign buffer_push = forward_valid && (send_q || !buffer_empty);

  assign buffer_pop = !send_q && !buffer_empty;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      buffer_head_q <= 2'd0;
      buffer_tail_q <= 2'd0;
      buffer_count_q <= 3'd0;
    end else begin
      if (buffer_push) begin
        buffer_tail_q <= buffer_tail_q + 2'd1;
      end
      if (buffer_pop) begin
        buffer_head_q <= buffer_head_q + 2'd1;
      end
      if (buffer_push && !buffer_pop) begin
        buffer_count_q <= buffer_count_q + 3'd1;
      end else if (buffer_pop && !buffer_push) begin
        buffer_count_q <= buffer_count_q - 3'd1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (buffer_push) begin
      buffer_q[buffer_tail_q] <= forward_data;
    end
  end

`ifndef SYNTHESIS
  // simulation only, which synthesis does not read. An assertion judges state once the domain's
  // internal reset has been asserted at least once, and from then on at every edge as before:
  // from a random start, as the chip powers up, the reset synchronizer's plain flops can hold the
  // internal reset released for its first edges, while no reset has yet defined the state.
  bit reset_seen = 1'b0;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst && reset_seen) begin
      assert (!(buffer_push && !buffer_pop && buffer_count_q == 3'd4));
    end
  end
`endif

  // output register
  logic        out_valid_q;
  logic [15:0] out_data_q;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= send_q || buffer_pop || forward_valid || response_start;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (send_q || response_start) begin
      out_data_q <= response_data;
    end else if (buffer_pop) begin
      out_data_q <= buffer_q[buffer_head_q];
    end else begin
      out_data_q <= forward_data;
    end
  end

  assign ring_out_valid = out_valid_q && !ring_rst;

  assign ring_out_data = out_data_q;

  // core side of the handshake
  // While the core is in reset, and until the ring side has seen it leave
  // reset, the acknowledge follows the request toggle, so an open access ends
  // with not ready and no request is taken from a toggle that was still moving.
  logic core_follow;
  logic core_pending;
  logic [1:0] echo_hold_q;

  // The ring side clears its request toggle at the same ring edge at which it sees the core leave
  // reset, so the cleared toggle and the end of the echo cross together. Following for two more
  // edges takes the cleared toggle in even when its synchronizer resolves an edge later.
  always_ff @(posedge core_clk) begin
    echo_hold_q <= {echo_hold_q[0], core_rst_echo};
  end

  assign core_follow = core_rst || core_rst_echo || (|echo_hold_q);

  assign core_pending = req_toggle_core != ack_toggle_q;

  assign reg_req = core_pending && !busy_q && !core_follow;

  assign reg_write = req_write_q;

  assign reg_addr = req_addr_q;

  assign reg_wdata = req_wdata_q;

  always_ff @(posedge core_clk) begin
    if (core_rst || reg_ack) begin
      busy_q <= 1'b0;
    end else if (reg_req) begin
      busy_q <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_follow || reg_ack) begin
      ack_toggle_q <= req_toggle_core;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reg_ack) begin
      rsp_rdata_q <= reg_rdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reg_ack) begin
      rsp_status_q <= reg_status;
    end else if (core_follow && core_pending) begin
      rsp_status_q <= STATUS_NOT_READY;
    end
  end

endmodule
