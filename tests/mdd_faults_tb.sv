`timescale 1ns / 1ps

module mdd_faults_tb;

  import mdd_ref_pkg::*;
  import mdd_stim_pkg::*;

  localparam int LANE_A = 0;
  localparam int LANE_B = 1;
  localparam int LANE_R = 2;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_COMMAND = 16'h0001;
  localparam logic [15:0] REG_FILTER_ENABLE = 16'h0002;
  localparam logic [15:0] REG_A_ADDRESS = 16'h0004;
  localparam logic [15:0] REG_A_PORT = 16'h0005;
  localparam logic [15:0] REG_B_ADDRESS = 16'h0006;
  localparam logic [15:0] REG_B_PORT = 16'h0007;
  localparam logic [15:0] REG_R_ADDRESS = 16'h0008;
  localparam logic [15:0] REG_R_PORT = 16'h0009;
  localparam logic [15:0] REG_NEXT_SEQ = 16'h0010;
  localparam logic [15:0] REG_PARK_HEAD = 16'h0011;
  localparam logic [15:0] REG_STATUS = 16'h0012;
  localparam logic [15:0] CNT_DUPLICATE = 16'h0021;
  localparam logic [15:0] CNT_FILTERED = 16'h0023;
  localparam logic [15:0] CNT_PARK_DROP = 16'h0024;
  localparam logic [15:0] CNT_REPLAY_DISCARD = 16'h0025;
  localparam logic [15:0] CNT_OVERFLOW = 16'h0029;
  localparam logic [15:0] REG_DIRECTORY = 16'h1000;
  localparam logic [15:0] REG_DESC0 = 16'h2000;
  localparam logic [15:0] REG_DESC1 = 16'h3000;

  localparam logic [31:0] A_ADDRESS = 32'hEF01_0101;
  localparam logic [15:0] A_PORT = 16'd14310;
  localparam logic [31:0] B_ADDRESS = 32'hEF01_0102;
  localparam logic [15:0] B_PORT = 16'd14311;
  localparam logic [31:0] R_ADDRESS = 32'h0A00_0064;
  localparam logic [15:0] R_PORT = 16'd10001;

  // template 5 reads descriptor words 7 (root) and 8 (its one group)
  localparam int TEMPLATE = 5;
  localparam int FIRST_WORD = 7;

  parameter real WATCHDOG_NS = 50000.0;

  // clocks
  localparam int CLOCKS = 4;
  real clock_period[CLOCKS] = '{2.48244, 2.48244, 6.20617, 10.0};
  real clock_start[CLOCKS];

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
  logic [1:0] rxa_header = 2'b00;
  logic [63:0] rxa_data = '0;
  logic rxb_valid = 1'b0;
  logic [1:0] rxb_header = 2'b00;
  logic [63:0] rxb_data = '0;
  logic rxr_valid = 1'b0;
  logic [1:0] rxr_header = 2'b00;
  logic [63:0] rxr_data = '0;

  wire [255:0] m_axis_tdata;
  wire [47:0] m_axis_tuser;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  logic m_axis_tready = 1'b1;

  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [15:0] ring_out_data;
  wire [7:0] scan_out;

  mdd dut (
    .rxa_clk(rxa_clk),
    .rxa_rst_n(rxa_rst_n),
    .rxa_valid(rxa_valid),
    .rxa_header(rxa_header),
    .rxa_data(rxa_data),
    .rxb_clk(rxb_clk),
    .rxb_rst_n(rxb_rst_n),
    .rxb_valid(rxb_valid),
    .rxb_header(rxb_header),
    .rxb_data(rxb_data),
    .rxr_clk(rxr_clk),
    .rxr_rst_n(rxr_rst_n),
    .rxr_valid(rxr_valid),
    .rxr_header(rxr_header),
    .rxr_data(rxr_data),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // edges on the 1 ps grid from their exact times keep each nominal period on average, and the
  // start phases come from the simulator's seed
  function automatic longint edge_ps(int i, longint k);
    return longint'((clock_start[i] + k * clock_period[i] / 2.0) * 1000.0);
  endfunction

  task automatic run_clock(int i);
    longint k;
    realtime now;
    k = 0;
    forever begin
      now = $realtime;
      #(edge_ps(i, k) / 1000.0 - now);
      case (i)
        LANE_A: rxa_clk = !k[0];
        LANE_B: rxb_clk = !k[0];
        LANE_R: rxr_clk = !k[0];
        default: ring_clk = !k[0];
      endcase
      k++;
    end
  endtask

  initial begin
    for (int i = 0; i < CLOCKS; i++)
      clock_start[i] = (100 + $urandom_range(int'(clock_period[i] * 1000.0))) / 1000.0;
    fork
      run_clock(LANE_A);
      run_clock(LANE_B);
      run_clock(LANE_R);
      run_clock(3);
    join_none
    #0.137;
    forever begin
      core_clk = 1'b1;
      #0.444;
      core_clk = 1'b0;
      #0.445;
    end
  end

  // run state
  string case_name;
  int checks = 0;
  int failures = 0;
  bit finished = 0;
  int core_cycle = 0;

  function automatic void note(string message);
    $display("%s: %0.3f ns: %s", case_name, $realtime, message);
  endfunction

  function automatic void check(bit ok, string what);
    checks++;
    if (ok) begin
      $display("%s: ok: %s", case_name, what);
    end else begin
      failures++;
      $display("%s: FAILED: %s", case_name, what);
    end
  endfunction

  function automatic void finish_case(string reason);
    if (finished)
      return;
    finished = 1;
    if (reason != "")
      check(0, reason);
    note($sformatf("end after %0d core cycles", core_cycle));
    if (failures == 0)
      $display("faults: %s PASS %0d checks", case_name, checks);
    else
      $display("faults: %s FAIL %0d of %0d checks", case_name, failures, checks);
    $finish;
  endfunction

  // lanes, a block on every edge and idle blocks between frames
  lane_feed feed[3];
  frame_cfg lane_cfg[3];
  frame_rec sent[logic [33:0]];
  logic [31:0] full_seq[logic [17:0]];

  initial begin
    foreach (feed[i]) begin
      feed[i] = new(0);
      lane_cfg[i] = new();
    end
    lane_cfg[LANE_A].dst_ip = A_ADDRESS;
    lane_cfg[LANE_A].dst_port = A_PORT;
    lane_cfg[LANE_B].dst_ip = B_ADDRESS;
    lane_cfg[LANE_B].dst_port = B_PORT;
    lane_cfg[LANE_R].dst_ip = R_ADDRESS;
    lane_cfg[LANE_R].dst_port = R_PORT;
    lane_cfg[LANE_R].tcp = 1;
  end

  always @(posedge rxa_clk) begin
    bit valid;
    logic [65:0] block;
    feed[LANE_A].step($realtime, valid, block);
    rxa_valid <= valid;
    rxa_header <= block[65:64];
    rxa_data <= block[63:0];
  end

  always @(posedge rxb_clk) begin
    bit valid;
    logic [65:0] block;
    feed[LANE_B].step($realtime, valid, block);
    rxb_valid <= valid;
    rxb_header <= block[65:64];
    rxb_data <= block[63:0];
  end

  always @(posedge rxr_clk) begin
    bit valid;
    logic [65:0] block;
    feed[LANE_R].step($realtime, valid, block);
    rxr_valid <= valid;
    rxr_header <= block[65:64];
    rxr_data <= block[63:0];
  end

  function automatic frame_rec send(int lane, logic [31:0] seq, byte_q payload, int gap = 3, bit record = 1,
                                    bit bad_fcs = 0);
    frame_cfg cfg;
    block_q blocks;
    frame_rec fr;
    cfg = lane_cfg[lane].copy();
    cfg.bad_fcs = bad_fcs;
    blocks = encode_frame(build_frame(cfg, payload), 1'b0);
    fr = new(lane, seq, payload, cfg, blocks.size());
    feed[lane].push_blocks(blocks, fr);
    feed[lane].push_idle(gap);
    if (record) begin
      sent[{2'(lane), seq}] = fr;
      full_seq[{2'(lane), seq[15:0]}] = seq;
    end
    return fr;
  endfunction

  function automatic frame_rec send_bytes(int lane, byte_q frame, int gap = 6, bit lane4_start = 0);
    block_q blocks;
    frame_rec fr;
    frame_cfg cfg;
    byte_q none;
    cfg = lane_cfg[lane].copy();
    cfg.lane4_start = lane4_start;
    blocks = encode_frame(frame, lane4_start);
    fr = new(lane, 32'h0, none, cfg, blocks.size());
    feed[lane].push_blocks(blocks, fr);
    feed[lane].push_idle(gap);
    return fr;
  endfunction

  // template 5 messages up to the payload size. The message that does not fit whole takes fewer
  // entries and skips the rest of its size, and a remainder too short for a message stays zero,
  // which ends the parsing.
  function automatic byte_q t5_payload(logic [31:0] seq, int size, int root, int entry, int count);
    byte_q p;
    message_spec m;
    prng r;
    int full;
    int room;
    p = packet_header(seq);
    r = new(seq ^ 32'hC0DE_0000 ^ size);
    full = 13 + root + entry * count;
    forever begin
      room = size - p.size();
      if (room < 13 + root)
        break;
      m = new();
      m.template_id = TEMPLATE;
      m.root_length = root;
      m.groups = 1;
      m.entry_length[0] = entry;
      m.count[0] = (room < full) ? (room - 13 - root) / entry : count;
      m.tail = (room < full) ? room - 13 - root - entry * m.count[0] : 0;
      m.size_delta = 0;
      put_message(p, m, r);
    end
    while (p.size() < size)
      p.push_back(8'h00);
    return p;
  endfunction

  function automatic byte_q small_payload(logic [31:0] seq, int size);
    return t5_payload(seq, size, 16, 16, 3);
  endfunction

  // output monitor
  typedef struct {
    logic [255:0] data;
    logic [47:0] user;
    logic last;
    int cycle;
  } beat_t;

  typedef struct {
    logic [31:0] seq;
    int source;
    bit drained;
    int status;
    bit status_only;
    int windows;
    int expected;
    bit right;
    int first_cycle;
    int last_cycle;
  } packet_t;

  schema_t schema;
  beat_t beats[$];
  packet_t passed[$];
  int last_beat_cycle = 0;
  int unstable = 0;
  bit held = 0;
  logic [255:0] held_data;
  logic [47:0] held_user;
  logic held_last;

  initial
    schema = new();

  function automatic void close_packet();
    packet_t p;
    beat_t last;
    frame_rec fr;
    window_q expected;
    logic [47:0] user;
    bit with_last;
    int unknown;
    string text;

    last = beats[beats.size() - 1];
    p.source = int'(last.user[30:29]);
    p.drained = last.user[31];
    p.status = int'(last.user[26:24]);
    p.status_only = last.user[27];
    p.windows = p.status_only ? beats.size() - 1 : beats.size();
    p.first_cycle = beats[0].cycle;
    p.last_cycle = (p.windows > 0) ? beats[p.windows - 1].cycle : last.cycle;
    p.expected = -1;
    p.right = 1;
    text = "";
    if (p.status_only)
      p.seq = last.data[31:0];
    else if (full_seq.exists({2'(p.source), last.user[47:32]}))
      p.seq = full_seq[{2'(p.source), last.user[47:32]}];
    else
      p.seq = {16'h0, last.user[47:32]};

    for (int i = 0; i < beats.size(); i++) begin
      if (beats[i].user[47:28] !== last.user[47:28] || beats[i].user[28] !== 1'b0)
        p.right = 0;
      if (i < beats.size() - 1 && (beats[i].user[27:24] !== 4'h0 || beats[i].last !== 1'b0))
        p.right = 0;
    end
    if (p.status_only && (last.data !== status_record(p.seq, p.windows) || last.user[23:0] !== 24'h0 ||
                          last.user[47:32] !== p.seq[15:0]))
      p.right = 0;

    if (!sent.exists({2'(p.source), p.seq})) begin
      p.right = 0;
      text = ", never sent from that source";
    end else if (p.status == STATUS_GOOD) begin
      fr = sent[{2'(p.source), p.seq}];
      expected = packet_windows(fr.payload, schema, unknown);
      p.expected = expected.size();
      if (expected.size() != p.windows) begin
        p.right = 0;
        text = $sformatf(", %0d windows expected", expected.size());
      end else begin
        foreach (expected[j]) begin
          with_last = !p.status_only && j == p.windows - 1;
          user = window_user(expected[j], p.source, p.drained, 1'b0, p.seq);
          if (beats[j].data !== expected[j].data || beats[j].user !== user || beats[j].last !== with_last) begin
            if (p.right)
              text = $sformatf(", record %0d differs: tdata %h tuser %h, expected %h %h", j, beats[j].data,
                               beats[j].user, expected[j].data, user);
            p.right = 0;
          end
        end
      end
    end
    passed.push_back(p);
    note($sformatf("passed %h source %0d drained %0d status %0d, %0d windows%s in cycles %0d to %0d, %s%s",
                   p.seq, p.source, p.drained, p.status, p.windows, p.status_only ? " and a status-only record" : "",
                   p.first_cycle, p.last_cycle, p.right ? "records right" : "records WRONG", text));
  endfunction

  always @(posedge core_clk) begin
    beat_t b;
    core_cycle++;
    if (!core_rst_n) begin
      beats.delete();
      held = 0;
    end else if (m_axis_tvalid === 1'b1) begin
      if (held && (m_axis_tdata !== held_data || m_axis_tuser !== held_user || m_axis_tlast !== held_last))
        unstable++;
      if (m_axis_tready) begin
        held = 0;
        b.data = m_axis_tdata;
        b.user = m_axis_tuser;
        b.last = m_axis_tlast;
        b.cycle = core_cycle;
        beats.push_back(b);
        last_beat_cycle = core_cycle;
        if (m_axis_tlast === 1'b1) begin
          close_packet();
          beats.delete();
        end
      end else begin
        held = 1;
        held_data = m_axis_tdata;
        held_user = m_axis_tuser;
        held_last = m_axis_tlast;
      end
    end else begin
      held = 0;
    end
  end

  function automatic int find(logic [31:0] seq, int from, int status = STATUS_GOOD);
    for (int i = from; i < passed.size(); i++)
      if (passed[i].seq == seq && passed[i].status == status)
        return i;
    return -1;
  endfunction

  function automatic int times_passed(logic [31:0] seq, int from);
    int n;
    n = 0;
    for (int i = from; i < passed.size(); i++)
      if (passed[i].seq == seq)
        n++;
    return n;
  endfunction

  function automatic int bad_passed(int from);
    int n;
    n = 0;
    for (int i = from; i < passed.size(); i++)
      if (passed[i].status != STATUS_GOOD)
        n++;
    return n;
  endfunction

  // one good passage of seq from source, with right records; drained -1 takes either
  function automatic void expect_packet(logic [31:0] seq, int source, int drained, int from, string what);
    int i;
    i = find(seq, from);
    if (i < 0) begin
      check(0, $sformatf("%s: %h passed good", what, seq));
      return;
    end
    check(times_passed(seq, from) == 1 && passed[i].source == source && passed[i].right &&
          (drained < 0 || passed[i].drained == drained),
          $sformatf("%s: %h passed once, good, from source %0d%s, records right (source %0d, drained %0d, %0d passages)",
                    what, seq, source, (drained == 1) ? " drained" : (drained == 0) ? " cut-through" : "",
                    passed[i].source, passed[i].drained, times_passed(seq, from)));
  endfunction

  // a replay packet from the staging: whole, so its last window record carries tlast
  function automatic void expect_staged(logic [31:0] seq, int from, string what);
    int i;
    i = find(seq, from);
    if (i < 0) begin
      check(0, $sformatf("%s: %h passed from the staging", what, seq));
      return;
    end
    check(times_passed(seq, from) == 1 && passed[i].source == LANE_R && passed[i].drained &&
          !passed[i].status_only && passed[i].windows > 0 && passed[i].right,
          $sformatf("%s: %h passed once from the staging, whole, good, drained, records right", what, seq));
  endfunction

  // ring master
  bit ring_flit_valid[$];
  logic [15:0] ring_flit_data[$];
  logic [15:0] ring_frame[4];
  int ring_count = 0;
  logic [63:0] ring_responses[$];
  bit ring_waiting = 0;
  logic [7:0] ring_tag = '0;

  always @(posedge ring_clk) begin
    if (ring_flit_valid.size() > 0) begin
      ring_in_valid <= ring_flit_valid.pop_front();
      ring_in_data <= ring_flit_data.pop_front();
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 16'h0;
    end
  end

  always @(posedge ring_clk) begin
    logic [63:0] frame;
    if (!ring_rst_n) begin
      ring_count = 0;
    end else if (ring_out_valid === 1'b1) begin
      ring_frame[ring_count] = ring_out_data;
      ring_count++;
      if (ring_count == 4) begin
        frame = {ring_frame[3], ring_frame[2], ring_frame[1], ring_frame[0]};
        ring_count = 0;
        if (frame[11] && frame[15:12] == 4'h0 && ring_waiting && frame[7:0] == ring_tag)
          ring_responses.push_back(frame);
      end
    end else begin
      ring_count = 0;
    end
  end

  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] read_data);
    logic [63:0] response;
    int waited;
    ring_tag++;
    ring_responses.delete();
    ring_waiting = 1;
    ring_flit_valid.push_back(1'b0);
    ring_flit_data.push_back(16'h0);
    ring_flit_valid.push_back(1'b1);
    ring_flit_data.push_back({4'h0, 1'b0, write, 2'b00, ring_tag});
    ring_flit_valid.push_back(1'b1);
    ring_flit_data.push_back(address);
    ring_flit_valid.push_back(1'b1);
    ring_flit_data.push_back(data[15:0]);
    ring_flit_valid.push_back(1'b1);
    ring_flit_data.push_back(data[31:16]);
    waited = 0;
    while (ring_responses.size() == 0 && waited < 400) begin
      @(posedge ring_clk);
      waited++;
    end
    ring_waiting = 0;
    read_data = '0;
    if (ring_responses.size() == 0) begin
      check(0, $sformatf("ring: no response to the %s of %h", write ? "write" : "read", address));
      return;
    end
    response = ring_responses.pop_front();
    read_data = response[63:32];
    if (response[9:8] != 2'b00 || response[10] != write || response[31:16] != address)
      check(0, $sformatf("ring: response %h to the %s of %h", response, write ? "write" : "read", address));
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    ring_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    ring_access(1'b0, address, 32'h0, data);
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    reg_read(address, value);
    check((value & mask) == (expected & mask), $sformatf("%s reads %h, expected %h (mask %h)", what,
                                                         value & mask, expected & mask, mask));
  endtask

  // schema tables
  function automatic logic [127:0] table_word(int word, int table_index);
    logic [127:0] value;
    int shift;
    shift = word - FIRST_WORD;
    value = '0;
    if (table_index == 0) begin
      value[31:0] = descriptor(shift, 2, 0, 0, 0, 2);
      value[63:32] = descriptor(4 + shift, 3, 0, 0, 4, 3);
      value[95:64] = descriptor(12, 1, 1, 1, 12, 2);
      value[127:96] = descriptor(14 + shift, 2, 0, 1, 16, 2);
    end else begin
      value[31:0] = descriptor(20 - shift, 3, 1, 0, 20, 3);
      value[63:32] = descriptor(28 + shift, 2, 0, 0, 28, 2);
    end
    return value;
  endfunction

  task automatic enable_template(int groups = 1);
    reg_write(REG_DIRECTORY + 16'(TEMPLATE), {1'b1, 3'b000, 18'h0, 2'(groups), 8'(FIRST_WORD)});
    schema.directory[TEMPLATE] = {18'h0, 2'(groups), 8'(FIRST_WORD)};
    schema.valid[TEMPLATE] = 1;
  endtask

  task automatic load_tables();
    logic [127:0] value;
    for (int word = FIRST_WORD; word <= FIRST_WORD + 1; word++)
      for (int t = 0; t < 2; t++) begin
        value = table_word(word, t);
        for (int k = 0; k < 4; k++)
          reg_write(((t == 0) ? REG_DESC0 : REG_DESC1) + 16'(4 * word + k), value[32*k +: 32]);
        if (t == 0)
          schema.table0[word] = value;
        else
          schema.table1[word] = value;
      end
    enable_template();
  endtask

  task automatic configure_filters();
    reg_write(REG_A_ADDRESS, A_ADDRESS);
    reg_write(REG_A_PORT, {16'h0, A_PORT});
    reg_write(REG_B_ADDRESS, B_ADDRESS);
    reg_write(REG_B_PORT, {16'h0, B_PORT});
    reg_write(REG_R_ADDRESS, R_ADDRESS);
    reg_write(REG_R_PORT, {16'h0, R_PORT});
    reg_write(REG_FILTER_ENABLE, 32'h3F);
  endtask

  // waits
  task automatic core_cycles(int n);
    repeat (n)
      @(posedge core_clk);
  endtask

  task automatic wait_done(frame_rec fr);
    while (!fr.done)
      @(posedge core_clk);
  endtask

  task automatic wait_block(frame_rec fr, int index);
    while (!fr.done && fr.block_time[index] == 0)
      @(posedge core_clk);
  endtask

  // feeds empty and no record for quiet core cycles
  task automatic settle(int quiet = 250);
    int start;
    while (feed[LANE_A].pending() > 0 || feed[LANE_B].pending() > 0 || feed[LANE_R].pending() > 0)
      @(posedge core_clk);
    start = core_cycle;
    while (core_cycle - ((last_beat_cycle > start) ? last_beat_cycle : start) < quiet)
      @(posedge core_clk);
  endtask

  // tready low for cycles core edges, from the after-th core edge past the frame's start block
  int stall_first = 0;
  int stall_last = 0;

  task automatic stall_after(frame_rec fr, int after, int cycles);
    wait_block(fr, 0);
    repeat (after - 1)
      @(posedge core_clk);
    #0.1;
    m_axis_tready = 1'b0;
    stall_first = core_cycle + 1;
    repeat (cycles)
      @(posedge core_clk);
    #0.1;
    m_axis_tready = 1'b1;
    stall_last = core_cycle;
    note($sformatf("m_axis_tready low for core cycles %0d to %0d, from the %0dth core edge after the start block of %h on lane %0d",
                   stall_first, stall_last, after, fr.seq, fr.lane));
  endtask

  // resets
  task automatic power_up();
    logic [31:0] id;
    #20;
    core_rst_n = 1'b1;
    #1.7 rxa_rst_n = 1'b1;
    #1.1 rxb_rst_n = 1'b1;
    #2.6 rxr_rst_n = 1'b1;
    #3.1 ring_rst_n = 1'b1;
    #160;
    reg_read(REG_ID, id);
    note($sformatf("ID %h", id));
    load_tables();
  endtask

  task automatic core_reset();
    @(posedge core_clk);
    #0.29;
    core_rst_n = 1'b0;
    repeat (8)
      @(posedge core_clk);
    #0.41;
    core_rst_n = 1'b1;
    #120;
    enable_template();
  endtask

  task automatic reset_replay_lane(int hold);
    void'(feed[LANE_R].flush());
    @(posedge rxr_clk);
    #0.37;
    rxr_rst_n = 1'b0;
    repeat (hold)
      @(posedge rxr_clk);
    #0.61;
    rxr_rst_n = 1'b1;
    note($sformatf("rxr_rst_n low for %0d lane edges", hold));
    repeat (14)
      @(posedge rxr_clk);
  endtask

  // lane A passes s - 1 and parks s + 1 behind the gap at s, a packet of 112 windows of at most 12
  // bytes, so that its drain runs at the message unit's rate
  task automatic park_dense(logic [31:0] s);
    frame_rec fr;
    void'(send(LANE_A, s - 1, small_payload(s - 1, 100)));
    fr = send(LANE_A, s + 1, t5_payload(s + 1, 1188, 12, 9, 11));
    wait_done(fr);
    core_cycles(40);
  endtask

  // the stall must fall inside the drain of the dense packet, or the round tests nothing
  function automatic void expect_stall_in_drain(logic [31:0] seq, int from);
    int i;
    i = find(seq, from);
    check(i >= 0 && passed[i].first_cycle < stall_first && passed[i].last_cycle > stall_last,
          $sformatf("the stall (cycles %0d to %0d) fell inside the drain of %h (cycles %0d to %0d)", stall_first,
                    stall_last, seq, (i >= 0) ? passed[i].first_cycle : -1, (i >= 0) ? passed[i].last_cycle : -1));
  endfunction

  task automatic expect_no_loss(logic [31:0] next, int from);
    check(bad_passed(from) == 0, $sformatf("no packet ended bad (%0d did)", bad_passed(from)));
    check(unstable == 0, $sformatf("no record changed while held (%0d did)", unstable));
    expect_register(CNT_OVERFLOW, 0, '1, "CNT_OVERFLOW");
    expect_register(REG_NEXT_SEQ, next, '1, "NEXT_SEQ");
    expect_register(REG_STATUS, 32'h0000_0001, 32'h00FF_FF07, "STATUS (set, nothing parked or staged)");
  endtask

  // duplicate copy during a stall
  task automatic duplicate_round(logic [31:0] s, int after, int stall);
    frame_rec late;
    int from;
    from = passed.size();
    note($sformatf("round with s = %h and a stall of %0d core cycles from the %0dth core edge after the late copy's start block",
                   s, stall, after));
    park_dense(s);
    void'(send(LANE_B, s, small_payload(s, 150), 20));
    late = send(LANE_B, s, small_payload(s, 300), 3, 0);
    stall_after(late, after, stall);
    settle();
    expect_stall_in_drain(s + 1, from);
    expect_no_loss(s + 2, from);
    expect_register(CNT_DUPLICATE, 1, '1, "CNT_DUPLICATE");
    expect_packet(s - 1, LANE_A, 0, from, "first packet");
    expect_packet(s, LANE_B, 0, from, "gap filled by B");
    expect_packet(s + 1, LANE_A, 1, from, "dense packet drained");
  endtask

  task automatic case_stall_duplicate();
    int offsets[6] = '{24, 24, 24, 12, 16, 20};
    int stalls[6] = '{24, 26, 28, 32, 32, 32};
    foreach (offsets[i]) begin
      duplicate_round(32'h0000_1010 + 32'h100 * i, offsets[i], stalls[i]);
      core_reset();
    end
  endtask

  // park and park drop during a stall
  task automatic park_round(logic [31:0] s, int after, int stall);
    frame_rec copy;
    frame_rec lead;
    int from;
    from = passed.size();
    note($sformatf("round with s = %h: A's next packet starts while the drain runs and tready is low for %0d core cycles, and must be parked",
                   s, stall));
    park_dense(s);
    copy = send(LANE_B, s, small_payload(s, 150), 3);
    wait_done(copy);
    feed[LANE_A].push_idle(20);
    lead = send(LANE_A, s + 2, small_payload(s + 2, 300));
    stall_after(lead, after, stall);
    wait_done(lead);
    core_cycles(200);
    void'(send(LANE_B, s + 2, small_payload(s + 2, 300)));
    settle();
    expect_stall_in_drain(s + 1, from);
    expect_no_loss(s + 3, from);
    expect_packet(s + 1, LANE_A, 1, from, "dense packet drained");
    expect_packet(s + 2, LANE_A, 1, from, "A's packet parked during the stall and drained");
  endtask

  task automatic park_drop_round(logic [31:0] s, int after, int stall);
    frame_rec copy;
    frame_rec lead;
    frame_rec other;
    int from;
    from = passed.size();
    note($sformatf("round with s = %h: B's copy starts while A's copy is being parked and tready is low for %0d core cycles, and must be dropped as a park drop",
                   s, stall));
    park_dense(s);
    copy = send(LANE_B, s, small_payload(s, 150), 3);
    wait_done(copy);
    feed[LANE_A].push_idle(4);
    lead = send(LANE_A, s + 2, small_payload(s + 2, 600));
    feed[LANE_B].push_idle(20);
    other = send(LANE_B, s + 2, small_payload(s + 2, 600), 3, 0);
    stall_after(other, after, stall);
    check(!lead.done, "A's copy was still arriving (the park writer busy) when the stall ended");
    settle();
    expect_stall_in_drain(s + 1, from);
    expect_no_loss(s + 3, from);
    expect_packet(s + 1, LANE_A, 1, from, "dense packet drained");
    expect_packet(s + 2, LANE_A, 1, from, "A's parked copy drained");
    expect_register(CNT_PARK_DROP, 1, '1, "CNT_PARK_DROP (B's copy)");
  endtask

  task automatic case_stall_park();
    int offsets[3] = '{12, 16, 20};
    foreach (offsets[i]) begin
      park_round(32'h0000_4010 + 32'h100 * i, offsets[i], 32);
      core_reset();
    end
    foreach (offsets[i]) begin
      park_drop_round(32'h0000_5010 + 32'h100 * i, offsets[i], 32);
      core_reset();
    end
  endtask

  // replay staged while next_seq is unset
  task automatic staged_round(logic [31:0] s, int live_lane, string what);
    int sizes[5] = '{300, 60, 200, 120, 250};
    frame_rec fr;
    int from;
    from = passed.size();
    note($sformatf("%s: replay stages %h to %h while next_seq is unset", what, s + 1, s + 5));
    for (int k = 1; k <= 5; k++)
      fr = send(LANE_R, s + k, small_payload(s + k, sizes[k - 1]), 2);
    wait_done(fr);
    core_cycles(100);
    expect_register(REG_STATUS, 32'h0004_0000, 32'h00FF_0001, "STATUS before the live start (unset, 4 staged)");
    expect_register(CNT_REPLAY_DISCARD, 1, '1, "CNT_REPLAY_DISCARD before the live start (the fifth)");
    check(passed.size() == from, "nothing passed while next_seq is unset");
    void'(send(live_lane, s, small_payload(s, 100)));
    settle();
    expect_packet(s, live_lane, 0, from, "live start");
    for (int k = 1; k <= 4; k++)
      expect_staged(s + k, from, "staged replay");
    for (int k = 1; k < 4; k++)
      check(find(s + k, from) < find(s + k + 1, from) || find(s + k + 1, from) < 0,
            $sformatf("%h passed before %h", s + k, s + k + 1));
    check(times_passed(s + 5, from) == 0, $sformatf("%h, which did not fit, was not passed", s + 5));
    expect_register(CNT_REPLAY_DISCARD, 1, '1, "CNT_REPLAY_DISCARD after the staged packets");
    expect_register(REG_STATUS, 32'h0000_0001, 32'h00FF_FF01, "STATUS after (set, nothing staged)");
    expect_register(REG_NEXT_SEQ, s + 5, '1, "NEXT_SEQ");
  endtask

  // the first packet ends bad, so next_seq is set and unset again, and the staging waits through both
  task automatic staged_bad_first_round(logic [31:0] s);
    int sizes[5] = '{250, 120, 60, 300, 200};
    frame_rec fr;
    int from;
    int bad;
    from = passed.size();
    note($sformatf("replay stages %h to %h, then the first live packet %h ends bad", s + 1, s + 5, s));
    for (int k = 1; k <= 5; k++)
      fr = send(LANE_R, s + k, small_payload(s + k, sizes[k - 1]), 2);
    wait_done(fr);
    core_cycles(100);
    expect_register(REG_STATUS, 32'h0004_0000, 32'h00FF_0001, "STATUS before the live start (unset, 4 staged)");
    void'(send(LANE_A, s, small_payload(s, 100), 3, 1, 1));
    settle(150);
    bad = find(s, from, STATUS_FCS);
    check(bad >= 0 && passed[bad].source == LANE_A, $sformatf("A's copy of %h passed with status 1", s));
    expect_register(REG_STATUS, 32'h0004_0000, 32'h00FF_0001, "STATUS after the bad first packet (unset, 4 staged)");
    void'(send(LANE_B, s, small_payload(s, 100)));
    settle();
    check(find(s, from) > bad, $sformatf("B's good copy of %h passed after the bad one", s));
    for (int k = 1; k <= 4; k++)
      expect_staged(s + k, from, "staged replay");
    expect_register(CNT_REPLAY_DISCARD, 1, '1, "CNT_REPLAY_DISCARD after the staged packets");
    expect_register(REG_NEXT_SEQ, s + 5, '1, "NEXT_SEQ");
  endtask

  task automatic case_staged_unset();
    staged_round(32'h7FFF_FFFF, LANE_A, "after power-up, s + 1 = 0x80000000");
    core_reset();
    staged_round(32'hFFFF_FFFD, LANE_B, "after a core reset, numbers through the wrap, B's start");
    core_reset();
    staged_bad_first_round(32'hBFFF_FFFF);
  endtask

  // staging after a resynchronize
  // the old session's next_seq is chosen so that the new numbers compare as behind it
  task automatic resync_round(logic [31:0] old, logic [31:0] s, int lane);
    int from;
    from = passed.size();
    note($sformatf("old session at %h, lane %0d", old, lane));
    void'(send(lane, old, small_payload(old, 120)));
    settle(150);
    expect_register(REG_NEXT_SEQ, old + 1, '1, "NEXT_SEQ of the old session");
    reg_write(REG_COMMAND, 32'h1);
    note("COMMAND resynchronize");
    expect_register(REG_STATUS, 32'h0000_0000, 32'h0000_0001, "STATUS after the resynchronize (unset)");
    check(seq_behind(s + 1, old + 1), $sformatf("%h is behind the old next_seq %h", s + 1, old + 1));
    staged_round(s, lane, "after a resynchronize");
  endtask

  task automatic case_staged_resync();
    resync_round(32'h1000_0000, 32'h0000_0100, LANE_A);
    core_reset();
    resync_round(32'hC000_0000, 32'h4000_000F, LANE_B);
  endtask

  // drained backlog rate: s passes from A, the packets s+2 on park behind the gap at s+1, and B's s+1
  // drains them with tready high. The records of the drained packets must leave one a core cycle,
  // with the first record of each packet in the cycle after the last record of the packet before.
  task automatic drain_backlog(logic [31:0] s, byte_q payloads[$], int windows, string what);
    frame_rec fr;
    int from;
    int first;
    int last;
    int previous_last;
    int records;
    int cycles;
    int changes;
    int slow_changes;
    int packets;
    bit right;
    packets = payloads.size();
    from = passed.size();
    void'(send(LANE_A, s, small_payload(s, 100)));
    foreach (payloads[k])
      fr = send(LANE_A, s + 2 + k, payloads[k]);
    wait_done(fr);
    core_cycles(100);
    expect_register(REG_STATUS, {16'h0, 8'(packets), 8'h03}, 32'h00FF_FF03, "STATUS with the backlog parked");
    expect_register(REG_PARK_HEAD, s + 2, '1, "PARK_HEAD");
    void'(send(LANE_B, s + 1, small_payload(s + 1, 100)));
    settle();

    records = 0;
    right = 1;
    first = -1;
    last = -1;
    previous_last = -1;
    changes = 0;
    slow_changes = 0;
    for (int k = 2; k <= packets + 1; k++) begin
      int i;
      i = find(s + k, from);
      if (i < 0) begin
        right = 0;
        continue;
      end
      if (!passed[i].right || !passed[i].drained || passed[i].source != LANE_A || passed[i].status_only)
        right = 0;
      records += passed[i].windows;
      if (passed[i].last_cycle - passed[i].first_cycle + 1 != passed[i].windows)
        right = 0;
      if (first < 0)
        first = passed[i].first_cycle;
      if (previous_last >= 0) begin
        changes++;
        if (passed[i].first_cycle != previous_last + 1) begin
          slow_changes++;
          note($sformatf("%s: %0d core cycles without a record before the first record of %h", what,
                         passed[i].first_cycle - previous_last - 1, s + k));
        end
      end
      previous_last = passed[i].last_cycle;
      last = passed[i].last_cycle;
    end
    cycles = last - first + 1;
    note($sformatf("%s: %0d window records of the drained backlog in %0d core cycles (%0.3f a cycle)", what,
                   records, cycles, (cycles > 0) ? real'(records) / real'(cycles) : 0.0));
    check(right, "every backlog packet passed good, drained whole from A, records right, one a cycle within it");
    check(records == windows, $sformatf("%0d window records in the backlog, %0d expected", records, windows));
    check(cycles == records, $sformatf("%0d records in %0d core cycles, one a cycle", records, cycles));
    check(changes == packets - 1 && slow_changes == 0,
          $sformatf("%0d of %0d changes of packet without a core cycle between the records", changes - slow_changes,
                    packets - 1));
    expect_register(REG_NEXT_SEQ, s + packets + 2, '1, "NEXT_SEQ");
  endtask

  // packets of template 5 messages, each with one group of seven 16-byte entries (design review R5)
  task automatic drain_round(logic [31:0] s, int packets, int size, string what);
    byte_q payloads[$];
    for (int k = 2; k <= packets + 1; k++)
      payloads.push_back(t5_payload(s + k, size, 16, 16, 7));
    drain_backlog(s, payloads, packets * (size - 12) / 141 * 8, what);
  endtask

  // messages of template 5 with no group, so that each message gives one window; the root blocks
  // take low to high bytes, and a packet's payload stays within budget bytes
  function automatic byte_q flat_payload(logic [31:0] seq, int messages, int low, int high, int budget);
    byte_q p;
    message_spec m;
    prng r;
    p = packet_header(seq);
    r = new(seq ^ 32'hF1A7_0000 ^ messages);
    for (int k = 0; k < messages; k++) begin
      m = new();
      m.template_id = TEMPLATE;
      m.root_length = r.range(low, high);
      if (p.size() + 10 + m.root_length + (messages - 1 - k) * (10 + low) > budget)
        m.root_length = low;
      m.groups = 0;
      m.tail = 0;
      m.size_delta = 0;
      put_message(p, m, r);
    end
    return p;
  endfunction

  task automatic flat_round(logic [31:0] s, int packets, int messages, int low, int high, string what);
    byte_q payloads[$];
    note("template 5's directory word now names no group");
    enable_template(0);
    for (int k = 2; k <= packets + 1; k++)
      payloads.push_back(flat_payload(s + k, messages, low, high, 1460));
    note($sformatf("%s: payloads of %0d to %0d bytes", what, payloads[0].size(), payloads[packets - 1].size()));
    drain_backlog(s, payloads, packets * messages, what);
  endtask

  // messages of template 5 with no group: messages root blocks of root bytes, then one closing message
  // whose root block takes last bytes, so that the packet ends lines past its last header's line
  function automatic byte_q tail_payload(logic [31:0] seq, int messages, int root, int last);
    byte_q p;
    message_spec m;
    prng r;
    p = packet_header(seq);
    r = new(seq ^ 32'h7A11_0000 ^ messages);
    for (int k = 0; k <= messages; k++) begin
      m = new();
      m.template_id = TEMPLATE;
      m.root_length = (k == messages) ? last : root;
      m.groups = 0;
      m.tail = 0;
      m.size_delta = 0;
      put_message(p, m, r);
    end
    return p;
  endfunction

  task automatic tail_round(logic [31:0] s, int packets, int messages, int root, int last, string what);
    byte_q payloads[$];
    note("template 5's directory word now names no group");
    enable_template(0);
    for (int k = 2; k <= packets + 1; k++)
      payloads.push_back(tail_payload(s + k, messages, root, last));
    note($sformatf("%s: payloads of %0d bytes, the last header at byte %0d", what, payloads[0].size(),
                   payloads[0].size() - 10 - last));
    drain_backlog(s, payloads, packets * (messages + 1), what);
  endtask

  task automatic case_drain_rate();
    drain_round(32'h0000_6000, 7, 153, "seven packets of 153 bytes");
  endtask

  task automatic case_drain_rate_long();
    drain_round(32'h0000_7000, 4, 1422, "four packets of 1,422 bytes");
  endtask

  task automatic case_drain_flat();
    flat_round(32'h0000_6800, 5, 20, 16, 16, "five packets of twenty 26-byte messages");
  endtask

  task automatic case_drain_flat_long();
    flat_round(32'h0000_7800, 4, 86, 6, 8, "four packets of 86 messages of 16 to 18 bytes");
  endtask

  // packets of 20 to 40 messages of 14 to 18 bytes, each closed by one message of 10 to 120 bytes,
  // so that packets end zero to four lines past their last header's line
  task automatic case_drain_tail_mixed();
    logic [31:0] s;
    byte_q payloads[$];
    byte_q p;
    message_spec m;
    prng r;
    int windows;
    int messages;
    s = 32'h0000_8c00;
    r = new(32'h7A11_8C00);
    windows = 0;
    note("template 5's directory word now names no group");
    enable_template(0);
    for (int k = 2; k <= 9; k++) begin
      messages = r.range(20, 40);
      p = packet_header(s + k);
      for (int j = 0; j <= messages; j++) begin
        m = new();
        m.template_id = TEMPLATE;
        m.root_length = (j == messages) ? r.range(0, 110) : r.range(4, 8);
        m.groups = 0;
        m.tail = 0;
        m.size_delta = 0;
        put_message(p, m, r);
      end
      note($sformatf("packet %h: %0d messages, %0d bytes, the last header at byte %0d", s + k, messages + 1,
                     p.size(), p.size() - 10 - m.root_length));
      payloads.push_back(p);
      windows += messages + 1;
    end
    drain_backlog(s, payloads, windows, "eight packets of 20 to 40 short messages, each closed by one of 10 to 120 bytes");
  endtask

  // the closing message ends two lines past its header's line (a 60-byte root block)
  task automatic case_drain_tail();
    tail_round(32'h0000_6c00, 5, 30, 6, 60, "five packets of thirty 16-byte messages and one of 70 bytes");
  endtask

  // the closing message ends three lines past its header's line (a 100-byte root block)
  task automatic case_drain_tail_long();
    tail_round(32'h0000_7c00, 5, 30, 6, 100, "five packets of thirty 16-byte messages and one of 110 bytes");
  endtask

  // resynchronize with packets staged
  task automatic discard_round(logic [31:0] s, int staged, int arriving_size, int expected);
    frame_rec fr;
    frame_rec arriving;
    int from;
    from = passed.size();
    note($sformatf("%0d staged%s, then COMMAND resynchronize", staged,
                   (arriving_size > 0) ? " and one being staged" : ""));
    for (int k = 1; k <= staged; k++)
      fr = send(LANE_R, s + k, small_payload(s + k, 150), 2);
    wait_done(fr);
    core_cycles(100);
    expect_register(REG_STATUS, {8'h0, 8'(staged), 16'h0}, 32'h00FF_0001, "STATUS before the resynchronize");
    arriving = null;
    if (arriving_size > 0) begin
      arriving = send(LANE_R, s + staged + 1, small_payload(s + staged + 1, arriving_size), 2);
      wait_block(arriving, 30);
    end
    reg_write(REG_COMMAND, 32'h1);
    note("COMMAND resynchronize answered");
    if (arriving != null)
      check(!arriving.done, $sformatf("the resynchronize acted while %h was arriving", arriving.seq));
    settle(150);
    expect_register(REG_STATUS, 32'h0, 32'h00FF_0001, "STATUS after the resynchronize (unset, nothing staged)");
    expect_register(CNT_REPLAY_DISCARD, expected, '1, "CNT_REPLAY_DISCARD");
    void'(send(LANE_A, s, small_payload(s, 100)));
    settle(300);
    expect_packet(s, LANE_A, 0, from, "new live start");
    for (int k = 1; k <= staged + 1; k++)
      check(times_passed(s + k, from) == 0, $sformatf("%h, discarded by the resynchronize, was not passed", s + k));
    expect_register(CNT_REPLAY_DISCARD, expected, '1, "CNT_REPLAY_DISCARD at the end");
  endtask

  task automatic case_resync_discard();
    discard_round(32'h0000_8000, 1, 0, 1);
    core_reset();
    discard_round(32'h0000_8100, 3, 1000, 4);
    core_reset();
    discard_round(32'h0000_8200, 4, 600, 5);
  endtask

  // replay lane reset while staging
  task automatic case_replay_lane_reset();
    frame_rec fr;
    logic [31:0] s;
    int from;

    s = 32'h0000_9000;
    from = passed.size();
    note("next_seq set, replay sends the next number, 1,460 bytes, and its lane is reset after 300 of them");
    void'(send(LANE_A, s, small_payload(s, 100)));
    settle(100);
    fr = send(LANE_R, s + 1, small_payload(s + 1, 1460));
    wait_block(fr, fr.payload_block(300));
    check(!fr.done, "the replay packet was still arriving at the reset");
    reset_replay_lane(4);
    settle(200);
    check(times_passed(s + 1, from) == 0, $sformatf("nothing of %h passed", s + 1));
    expect_register(CNT_REPLAY_DISCARD, 1, '1, "CNT_REPLAY_DISCARD after the lane reset");
    expect_register(REG_STATUS, 32'h0000_0001, 32'h00FF_0001, "STATUS (set, nothing staged)");
    expect_register(REG_NEXT_SEQ, s + 1, '1, "NEXT_SEQ");
    void'(send(LANE_R, s + 1, small_payload(s + 1, 200)));
    settle();
    expect_staged(s + 1, from, "replay sent again after the lane reset");
    expect_register(CNT_REPLAY_DISCARD, 1, '1, "CNT_REPLAY_DISCARD at the end");

    core_reset();
    s = 32'h0000_9100;
    from = passed.size();
    note("next_seq unset, one packet staged and the next being staged when the replay lane is reset");
    fr = send(LANE_R, s + 1, small_payload(s + 1, 150), 2);
    fr = send(LANE_R, s + 2, small_payload(s + 2, 1000));
    wait_block(fr, fr.payload_block(300));
    check(!fr.done, "the second replay packet was still arriving at the reset");
    reset_replay_lane(4);
    settle(200);
    expect_register(REG_STATUS, 32'h0001_0000, 32'h00FF_0001, "STATUS (unset, 1 staged)");
    expect_register(CNT_REPLAY_DISCARD, 1, '1, "CNT_REPLAY_DISCARD after the lane reset");
    void'(send(LANE_A, s, small_payload(s, 100)));
    settle();
    expect_packet(s, LANE_A, 0, from, "live start");
    expect_staged(s + 1, from, "staged packet kept through the lane reset");
    check(times_passed(s + 2, from) == 0, $sformatf("nothing of %h passed", s + 2));
    expect_register(REG_NEXT_SEQ, s + 2, '1, "NEXT_SEQ");
  endtask

  // frames that end before their first payload word. Bytes 0 to 3 (destination MAC, unchecked)
  // are chosen so that the FCS equals the header bytes that a full frame has in its place, so every
  // byte that arrives passes its check.
  function automatic void forge_fcs(ref byte_q f);
    int n;
    byte_q body;
    byte_q zeros;
    byte_q unit;
    logic [31:0] target;
    logic [31:0] base;
    logic [31:0] zero_crc;
    logic [31:0] column[32];
    logic [32:0] rows[32];
    logic [32:0] swap;
    int pivot[32];
    int rank;
    int found;
    logic [31:0] x;

    n = f.size() - 4;
    target = {f[n + 3], f[n + 2], f[n + 1], f[n]};
    for (int i = 0; i < n; i++) begin
      body.push_back((i < 4) ? 8'h00 : f[i]);
      zeros.push_back(8'h00);
    end
    base = crc32(body);
    zero_crc = crc32(zeros);
    for (int j = 0; j < 32; j++) begin
      unit = zeros;
      unit[j / 8] = 8'(1 << (j % 8));
      column[j] = crc32(unit) ^ zero_crc;
    end

    // the CRC is affine in the message, so the four bytes solve a 32 by 32 system over GF(2)
    for (int i = 0; i < 32; i++) begin
      for (int j = 0; j < 32; j++)
        rows[i][j] = column[j][i];
      rows[i][32] = base[i] ^ target[i];
    end
    rank = 0;
    for (int c = 0; c < 32 && rank < 32; c++) begin
      found = -1;
      for (int i = rank; i < 32 && found < 0; i++)
        if (rows[i][c])
          found = i;
      if (found < 0)
        continue;
      swap = rows[rank];
      rows[rank] = rows[found];
      rows[found] = swap;
      for (int i = 0; i < 32; i++)
        if (i != rank && rows[i][c])
          rows[i] ^= rows[rank];
      pivot[rank] = c;
      rank++;
    end
    x = '0;
    for (int i = 0; i < rank; i++)
      x[pivot[i]] = rows[i][32];
    for (int k = 0; k < 4; k++)
      f[k] = x[8*k +: 8];
  endfunction

  function automatic byte_q runt(frame_cfg cfg, int length, int spoil_at = -1, logic [7:0] spoil = 8'h00);
    byte_q whole;
    byte_q f;
    byte_q body;
    logic [31:0] fcs;
    whole = build_frame(cfg, small_payload(32'h0000_0A00, 100));
    if (spoil_at >= 0)
      whole[spoil_at] ^= spoil;
    if (length < 8) begin
      for (int i = 0; i < length - 4; i++)
        f.push_back(whole[i]);
      fcs = crc32(f);
      put32le(f, fcs);
      return f;
    end
    for (int i = 0; i < length; i++)
      f.push_back(whole[i]);
    forge_fcs(f);
    for (int i = 0; i < length - 4; i++)
      body.push_back(f[i]);
    fcs = crc32(body);
    if (fcs != {f[length - 1], f[length - 2], f[length - 3], f[length - 4]})
      check(0, $sformatf("bench: no FCS found for a %0d-byte frame", length));
    return f;
  endfunction

  task automatic runt_series(int lane, bit vlan, int low, int high, string what);
    frame_cfg cfg;
    frame_rec fr;
    logic [31:0] previous;
    logic [31:0] after;
    string counted;
    cfg = lane_cfg[lane].copy();
    cfg.vlan = vlan;
    counted = "";
    reg_read(CNT_FILTERED, previous);
    for (int n = low; n <= high; n++) begin
      fr = send_bytes(lane, runt(cfg, n));
      wait_done(fr);
      core_cycles(60);
      reg_read(CNT_FILTERED, after);
      check(after == previous, $sformatf("%s: a %0d-byte frame whose bytes pass every check is not counted (CNT_FILTERED %0d to %0d)",
                                       what, n, previous, after));
      if (after != previous)
        counted = $sformatf("%s %0d", counted, n);
      previous = after;
    end
    note($sformatf("%s: lengths counted in CNT_FILTERED:%s", what, (counted == "") ? " none" : counted));
  endtask

  task automatic runt_failing(int lane, frame_cfg cfg, int length, string what);
    frame_rec fr;
    logic [31:0] previous;
    logic [31:0] after;
    reg_read(CNT_FILTERED, previous);
    fr = send_bytes(lane, runt(cfg, length));
    wait_done(fr);
    core_cycles(60);
    reg_read(CNT_FILTERED, after);
    check(after == previous + 1, $sformatf("%s: a %0d-byte frame that fails a check on a byte it carries is counted once (CNT_FILTERED %0d to %0d)",
                                         what, length, previous, after));
  endtask

  // checked header fields, each by the place of its last byte in the words of the header stage
  // (a lane-4 start puts frame byte 0 in lane 4) and a change to that byte that fails the check
  typedef struct {
    string name;
    int last;
    logic [7:0] spoil;
  } header_field_t;

  typedef header_field_t header_field_q[$];

  function automatic header_field_q header_fields(frame_cfg cfg);
    header_field_q fields;
    int start;
    int ip;
    start = cfg.lane4_start ? 4 : 0;
    ip = 14 + start + (cfg.vlan ? 4 : 0);
    fields.push_back('{"EtherType", 13 + start, 8'h01});
    if (cfg.vlan)
      fields.push_back('{"inner EtherType", 17 + start, 8'h01});
    fields.push_back('{"IP version", ip, 8'h20});
    fields.push_back('{"fragment offset", ip + 7, 8'h01});
    fields.push_back('{"protocol", ip + 9, 8'h01});
    fields.push_back('{"upper half of the destination address", ip + 17, 8'h01});
    fields.push_back('{"lower half of the destination address", ip + 19, 8'h01});
    fields.push_back('{"destination port", ip + 23, 8'h01});
    if (cfg.tcp)
      fields.push_back('{"TCP data offset", ip + 32, 8'h10});
    return fields;
  endfunction

  // one failing runt for each byte count of the terminate, after either start. The field that
  // fails is the one whose last byte lies nearest the frame's end, and at most three bytes before
  // it, so that byte is one of the FCS bytes that forge_fcs steers.
  task automatic runt_last_bytes(int lane, bit vlan, string what);
    frame_cfg cfg;
    header_field_q fields;
    frame_rec fr;
    logic [31:0] previous;
    logic [31:0] after;
    int start;
    int best;
    int behind;
    int length;
    int stream;
    string place;
    cfg = lane_cfg[lane].copy();
    cfg.vlan = vlan;
    reg_read(CNT_FILTERED, previous);
    for (int lane4 = 0; lane4 < 2; lane4++) begin
      cfg.lane4_start = lane4;
      start = lane4 ? 4 : 0;
      fields = header_fields(cfg);
      for (int k = 0; k < 8; k++) begin
        best = -1;
        behind = 0;
        while (best < 0 && behind < 4) begin
          foreach (fields[i])
            if (best < 0 && (fields[i].last + 1 + behind) % 8 == k)
              best = i;
          if (best < 0)
            behind++;
        end
        if (best < 0) begin
          check(0, $sformatf("bench: %s, lane-%0d start: no field ends near a terminate of %0d bytes", what, start, k));
          continue;
        end
        stream = fields[best].last + 1 + behind;
        length = stream - start;
        if (length > cfg.payload_offset())
          check(0, $sformatf("bench: a %0d-byte frame reaches its payload", length));
        place = $sformatf("lane %0d of the %s", fields[best].last % 8,
                          (fields[best].last / 8 == stream / 8) ? "terminate" : "word before the terminate");

        fr = send_bytes(lane, runt(cfg, length, fields[best].last - start, fields[best].spoil), 6, cfg.lane4_start);
        wait_done(fr);
        core_cycles(60);
        reg_read(CNT_FILTERED, after);
        check(after == previous + 1,
              $sformatf("%s, lane-%0d start, terminate of %0d bytes: a %0d-byte frame with a wrong %s, its last byte in %s, is counted once (CNT_FILTERED %0d to %0d)",
                        what, start, k, length, fields[best].name, place, previous, after));
        previous = after;
      end
    end
  endtask

  task automatic case_runt_filtered();
    frame_cfg cfg;
    logic [31:0] s;
    int from;
    configure_filters();

    runt_series(LANE_A, 0, 6, 25, "lane A");
    cfg = lane_cfg[LANE_A].copy();
    cfg.ethertype = 16'h86DD;
    runt_failing(LANE_A, cfg, 20, "lane A, EtherType 0x86DD");

    runt_series(LANE_B, 1, 6, 29, "lane B with a VLAN tag");
    cfg = lane_cfg[LANE_B].copy();
    cfg.vlan = 1;
    cfg.ip_version = 4'd6;
    runt_failing(LANE_B, cfg, 23, "lane B, IP version 6 behind the tag");

    runt_series(LANE_R, 0, 6, 25, "replay lane");
    cfg = lane_cfg[LANE_R].copy();
    cfg.more_fragments = 1;
    runt_failing(LANE_R, cfg, 25, "replay lane, MF set");

    runt_last_bytes(LANE_A, 0, "lane A");
    runt_last_bytes(LANE_B, 1, "lane B with a VLAN tag");
    runt_last_bytes(LANE_R, 0, "replay lane");

    note("whole frames after the short ones");
    s = 32'h0000_0B00;
    from = passed.size();
    void'(send(LANE_A, s, small_payload(s, 100)));
    void'(send(LANE_R, s + 1, small_payload(s + 1, 100)));
    settle(150);
    void'(send(LANE_B, s + 2, small_payload(s + 2, 100)));
    settle(150);
    expect_packet(s, LANE_A, 0, from, "lane A");
    expect_staged(s + 1, from, "replay lane");
    expect_packet(s + 2, LANE_B, 0, from, "lane B");
    expect_register(CNT_FILTERED, 51, '1, "CNT_FILTERED at the end (the 51 failing frames)");
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_name))
      case_name = "none";
    power_up();
    case (case_name)
      "stall_duplicate": case_stall_duplicate();
      "stall_park": case_stall_park();
      "staged_unset": case_staged_unset();
      "staged_resync": case_staged_resync();
      "drain_rate": case_drain_rate();
      "drain_rate_long": case_drain_rate_long();
      "drain_flat": case_drain_flat();
      "drain_flat_long": case_drain_flat_long();
      "drain_tail": case_drain_tail();
      "drain_tail_long": case_drain_tail_long();
      "drain_tail_mixed": case_drain_tail_mixed();
      "resync_discard": case_resync_discard();
      "replay_lane_reset": case_replay_lane_reset();
      "runt_filtered": case_runt_filtered();
      default: check(0, $sformatf("no case %s", case_name));
    endcase
    finish_case("");
  end

  initial begin
    #(WATCHDOG_NS);
    finish_case($sformatf("watchdog: the case did not end in %0.0f ns", WATCHDOG_NS));
  end

endmodule
