module mdd_msg
  import mdd_pkg::*;
#(
  parameter int NUM_FIELDS = 8
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,
  input  logic                            seg_valid,
  output logic                            seg_ready,
  input  logic [255:0]                    seg_data,
  input  logic [5:0]                      seg_bytes,
  input  logic                            seg_sop,
  input  logic                            seg_end,
  input  logic [31:0]                     seg_seq,
  input  logic [1:0]                      seg_source,
  input  logic                            seg_whole,
  input  logic [10:0]                     seg_length,
  input  logic [2:0]                      seg_status,
  input  logic                            seg_gap_skipped,
  input  logic                            seg_drained,
  input  logic                            tbl_req,
  input  logic                            tbl_write,
  input  logic [1:0]                      tbl_sel,
  input  logic [7:0]                      tbl_addr,
  input  logic [127:0]                    tbl_wdata,
  output logic                            tbl_ack,
  output logic [127:0]                    tbl_rdata,
  output logic [NUM_FIELDS-1:0][255:0]    field_window,
  output logic [NUM_FIELDS-1:0][31:0]     field_desc,
  output logic                            rec_valid,
  output logic [RECORD_INFO_WIDTH-1:0]    rec_info,
  input  logic                            rec_credit,
  output logic                            cnt_unknown_template,
  output logic                            busy
);

  localparam int LINES = 8;
  localparam int PACKETS = 8;
  localparam int QUEUE = 4;
  localparam int COPIES = (NUM_FIELDS + 1) / 2;
  localparam int CREDIT_BITS = $clog2(RECORD_CREDITS) + 1;

  localparam logic [1:0] SOURCE_QUEUE = 2'd0;
  localparam logic [1:0] SOURCE_STATE = 2'd1;
  localparam logic [1:0] SOURCE_RESOLVE = 2'd2;

  localparam logic [1:0] FENCE_IDLE = 2'd0;
  localparam logic [1:0] FENCE_COUNT = 2'd1;
  localparam logic [1:0] FENCE_DRAIN = 2'd2;

  function automatic logic [11:0] saturate_length(input logic [15:0] value);
    saturate_length = (value[15:11] != 5'd0) ? 12'd2048 : {1'b0, value[10:0]};
  endfunction

  // table port requests
  logic directory_access;
  logic descriptor_access;
  logic directory_write;

  assign directory_access = tbl_req & (tbl_sel == 2'd0);

  assign descriptor_access = tbl_req & ((tbl_sel == 2'd1) | (tbl_sel == 2'd2));

  assign directory_write = directory_access & tbl_write;

  // input beats
  logic                  seg_ready_q;
  logic [3:0]            write_seq_q;
  logic [1:0]            write_quad_q;
  logic                  seg_fire;
  logic                  data_fire;
  logic                  end_fire;
  logic                  start_fire;
  logic [3:0]            beat_seq;
  logic [3:0]            beat_seq_next;
  logic [1:0]            beat_quad;
  logic [2:0]            beat_quads;
  logic [2:0]            beat_total;
  logic [5:0]            beat_round;
  logic [3:0]            first_enable;
  logic [3:0]            second_enable;
  logic [3:0][63:0]      beat_data;

  // an end beat adds no line and no packet, so it is taken even with the line buffer full
  assign seg_ready = seg_ready_q | seg_end;

  assign seg_fire = seg_valid & seg_ready;

  assign data_fire = seg_fire & ~seg_end;

  assign end_fire = seg_fire & seg_end;

  assign start_fire = data_fire & seg_sop;

  assign beat_seq = (seg_sop && write_quad_q != 2'd0) ? write_seq_q + 4'd1 : write_seq_q;

  assign beat_seq_next = beat_seq + 4'd1;

  assign beat_quad = seg_sop ? 2'd0 : write_quad_q;

  assign beat_round = seg_bytes + 6'd7;

  assign beat_quads = beat_round[5:3];

  assign beat_total = {1'b0, beat_quad} + beat_quads;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      logic [1:0] source_quad;
      source_quad = 2'(q) - beat_quad;
      first_enable[q] = (3'(q) >= {1'b0, beat_quad}) && (3'(q) < beat_total);
      second_enable[q] = (3'(q + 4) < beat_total);
      beat_data[q] = seg_data[64 * source_quad +: 64];
    end
  end

  // line buffer, each packet starts on a fresh line
  logic [LINES-1:0][3:0][63:0] line_q;
  logic [LINES-1:0][3:0]       line_write;

  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      for (int q = 0; q < 4; q++) begin
        line_write[i][q] = data_fire & (((beat_seq[2:0] == 3'(i)) & first_enable[q]) | ((beat_seq_next[2:0] == 3'(i)) & second_enable[q]));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LINES; i++) begin
      for (int q = 0; q < 4; q++) begin
        if (line_write[i][q])
          line_q[i][q] <= beat_data[q];
      end
    end
  end

  // packet table
  logic [3:0]                 packet_write_ptr_q;
  logic [3:0]                 packet_read_ptr_q;
  logic [2:0]                 tail_tag_q;
  logic [11:0]                tail_count_q;
  logic [10:0]                tail_length_q;
  logic                       tail_done_q;
  logic                       tail_full;
  logic                       tail_full_q;
  logic [11:0]                tail_count_next;
  logic [PACKETS-1:0]         packet_done_q;
  logic [PACKETS-1:0][11:0]   packet_count_q;
  logic [PACKETS-1:0][2:0]    packet_status_q;
  logic [PACKETS-1:0][3:0]    packet_base_q;
  logic [PACKETS-1:0][31:0]   packet_seq_q;
  logic [PACKETS-1:0][1:0]    packet_source_q;
  logic [PACKETS-1:0][10:0]   packet_length_q;
  logic [PACKETS-1:0]         packet_whole_q;
  logic [PACKETS-1:0]         packet_drained_q;
  logic [PACKETS-1:0]         packet_gap_q;
  logic [2:0]                 beat_tag;
  logic                       retire;

  assign beat_tag = seg_sop ? packet_write_ptr_q[2:0] : tail_tag_q;

  assign tail_count_next = (seg_sop ? 12'd0 : tail_count_q) + {6'b0, seg_bytes};

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_write_ptr_q <= '0;
      tail_tag_q <= '1;
      tail_done_q <= 1'b1;
      packet_done_q <= '1;
    end else begin
      if (start_fire) begin
        packet_write_ptr_q <= packet_write_ptr_q + 4'd1;
        tail_tag_q <= packet_write_ptr_q[2:0];
        tail_done_q <= 1'b0;
        packet_done_q[packet_write_ptr_q[2:0]] <= 1'b0;
      end
      if (end_fire) begin
        tail_done_q <= 1'b1;
        packet_done_q[tail_tag_q] <= 1'b1;
      end
    end
  end

  // every payload byte of the tail packet is in
  assign tail_full = tail_count_q >= {1'b0, tail_length_q};

  always_ff @(posedge clk) begin
    if (rst || start_fire)
      tail_full_q <= 1'b0;
    else
      tail_full_q <= tail_full;
  end

  always_ff @(posedge clk) begin
    if (data_fire) begin
      tail_count_q <= tail_count_next;
      packet_count_q[beat_tag] <= tail_count_next;
    end
    if (start_fire) begin
      tail_length_q <= seg_length;
      packet_base_q[beat_tag] <= beat_seq;
      packet_seq_q[beat_tag] <= seg_seq;
      packet_source_q[beat_tag] <= seg_source;
      packet_whole_q[beat_tag] <= seg_whole;
      packet_length_q[beat_tag] <= seg_length;
      packet_drained_q[beat_tag] <= seg_drained;
      packet_gap_q[beat_tag] <= seg_gap_skipped;
    end
    if (end_fire)
      packet_status_q[tail_tag_q] <= seg_status;
  end

  // whether this cycle's beat writes quad quad of line seq
  function automatic logic write_hit(input logic [3:0] seq, input int quad);
    write_hit = data_fire && (((seq == beat_seq) && first_enable[quad]) || ((seq == beat_seq_next) && second_enable[quad]));
  endfunction

  // template directory and valid bits
  logic [63:0] template_valid_q;
  logic [27:0] directory_rdata;
  logic        directory_ce;
  logic [5:0]  directory_addr;

  always_ff @(posedge clk) begin
    if (rst)
      template_valid_q <= '0;
    else if (directory_write)
      template_valid_q[tbl_addr[5:0]] <= tbl_wdata[31];
  end

  // message walk: one message header a cycle over a write-through copy of two lines, each held in
  // the slot of its line's parity
  logic                    message_active_q;
  logic [3:0]              message_packet_q;
  logic [3:0]              message_line_q;
  logic signed [7:0]       message_slot_q;
  logic signed [7:0]       message_slot_next_q;
  logic                    message_in_second;
  logic [11:0]             message_pos_q;
  logic                    message_stop_q;
  logic [1:0][3:0][63:0]   message_pair_q;
  logic [2:0]              message_tag;
  logic [11:0]             message_count;
  logic                    message_done;
  logic signed [7:0]       message_line;
  logic                    message_here;
  logic                    message_ahead;
  logic                    message_finished;
  logic                    message_header_in;
  logic                    message_try;
  logic                    message_fire;
  logic                    message_emit;
  logic                    message_shift;
  logic                    message_retire;
  logic                    message_activate;
  logic [511:0]            message_header_bits;
  logic [15:0]             message_size;
  logic [15:0]             message_length;
  logic [15:0]             message_template;
  logic [11:0]             message_next_pos;
  logic [16:0]             message_next_sum;
  logic [3:0]              message_base;
  logic [3:0]              message_base_next;
  logic [1:0]              message_base_even;
  logic [255:0]            message_third;
  logic [1:0][255:0]       message_first_pair;
  logic [2:0]              message_next_tag;
  logic                    message_next_started;
  logic [255:0]            first_line;
  logic [47:0]             first_header;
  logic [11:0]             first_count;
  logic                    first_done;
  logic                    first_in;
  logic                    first_fire;
  logic                    first_emit;
  logic [16:0]             first_sum;
  logic [11:0]             first_next_pos;
  logic                    lookup_accept;

  assign message_tag = message_packet_q[2:0];

  assign message_count = packet_count_q[message_tag];

  assign message_done = packet_done_q[message_tag];

  assign message_line = {1'b0, message_pos_q[11:5]};

  assign message_in_second = message_slot_next_q == message_line;

  assign message_here = (message_slot_q == message_line) | (message_in_second & (message_pos_q[4:0] <= 5'd26));

  assign message_ahead = message_slot_q < message_line;

  assign message_finished = message_done & (message_stop_q | (message_pos_q >= message_count));

  assign message_header_in = ({1'b0, message_pos_q} + 13'd10) <= {1'b0, message_count};

  assign message_try = message_active_q & ~message_finished & ~message_stop_q & message_here & (message_header_in | message_done);

  assign message_fire = message_try & lookup_accept;

  // the message line's slot is its parity, and the header may run on into the other slot
  assign message_header_bits = {message_pair_q, message_pair_q} >> {message_in_second ^ message_line_q[0], message_pos_q[4:0], 3'b000};

  assign message_size = message_header_bits[15:0];

  assign message_length = message_header_bits[31:16];

  assign message_template = message_header_bits[47:32];

  assign message_emit = message_fire & message_header_in & (message_size >= 16'd10);

  // bit 11 marks any offset past the largest payload
  assign message_next_sum = {5'b0, message_pos_q} + {1'b0, message_size};

  assign message_next_pos = {|message_next_sum[16:11], message_next_sum[10:0]};

  assign message_retire = message_active_q & message_finished;

  assign message_next_tag = message_active_q ? message_tag + 3'd1 : message_tag;

  // the packet that the walk takes up next has started
  assign message_next_started = (message_packet_q + {3'b0, message_active_q}) != packet_write_ptr_q;

  assign message_activate = (~message_active_q | message_retire) & message_next_started;

  // an idle walk follows the write line so that it holds no line
  assign message_shift = (message_line_q != write_seq_q) & ((message_active_q & ~message_finished & (message_ahead | message_stop_q)) | (~message_active_q & ~message_next_started));

  // A packet is taken up on its first line, wherever that lies in the line buffer, and its first
  // header is read in the same cycle, so that a packet's last header and the next packet's first
  // are read in consecutive cycles. The packet's first line is never behind the message line: the
  // packet before ends on an earlier line, and an idle walk follows the write line.
  assign message_base = packet_base_q[message_next_tag];

  assign message_base_next = message_base + 4'd1;

  // the buffer index of the even line of the packet's first two, whose odd line has index base[2:1]
  assign message_base_even = message_base[2:1] + {1'b0, message_base[0]};

  assign message_third = line_q[3'(message_line_q + 4'd2)];

  // the packet's first line and the next, each in the slot of its parity
  assign message_first_pair[0] = line_q[{message_base_even, 1'b0}];

  assign message_first_pair[1] = line_q[{message_base[2:1], 1'b1}];

  // the header's bytes have arrived in an earlier cycle, so the line's stored copy holds them
  assign first_line = message_first_pair[message_base[0]];

  assign first_header = first_line[143:96];

  assign first_count = packet_count_q[message_next_tag];

  assign first_done = packet_done_q[message_next_tag];

  assign first_in = first_count >= 12'd22;

  assign first_fire = message_activate & (first_in | first_done) & lookup_accept;

  assign first_emit = first_fire & first_in & (first_header[15:0] >= 16'd10);

  assign first_sum = 17'd12 + {1'b0, first_header[15:0]};

  assign first_next_pos = {|first_sum[16:11], first_sum[10:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      message_active_q <= 1'b0;
      message_packet_q <= '0;
      message_line_q <= '0;
      message_slot_q <= '0;
      message_slot_next_q <= 8'sd1;
      message_pos_q <= '0;
      message_stop_q <= 1'b0;
    end else begin
      // a fire and a shift come only from an active walk that has not finished, and a take-up only
      // from an idle or finished one
      if (message_retire) begin
        message_active_q <= 1'b0;
        message_packet_q <= message_packet_q + 4'd1;
      end
      if (message_fire) begin
        if (message_emit)
          message_pos_q <= message_next_pos;
        else
          message_stop_q <= 1'b1;
      end
      if (message_shift) begin
        message_line_q <= message_line_q + 4'd1;
        message_slot_q <= message_slot_next_q;
        message_slot_next_q <= message_slot_next_q + 8'sd1;
      end
      if (message_activate) begin
        message_active_q <= 1'b1;
        message_pos_q <= first_emit ? first_next_pos : 12'd12;
        message_stop_q <= first_fire & ~first_emit;
        message_line_q <= message_base;
        message_slot_q <= 8'sd0;
        message_slot_next_q <= 8'sd1;
      end
    end
  end

  // The pair holds the message line and the next one, each in the slot of its parity, with this
  // cycle's buffer write applied: on a take-up both slots take the packet's first two lines, on a
  // shift the message line's slot takes the line two ahead, and each slot takes the beat's quads
  // that write its new line.
  logic [1:0]            pair_step;
  logic [1:0][3:0]       pair_source_seq;
  logic [1:0][3:0][63:0] pair_source;
  logic [1:0][3:0]       pair_hit;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      pair_step[s] = message_shift & (message_line_q[0] == 1'(s));
      pair_source_seq[s] = (message_base[0] == 1'(s)) ? message_base : message_base_next;
      for (int q = 0; q < 4; q++) begin
        pair_source[s][q] = message_activate ? message_first_pair[s][64 * q +: 64] : pair_step[s] ? message_third[64 * q +: 64] : message_pair_q[s][q];
        pair_hit[s][q] = message_activate ? write_hit(pair_source_seq[s], q) : pair_step[s] ? write_hit(message_line_q + 4'd2, q)
                         : write_hit((message_line_q[0] == 1'(s)) ? message_line_q : message_line_q + 4'd1, q);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++)
      for (int q = 0; q < 4; q++)
        message_pair_q[h][q] <= pair_hit[h][q] ? beat_data[q] : pair_source[h][q];
  end

  // directory read
  logic              lookup_valid_q;
  logic [2:0]        lookup_tag_q;
  logic [11:0]       lookup_pos_q;
  logic [15:0]       lookup_size_q;
  logic [15:0]       lookup_length_q;
  logic [15:0]       lookup_template_q;
  logic [3:0]        lookup_line_q;
  logic              lookup_go;
  logic              lookup_known;
  logic              lookup_overrun;
  logic [16:0]       lookup_end;
  logic [11:0]       lookup_root;
  logic [15:0]       lookup_room;
  // a message of 4096 bytes or more runs past any payload, so its room is clipped
  logic              answer_valid_q;
  logic [2:0]        answer_tag_q;
  logic [11:0]       answer_root_q;
  logic [8:0]        answer_ring_q;
  logic [13:0]       answer_room_q;
  logic [11:0]       answer_length_q;
  logic [5:0]        answer_template_q;
  logic [2:0]        queue_write_q;
  logic [2:0]        queue_read_q;
  logic [2:0]        queue_count;

  assign queue_count = queue_write_q - queue_read_q;

  assign lookup_go = lookup_valid_q & ~directory_access & ((queue_count + {2'b0, answer_valid_q}) < 3'(QUEUE));

  assign lookup_accept = ~lookup_valid_q | lookup_go;

  assign lookup_known = (lookup_template_q < 16'd64) & template_valid_q[lookup_template_q[5:0]];

  // a message that runs past the payload end gives no record, and nothing after it is parsed because the walk is already beyond the end
  assign lookup_end = {5'b0, lookup_pos_q} + {1'b0, lookup_size_q};

  assign lookup_overrun = lookup_end > {6'b0, packet_length_q[lookup_tag_q]};

  assign lookup_root = lookup_pos_q + 12'd10;

  assign lookup_room = lookup_size_q - 16'd10;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid_q <= 1'b0;
      answer_valid_q <= 1'b0;
      cnt_unknown_template <= 1'b0;
    end else begin
      if (message_emit || first_emit)
        lookup_valid_q <= 1'b1;
      else if (lookup_go)
        lookup_valid_q <= 1'b0;
      answer_valid_q <= lookup_go & lookup_known & ~lookup_overrun;
      cnt_unknown_template <= lookup_go & ~lookup_known & ~lookup_overrun;
    end
  end

  always_ff @(posedge clk) begin
    if (message_emit) begin
      lookup_tag_q <= message_tag;
      lookup_pos_q <= message_pos_q;
      lookup_size_q <= message_size;
      lookup_length_q <= message_length;
      lookup_template_q <= message_template;
      lookup_line_q <= packet_base_q[message_tag] + message_pos_q[8:5];
    end else if (first_emit) begin
      lookup_tag_q <= message_next_tag;
      lookup_pos_q <= 12'd12;
      lookup_size_q <= first_header[15:0];
      lookup_length_q <= first_header[31:16];
      lookup_template_q <= first_header[47:32];
      lookup_line_q <= message_base;
    end
    answer_tag_q <= lookup_tag_q;
    answer_root_q <= lookup_root;
    answer_ring_q <= {packet_base_q[lookup_tag_q], 5'b0} + lookup_root[8:0];
    answer_room_q <= (lookup_size_q[15:12] != 4'd0) ? 14'h0fff : {2'b0, lookup_room[11:0]};
    answer_length_q <= saturate_length(lookup_length_q);
    answer_template_q <= lookup_template_q[5:0];
  end

  assign directory_ce = (lookup_go & lookup_known & ~lookup_overrun) | directory_access;

  assign directory_addr = directory_access ? tbl_addr[5:0] : lookup_template_q[5:0];

  mdd_sram_64x28 u_dir_ram (
    .clk   (clk),
    .ce    (directory_ce),
    .we    (directory_write),
    .addr  (directory_addr),
    .wdata (tbl_wdata[27:0]),
    .rdata (directory_rdata)
  );

  // message queue, written straight from the directory read data
  logic [QUEUE-1:0][2:0]   queue_tag_q;
  logic [QUEUE-1:0][11:0]  queue_root_q;
  logic [QUEUE-1:0][8:0]   queue_ring_q;
  logic [QUEUE-1:0][13:0]  queue_room_q;
  logic [QUEUE-1:0][11:0]  queue_length_q;
  logic [QUEUE-1:0][7:0]   queue_first_q;
  logic [QUEUE-1:0][1:0]   queue_groups_q;
  logic [QUEUE-1:0][5:0]   queue_template_q;
  logic                    queue_ready;
  logic                    queue_pop;
  logic [1:0]              head;

  assign queue_ready = queue_count != 3'd0;

  assign head = queue_read_q[1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write_q <= '0;
      queue_read_q <= '0;
    end else begin
      if (answer_valid_q)
        queue_write_q <= queue_write_q + 3'd1;
      if (queue_pop)
        queue_read_q <= queue_read_q + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (answer_valid_q) begin
      queue_tag_q[queue_write_q[1:0]] <= answer_tag_q;
      queue_root_q[queue_write_q[1:0]] <= answer_root_q;
      queue_ring_q[queue_write_q[1:0]] <= answer_ring_q;
      queue_room_q[queue_write_q[1:0]] <= answer_room_q;
      queue_length_q[queue_write_q[1:0]] <= answer_length_q;
      queue_first_q[queue_write_q[1:0]] <= directory_rdata[7:0];
      queue_groups_q[queue_write_q[1:0]] <= directory_rdata[9:8];
      queue_template_q[queue_write_q[1:0]] <= answer_template_q;
    end
  end

  // block walk: the group chain
  // The first entry of a group leaves the walk in the cycle its group header is read from the header pair.
  // A count of zero then cancels it in the lookahead register, which costs one cycle for an empty group.
  logic [1:0]          walk_source_q;
  logic [11:0]         walk_base_q;
  logic [11:0]         walk_step_q;
  logic [8:0]          walk_ring_q;
  logic signed [13:0]  walk_room_q;
  logic [11:0]         walk_length_q;
  logic [7:0]          walk_left_q;
  logic [7:0]          walk_entry_q;
  logic [1:0]          walk_block_q;
  logic                walk_opening_q;
  logic [2:0]          walk_tag_q;
  logic [7:0]          walk_first_q;
  logic [1:0]          walk_groups_q;
  logic [5:0]          walk_template_q;
  logic [7:0]          header_count_q;
  logic [11:0]         header_length_q;
  logic [11:0]         header_step_q;
  logic [1:0][255:0]   header_pair_q;
  logic [8:0]          header_start_q;

  logic                resolve_done;
  logic                use_head;
  logic                walk_has;
  logic [2:0]          current_tag;
  logic [11:0]         current_base;
  logic [11:0]         current_step;
  logic [8:0]          current_ring_base;
  logic signed [13:0]  current_room_base;
  logic [11:0]         current_length;
  logic [7:0]          current_left;
  logic [1:0]          current_block;
  logic [7:0]          current_entry;
  logic                current_opening;
  logic [7:0]          current_first;
  logic [1:0]          current_groups;
  logic [5:0]          current_template;
  logic [12:0]         current_sum;
  logic [11:0]         current_pos;
  logic [8:0]          current_ring;
  logic signed [13:0]  current_room;
  logic signed [13:0]  tail_room;
  logic                complete;
  logic                past_end;
  logic                beyond;
  logic [8:0]          header_ring;
  logic [8:0]          header_offset;
  logic                header_hit;
  logic [511:0]        header_shifted;
  logic [23:0]         header_bytes;
  logic [11:0]         header_length;
  logic                end_message;
  logic                emit;
  logic                message_last;
  logic [1:0]          finish_count;
  logic                ahead_accept;

  assign resolve_done = (walk_source_q == SOURCE_RESOLVE) & (header_count_q < 8'd2) & (walk_block_q == walk_groups_q);

  assign use_head = (walk_source_q == SOURCE_QUEUE) | resolve_done;

  assign walk_has = ~use_head | queue_ready;

  always_comb begin
    if (use_head) begin
      current_tag = queue_tag_q[head];
      current_base = queue_root_q[head];
      current_step = 12'd0;
      current_ring_base = queue_ring_q[head];
      current_room_base = queue_room_q[head];
      current_length = queue_length_q[head];
      current_left = 8'd0;
      current_block = 2'd0;
      current_entry = 8'd0;
      current_opening = 1'b0;
      current_first = queue_first_q[head];
      current_groups = queue_groups_q[head];
      current_template = queue_template_q[head];
    end else begin
      current_tag = walk_tag_q;
      current_base = walk_base_q;
      current_ring_base = walk_ring_q;
      current_room_base = walk_room_q;
      current_first = walk_first_q;
      current_groups = walk_groups_q;
      current_template = walk_template_q;
      if (walk_source_q == SOURCE_STATE) begin
        current_step = walk_step_q;
        current_length = walk_length_q;
        current_left = walk_left_q;
        current_block = walk_block_q;
        current_entry = walk_entry_q;
        current_opening = walk_opening_q;
      end else if (header_count_q >= 8'd2) begin
        current_step = header_length_q;
        current_length = header_length_q;
        current_left = header_count_q - 8'd2;
        current_block = walk_block_q;
        current_entry = 8'd1;
        current_opening = 1'b0;
      end else begin
        current_step = header_count_q[0] ? header_step_q : 12'd3;
        current_length = header_length_q;
        current_left = 8'd0;
        current_block = walk_block_q + 2'd1;
        current_entry = 8'd0;
        current_opening = 1'b1;
      end
    end
  end

  assign current_sum = {1'b0, current_base} + {1'b0, current_step};

  assign current_pos = {|current_sum[12:11], current_sum[10:0]};

  assign current_ring = current_ring_base + current_step[8:0];

  assign current_room = current_room_base - $signed({2'b0, current_step});

  assign tail_room = $signed({2'b0, tail_count_q}) - $signed({1'b0, current_sum});

  // A window that reaches past the payload length need not wait for the end beat. A group header
  // in the last beat reaches the header pair one cycle after the beat, so an opening block waits for tail_full_q.
  assign complete = (current_tag != tail_tag_q) | tail_done_q | (tail_full & (~current_opening | tail_full_q)) | (tail_room >= 14'sd32);

  assign past_end = ~use_head & packet_done_q[walk_tag_q] & (current_sum > {1'b0, packet_count_q[walk_tag_q]});

  assign beyond = current_room < 14'sd0;

  assign header_ring = current_ring - 9'd3;

  assign header_offset = header_ring - header_start_q;

  assign header_hit = header_offset <= 9'd61;

  assign header_shifted = header_pair_q >> {header_offset[5:0], 3'b000};

  assign header_bytes = header_shifted[23:0];

  assign header_length = saturate_length(header_bytes[15:0]);

  assign end_message = walk_has & (past_end | beyond);

  assign emit = walk_has & ~end_message & complete & (~current_opening | header_hit) & ahead_accept;

  assign message_last = (current_left == 8'd0) & (current_block == current_groups);

  assign finish_count = {1'b0, resolve_done} + {1'b0, (emit & ~current_opening & message_last) | end_message};

  assign queue_pop = use_head & walk_has & (emit | end_message);

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_source_q <= SOURCE_QUEUE;
    end else if (emit) begin
      if (current_opening)
        walk_source_q <= SOURCE_RESOLVE;
      else if (message_last)
        walk_source_q <= SOURCE_QUEUE;
      else
        walk_source_q <= SOURCE_STATE;
    end else if (end_message | resolve_done) begin
      walk_source_q <= SOURCE_QUEUE;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      walk_base_q <= current_pos;
      walk_ring_q <= current_ring;
      walk_room_q <= current_room;
      walk_tag_q <= current_tag;
      walk_first_q <= current_first;
      walk_groups_q <= current_groups;
      walk_template_q <= current_template;
      walk_block_q <= current_block;
      if (current_opening) begin
        header_count_q <= header_bytes[23:16];
        header_length_q <= header_length;
        header_step_q <= header_length + 12'd3;
      end else if (current_left != 8'd0) begin
        walk_step_q <= current_length;
        walk_length_q <= current_length;
        walk_left_q <= current_left - 8'd1;
        walk_entry_q <= current_entry + 8'd1;
        walk_opening_q <= 1'b0;
      end else begin
        walk_step_q <= current_length + 12'd3;
        walk_block_q <= current_block + 2'd1;
        walk_entry_q <= 8'd0;
        walk_opening_q <= 1'b1;
      end
    end
  end

  // header pair for the next group header, loaded every cycle
  always_ff @(posedge clk) begin
    header_pair_q[0] <= line_q[header_ring[7:5]];
    header_pair_q[1] <= line_q[3'(header_ring[7:5] + 3'd1)];
    header_start_q <= {header_ring[8:5], 5'b0};
  end

  // lookahead and issue registers
  logic              ahead_valid_q;
  logic              ahead_opening_q;
  logic              ahead_fence_q;
  logic [2:0]        ahead_tag_q;
  logic [11:0]       ahead_pos_q;
  logic [8:0]        ahead_ring_q;
  logic [7:0]        ahead_descriptor_q;
  logic [1:0]        ahead_block_q;
  logic [7:0]        ahead_entry_q;
  logic [5:0]        ahead_template_q;
  logic              issue_valid_q;
  logic              issue_fence_q;
  logic [2:0]        issue_tag_q;
  logic [7:0]        issue_descriptor_q;
  logic [1:0]        issue_block_q;
  logic [7:0]        issue_entry_q;
  logic [5:0]        issue_template_q;
  logic              ahead_cancel;
  logic              ahead_live;
  logic              ahead_move;
  logic              issue_send;
  logic              fence_mark;

  assign ahead_cancel = ahead_valid_q & ahead_opening_q & (header_count_q == 8'd0);

  assign ahead_live = ahead_valid_q & ~ahead_cancel;

  assign ahead_move = ahead_live & (~issue_valid_q | issue_send);

  assign ahead_accept = ~ahead_valid_q | ahead_cancel | ahead_move;

  always_ff @(posedge clk) begin
    if (rst) begin
      ahead_valid_q <= 1'b0;
      ahead_opening_q <= 1'b0;
      ahead_fence_q <= 1'b0;
      issue_valid_q <= 1'b0;
      issue_fence_q <= 1'b0;
    end else begin
      if (emit) begin
        ahead_valid_q <= 1'b1;
        ahead_opening_q <= current_opening;
        ahead_fence_q <= fence_mark;
      end else begin
        if (ahead_move | ahead_cancel)
          ahead_valid_q <= 1'b0;
        ahead_opening_q <= 1'b0;
        ahead_fence_q <= ahead_fence_q | fence_mark;
      end
      if (ahead_move) begin
        issue_valid_q <= 1'b1;
        issue_fence_q <= ahead_fence_q | fence_mark;
      end else begin
        if (issue_send)
          issue_valid_q <= 1'b0;
        issue_fence_q <= issue_fence_q | fence_mark;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      ahead_tag_q <= current_tag;
      ahead_pos_q <= current_pos;
      ahead_ring_q <= current_ring;
      ahead_descriptor_q <= current_first + {6'b0, current_block};
      ahead_block_q <= current_block;
      ahead_entry_q <= current_entry;
      ahead_template_q <= current_template;
    end
    if (ahead_move) begin
      issue_tag_q <= ahead_tag_q;
      issue_descriptor_q <= ahead_descriptor_q;
      issue_block_q <= ahead_block_q;
      issue_entry_q <= ahead_entry_q;
      issue_template_q <= ahead_template_q;
    end
  end

  // the packet at the head of the table gets its tlast beat once nothing of it is left upstream
  logic [2:0]                  oldest_tag;
  logic                        oldest_allocated;
  logic                        after_valid;
  logic [2:0]                  after_tag;
  logic                        after_is_walk;
  logic                        after_other;
  logic                        oldest_finished;
  logic                        credit_ok;
  logic                        status_send;
  logic                        window_ready;
  logic                        last_known;
  logic                        not_last_known;
  logic                        window_last;
  logic                        record_issue;
  logic [CREDIT_BITS-1:0]      credit_q;
  logic [15:0]                 window_count_q;

  assign oldest_tag = packet_read_ptr_q[2:0];

  assign oldest_allocated = packet_read_ptr_q != packet_write_ptr_q;

  always_comb begin
    after_valid = 1'b1;
    after_tag = ahead_tag_q;
    after_is_walk = 1'b0;
    if (ahead_live) begin
      after_tag = ahead_tag_q;
    end else if (walk_has) begin
      after_tag = current_tag;
      after_is_walk = 1'b1;
    end else if (queue_ready) begin
      after_tag = queue_tag_q[head];
    end else if (answer_valid_q) begin
      after_tag = answer_tag_q;
    end else if (lookup_valid_q) begin
      after_tag = lookup_tag_q;
      after_is_walk = 1'b1;
    end else begin
      after_valid = 1'b0;
    end
  end

  assign after_other = after_valid ? (after_tag != oldest_tag) : (message_packet_q != packet_read_ptr_q);

  assign oldest_finished = issue_valid_q ? (issue_tag_q != oldest_tag) : after_other;

  assign credit_ok = credit_q != '0;

  assign status_send = oldest_allocated & oldest_finished & credit_ok;

  assign window_ready = issue_valid_q & (issue_tag_q == oldest_tag) & credit_ok & ~descriptor_access;

  assign last_known = after_other;

  assign not_last_known = after_valid & ~after_other & ~after_is_walk;

  assign issue_send = window_ready & (~packet_whole_q[oldest_tag] | last_known | not_last_known);

  assign window_last = packet_whole_q[oldest_tag] & last_known;

  assign record_issue = status_send | issue_send;

  assign retire = status_send | (issue_send & window_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_read_ptr_q <= '0;
      credit_q <= CREDIT_BITS'(RECORD_CREDITS);
      window_count_q <= '0;
    end else begin
      if (retire)
        packet_read_ptr_q <= packet_read_ptr_q + 4'd1;
      credit_q <= credit_q - {{(CREDIT_BITS-1){1'b0}}, record_issue} + {{(CREDIT_BITS-1){1'b0}}, rec_credit};
      if (retire)
        window_count_q <= '0;
      else if (issue_send && window_count_q != 16'hffff)
        window_count_q <= window_count_q + 16'd1;
    end
  end

  // descriptor tables, read with the window
  logic [127:0] descriptor_rdata0;
  logic [127:0] descriptor_rdata1;
  logic         table0_access;
  logic         table1_access;

  assign table0_access = tbl_req & (tbl_sel == 2'd1);

  assign table1_access = tbl_req & (tbl_sel == 2'd2);

  mdd_sram_256x128 u_desc_ram0 (
    .clk   (clk),
    .ce    (issue_send | table0_access),
    .we    (table0_access & tbl_write),
    .addr  (table0_access ? tbl_addr : issue_descriptor_q),
    .wdata (tbl_wdata),
    .rdata (descriptor_rdata0)
  );

  mdd_sram_256x128 u_desc_ram1 (
    .clk   (clk),
    .ce    (issue_send | table1_access),
    .we    (table1_access & tbl_write),
    .addr  (table1_access ? tbl_addr : issue_descriptor_q),
    .wdata (tbl_wdata),
    .rdata (descriptor_rdata1)
  );

  // window lines captured when an item enters the issue register, so a held item keeps no line
  logic signed [13:0]   entry_room;
  logic signed [13:0]   entry_length_room;
  logic [31:0]          entry_mask;
  logic [1:0][255:0]    issue_pair_q;
  logic [4:0]           issue_rotate_q;
  logic [31:0]          issue_mask_q;
  logic [511:0]         issue_shifted;
  logic [255:0]         issue_window;
  logic                 staged_valid_q;
  mdd_rec_info_t        staged_info_q;
  mdd_rec_info_t        record_info;
  logic [255:0]         staged_window_q;

  // bytes past the payload length, or past the bytes received once the packet has ended, read as zero
  assign entry_room = $signed({2'b0, packet_count_q[ahead_tag_q]}) - $signed({2'b0, ahead_pos_q});

  assign entry_length_room = $signed({3'b0, packet_length_q[ahead_tag_q]}) - $signed({2'b0, ahead_pos_q});

  always_comb begin
    for (int j = 0; j < 32; j++)
      entry_mask[j] = (entry_length_room > $signed(14'(j))) & (~packet_done_q[ahead_tag_q] | (entry_room > $signed(14'(j))));
  end

  always_ff @(posedge clk) begin
    if (ahead_move) begin
      issue_pair_q[0] <= line_q[ahead_ring_q[7:5]];
      issue_pair_q[1] <= line_q[3'(ahead_ring_q[7:5] + 3'd1)];
      issue_rotate_q <= ahead_ring_q[4:0];
      issue_mask_q <= entry_mask;
    end
  end

  assign issue_shifted = issue_pair_q >> {issue_rotate_q, 3'b000};

  always_comb begin
    for (int j = 0; j < 32; j++)
      issue_window[8*j +: 8] = issue_shifted[8*j +: 8] & {8{issue_mask_q[j]}};
  end

  always_comb begin
    record_info.status_only = status_send;
    record_info.last = status_send | window_last;
    record_info.status = packet_status_q[oldest_tag];
    record_info.template_id = status_send ? 6'd0 : issue_template_q;
    record_info.block = status_send ? 2'd0 : issue_block_q;
    record_info.entry = status_send ? 8'd0 : issue_entry_q;
    record_info.seq = packet_seq_q[oldest_tag];
    record_info.source = packet_source_q[oldest_tag];
    record_info.drained = packet_drained_q[oldest_tag];
    record_info.gap_skipped = packet_gap_q[oldest_tag];
    record_info.window_count = window_count_q;
  end

  always_ff @(posedge clk) begin
    if (rst)
      staged_valid_q <= 1'b0;
    else
      staged_valid_q <= record_issue;
  end

  always_ff @(posedge clk) begin
    staged_info_q <= record_info;
    staged_window_q <= issue_window;
  end

  // window registers, one copy per pair of extractors
  logic [127:0]      descriptor_low_q;
  logic [127:0]      descriptor_high_q;
  logic              rec_valid_q;
  mdd_rec_info_t     rec_info_q;

  (* keep *) logic [COPIES-1:0][255:0] win_copy_q;

  always_ff @(posedge clk) begin
    for (int c = 0; c < COPIES; c++)
      win_copy_q[c] <= staged_window_q;
    descriptor_low_q <= descriptor_rdata0;
    descriptor_high_q <= descriptor_rdata1;
    rec_info_q <= staged_info_q;
  end

  always_ff @(posedge clk) begin
    if (rst)
      rec_valid_q <= 1'b0;
    else
      rec_valid_q <= staged_valid_q;
  end

  always_comb begin
    for (int f = 0; f < NUM_FIELDS; f++) begin
      field_window[f] = win_copy_q[f / 2];
      field_desc[f] = (f < 4) ? descriptor_low_q[32 * (f % 4) +: 32] : descriptor_high_q[32 * (f % 4) +: 32];
    end
  end

  assign rec_valid = rec_valid_q;

  assign rec_info = rec_info_q;

  // directory write fence: acknowledged once every message that read the old word has issued its blocks
  logic [3:0]   open_count_q;
  logic [1:0]   fence_phase_q;
  logic [3:0]   fence_count_q;
  logic [3:0]   open_after;
  logic         fence_done;
  logic [1:0]   finish_q;

  // finish events are counted one cycle late, which only delays the acknowledge
  always_ff @(posedge clk) begin
    if (rst)
      finish_q <= '0;
    else
      finish_q <= finish_count;
  end

  assign open_after = open_count_q - {2'b0, finish_q};

  assign fence_mark = (directory_write & (open_after == 4'd0)) | ((fence_phase_q == FENCE_COUNT) & ({2'b0, finish_q} >= fence_count_q));

  assign fence_done = (fence_phase_q == FENCE_DRAIN) & ~(ahead_valid_q & ahead_fence_q) & ~(issue_valid_q & issue_fence_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      open_count_q <= '0;
      fence_phase_q <= FENCE_IDLE;
      fence_count_q <= '0;
    end else begin
      open_count_q <= open_after + {3'b0, lookup_go & lookup_known & ~lookup_overrun};
      if (directory_write) begin
        fence_phase_q <= (open_after == 4'd0) ? FENCE_DRAIN : FENCE_COUNT;
        fence_count_q <= open_after;
      end else if (fence_phase_q == FENCE_COUNT) begin
        if (fence_mark)
          fence_phase_q <= FENCE_DRAIN;
        fence_count_q <= fence_count_q - {2'b0, finish_q};
      end else if (fence_done) begin
        fence_phase_q <= FENCE_IDLE;
      end
    end
  end

  // ring responses
  logic        access_q;
  logic [1:0]  access_sel_q;
  logic        access_valid_bit_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_q <= 1'b0;
      tbl_ack <= 1'b0;
    end else begin
      access_q <= tbl_req & ~directory_write;
      tbl_ack <= access_q | fence_done;
    end
  end

  // the ring's request fields are stable only while a request is open, so take them with it
  always_ff @(posedge clk) begin
    if (tbl_req) begin
      access_sel_q <= tbl_sel;
      access_valid_bit_q <= template_valid_q[tbl_addr[5:0]];
    end
    if (access_q) begin
      case (access_sel_q)
        2'd0: tbl_rdata <= {96'b0, access_valid_bit_q, 3'b0, directory_rdata};
        2'd1: tbl_rdata <= descriptor_rdata0;
        2'd2: tbl_rdata <= descriptor_rdata1;
        default: tbl_rdata <= '0;
      endcase
    end
  end

  // line release: the oldest line any stage still reads
  logic [3:0]  walk_line_q;
  logic        walk_line_valid_q;
  logic        walk_line_valid;
  logic [8:0]  held;
  logic [3:0]  oldest;

  assign walk_line_valid = walk_has & (((current_tag == tail_tag_q) & ~tail_done_q) ? (tail_room >= -14'sd2) : ~past_end);

  always_ff @(posedge clk) begin
    if (rst)
      walk_line_valid_q <= 1'b0;
    else
      walk_line_valid_q <= walk_line_valid;
  end

  // a group's opening block reads its header three bytes before the block, while a root block
  // needs no header, so that the line held never moves back to a message header's line
  always_ff @(posedge clk) begin
    walk_line_q <= current_opening ? header_ring[8:5] : current_ring[8:5];
  end

  function automatic logic [8:0] hold_mark(input logic valid, input logic [3:0] seq);
    logic [3:0] back;
    back = write_seq_q - seq;
    hold_mark = (valid && back <= 4'd8) ? (9'd1 << back) : 9'd0;
  endfunction

  always_comb begin
    held = hold_mark(1'b1, message_line_q) | hold_mark(lookup_valid_q, lookup_line_q) | hold_mark(answer_valid_q, answer_ring_q[8:5]);
    for (int i = 0; i < QUEUE; i++)
      held = held | hold_mark({1'b0, 2'(i - 32'(queue_read_q[1:0]))} < queue_count, queue_ring_q[i][8:5]);
    held = held | hold_mark(walk_line_valid_q, walk_line_q) | hold_mark(ahead_valid_q, ahead_ring_q[8:5]) | 9'd1;
  end

  always_comb begin
    oldest = 4'd0;
    for (int d = 1; d <= 8; d++)
      if (held[d])
        oldest = 4'(d);
  end

  logic [3:0] release_next;
  logic [3:0] write_seq_next;
  logic [1:0] write_quad_next;
  logic [3:0] lines_used;
  logic [3:0] lines_held;
  logic [3:0] release_seq_q;
  logic [3:0] message_lag;
  logic       message_waits;
  logic [3:0] packets_used;

  assign release_next = write_seq_q - oldest;

  assign write_seq_next = data_fire ? beat_seq + {3'b0, beat_total[2]} : write_seq_q;

  assign write_quad_next = data_fire ? beat_total[1:0] : write_quad_q;

  // Lines in use, counted from the oldest line that a stage still reads. A beat writes lines up to
  // write_seq + 1 when the write line is partly filled and write_seq otherwise, so a beat is safe
  // while lines_used is at most 7 of the 8 lines. A beat adds at most one line in use and one
  // packet, and the oldest line read never moves back (every stage holds a line no older than the
  // stage before it did), so ready is registered from this cycle's count and seg_fire.
  assign lines_used = (write_seq_q - release_next) + {3'b0, write_quad_q != 2'd0};

  // The same count from the oldest line read one cycle before, which leaves one line more.
  assign lines_held = (write_seq_q - release_seq_q) + {3'b0, write_quad_q != 2'd0};

  // A beat is taken while at most 6 lines are held. The seventh line is lent only while the message
  // walk is two lines or more behind the write line: then the walk is what the buffer waits for, and
  // the line lets the merge run far enough ahead of it to cover the end beat and the cycle after it
  // at a change of packet. While the walk stands near the write line, the block walk is what the
  // buffer waits for, and a seventh line would only add windows waiting behind it, which a live
  // packet passed next would wait for.
  assign message_lag = write_seq_q - message_line_q;

  assign message_waits = message_lag >= 4'd2;

  assign packets_used = packet_write_ptr_q - packet_read_ptr_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_seq_q <= '0;
      write_quad_q <= '0;
      release_seq_q <= '0;
      seg_ready_q <= 1'b0;
    end else begin
      write_seq_q <= write_seq_next;
      write_quad_q <= write_quad_next;
      release_seq_q <= release_next;
      seg_ready_q <= (((lines_held + {3'b0, seg_fire}) <= 4'd6) | (message_waits & ((lines_used + {3'b0, seg_fire}) <= 4'd7)))
                     & ((packets_used + {3'b0, seg_fire}) <= 4'(PACKETS - 1));
    end
  end

  assign busy = oldest_allocated | (credit_q != CREDIT_BITS'(RECORD_CREDITS));

  // no beat writes over a line that a stage still reads, and the oldest line read never moves back
`ifndef SYNTHESIS
  // simulation only, which synthesis does not read. An assertion judges state once the domain's
  // internal reset has been asserted at least once, and from then on at every edge as before:
  // from a random start, as the chip powers up, the reset synchronizer's plain flops can hold the
  // internal reset released for its first edges, while no reset has yet defined the state.
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  logic [3:0] release_last;
  bit         release_known = 1'b0;

  always_ff @(posedge clk) begin
    release_last <= release_next;
    release_known <= !rst && reset_seen;
  end

  always_ff @(posedge clk) begin
    if (!rst && reset_seen && data_fire)
      assert (4'((|second_enable ? beat_seq_next : beat_seq) - release_next) <= 4'd7)
        else $error("line buffer overwrite");
    if (!rst && release_known)
      assert (4'(release_next - release_last) < 4'd8)
        else $error("line release moved back");
    // a take-up moves the walk forward, to a line no later than the one after the write line
    if (!rst && reset_seen && message_activate)
      assert (4'(message_base - message_line_q) <= 4'(write_seq_q + 4'd1 - message_line_q))
        else $error("take-up behind the message line");
  end
`endif

endmodule
