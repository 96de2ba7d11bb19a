`timescale 1ns / 1ps

package mdd_ref_pkg;

  typedef byte unsigned byte_q[$];
  typedef logic [65:0] block_q[$];

  // fields that the decoder places: descriptors 0 to 3 of table 0 and 0 to 1 of table 1
  localparam int NUM_FIELDS = 6;

  localparam int STATUS_GOOD = 0;
  localparam int STATUS_FCS = 1;
  localparam int STATUS_BLOCK = 2;
  localparam int STATUS_TRUNCATED = 3;
  localparam int STATUS_ABORTED = 4;

  localparam logic [1:0] SYNC_DATA = 2'b01;
  localparam logic [1:0] SYNC_CONTROL = 2'b10;

  localparam logic [65:0] IDLE_BLOCK = {SYNC_CONTROL, 64'h0000_0000_0000_001E};
  localparam logic [65:0] START_BLOCK = {SYNC_CONTROL, 64'hD555_5555_5555_5578};

  // one window record as the message unit and extractors must give it
  typedef struct {
    logic [255:0] data;
    logic [7:0] nulls;
    logic [5:0] template_id;
    logic [1:0] block;
    logic [7:0] entry;
    int message;
    int last_byte;
  } window_t;

  typedef window_t window_q[$];

  typedef struct {
    int start;
    int size;
    int template_id;
  } message_t;

  typedef message_t message_q[$];

  // xorshift, so the data does not depend on the simulator's seed
  class prng;
    logic [31:0] state;

    function new(logic [31:0] seed);
      state = (seed == 0) ? 32'h1234_5678 : seed;
    endfunction

    function logic [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    // biased toward all ones, zero and the sign bit so that null checks fire
    function byte unsigned field_byte();
      logic [31:0] r;
      r = next();
      if (r[4:0] < 6)
        return 8'hFF;
      if (r[4:0] < 9)
        return 8'h00;
      if (r[4:0] < 11)
        return 8'h80;
      return r[15:8];
    endfunction
  endclass

  function automatic logic [31:0] crc32(byte_q bytes);
    logic [31:0] c;
    c = 32'hFFFF_FFFF;
    foreach (bytes[i]) begin
      c ^= {24'h0, bytes[i]};
      repeat (8)
        c = c[0] ? ((c >> 1) ^ 32'hEDB8_8320) : (c >> 1);
    end
    return ~c;
  endfunction

  function automatic void put16le(ref byte_q q, input int value);
    q.push_back(value[7:0]);
    q.push_back(value[15:8]);
  endfunction

  function automatic void put32le(ref byte_q q, input logic [31:0] value);
    for (int i = 0; i < 4; i++)
      q.push_back(value[8*i +: 8]);
  endfunction

  function automatic void put16be(ref byte_q q, input logic [15:0] value);
    q.push_back(value[15:8]);
    q.push_back(value[7:0]);
  endfunction

  function automatic void put32be(ref byte_q q, input logic [31:0] value);
    for (int i = 3; i >= 0; i--)
      q.push_back(value[8*i +: 8]);
  endfunction

  function automatic int get16(byte_q q, int pos);
    int value;
    value = 0;
    for (int i = 0; i < 2; i++)
      if (pos + i < q.size())
        value |= int'(q[pos + i]) << (8 * i);
    return value;
  endfunction

  function automatic int get8(byte_q q, int pos);
    return (pos < q.size()) ? int'(q[pos]) : 0;
  endfunction

  // frame
  class frame_cfg;
    bit tcp;
    bit vlan;
    int ip_option_words;
    int tcp_words = 5;
    logic [31:0] dst_ip;
    logic [15:0] dst_port;
    logic [15:0] ethertype = 16'h0800;
    logic [3:0] ip_version = 4;
    bit more_fragments;
    int fragment_offset;
    int trailer;
    int cut_bytes;
    bit bad_fcs;
    bit lane4_start;

    function frame_cfg copy();
      frame_cfg c;
      c = new();
      c.tcp = tcp;
      c.vlan = vlan;
      c.ip_option_words = ip_option_words;
      c.tcp_words = tcp_words;
      c.dst_ip = dst_ip;
      c.dst_port = dst_port;
      c.ethertype = ethertype;
      c.ip_version = ip_version;
      c.more_fragments = more_fragments;
      c.fragment_offset = fragment_offset;
      c.trailer = trailer;
      c.cut_bytes = cut_bytes;
      c.bad_fcs = bad_fcs;
      c.lane4_start = lane4_start;
      return c;
    endfunction

    function int payload_offset();
      return 14 + (vlan ? 4 : 0) + 20 + 4 * ip_option_words + (tcp ? 4 * tcp_words : 8);
    endfunction
  endclass

  function automatic byte_q build_frame(frame_cfg cfg, byte_q payload);
    byte_q f;
    byte_q ip;
    logic [31:0] sum;
    logic [31:0] fcs;
    int ip_header;
    int l4_header;
    int total;

    // ethernet
    f.push_back(8'h01); f.push_back(8'h00); f.push_back(8'h5E);
    f.push_back(8'h21); f.push_back(cfg.dst_ip[15:8]); f.push_back(cfg.dst_ip[7:0]);
    f.push_back(8'h02); f.push_back(8'h1B); f.push_back(8'h21);
    f.push_back(8'h3C); f.push_back(8'h4D); f.push_back(cfg.tcp ? 8'h5F : 8'h5E);
    if (cfg.vlan) begin
      put16be(f, 16'h8100);
      put16be(f, 16'h0123);
    end
    put16be(f, cfg.ethertype);

    // ipv4
    ip_header = 20 + 4 * cfg.ip_option_words;
    l4_header = cfg.tcp ? 4 * cfg.tcp_words : 8;
    total = ip_header + l4_header + payload.size();
    ip.push_back({cfg.ip_version, 4'(ip_header / 4)});
    ip.push_back(8'h00);
    put16be(ip, 16'(total));
    put16be(ip, 16'h4A31);
    put16be(ip, {1'b0, 1'b0, cfg.more_fragments, 13'(cfg.fragment_offset)});
    ip.push_back(8'd32);
    ip.push_back(cfg.tcp ? 8'd6 : 8'd17);
    put16be(ip, 16'h0000);
    put32be(ip, 32'h0A01_0203);
    put32be(ip, cfg.dst_ip);
    for (int i = 0; i < 4 * cfg.ip_option_words; i++)
      ip.push_back((i == 4 * cfg.ip_option_words - 1) ? 8'h00 : 8'h01);
    sum = 0;
    for (int i = 0; i < ip_header; i += 2)
      sum += {16'h0, ip[i], ip[i + 1]};
    sum = (sum & 32'hFFFF) + (sum >> 16);
    sum = (sum & 32'hFFFF) + (sum >> 16);
    ip[10] = ~sum[15:8];
    ip[11] = ~sum[7:0];
    foreach (ip[i])
      f.push_back(ip[i]);

    // udp or tcp
    if (cfg.tcp) begin
      put16be(f, 16'd10110);
      put16be(f, cfg.dst_port);
      put32be(f, 32'h1000_0000 + payload.size());
      put32be(f, 32'h0000_0001);
      f.push_back({4'(cfg.tcp_words), 4'h0});
      f.push_back(8'h18);
      put16be(f, 16'hFFFF);
      put16be(f, 16'h0000);
      put16be(f, 16'h0000);
      for (int i = 20; i < 4 * cfg.tcp_words; i++)
        f.push_back(8'h01);
    end else begin
      put16be(f, 16'd14310);
      put16be(f, cfg.dst_port);
      put16be(f, 16'(8 + payload.size()));
      put16be(f, 16'h0000);
    end

    foreach (payload[i])
      f.push_back(payload[i]);

    // padding to the minimum frame, and any bytes past the datagram
    while (f.size() < 60)
      f.push_back(8'h00);
    for (int i = 0; i < cfg.trailer; i++)
      f.push_back(8'(8'hA5 ^ i));

    // a frame that ends before the IPv4 total length
    for (int i = 0; i < cfg.cut_bytes; i++)
      void'(f.pop_back());

    fcs = crc32(f);
    if (cfg.bad_fcs)
      fcs ^= 32'h0000_0100;
    put32le(f, fcs);
    return f;
  endfunction

  function automatic logic [65:0] data_block(byte_q bytes, int pos);
    logic [63:0] d;
    for (int i = 0; i < 8; i++)
      d[8*i +: 8] = bytes[pos + i];
    return {SYNC_DATA, d};
  endfunction

  // 64b/66b blocks of one frame, start to terminate
  function automatic block_q encode_frame(byte_q frame, bit lane4_start);
    block_q blocks;
    byte_q stream;
    logic [63:0] d;
    int pos;
    int rest;
    byte unsigned terminate_type[8] = '{8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF};

    if (lane4_start) begin
      blocks.push_back({SYNC_CONTROL, 64'h5555_5500_0000_0033});
      stream = '{8'h55, 8'h55, 8'h55, 8'hD5};
    end else begin
      blocks.push_back(START_BLOCK);
    end
    foreach (frame[i])
      stream.push_back(frame[i]);

    pos = 0;
    while (stream.size() - pos >= 8) begin
      blocks.push_back(data_block(stream, pos));
      pos += 8;
    end
    rest = stream.size() - pos;
    d = 64'h0;
    d[7:0] = terminate_type[rest];
    for (int i = 0; i < rest; i++)
      d[8*(i + 1) +: 8] = stream[pos + i];
    blocks.push_back({SYNC_CONTROL, d});
    return blocks;
  endfunction

  // block index (start block is 0) that carries a byte of the frame
  function automatic int frame_byte_block(int frame_byte, bit lane4_start);
    return 1 + (frame_byte + (lane4_start ? 4 : 0)) / 8;
  endfunction

  // descriptors and schema
  function automatic logic [31:0] descriptor(int offset, int size_code, bit is_signed,
                                             bit null_check, int dest, int width_code);
    logic [31:0] d;
    d = 32'h0;
    d[4:0] = 5'(offset);
    d[6:5] = 2'(size_code);
    d[7] = is_signed;
    d[8] = null_check;
    d[9] = 1'b1;
    d[14:10] = 5'(dest);
    d[16:15] = 2'(width_code);
    return d;
  endfunction

  class schema_t;
    logic [27:0] directory[64];
    bit valid[64];
    logic [127:0] table0[256];
    logic [127:0] table1[256];

    function new();
      foreach (directory[i]) begin
        directory[i] = 28'h0;
        valid[i] = 0;
      end
      foreach (table0[i]) begin
        table0[i] = 128'h0;
        table1[i] = 128'h0;
      end
    endfunction

    function schema_t copy();
      schema_t c;
      c = new();
      c.directory = directory;
      c.valid = valid;
      c.table0 = table0;
      c.table1 = table1;
      return c;
    endfunction

    function logic [31:0] desc(int word, int field);
      if (field < 4)
        return table0[word][32*field +: 32];
      return table1[word][32*(field - 4) +: 32];
    endfunction
  endclass

  function automatic logic [255:0] window_bytes(byte_q payload, int start);
    logic [255:0] w;
    w = '0;
    for (int i = 0; i < 32; i++)
      if (start + i >= 0 && start + i < payload.size())
        w[8*i +: 8] = payload[start + i];
    return w;
  endfunction

  function automatic void place_field(ref logic [255:0] record, ref logic [7:0] nulls,
                                      input logic [31:0] d, input int field, input logic [255:0] w);
    int offset;
    int size;
    int dest;
    int width;
    logic [63:0] value;
    logic [63:0] null_value;
    bit is_null;

    if (!d[9])
      return;
    offset = int'(d[4:0]);
    size = 1 << d[6:5];
    dest = int'(d[14:10]);
    width = 1 << d[16:15];

    value = 64'h0;
    for (int i = 0; i < size; i++)
      if (offset + i < 32)
        value[8*i +: 8] = w[8*(offset + i) +: 8];

    null_value = d[7] ? (64'h1 << (8 * size - 1)) : ((size == 8) ? '1 : ((64'h1 << (8 * size)) - 1));
    is_null = d[8] && (value == null_value);

    if (d[7] && value[8 * size - 1])
      for (int i = size; i < 8; i++)
        value[8*i +: 8] = 8'hFF;

    for (int i = 0; i < width; i++)
      if (dest + i < 32)
        record[8*(dest + i) +: 8] = is_null ? 8'h00 : value[8*i +: 8];
    if (is_null)
      nulls[field] = 1'b1;
  endfunction

  function automatic window_t make_window(byte_q payload, int start, schema_t s, int word,
                                          int template_id, int block, int entry, int message);
    window_t r;
    logic [255:0] w;
    w = window_bytes(payload, start);
    r.data = '0;
    r.nulls = 8'h0;
    for (int k = 0; k < NUM_FIELDS; k++)
      place_field(r.data, r.nulls, s.desc(word, k), k, w);
    r.template_id = 6'(template_id);
    r.block = 2'(block);
    r.entry = 8'(entry);
    r.message = message;
    // a window reaching past the payload end completes only with the frame
    r.last_byte = (start + 31 < payload.size()) ? start + 31 : -1;
    return r;
  endfunction

  // message boundaries do not depend on the schema
  function automatic message_q parse_messages(byte_q payload);
    message_q q;
    message_t m;
    int pos;
    pos = 12;
    while (pos < payload.size()) begin
      m.start = pos;
      m.size = get16(payload, pos);
      m.template_id = get16(payload, pos + 4);
      if (m.size < 10 || pos + m.size > payload.size())
        break;
      q.push_back(m);
      pos += m.size;
    end
    return q;
  endfunction

  function automatic bit template_known(message_t m, schema_t s);
    return m.template_id < 64 && s.valid[m.template_id];
  endfunction

  function automatic window_q message_windows(byte_q payload, message_t m, int index, schema_t s);
    window_q q;
    logic [27:0] dir;
    int first;
    int groups;
    int offset;
    int entry_length;
    int count;

    if (!template_known(m, s))
      return q;
    dir = s.directory[m.template_id];
    first = int'(dir[7:0]);
    groups = int'(dir[9:8]);

    q.push_back(make_window(payload, m.start + 10, s, first, m.template_id, 0, 0, index));
    offset = m.start + 10 + get16(payload, m.start + 2);
    for (int g = 1; g <= groups; g++) begin
      entry_length = get16(payload, offset);
      count = get8(payload, offset + 2);
      offset += 3;
      for (int e = 0; e < count; e++) begin
        q.push_back(make_window(payload, offset, s, (first + g) % 256, m.template_id, g, e, index));
        offset += entry_length;
      end
    end
    return q;
  endfunction

  function automatic window_q packet_windows(byte_q payload, schema_t s, output int unknown);
    window_q all;
    window_q one;
    message_q messages;
    messages = parse_messages(payload);
    unknown = 0;
    foreach (messages[i]) begin
      if (!template_known(messages[i], s))
        unknown++;
      one = message_windows(payload, messages[i], i, s);
      foreach (one[j])
        all.push_back(one[j]);
    end
    return all;
  endfunction

  // sbe packet
  class message_spec;
    int template_id;
    int root_length;
    int entry_length[3];
    int count[3];
    int groups;
    int tail;
    int size_delta;
  endclass

  function automatic void put_message(ref byte_q p, input message_spec m, input prng r);
    int size;
    size = 10 + m.root_length + m.tail;
    for (int g = 0; g < m.groups; g++)
      size += 3 + m.entry_length[g] * m.count[g];
    put16le(p, size + m.size_delta);
    put16le(p, m.root_length);
    put16le(p, m.template_id);
    put16le(p, 1);
    put16le(p, 9);
    repeat (m.root_length)
      p.push_back(r.field_byte());
    for (int g = 0; g < m.groups; g++) begin
      put16le(p, m.entry_length[g]);
      p.push_back(8'(m.count[g]));
      repeat (m.entry_length[g] * m.count[g])
        p.push_back(r.field_byte());
    end
    repeat (m.tail)
      p.push_back(r.field_byte());
  endfunction

  function automatic byte_q packet_header(logic [31:0] seq);
    byte_q p;
    put32le(p, seq);
    put32le(p, 32'h5F00_0000 ^ seq);
    put32le(p, 32'h1700_0000);
    return p;
  endfunction

  function automatic logic [255:0] status_record(logic [31:0] seq, int windows);
    logic [255:0] d;
    d = '0;
    d[31:0] = seq;
    d[47:32] = (windows > 65535) ? 16'hFFFF : 16'(windows);
    return d;
  endfunction

  function automatic logic [47:0] window_user(window_t w, int source, bit drained, bit gap_skipped,
                                              logic [31:0] seq);
    logic [47:0] u;
    u = '0;
    u[7:0] = w.nulls;
    u[13:8] = w.template_id;
    u[15:14] = w.block;
    u[23:16] = w.entry;
    u[28] = gap_skipped;
    u[30:29] = 2'(source);
    u[31] = drained;
    u[47:32] = seq[15:0];
    return u;
  endfunction

  // serial-number arithmetic
  function automatic bit seq_ahead(logic [31:0] s, logic [31:0] x);
    logic [31:0] d;
    d = s - x;
    return d != 0 && !d[31];
  endfunction

  function automatic bit seq_behind(logic [31:0] s, logic [31:0] x);
    logic [31:0] d;
    d = s - x;
    return d[31];
  endfunction

endpackage
