module mdd_rx_header #(
  parameter bit TCP = 1'b0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        eb_valid,
  output logic        eb_ready,
  input  logic [1:0]  eb_header,
  input  logic [63:0] eb_data,
  input  logic        eb_loss,
  input  logic        filter_addr_en,
  input  logic        filter_port_en,
  input  logic [31:0] filter_addr,
  input  logic [15:0] filter_port,
  output logic        hdr_valid,
  input  logic        hdr_ready,
  output logic        hdr_sop,
  output logic        hdr_end,
  output logic [63:0] hdr_data,
  output logic [3:0]  hdr_bytes,
  output logic [2:0]  hdr_status,
  output logic [10:0] hdr_length,
  output logic        cnt_filtered,
  output logic        cnt_overflow
);

  localparam logic [2:0] STATUS_GOOD = 3'd0;
  localparam logic [2:0] STATUS_FCS = 3'd1;
  localparam logic [2:0] STATUS_BLOCK = 3'd2;
  localparam logic [2:0] STATUS_TRUNCATED = 3'd3;

  localparam logic [31:0] CRC_POLY = 32'hEDB88320;

  // The first word of a lane-4 start is checked with its four preamble bytes zeroed, so the
  // check starts from the state that four zero bytes take to all ones.
  localparam logic [31:0] CRC_INIT_LANE0 = 32'hFFFFFFFF;
  localparam logic [31:0] CRC_INIT_LANE4 = 32'h9226F562;

  // The last word is checked whole with its unused bytes zeroed, so the good-frame residue
  // 0xDEBB20E3 is compared after 8 - k further zero bytes (index k = bytes of the terminate).
  localparam logic [7:0][31:0] CRC_RESIDUE = {
    32'h39DD08E2,
    32'h4E3D5E5C,
    32'h62932081,
    32'h9ADD2096,
    32'h19F6EB51,
    32'h1C759789,
    32'h94784E13,
    32'h842A3990
  };

  localparam logic [7:0] PROTOCOL = TCP ? 8'd6 : 8'd17;

  localparam int SILENCE_CYCLES = 64;

  function automatic logic [31:0] crc_serial(input logic [31:0] state, input logic [63:0] data);
    logic [31:0] crc;
    crc = state;
    for (int i = 0; i < 64; i++) begin
      crc = (crc >> 1) ^ ((crc[0] ^ data[i]) ? CRC_POLY : 32'd0);
    end
    return crc;
  endfunction

  // The update is linear in {data, state}, so each bit is an XOR reduction over a constant mask
  // rather than a 64-step chain.
  function automatic logic [31:0][95:0] crc_masks();
    logic [31:0][95:0] masks;
    logic [95:0] unit;
    logic [31:0] column;
    for (int position = 0; position < 96; position++) begin
      unit = 96'd1 << position;
      column = crc_serial(unit[31:0], unit[95:32]);
      for (int i = 0; i < 32; i++) begin
        masks[i][position] = column[i];
      end
    end
    return masks;
  endfunction

  localparam logic [31:0][95:0] CRC_MASKS = crc_masks();

  function automatic logic [7:0] byte_at(input logic [63:0] data, input logic [2:0] lane);
    return data[8*lane +: 8];
  endfunction

  // network order: the earlier byte is the high byte
  function automatic logic [15:0] half_at(input logic [63:0] data, input logic [1:0] pair);
    return {data[16*pair +: 8], data[16*pair+8 +: 8]};
  endfunction

  logic advance;
  logic take;

  // block decode
  logic [7:0]  block_type;
  logic        is_data;
  logic        is_control;
  logic        start_lane0;
  logic        start_lane4;
  logic        is_terminate;
  logic [2:0]  terminate_bytes;
  logic [7:0]  terminate_lanes;
  logic [7:1]  char_error;
  logic        terminate_error;
  logic [7:0]  keep_data;
  logic [7:0]  keep_shift;
  logic [63:0] shifted_data;

  // frame tracking
  logic        open_q;
  logic        phase_q;
  logic        preamble_q;
  logic [12:0] index_q;
  logic [5:0]  silence_q;
  logic        silence_end;

  // word stage
  logic        word_valid_d;
  logic        word_end_d;
  logic [2:0]  word_status_d;
  logic [63:0] word_data_d;

  logic        word_valid_q;
  logic        word_end_q;
  logic [2:0]  word_status_q;
  logic [2:0]  word_bytes_q;
  logic        word_phase_q;
  logic [12:0] word_index_q;
  logic [63:0] word_data_q;

  // header fields
  logic [7:0]  word_arrived;
  logic        word_first;
  logic [7:0]  ethertype_offset;
  logic        ethertype_hit;
  logic [15:0] ethertype;
  logic        vlan_now;
  logic        vlan;
  logic        inner_type_hit;
  logic [2:0]  ip_shift;
  logic [2:0]  version_case;
  logic [2:0]  length_case;
  logic [2:0][7:0] version_case_byte;
  logic [2:0][15:0] length_case_field;
  logic [2:0]  ip_reject;
  logic [15:0] total_length_now;
  logic [15:0] inner_type;
  logic        version_hit;
  logic        length_hit;
  logic        port_hit;
  logic        offset_hit;
  logic [3:0]  ihl_now;
  logic        reject_now;

  logic        vlan_q;
  logic [3:0]  ihl_q;
  logic [15:0] total_length_q;
  logic [3:0]  data_offset_q;
  logic        reject_q;
  logic [2:0]  length_known_q;
  logic [1:0]  offset_known_q;
  logic        payload_known;

  // derived offsets, in bytes from the first word's byte 0
  logic [4:0]  transport_shift;
  logic [7:0]  port_offset_q;
  logic [7:0]  data_offset_offset_q;
  logic [7:0]  payload_offset_q;
  logic [16:0] ip_payload_q;
  logic [16:0] payload_length_q;
  logic        length_ok_q;
  logic [16:0] needed_end_q;

  logic [31:0] crc_q;

  // payload stage
  logic        stage_valid_q;
  logic        stage_end_q;
  logic [2:0]  stage_status_q;
  logic [2:0]  stage_bytes_q;
  logic [12:0] stage_index_q;
  logic [15:0] stage_frame_end_q;
  logic [63:0] stage_data_q;
  logic        stage_reject_q;

  logic        decided_q;
  logic        passing_q;
  logic        sent_q;
  logic [15:0] remaining_q;
  logic        remaining_more_q;
  logic        remaining_last_q;
  logic        remaining_tail_q;
  logic [47:0] carry_q;

  logic        start_hit;
  logic        pass_now;
  logic        lane6;
  logic [2:0]  head_bytes;
  logic [63:0] head_data;
  logic [63:0] joined_data;
  logic        payload_fits;
  logic [15:0] remaining_less8;
  logic        length_last;
  logic        length_tail;
  logic        next_last;
  logic        next_tail;
  logic [2:0]  end_status;
  logic        crc_good;
  logic        truncated;

  logic        beat_valid;
  logic        beat_sop;
  logic [63:0] beat_data;
  logic [3:0]  beat_bytes;
  logic        beat_from_word;

  logic        final_valid_q;
  logic [63:0] final_data_q;
  logic [3:0]  final_bytes_q;
  logic        end_valid_q;
  logic [2:0]  end_status_q;

  logic        out_valid;
  logic        out_sop;
  logic        out_end;
  logic [63:0] out_data;
  logic [3:0]  out_bytes;
  logic [2:0]  out_status;

  logic        hdr_valid_q;
  logic        hdr_sop_q;
  logic [10:0] hdr_length_q;
  logic [10:0] skid_length_q;
  logic [10:0] packet_length_q;
  logic [10:0] out_length;
  logic        hdr_end_q;
  logic [63:0] hdr_data_q;
  logic [3:0]  hdr_bytes_q;
  logic [2:0]  hdr_status_q;
  logic        skid_valid_q;
  logic        skid_sop_q;
  logic        skid_end_q;
  logic [63:0] skid_data_q;
  logic [3:0]  skid_bytes_q;
  logic [2:0]  skid_status_q;

  logic        filtered_now;
  logic        cnt_filtered_q;
  logic        cnt_overflow_q;

  // the pipeline moves while the skid register is free
  assign advance = !skid_valid_q;

  assign eb_ready = advance;

  assign take = eb_valid && advance;

  // block decode
  assign block_type = eb_data[7:0];

  assign is_data = eb_header == 2'b01;

  assign is_control = eb_header == 2'b10;

  assign start_lane0 = is_control && block_type == 8'h78;

  assign start_lane4 = is_control && block_type == 8'h33;

  always_comb begin
    case (block_type)
      8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF: is_terminate = is_control;
      default: is_terminate = 1'b0;
    endcase
  end

  // bits 6:4 of every terminate type are its count of data bytes
  assign terminate_bytes = block_type[6:4];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      terminate_lanes[j] = terminate_bytes > 3'(j);
    end
  end

  // control character j of a terminate sits at bit 8 + 7j whatever the data count
  always_comb begin
    for (int j = 1; j < 8; j++) begin
      char_error[j] = eb_data[8+7*j +: 7] == 7'h1E && !terminate_lanes[j-1];
    end
  end

  assign terminate_error = |char_error;

  // Byte selects are decoded from the sync header and the count bits alone, so a control block
  // other than a terminate leaves shifted bytes in the word; no such word is ever valid.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      keep_data[j] = !eb_header[1] && !(preamble_q && j < 4);
      keep_shift[j] = eb_header[1] && terminate_lanes[j] && !(preamble_q && j < 4);
    end
  end

  assign shifted_data = {8'd0, eb_data[63:8]};

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      word_data_d[8*j +: 8] = ({8{keep_data[j]}} & eb_data[8*j +: 8]) | ({8{keep_shift[j]}} & shifted_data[8*j +: 8]);
    end
  end

  // frame tracking
  assign silence_end = open_q && advance && !eb_valid && silence_q == 6'(SILENCE_CYCLES - 1);

  always_comb begin
    word_valid_d = 1'b0;
    word_end_d = 1'b0;
    word_status_d = STATUS_GOOD;
    if (take && open_q) begin
      if (eb_loss) begin
        word_end_d = 1'b1;
        word_status_d = STATUS_TRUNCATED;
      end else if (is_data) begin
        word_valid_d = 1'b1;
      end else if (is_terminate) begin
        word_valid_d = 1'b1;
        word_end_d = 1'b1;
        word_status_d = terminate_error ? STATUS_BLOCK : STATUS_GOOD;
      end else begin
        word_end_d = 1'b1;
        word_status_d = STATUS_BLOCK;
      end
    end else if (silence_end) begin
      word_end_d = 1'b1;
      word_status_d = STATUS_BLOCK;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      open_q <= 1'b0;
      phase_q <= 1'b0;
      preamble_q <= 1'b0;
      index_q <= '0;
    end else if (take) begin
      if (start_lane0 || start_lane4) begin
        open_q <= 1'b1;
        phase_q <= start_lane4;
        preamble_q <= start_lane4;
        index_q <= '0;
      end else if (word_end_d) begin
        open_q <= 1'b0;
      end else if (word_valid_d) begin
        preamble_q <= 1'b0;
        if (index_q != '1) begin
          index_q <= index_q + 13'd1;
        end
      end
    end else if (silence_end) begin
      open_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || take || !open_q) begin
      silence_q <= '0;
    end else if (advance) begin
      silence_q <= silence_q + 6'd1;
    end
  end

  // word stage
  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid_q <= 1'b0;
      word_end_q <= 1'b0;
    end else if (advance) begin
      word_valid_q <= word_valid_d;
      word_end_q <= word_end_d;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      word_status_q <= word_status_d;
      word_bytes_q <= terminate_bytes;
      word_phase_q <= phase_q;
      word_index_q <= index_q;
      word_data_q <= word_data_d;
    end
  end

  // header fields, each taken from its byte offset as its word goes by
  // The terminate word holds zeros past the frame's last byte, so a field is taken or checked
  // only where its last byte arrived.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      word_arrived[j] = !word_end_q || 3'(j) < word_bytes_q;
    end
  end

  assign word_first = word_valid_q && word_index_q == '0;

  assign ethertype_offset = word_phase_q ? 8'd16 : 8'd12;

  assign ethertype_hit = word_valid_q && word_index_q == 13'(ethertype_offset[7:3]) && word_arrived[{ethertype_offset[2:1], 1'b1}];

  assign ethertype = half_at(word_data_q, ethertype_offset[2:1]);

  assign vlan_now = ethertype == 16'h8100;

  assign vlan = ethertype_hit ? vlan_now : vlan_q;

  assign inner_type_hit = vlan && word_valid_q && word_index_q == 13'd2 && word_arrived[{2'(ethertype_offset[2:1] + 2'd2), 1'b1}];

  // The IPv4 header starts at byte 14, 18 or 22 (a lane-4 start and a tag each add four). Its
  // fields are checked at all three places at once and the one-hot shift picks the result.
  assign ip_shift = {word_phase_q && vlan, word_phase_q != vlan, !word_phase_q && !vlan};

  function automatic logic hit_at(input logic valid, input logic [12:0] index, input logic [4:0] word);
    return valid && index == {8'd0, word};
  endfunction

  function automatic logic byte_in(input logic [7:0] arrived, input logic [2:0] lane);
    return arrived[lane];
  endfunction

  function automatic logic half_in(input logic [7:0] arrived, input logic [1:0] pair);
    return arrived[{pair, 1'b1}];
  endfunction

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      version_case[s] = hit_at(word_valid_q, word_index_q, 5'((14 + 4*s) / 8)) && byte_in(word_arrived, 3'(14 + 4*s));
      length_case[s] = hit_at(word_valid_q, word_index_q, 5'((16 + 4*s) / 8)) && half_in(word_arrived, 2'((16 + 4*s) / 2));
      version_case_byte[s] = byte_at(word_data_q, 3'(14 + 4*s));
      length_case_field[s] = half_at(word_data_q, 2'((16 + 4*s) / 2));
      ip_reject[s] = 1'b0;
      if (version_case[s] && (version_case_byte[s][7:4] != 4'd4 || version_case_byte[s][3:0] < 4'd5)) begin
        ip_reject[s] = 1'b1;
      end
      if (hit_at(word_valid_q, word_index_q, 5'((20 + 4*s) / 8)) && half_in(word_arrived, 2'((20 + 4*s) / 2)) && half_at(word_data_q, 2'((20 + 4*s) / 2))[13:0] != '0) begin
        ip_reject[s] = 1'b1;
      end
      if (hit_at(word_valid_q, word_index_q, 5'((23 + 4*s) / 8)) && byte_in(word_arrived, 3'(23 + 4*s)) && byte_at(word_data_q, 3'(23 + 4*s)) != PROTOCOL) begin
        ip_reject[s] = 1'b1;
      end
      if (filter_addr_en && hit_at(word_valid_q, word_index_q, 5'((30 + 4*s) / 8)) && half_in(word_arrived, 2'((30 + 4*s) / 2)) && half_at(word_data_q, 2'((30 + 4*s) / 2)) != filter_addr[31:16]) begin
        ip_reject[s] = 1'b1;
      end
      if (filter_addr_en && hit_at(word_valid_q, word_index_q, 5'((32 + 4*s) / 8)) && half_in(word_arrived, 2'((32 + 4*s) / 2)) && half_at(word_data_q, 2'((32 + 4*s) / 2)) != filter_addr[15:0]) begin
        ip_reject[s] = 1'b1;
      end
    end
  end

  assign version_hit = |(ip_shift & version_case);

  assign length_hit = |(ip_shift & length_case);

  always_comb begin
    ihl_now = '0;
    total_length_now = '0;
    for (int s = 0; s < 3; s++) begin
      if (ip_shift[s]) begin
        ihl_now = ihl_now | version_case_byte[s][3:0];
        total_length_now = total_length_now | length_case_field[s];
      end
    end
  end

  assign port_hit = length_known_q[1] && hit_at(word_valid_q, word_index_q, port_offset_q[7:3]) && half_in(word_arrived, port_offset_q[2:1]);

  assign offset_hit = TCP && length_known_q[1] && hit_at(word_valid_q, word_index_q, data_offset_offset_q[7:3]) && word_arrived[data_offset_offset_q[2:0]];

  assign inner_type = half_at(word_data_q, 2'(ethertype_offset[2:1] + 2'd2));

  always_comb begin
    reject_now = 1'b0;
    if (ethertype_hit && !vlan_now && ethertype != 16'h0800) begin
      reject_now = 1'b1;
    end
    if (inner_type_hit && inner_type != 16'h0800) begin
      reject_now = 1'b1;
    end
    if (|(ip_shift & ip_reject)) begin
      reject_now = 1'b1;
    end
    if (port_hit && filter_port_en && half_at(word_data_q, port_offset_q[2:1]) != filter_port) begin
      reject_now = 1'b1;
    end
    if (offset_hit && byte_at(word_data_q, data_offset_offset_q[2:0]) < 8'h50) begin
      reject_now = 1'b1;
    end
    if (payload_known && !length_ok_q) begin
      reject_now = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reject_q <= 1'b0;
      length_known_q <= '0;
      offset_known_q <= '0;
    end else if (advance) begin
      if (word_first || word_end_q) begin
        reject_q <= 1'b0;
        length_known_q <= '0;
        offset_known_q <= '0;
      end else begin
        reject_q <= reject_q | reject_now;
        length_known_q <= {length_known_q[1:0], length_known_q[0] | length_hit};
        offset_known_q <= {offset_known_q[0], offset_known_q[0] | offset_hit};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (ethertype_hit) begin
        vlan_q <= vlan_now;
      end
      if (version_hit) begin
        ihl_q <= ihl_now;
      end
      if (length_hit) begin
        total_length_q <= total_length_now;
      end
      if (offset_hit) begin
        data_offset_q <= byte_at(word_data_q, data_offset_offset_q[2:0])[7:4];
      end
    end
  end

  // derived offsets and lengths, settled before the words that use them arrive
  assign transport_shift = {4'd0, word_phase_q} + {4'd0, vlan_q} + {1'b0, ihl_q};

  always_ff @(posedge clk) begin
    if (advance) begin
      port_offset_q <= 8'd16 + {1'b0, transport_shift, 2'd0};
      data_offset_offset_q <= 8'd26 + {1'b0, transport_shift, 2'd0};
      if (TCP) begin
        payload_offset_q <= 8'd14 + {{1'b0, transport_shift} + {2'd0, data_offset_q}, 2'd0};
      end else begin
        payload_offset_q <= 8'd22 + {1'b0, transport_shift, 2'd0};
      end
      ip_payload_q <= {1'b0, total_length_q} - {11'd0, ihl_q, 2'd0};
      if (TCP) begin
        payload_length_q <= ip_payload_q - {11'd0, data_offset_q, 2'd0};
        length_ok_q <= !ip_payload_q[16] && (ip_payload_q[15:7] != '0 || ip_payload_q[6:0] >= {{1'b0, data_offset_q} + 5'd1, 2'd0});
      end else begin
        payload_length_q <= ip_payload_q - 17'd8;
        length_ok_q <= !ip_payload_q[16] && ip_payload_q[15:0] >= 16'd12;
      end
      needed_end_q <= payload_length_q + {9'd0, payload_offset_q} + 17'd4;
    end
  end

  assign payload_known = TCP ? length_known_q[2] && offset_known_q[1] : length_known_q[2];

  // frame check over every frame byte, the check sequence included
  // Each bit's update is summed from kept partial sums of one input byte each, so that every
  // synthesis of the stage gives the same cut points and its netlists prove against each other.
  logic [95:0]            crc_in;
  (* keep *) logic [31:0][11:0] crc_part;
  logic [31:0]            crc_next;

  assign crc_in = {word_data_q, word_first ? (word_phase_q ? CRC_INIT_LANE4 : CRC_INIT_LANE0) : crc_q};

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      for (int g = 0; g < 12; g++) begin
        crc_part[i][g] = ^(CRC_MASKS[i][8*g +: 8] & crc_in[8*g +: 8]);
      end
      crc_next[i] = ^crc_part[i];
    end
  end

  always_ff @(posedge clk) begin
    if (advance && word_valid_q) begin
      crc_q <= crc_next;
    end
  end

  // payload stage
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid_q <= 1'b0;
      stage_end_q <= 1'b0;
    end else if (advance) begin
      stage_valid_q <= word_valid_q;
      stage_end_q <= word_end_q;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage_status_q <= word_status_q;
      stage_bytes_q <= word_bytes_q;
      stage_index_q <= word_index_q;
      stage_frame_end_q <= {word_index_q, 3'd0} + {13'd0, word_bytes_q};
      stage_data_q <= word_data_q;
      stage_reject_q <= reject_q | reject_now;
    end
  end

  // payload byte 0 sits at lane 2 or lane 6 of its word
  assign lane6 = payload_offset_q[2];

  assign head_bytes = lane6 ? 3'd2 : 3'd6;

  assign head_data = lane6 ? {48'd0, stage_data_q[63:48]} : {16'd0, stage_data_q[63:16]};

  assign joined_data = lane6 ? {stage_data_q[47:0], carry_q[47:32]} : {stage_data_q[15:0], carry_q};

  assign start_hit = stage_valid_q && payload_known && !decided_q && stage_index_q == 13'(payload_offset_q[7:3]);

  assign pass_now = start_hit && !reject_q && length_ok_q;

  assign payload_fits = !lane6 && payload_length_q[15:3] == '0 && payload_length_q[2:0] != 3'd7;

  assign remaining_less8 = remaining_q - 16'd8;

  // Flags of the remaining count are kept in flops beside it, so the beat decision starts from
  // registers: last (1 to 8 bytes left) and tail (the rest fits in the word's upper part).
  assign length_last = payload_length_q[15:4] == '0 && (!payload_length_q[3] || payload_length_q[2:0] == '0);

  assign length_tail = payload_length_q[15:4] == '0 && payload_length_q[3] && payload_length_q[2:0] != '0 && payload_length_q[2:0] <= head_bytes;

  assign next_last = remaining_q[15:5] == '0 && (!remaining_q[4] || remaining_q[3:0] == '0);

  assign next_tail = remaining_q[15:5] == '0 && remaining_q[4] && remaining_q[3:0] != '0 && remaining_q[3:0] <= {1'b0, head_bytes};

  assign crc_good = crc_q == CRC_RESIDUE[stage_bytes_q];

  assign truncated = needed_end_q > {1'b0, stage_frame_end_q};

  always_comb begin
    beat_from_word = 1'b0;
    beat_sop = 1'b0;
    beat_data = joined_data;
    beat_bytes = 4'd8;
    if (pass_now && payload_fits) begin
      beat_from_word = 1'b1;
      beat_sop = 1'b1;
      beat_data = head_data;
      beat_bytes = payload_length_q[3:0];
    end else if (stage_valid_q && passing_q && remaining_more_q) begin
      beat_from_word = 1'b1;
      beat_sop = !sent_q;
      if (remaining_last_q) begin
        beat_bytes = remaining_q[3:0];
      end
    end
  end

  always_comb begin
    if (stage_status_q != STATUS_GOOD) begin
      end_status = stage_status_q;
    end else if (truncated) begin
      end_status = STATUS_TRUNCATED;
    end else if (!crc_good) begin
      end_status = STATUS_FCS;
    end else begin
      end_status = STATUS_GOOD;
    end
  end

  assign filtered_now = start_hit && !pass_now || stage_end_q && !decided_q && stage_reject_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      decided_q <= 1'b0;
      passing_q <= 1'b0;
      sent_q <= 1'b0;
      remaining_q <= '0;
      remaining_more_q <= 1'b0;
      remaining_last_q <= 1'b0;
      remaining_tail_q <= 1'b0;
      final_valid_q <= 1'b0;
      end_valid_q <= 1'b0;
    end else if (advance) begin
      if (final_valid_q) begin
        final_valid_q <= 1'b0;
      end else if (!beat_from_word && end_valid_q) begin
        end_valid_q <= 1'b0;
      end
      if (start_hit) begin
        decided_q <= 1'b1;
        passing_q <= pass_now;
        remaining_q <= pass_now && !payload_fits ? payload_length_q[15:0] : '0;
        remaining_more_q <= pass_now && !payload_fits && payload_length_q[15:0] != '0;
        remaining_last_q <= length_last;
        remaining_tail_q <= length_tail;
        sent_q <= pass_now && payload_fits;
      end else if (beat_from_word) begin
        sent_q <= 1'b1;
        if (remaining_tail_q) begin
          final_valid_q <= 1'b1;
        end
        remaining_q <= remaining_last_q || remaining_tail_q ? '0 : remaining_less8;
        remaining_more_q <= !remaining_last_q && !remaining_tail_q;
        remaining_last_q <= next_last;
        remaining_tail_q <= next_tail;
      end
      if (stage_end_q) begin
        decided_q <= 1'b0;
        passing_q <= 1'b0;
        sent_q <= 1'b0;
        remaining_q <= '0;
        remaining_more_q <= 1'b0;
        if (sent_q || beat_from_word) begin
          end_valid_q <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (stage_valid_q) begin
        carry_q <= stage_data_q[63:16];
      end
      if (beat_from_word) begin
        final_data_q <= head_data;
        final_bytes_q <= remaining_less8[3:0];
      end
      if (stage_end_q) begin
        end_status_q <= end_status;
      end
    end
  end

  // one beat a cycle: a held last beat first, then the word's beat, then a held end
  always_comb begin
    out_valid = 1'b1;
    out_sop = 1'b0;
    out_end = 1'b0;
    out_data = beat_data;
    out_bytes = beat_bytes;
    out_status = STATUS_GOOD;
    if (final_valid_q) begin
      out_data = final_data_q;
      out_bytes = final_bytes_q;
    end else if (beat_from_word) begin
      out_sop = beat_sop;
    end else if (end_valid_q) begin
      out_end = 1'b1;
      out_bytes = '0;
      out_status = end_status_q;
    end else begin
      out_valid = 1'b0;
    end
  end

  assign beat_valid = out_valid;

  // payload length for the message unit, valid with sop
  assign out_length = start_hit ? payload_length_q[10:0] : packet_length_q;

  always_ff @(posedge clk) begin
    if (advance && start_hit) begin
      packet_length_q <= payload_length_q[10:0];
    end
  end

  // output register and skid register
  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (advance) begin
      if (beat_valid && hdr_valid_q && !hdr_ready) begin
        skid_valid_q <= 1'b1;
      end else if (beat_valid || hdr_ready) begin
        hdr_valid_q <= beat_valid;
      end
    end else if (hdr_ready) begin
      skid_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (beat_valid && hdr_valid_q && !hdr_ready) begin
        skid_sop_q <= out_sop;
        skid_end_q <= out_end;
        skid_data_q <= out_data;
        skid_bytes_q <= out_bytes;
        skid_status_q <= out_status;
        skid_length_q <= out_length;
      end else if (beat_valid) begin
        hdr_sop_q <= out_sop;
        hdr_end_q <= out_end;
        hdr_data_q <= out_data;
        hdr_bytes_q <= out_bytes;
        hdr_status_q <= out_status;
        hdr_length_q <= out_length;
      end
    end else if (hdr_ready) begin
      hdr_sop_q <= skid_sop_q;
      hdr_end_q <= skid_end_q;
      hdr_data_q <= skid_data_q;
      hdr_bytes_q <= skid_bytes_q;
      hdr_status_q <= skid_status_q;
      hdr_length_q <= skid_length_q;
    end
  end

  assign hdr_valid = hdr_valid_q;
  assign hdr_sop = hdr_sop_q;
  assign hdr_end = hdr_end_q;
  assign hdr_data = hdr_data_q;
  assign hdr_bytes = hdr_bytes_q;
  assign hdr_status = hdr_status_q;
  assign hdr_length = hdr_length_q;

  // counters
  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_filtered_q <= 1'b0;
      cnt_overflow_q <= 1'b0;
    end else begin
      cnt_filtered_q <= advance && filtered_now;
      cnt_overflow_q <= take && eb_loss;
    end
  end

  assign cnt_filtered = cnt_filtered_q;
  assign cnt_overflow = cnt_overflow_q;

endmodule
