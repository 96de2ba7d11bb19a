`timescale 1ns / 1ps

module mdd_latency_probe (
  input logic             clk,
  input logic             core_rst,
  input logic [2:0]       lane_rst,
  input logic [2:0]       lane_load,
  input logic [2:0][65:0] lane_entry,
  input logic [2:0]       hdr_decide,
  input logic [2:0][7:0]  hdr_offset,
  input logic [2:0][10:0] hdr_length,
  input logic [2:0]       hdr_valid,
  input logic [2:0]       hdr_ready,
  input logic [2:0]       hdr_sop,
  input logic [2:0]       hdr_end,
  input logic [2:0][63:0] hdr_data,
  input logic             ahead_move,
  input logic [11:0]      ahead_pos,
  input logic             issue_send,
  input logic             status_send,
  input logic             record_last,
  input logic [31:0]      record_seq,
  input logic [10:0]      record_length,
  input logic [1:0]       record_source,
  input logic             record_drained,
  input logic [2:0]       record_status,
  input logic             output_load,
  input logic             tready
);

  typedef struct {
    bit status_only;
    bit last;
    int pos;
    logic [31:0] seq;
    int length;
    int source;
    bit drained;
    int status;
    longint load;
    longint last_low;
  } item_t;

  longint cycle = 0;
  longint last_low = -1;

  // frames as read from each elastic buffer, block 0 being the start block
  int frames = 0;
  int open_frame[3] = '{-1, -1, -1};
  int decided[3] = '{-1, -1, -1};
  longint reads[int][$];
  int end_block[int];
  int payload_offset[int];
  int payload_length[int];
  int frame_of[logic [33:0]];
  int ranks[longint];

  // A record is the issue in the message unit that it follows out in order, and the lane, number
  // and length of that issue's packet pick the frame whose first payload beat carried them.
  int issue_pos = 0;
  item_t issued[$];
  item_t packet[$];

  int counted = 0;
  int stalled = 0;
  int unmatched = 0;
  int worst = -1000;
  int worst_raw = -1000;

  function automatic void lane_read(int lane, logic [65:0] entry);
    int f;
    bit control;
    control = entry[65:64] == 2'b10;
    if (control && (entry[7:0] == 8'h78 || entry[7:0] == 8'h33)) begin
      f = frames++;
      open_frame[lane] = f;
      reads[f].push_back(cycle);
      return;
    end
    f = open_frame[lane];
    if (f < 0)
      return;
    reads[f].push_back(cycle);
    if (entry[65:64] != 2'b01) begin
      end_block[f] = reads[f].size() - 1;
      open_frame[lane] = -1;
    end
  endfunction

  // The block that completes the payload word holding the window's last byte, or the block that
  // ends the frame when the window reaches past the payload.
  function automatic int completing_block(int f, int pos);
    int word_end;
    int block;
    if (pos + 31 >= payload_length[f])
      return end_block[f];
    word_end = 8 * ((pos + 31) / 8) + 7;
    if (word_end > payload_length[f] - 1)
      word_end = payload_length[f] - 1;
    block = 1 + (payload_offset[f] + word_end) / 8;
    return (block > end_block[f]) ? end_block[f] : block;
  endfunction

  function automatic void measure(item_t w);
    int f;
    int block;
    int rank;
    longint read;
    longint key;
    int raw;
    if (!frame_of.exists({2'(w.source), w.seq})) begin
      unmatched++;
      $display("LATENCY unmatched lane %0d seq %0d pos %0d: no frame carried this number", w.source, w.seq, w.pos);
      return;
    end
    f = frame_of[{2'(w.source), w.seq}];
    if (payload_length[f] != w.length) begin
      unmatched++;
      $display("LATENCY unmatched lane %0d seq %0d pos %0d: frame %0d has %0d payload bytes, the packet %0d",
               w.source, w.seq, w.pos, f, payload_length[f], w.length);
      return;
    end
    if (!end_block.exists(f)) begin
      unmatched++;
      $display("LATENCY unmatched lane %0d seq %0d pos %0d: frame %0d has no end", w.source, w.seq, w.pos, f);
      return;
    end
    block = completing_block(f, w.pos);
    read = reads[f][block];
    key = (longint'(f) << 16) | block;
    rank = ranks.exists(key) ? ranks[key] : 0;
    ranks[key] = rank + 1;
    if (w.last_low >= read) begin
      stalled++;
      return;
    end
    raw = int'(w.load - read);
    counted++;
    if (raw - rank > worst)
      worst = raw - rank;
    if (raw > worst_raw)
      worst_raw = raw;
    $display("LATENCY record lane %0d seq %0d pos %0d block %0d read %0d load %0d rank %0d cycles %0d",
             w.source, w.seq, w.pos, block, read, w.load, rank, raw - rank);
  endfunction

  always @(posedge clk) begin
    item_t item;
    cycle++;
    if (!tready)
      last_low = cycle;

    // lane side
    for (int lane = 0; lane < 3; lane++) begin
      if (lane_rst[lane]) begin
        open_frame[lane] = -1;
        decided[lane] = -1;
        continue;
      end
      if (lane_load[lane])
        lane_read(lane, lane_entry[lane]);
      if (hdr_valid[lane] && hdr_ready[lane] && hdr_sop[lane] && !hdr_end[lane] && decided[lane] >= 0) begin
        frame_of[{2'(lane), hdr_data[lane][31:0]}] = decided[lane];
        decided[lane] = -1;
      end
      if (hdr_decide[lane] && open_frame[lane] >= 0) begin
        decided[lane] = open_frame[lane];
        payload_offset[decided[lane]] = int'(hdr_offset[lane]);
        payload_length[decided[lane]] = int'(hdr_length[lane]);
      end
    end

    // message unit and output register
    if (core_rst) begin
      issued.delete();
      packet.delete();
    end else begin
      if (issue_send || status_send) begin
        item.status_only = status_send;
        item.last = record_last;
        item.pos = issue_pos;
        item.seq = record_seq;
        item.length = int'(record_length);
        item.source = int'(record_source);
        item.drained = record_drained;
        item.status = int'(record_status);
        issued.push_back(item);
      end
      if (ahead_move)
        issue_pos = int'(ahead_pos);
      if (output_load && issued.size() > 0) begin
        item = issued.pop_front();
        item.load = cycle;
        item.last_low = last_low;
        packet.push_back(item);
        if (item.last) begin
          if (item.source < 2 && !item.drained && item.status == 0)
            foreach (packet[i])
              if (!packet[i].status_only)
                measure(packet[i]);
          packet.delete();
        end
      end
    end
  end

  final
    $display("LATENCY summary counted %0d stalled %0d unmatched %0d worst %0d raw %0d",
             counted, stalled, unmatched, worst, worst_raw);

endmodule

bind mdd mdd_latency_probe u_latency_probe (
  .clk            (core_clk),
  .core_rst       (core_rst),
  .lane_rst       (lane_rst),
  .lane_load      ({u_lane_r.load, u_lane_b.load, u_lane_a.load}),
  .lane_entry     ({u_lane_r.read_entry[65:0], u_lane_b.read_entry[65:0], u_lane_a.read_entry[65:0]}),
  .hdr_decide     ({u_hdr_r.advance & u_hdr_r.start_hit & u_hdr_r.pass_now,
                    u_hdr_b.advance & u_hdr_b.start_hit & u_hdr_b.pass_now,
                    u_hdr_a.advance & u_hdr_a.start_hit & u_hdr_a.pass_now}),
  .hdr_offset     ({u_hdr_r.payload_offset_q, u_hdr_b.payload_offset_q, u_hdr_a.payload_offset_q}),
  .hdr_length     ({u_hdr_r.payload_length_q[10:0], u_hdr_b.payload_length_q[10:0], u_hdr_a.payload_length_q[10:0]}),
  .hdr_valid      (hdr_valid),
  .hdr_ready      (hdr_ready),
  .hdr_sop        (hdr_sop),
  .hdr_end        (hdr_end),
  .hdr_data       (hdr_data),
  .ahead_move     (u_msg.ahead_move),
  .ahead_pos      (u_msg.ahead_pos_q),
  .issue_send     (u_msg.issue_send),
  .status_send    (u_msg.status_send),
  .record_last    (u_msg.record_info.last),
  .record_seq     (u_msg.record_info.seq),
  .record_length  (u_msg.packet_length_q[u_msg.oldest_tag]),
  .record_source  (u_msg.record_info.source),
  .record_drained (u_msg.record_info.drained),
  .record_status  (u_msg.record_info.status),
  .output_load    (u_record.pop | u_record.bypass),
  .tready         (m_axis_tready)
);
