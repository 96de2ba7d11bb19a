`timescale 1ns / 1ps

module mdd_tb;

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
  localparam logic [15:0] CNT_PASSED = 16'h0020;
  localparam logic [15:0] CNT_DUPLICATE = 16'h0021;
  localparam logic [15:0] CNT_BAD = 16'h0022;
  localparam logic [15:0] CNT_FILTERED = 16'h0023;
  localparam logic [15:0] CNT_PARK_DROP = 16'h0024;
  localparam logic [15:0] CNT_REPLAY_DISCARD = 16'h0025;
  localparam logic [15:0] CNT_ABANDON = 16'h0026;
  localparam logic [15:0] CNT_UNKNOWN_TEMPLATE = 16'h0027;
  localparam logic [15:0] CNT_RECORDS = 16'h0028;
  localparam logic [15:0] CNT_OVERFLOW = 16'h0029;
  localparam logic [15:0] REG_DIRECTORY = 16'h1000;
  localparam logic [15:0] REG_DESC0 = 16'h2000;
  localparam logic [15:0] REG_DESC1 = 16'h3000;

  localparam logic [31:0] ID_VALUE = 32'h4D44_0001;

  localparam logic [31:0] A_ADDRESS = 32'hEF01_0101;
  localparam logic [15:0] A_PORT = 16'd14310;
  localparam logic [31:0] B_ADDRESS = 32'hEF01_0102;
  localparam logic [15:0] B_PORT = 16'd14311;
  localparam logic [31:0] R_ADDRESS = 32'h0A00_0064;
  localparam logic [15:0] R_PORT = 16'd10001;

  localparam int TEMPLATE_T5 = 1;
  localparam int TEMPLATE_T12 = 2;
  localparam int TEMPLATE_T20 = 4;

  localparam int STYLE_MIXED = 0;
  localparam int STYLE_T5 = 1;
  localparam int STYLE_DENSE = 2;
  localparam int STYLE_SCHEMA = 3;

  localparam bit [7:0] ALLOW_GOOD = 8'h01;
  localparam bit [7:0] ALLOW_FCS = 8'h02;
  localparam bit [7:0] ALLOW_BLOCK = 8'h04;
  localparam bit [7:0] ALLOW_TRUNCATED = 8'h08;
  localparam bit [7:0] ALLOW_ABORTED = 8'h10;
  localparam bit [7:0] ALLOW_NONE = 8'h00;

  // clocks
  real core_period;
  real core_high;
  real core_low;

  // The four asynchronous clocks run at the design file's nominal periods, each with a frequency
  // offset and a first edge that the seed sets, so that none keeps a fixed ratio to the core clock at
  // any core period and the edges of each walk through every phase of the core clock. Edges are
  // placed on the 1 ps grid from their exact times, so the offset holds on average to the run's end.
  localparam int CLOCKS = 4;
  localparam int CLOCK_RXA = 0;
  localparam int CLOCK_RXB = 1;
  localparam int CLOCK_RXR = 2;
  localparam int CLOCK_RING = 3;
  // a run judges the phases only with this many edges of each clock after the first core edge, and
  // fails where any gap between the phases taken exceeds the core period over this divisor
  localparam int PHASE_EDGES = 500;
  localparam int PHASE_GAP_DIVISOR = 16;
  // the first core edge, ps
  localparam int CORE_START = 137;

  int unsigned clock_seed;
  real clock_ppm[CLOCKS];
  real clock_period[CLOCKS];
  real clock_start[CLOCKS];
  real lane_period[3];
  int core_ps = 0;
  int clock_edges[CLOCKS] = '{default: 0};
  bit clock_phase_seen[];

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

  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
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
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  function automatic string clock_name(int i);
    case (i)
      CLOCK_RXA: return "rxa_clk";
      CLOCK_RXB: return "rxb_clk";
      CLOCK_RXR: return "rxr_clk";
      default: return "ring_clk";
    endcase
  endfunction

  // the design file's periods, ns
  function automatic real nominal_period(int i);
    case (i)
      CLOCK_RXA: return 2.48244;
      CLOCK_RXB: return 2.48244;
      CLOCK_RXR: return 6.20617;
      default: return 10.0;
    endcase
  endfunction

  // the bench's own generator for the clocks' offsets and phases (xorshift32), so that a run gives
  // the same clocks in every simulator and from every start state
  int unsigned clock_state;

  function automatic int unsigned clock_draw(int unsigned range);
    clock_state ^= clock_state << 13;
    clock_state ^= clock_state >> 17;
    clock_state ^= clock_state << 5;
    return clock_state % range;
  endfunction

  // +seed=N, else a hash (FNV-1a) of the run's +test list, so that each run has clocks of its own
  function automatic int unsigned run_seed();
    string list;
    int unsigned seed;
    if ($value$plusargs("seed=%d", seed))
      return seed;
    if (!$value$plusargs("test=%s", list))
      list = "skew";
    seed = 32'h811C_9DC5;
    for (int i = 0; i < list.len(); i++)
      seed = (seed ^ 32'(list[i])) * 32'h0100_0193;
    return seed;
  endfunction

  // the largest gap, in ps around the core period, between the phases marked from base on, and
  // how many were marked
  function automatic int largest_gap(ref bit seen[], input int base, output int taken);
    int first;
    int last;
    int gap;
    taken = 0;
    first = -1;
    last = -1;
    gap = 0;
    for (int p = 0; p < core_ps; p++)
      if (seen[base + p]) begin
        taken++;
        if (last >= 0 && p - last > gap)
          gap = p - last;
        if (first < 0)
          first = p;
        last = p;
      end
    if (taken == 0)
      return core_ps;
    if (first + core_ps - last > gap)
      gap = first + core_ps - last;
    return gap;
  endfunction

  // the largest gap that the first PHASE_EDGES rising edges of clock i would leave
  function automatic int predicted_gap(int i);
    bit seen[];
    longint r;
    longint t;
    int n;
    int phase;
    int taken;
    seen = new[core_ps];
    r = 0;
    n = 0;
    while (n < PHASE_EDGES) begin
      t = clock_edge_ps(i, 2 * r);
      if (t >= CORE_START) begin
        phase = int'((t - CORE_START) % core_ps);
        seen[phase] = 1'b1;
        n++;
      end
      r++;
    end
    return largest_gap(seen, 0, taken);
  endfunction

  // An offset in ppm for clock i: of the given sign (0 for either), low to 100 ppm. An offset whose
  // first PHASE_EDGES edges would leave a gap over half of what the phase check allows, which happens
  // near a ratio of small numbers (10 ns is 11.25 periods of 888.89 ps and 12.5 of 800 ps), is drawn
  // again, up to 32 times.
  function automatic real draw_offset(int i, int sign, real low);
    real ppm;
    int s;
    ppm = 0.0;
    for (int attempt = 0; attempt < 32; attempt++) begin
      s = (sign != 0) ? sign : (clock_draw(2) ? 1 : -1);
      ppm = s * (low + clock_draw(int'((100.0 - low) * 100.0) + 1) / 100.0);
      clock_period[i] = nominal_period(i) * (1.0 + ppm * 1.0e-6);
      if (predicted_gap(i) * 2 * PHASE_GAP_DIVISOR <= core_ps)
        break;
    end
    return ppm;
  endfunction

  // Offsets in ppm. The feeds A and B take opposite signs, 80 to 100 ppm each, so that they drift
  // against each other by 160 to 200 ppm (the mutants and skew runs wait for that drift); the replay
  // lane and the ring take either sign, 60 to 100 ppm. Each first rising edge lies 0.1 ns plus up to
  // one period into the run.
  function automatic void set_clocks(int unsigned seed);
    int sign;
    clock_seed = seed;
    clock_state = (seed == 0) ? 32'h2545_F491 : seed;
    void'(clock_draw(2));
    for (int i = 0; i < CLOCKS; i++)
      clock_start[i] = (100 + clock_draw(int'(nominal_period(i) * 1000.0))) / 1000.0;
    sign = clock_draw(2) ? 1 : -1;
    clock_ppm[CLOCK_RXA] = draw_offset(CLOCK_RXA, sign, 80.0);
    clock_ppm[CLOCK_RXB] = draw_offset(CLOCK_RXB, -sign, 80.0);
    clock_ppm[CLOCK_RXR] = draw_offset(CLOCK_RXR, 0, 60.0);
    clock_ppm[CLOCK_RING] = draw_offset(CLOCK_RING, 0, 60.0);
    for (int i = 0; i < CLOCKS; i++)
      clock_period[i] = nominal_period(i) * (1.0 + clock_ppm[i] * 1.0e-6);
    for (int i = 0; i < 3; i++)
      lane_period[i] = clock_period[i];
  endfunction

  // ps of half period k of clock i (rising edges at even k), rounded from the exact time
  function automatic longint clock_edge_ps(int i, longint k);
    return longint'((clock_start[i] + k * clock_period[i] / 2.0) * 1000.0);
  endfunction

  // time of rising edge r of clock i
  function automatic realtime clock_rise(int i, longint r);
    return clock_edge_ps(i, 2 * r) / 1000.0;
  endfunction

  // number of the last rising edge of clock i at or before t (-1 before the first)
  function automatic longint clock_rise_index(int i, realtime t);
    longint t_ps;
    longint r;
    t_ps = longint'(t * 1000.0);
    r = longint'($floor((t - clock_start[i]) / clock_period[i]));
    if (r < -1)
      r = -1;
    while (r >= 0 && clock_edge_ps(i, 2 * r) > t_ps)
      r--;
    while (clock_edge_ps(i, 2 * r + 2) <= t_ps)
      r++;
    return r;
  endfunction

  // time of the first rising edge of clock i after t
  function automatic realtime clock_rise_after(int i, realtime t);
    return clock_rise(i, clock_rise_index(i, t) + 1);
  endfunction

  // the phase of a rising edge of clock i against the last core edge at or before it
  function automatic void take_phase(int i);
    realtime now;
    longint t_ps;
    int phase;
    // through a variable: a cast of an expression that holds $realtime reads whole ns in Verilator
    now = $realtime;
    t_ps = longint'(now * 1000.0);
    if (core_ps == 0 || t_ps < CORE_START)
      return;
    phase = int'((t_ps - CORE_START) % core_ps);
    clock_edges[i]++;
    clock_phase_seen[i * core_ps + phase] = 1'b1;
  endfunction

  task automatic run_clock(int i);
    longint k;
    realtime now;
    k = 0;
    forever begin
      now = $realtime;
      #(clock_edge_ps(i, k) / 1000.0 - now);
      case (i)
        CLOCK_RXA: rxa_clk = !k[0];
        CLOCK_RXB: rxb_clk = !k[0];
        CLOCK_RXR: rxr_clk = !k[0];
        default: ring_clk = !k[0];
      endcase
      if (!k[0])
        take_phase(i);
      k++;
    end
  endtask

  // the core period comes from +period_ns; the core clock has no offset and rises first at 137 ps
  initial begin
    real period;
    int ps;
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.88889;
    ps = int'(period * 1000.0);
    core_ps = ps;
    core_period = ps / 1000.0;
    core_high = (ps / 2) / 1000.0;
    core_low = (ps - ps / 2) / 1000.0;
    clock_phase_seen = new[CLOCKS * ps];
    set_clocks(run_seed());
    $display("clocks: seed %0d, core_clk %0d ps from %0d ps", clock_seed, ps, CORE_START);
    for (int i = 0; i < CLOCKS; i++)
      $display("clocks: %s nominal %0.5f ns, offset %0.2f ppm, period %0.8f ns, first edge %0.3f ns",
               clock_name(i), nominal_period(i), clock_ppm[i], clock_period[i], clock_start[i]);
    fork
      run_clock(CLOCK_RXA);
      run_clock(CLOCK_RXB);
      run_clock(CLOCK_RXR);
      run_clock(CLOCK_RING);
    join_none
    #(CORE_START / 1000.0);
    forever begin
      core_clk = 1'b1;
      #(core_high);
      core_clk = 1'b0;
      #(core_low);
    end
  end

  // For each asynchronous clock: the phases that its rising edges took against the core clock, in
  // 1 ps steps, and the largest gap between them around the period. A run fails with fewer than
  // PHASE_EDGES edges of a clock, or a gap over a sixteenth of the core period.
  function automatic void check_clock_phases();
    int taken;
    int gap;
    for (int i = 0; i < CLOCKS; i++) begin
      gap = largest_gap(clock_phase_seen, i * core_ps, taken);
      $display("PHASES %s: %0d edges, %0d of %0d phases taken in 1 ps steps, largest gap %0d ps",
               clock_name(i), clock_edges[i], taken, core_ps, gap);
      if (clock_edges[i] < PHASE_EDGES)
        fail($sformatf("bench: %s has %0d edges, fewer than the %0d that judge its phases", clock_name(i),
                       clock_edges[i], PHASE_EDGES));
      else if (gap * PHASE_GAP_DIVISOR > core_ps)
        fail($sformatf("bench: %s kept to few phases of the core clock: a gap of %0d ps, over %0d ps",
                       clock_name(i), gap, core_ps / PHASE_GAP_DIVISOR));
    end
  endfunction

  // run state
  string test_name;
  int errors = 0;
  int core_cycle = 0;
  int latency_max = 0;
  int latency_errors = 0;
  int latency_late[logic [31:0]];
  int latency_worst[logic [31:0]];
  bit finishing = 0;

  int printed = 0;

  function automatic void fail(string message);
    errors++;
    printed++;
    if (printed <= 25)
      $display("%0t ERROR [%s] %s", $realtime, test_name, message);
  endfunction

  function automatic void note(string message);
    $display("%0t [%s] %s", $realtime, test_name, message);
  endfunction

  // lanes
  lane_feed feed[3];
  int lane_edges[3] = '{default: 0};
  realtime lane_edge_time[3] = '{default: 0.0};
  realtime lane_edge12[3] = '{default: 0.0};
  int core_release_edges = 0;
  realtime core_release_edge12 = 0.0;
  frame_rec sent[logic [33:0]];
  frame_cfg lane_cfg[3];
  int filtered_sent = 0;

  function automatic logic [33:0] frame_key(int lane, logic [31:0] seq);
    return {2'(lane), seq};
  endfunction

  initial begin
    feed[LANE_A] = new(31);
    feed[LANE_B] = new(37);
    feed[LANE_R] = new(0);
    foreach (lane_cfg[i])
      lane_cfg[i] = new();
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
    lane_edges[LANE_A] = rxa_rst_n ? lane_edges[LANE_A] + 1 : 0;
    lane_edge_time[LANE_A] = $realtime;
    if (lane_edges[LANE_A] == 12)
      lane_edge12[LANE_A] = $realtime;
    core_release_edges = core_rst_n ? core_release_edges + 1 : 0;
    if (core_release_edges == 12)
      core_release_edge12 = $realtime;
    feed[LANE_A].step($realtime, valid, block);
    rxa_valid <= valid;
    rxa_header <= block[65:64];
    rxa_data <= block[63:0];
  end

  always @(posedge rxb_clk) begin
    bit valid;
    logic [65:0] block;
    lane_edges[LANE_B] = rxb_rst_n ? lane_edges[LANE_B] + 1 : 0;
    lane_edge_time[LANE_B] = $realtime;
    if (lane_edges[LANE_B] == 12)
      lane_edge12[LANE_B] = $realtime;
    feed[LANE_B].step($realtime, valid, block);
    rxb_valid <= valid;
    rxb_header <= block[65:64];
    rxb_data <= block[63:0];
  end

  always @(posedge rxr_clk) begin
    bit valid;
    logic [65:0] block;
    lane_edges[LANE_R] = rxr_rst_n ? lane_edges[LANE_R] + 1 : 0;
    lane_edge_time[LANE_R] = $realtime;
    if (lane_edges[LANE_R] == 12)
      lane_edge12[LANE_R] = $realtime;
    feed[LANE_R].step($realtime, valid, block);
    rxr_valid <= valid;
    rxr_header <= block[65:64];
    rxr_data <= block[63:0];
  end

  function automatic frame_cfg cfg_of(int lane);
    return lane_cfg[lane].copy();
  endfunction

  function automatic frame_rec send(int lane, logic [31:0] seq, byte_q payload, int gap = 3,
                                    frame_cfg cfg = null, bit record = 1);
    byte_q frame;
    block_q blocks;
    frame_rec fr;
    if (cfg == null)
      cfg = cfg_of(lane);
    frame = build_frame(cfg, payload);
    blocks = encode_frame(frame, cfg.lane4_start);
    fr = new(lane, seq, payload, cfg, blocks.size());
    if (cfg.bad_fcs)
      fr.allowed = ALLOW_FCS;
    if (record)
      sent[frame_key(lane, seq)] = fr;
    feed[lane].push_blocks(blocks, fr);
    feed[lane].push_idle(gap);
    return fr;
  endfunction

  // a frame that the header stage must filter
  function automatic void send_filtered(int lane, frame_cfg cfg, byte_q payload, int gap = 3);
    frame_rec fr;
    fr = send(lane, 32'hFFFF_0000, payload, gap, cfg, 0);
    filtered_sent++;
  endfunction

  // the wire time of a frame that one feed lost
  function automatic void lose(int lane, byte_q payload, int gap = 3);
    byte_q frame;
    frame = build_frame(cfg_of(lane), payload);
    feed[lane].push_idle(encode_frame(frame, 1'b0).size() + gap);
  endfunction

  function automatic void send_both(logic [31:0] seq, byte_q payload, int gap = 3);
    frame_rec fr;
    fr = send(LANE_A, seq, payload, gap);
    fr = send(LANE_B, seq, payload, gap);
  endfunction

  // payloads
  function automatic int min2(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic byte_q make_payload(logic [31:0] seq, int target, int style, int salt = 0);
    byte_q p;
    message_spec m;
    prng r;
    int room;
    int pick;
    int fixed;
    p = packet_header(seq);
    r = new(seq * 32'h9E37_79B9 ^ (style << 20) ^ (target << 4) ^ salt);
    forever begin
      room = target - p.size();
      if (room < 24)
        break;
      m = new();
      m.groups = 0;
      m.tail = 0;
      m.size_delta = 0;
      pick = r.range(0, 9);
      if (style == STYLE_T5)
        pick = (pick < 8) ? 0 : pick;
      if (style == STYLE_SCHEMA)
        pick = (pick < 5) ? 0 : (pick < 7) ? 11 : (pick < 9) ? 5 : 8;
      if (style == STYLE_DENSE)
        pick = 10;
      if (pick <= 4) begin
        m.template_id = 5;
        m.root_length = 24;
        m.groups = 1;
        m.entry_length[0] = 16;
        fixed = 37;
        if (room < fixed)
          break;
        m.count[0] = r.range(0, min2(12, (room - fixed) / 16));
      end else if (pick <= 7) begin
        m.template_id = 12;
        m.root_length = 16;
        m.groups = 2;
        m.entry_length[0] = 12;
        m.entry_length[1] = 8;
        fixed = 32;
        if (room < fixed)
          break;
        m.count[0] = r.range(0, min2(6, (room - fixed) / 12));
        m.count[1] = r.range(0, min2(8, (room - fixed - 12 * m.count[0]) / 8));
      end else if (pick == 8) begin
        m.template_id = 7;
        m.root_length = r.range(4, min2(30, room - 10));
      end else if (pick == 9) begin
        m.template_id = 70;
        m.root_length = r.range(4, min2(20, room - 10));
      end else if (pick == 11) begin
        m.template_id = 9;
        m.root_length = 20;
        m.groups = 1;
        m.entry_length[0] = 10;
        fixed = 33;
        if (room < fixed)
          break;
        m.count[0] = r.range(0, min2(6, (room - fixed) / 10));
      end else begin
        m.template_id = 20;
        m.root_length = 8;
        m.groups = 1;
        m.entry_length[0] = 4;
        m.count[0] = min2(255, (room - 21) / 4);
      end
      if (style != STYLE_DENSE && r.range(0, 3) == 0)
        m.tail = r.range(1, 6);
      fixed = 10 + m.root_length + m.tail;
      for (int g = 0; g < m.groups; g++)
        fixed += 3 + m.entry_length[g] * m.count[g];
      if (fixed > room)
        m.tail = 0;
      put_message(p, m, r);
    end

    // fill to the exact size with a skipped message, or with bytes that end the parsing
    room = target - p.size();
    if (room >= 10) begin
      m = new();
      m.template_id = 70;
      m.root_length = room - 10;
      put_message(p, m, r);
    end else if (room > 0) begin
      repeat (room)
        p.push_back(8'h00);
    end
    while (p.size() > target)
      void'(p.pop_back());
    return p;
  endfunction

  // output side
  typedef struct {
    logic [255:0] data;
    logic [47:0] user;
    logic last;
    realtime appear;
    realtime accept;
    realtime stalled;
  } beat_t;

  beat_t beats[$];
  realtime last_core_edge = 0.0;
  realtime tready_low_time = 0.0;
  bit beat_pending = 0;
  realtime beat_appear = 0.0;
  logic [255:0] held_data = '0;
  logic [47:0] held_user = '0;
  logic held_last = '0;
  bit held = 0;
  int core_low_edges = 0;
  bit core_reset_acted = 0;
  int core_high_edges = 0;
  realtime last_beat_time = 0.0;

  // merge outcome, seen from the output
  bit exp_set = 0;
  logic [31:0] exp_next = '0;
  bit first_pending = 0;
  bit abandon_armed = 0;
  bit gap_pending = 0;
  bit restart_pending = 0;
  logic [31:0] restart_low = '0;
  bit restart_old_set = 0;
  logic [31:0] restart_old = '0;
  int out_source[logic [31:0]];
  bit out_drained[logic [31:0]];
  int bad_status[logic [31:0]];
  int bad_source[logic [31:0]];
  bit seen_start[logic [31:0]];

  // counts since the last core reset
  int count_passed = 0;
  int count_bad = 0;
  int count_windows = 0;
  int count_unknown = 0;
  int count_abandon = 0;
  bit unknown_exact = 0;
  bit overflow_allowed = 0;
  bit filtered_exact = 0;

  // workload figure
  logic [31:0] rate_low = '0;
  logic [31:0] rate_high = '0;
  bit rate_enable = 0;
  int rate_count = 0;
  realtime rate_first = 0.0;
  realtime rate_last = 0.0;

  // schema versions: a snapshot after every table or directory write
  schema_t shadow;
  schema_t schema_hist[$];
  int schema_floor = 0;

  function automatic void push_schema();
    schema_hist.push_back(shadow.copy());
  endfunction

  initial begin
    shadow = new();
    push_schema();
    unknown_exact = 1;
    filtered_exact = 1;
  end

  function automatic logic [31:0] seq_from_low(logic [15:0] low);
    logic [31:0] base;
    base = exp_set ? exp_next : 32'h0;
    return base + 32'(16'(low - base[15:0]));
  endfunction

  function automatic string beat_text(beat_t b);
    return $sformatf("tdata=%064h tuser=%012h tlast=%0d", b.data, b.user, b.last);
  endfunction

  // packet order and numbering; returns 0 when the packet must not be checked further
  function automatic bit track(logic [31:0] seq, int status, bit gap, int source);
    // the gap-skipped flag stays on every packet passed until one ends good
    if (gap && !gap_pending) begin
      if (!abandon_armed || !exp_set || !seq_ahead(seq, exp_next)) begin
        fail($sformatf("packet %h carries gap skipped without an abandoned gap", seq));
        return 0;
      end
      note($sformatf("gap abandoned from %h to %h", exp_next, seq));
      abandon_armed = 0;
      gap_pending = 1;
      exp_next = seq;
    end else if (!gap && gap_pending) begin
      fail($sformatf("packet %h lost the gap-skipped flag before a packet after the abandon ended good", seq));
    end

    if (restart_pending) begin
      if (seq - restart_low < 32'h0001_0000) begin
        restart_pending = 0;
        exp_set = 0;
      end else if (restart_old_set && seq == restart_old) begin
        return 1;
      end else begin
        fail($sformatf("packet %h passed after the resynchronize is neither new nor the one being passed", seq));
        return 0;
      end
    end

    if (!exp_set) begin
      if (source == LANE_R)
        fail($sformatf("replay packet %h passed while next_seq is unset", seq));
      exp_set = 1;
      exp_next = seq;
      first_pending = 1;
    end

    if (seq != exp_next) begin
      fail($sformatf("packet %h (status %0d, source %0d) passed out of order, expected %h", seq, status,
                     source, exp_next));
      return 0;
    end

    if (status == STATUS_GOOD) begin
      exp_next = seq + 1;
      first_pending = 0;
      gap_pending = 0;
    end else if (first_pending) begin
      exp_set = 0;
      first_pending = 0;
    end
    return 1;
  endfunction

  function automatic bit beat_matches(beat_t b, window_t w, int source, bit drained, bit gap,
                                      logic [31:0] seq, bit with_last, int status);
    logic [47:0] u;
    u = window_user(w, source, drained, gap, seq);
    if (with_last)
      u[26:24] = 3'(status);
    return b.data === w.data && b.user === u && b.last === with_last;
  endfunction

  function automatic void check_latency(frame_rec fr, window_t w, beat_t b, ref int burst[int]);
    int word_end;
    int block;
    int rank;
    realtime t_lane;
    realtime delay;
    int cycles;
    // the header stage sends whole payload words, so count from the lane block
    // that completes the payload word holding the window's last byte
    word_end = 8 * (w.last_byte / 8) + 7;
    if (word_end > fr.payload.size() - 1)
      word_end = fr.payload.size() - 1;
    block = (w.last_byte < 0) ? fr.blocks - 1 : fr.payload_block(word_end);
    if (block >= fr.blocks)
      block = fr.blocks - 1;
    t_lane = fr.block_time[block];
    if (t_lane == 0)
      return;
    // windows completed by one block leave one a cycle, so each later one may take a cycle more
    rank = burst.exists(block) ? burst[block] : 0;
    burst[block] = rank + 1;
    if (b.stalled > t_lane)
      return;
    delay = b.appear - t_lane;
    cycles = int'($ceil(delay / core_period - 0.001)) - rank;
    if (cycles > latency_max)
      latency_max = cycles;
    if (delay > lane_period[fr.lane] + (19.0 + rank) * core_period + 0.002) begin
      latency_errors++;
      if (!latency_late.exists(fr.seq))
        latency_late[fr.seq] = 0;
      latency_late[fr.seq]++;
      if (!latency_worst.exists(fr.seq) || cycles > latency_worst[fr.seq])
        latency_worst[fr.seq] = cycles;
      if (latency_errors > 3) begin
        errors++;
        return;
      end
      fail($sformatf("packet %h block %0d entry %0d: %0.3f ns (%0d core cycles) from the edge of lane block %0d (payload byte %0d, frame byte %0d) to the record, limit %0.3f ns",
                     fr.seq, w.block, w.entry, delay, cycles, block, w.last_byte,
                     fr.cfg.payload_offset() + w.last_byte, lane_period[fr.lane] + (19.0 + rank) * core_period));
    end
  endfunction

  function automatic void check_packet();
    beat_t last;
    int n;
    int windows;
    int source;
    bit drained;
    bit gap;
    int status;
    bit status_only;
    logic [31:0] seq;
    frame_rec fr;
    message_q messages;
    window_q expected;
    window_q chosen;
    int pos;
    bit matched;
    bit ok;
    int unknown;
    int empty_version;
    string where;
    int burst[int];

    n = beats.size();
    last = beats[n - 1];
    source = int'(last.user[30:29]);
    drained = last.user[31];
    gap = last.user[28];
    status = int'(last.user[26:24]);
    status_only = last.user[27];
    windows = status_only ? n - 1 : n;

    // fields shared by every beat of the packet
    for (int i = 0; i < n; i++) begin
      if (beats[i].user[47:28] !== last.user[47:28])
        fail($sformatf("beat %0d of a packet differs in source, drained, gap or number: %s", i, beat_text(beats[i])));
      if (i < n - 1 && (beats[i].user[27:24] !== 4'h0 || beats[i].last !== 1'b0))
        fail($sformatf("beat %0d before the last carries status bits: %s", i, beat_text(beats[i])));
    end
    if (source == 3)
      fail($sformatf("source 3 on the output: %s", beat_text(last)));
    if (status > 4)
      fail($sformatf("status %0d is not used: %s", status, beat_text(last)));

    if (status_only) begin
      seq = last.data[31:0];
      if (last.data !== status_record(seq, windows) || last.user[23:0] !== 24'h0 || seq[15:0] !== last.user[47:32])
        fail($sformatf("status-only record of packet %h after %0d windows is wrong: %s", seq, windows,
                       beat_text(last)));
    end else begin
      seq = seq_from_low(last.user[47:32]);
      if (!(source == LANE_R || drained))
        fail($sformatf("live cut-through packet %h has no status-only record", seq));
      if (status != STATUS_GOOD)
        fail($sformatf("packet %h ends bad (%0d) on a window record", seq, status));
    end
    if (source == LANE_R && !drained)
      fail($sformatf("replay packet %h is not marked drained", seq));
    if (source == LANE_R && (status != STATUS_GOOD || (status_only && windows > 0)))
      fail($sformatf("replay packet %h is not passed whole and good", seq));

    if (!track(seq, status, gap, source))
      return;

    count_passed++;
    seen_start[seq] = 1;
    if (status != STATUS_GOOD) begin
      count_bad++;
      bad_status[seq] = status;
      bad_source[seq] = source;
    end else begin
      out_source[seq] = source;
      out_drained[seq] = drained;
    end
    count_windows += windows;

    if (!sent.exists(frame_key(source, seq))) begin
      fail($sformatf("packet %h from source %0d was never sent there", seq, source));
      return;
    end
    fr = sent[frame_key(source, seq)];
    if (!fr.allowed[status]) begin
      fail($sformatf("packet %h from source %0d ends with status %0d, allowed mask %02h", seq, source, status,
                     fr.allowed));
      return;
    end
    if (status != STATUS_GOOD) begin
      unknown_exact = 0;
      return;
    end

    // records, message by message, each from one schema version
    messages = parse_messages(fr.payload);
    pos = 0;
    unknown = 0;
    foreach (messages[m]) begin
      // a version that skips the message matches any records, so it is taken only when none gives them
      matched = 0;
      empty_version = -1;
      for (int v = schema_floor; v < schema_hist.size() && !matched; v++) begin
        expected = message_windows(fr.payload, messages[m], m, schema_hist[v]);
        if (expected.size() == 0) begin
          if (empty_version < 0)
            empty_version = v;
          continue;
        end
        if (pos + expected.size() > windows)
          continue;
        ok = 1;
        foreach (expected[j])
          if (ok && !beat_matches(beats[pos + j], expected[j], source, drained, gap, seq,
                                  !status_only && pos + j == n - 1, status))
            ok = 0;
        if (ok) begin
          matched = 1;
          schema_floor = v;
          chosen = expected;
        end
      end
      if (!matched && empty_version >= 0) begin
        matched = 1;
        schema_floor = empty_version;
        chosen.delete();
      end
      if (!matched) begin
        expected = message_windows(fr.payload, messages[m], m, schema_hist[schema_hist.size() - 1]);
        where = $sformatf("packet %h source %0d message %0d (template %0d) at record %0d", seq, source, m,
                          messages[m].template_id, pos);
        if (pos + expected.size() > windows) begin
          fail($sformatf("%s: %0d records expected, only %0d left", where, expected.size(), windows - pos));
        end else begin
          foreach (expected[j])
            if (!beat_matches(beats[pos + j], expected[j], source, drained, gap, seq,
                              !status_only && pos + j == n - 1, status)) begin
              fail($sformatf("%s: record %0d wrong\n   got      %s\n   expected tdata=%064h tuser=%012h",
                             where, pos + j, beat_text(beats[pos + j]), expected[j].data,
                             window_user(expected[j], source, drained, gap, seq)));
              break;
            end
        end
        return;
      end
      if (chosen.size() == 0)
        unknown++;
      if (!drained && source != LANE_R)
        foreach (chosen[j])
          check_latency(fr, chosen[j], beats[pos + j], burst);
      if (rate_enable && !seq_behind(seq, rate_low) && !seq_ahead(seq, rate_high))
        foreach (chosen[j]) begin
          if (rate_count == 0)
            rate_first = beats[pos + j].accept;
          rate_last = beats[pos + j].accept;
          rate_count++;
        end
      pos += chosen.size();
    end
    if (pos != windows)
      fail($sformatf("packet %h gives %0d window records, %0d expected", seq, windows, pos));
    count_unknown += unknown;
  endfunction

  // bookkeeping when the core reset pin falls
  function automatic void core_reset_seen();
    beats.delete();
    beat_pending = 0;
    held = 0;
    exp_set = 0;
    first_pending = 0;
    abandon_armed = 0;
    gap_pending = 0;
    restart_pending = 0;
    count_passed = 0;
    count_bad = 0;
    count_windows = 0;
    count_unknown = 0;
    count_abandon = 0;
    unknown_exact = 1;
    filtered_sent = 0;
    foreach (shadow.valid[t])
      shadow.valid[t] = 0;
    push_schema();
  endfunction

  always @(negedge core_rst_n)
    if ($realtime > 1.0)
      core_reset_seen();

  always @(posedge core_clk) begin
    core_cycle++;
    if (!core_rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges >= 4)
        core_reset_acted = 1;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
    end
    if (!m_axis_tready)
      tready_low_time = $realtime;

    // nothing on the port is judged before the first core reset has acted (a netlist starts at random)
    if (!core_reset_acted) begin
      beat_pending = 0;
      held = 0;
    end else if ((!core_rst_n && core_low_edges >= 4) || (core_rst_n && core_high_edges <= 5 && core_cycle > core_high_edges)) begin
      if (m_axis_tvalid !== 1'b0 && !core_rst_n)
        fail("m_axis_tvalid is not low while the core is in reset");
      beat_pending = 0;
      held = 0;
    end else if (m_axis_tvalid === 1'b1) begin
      if (held && (m_axis_tdata !== held_data || m_axis_tuser !== held_user || m_axis_tlast !== held_last))
        fail("record changed on the port before it moved");
      if (!beat_pending) begin
        beat_appear = last_core_edge;
        beat_pending = 1;
      end
      if (m_axis_tready) begin
        beat_t b;
        b.data = m_axis_tdata;
        b.user = m_axis_tuser;
        b.last = m_axis_tlast;
        b.appear = beat_appear;
        b.accept = $realtime;
        b.stalled = tready_low_time;
        beats.push_back(b);
        beat_pending = 0;
        held = 0;
        last_beat_time = $realtime;
        if (m_axis_tlast === 1'b1) begin
          check_packet();
          beats.delete();
        end
      end else begin
        held = 1;
        held_data = m_axis_tdata;
        held_user = m_axis_tuser;
        held_last = m_axis_tlast;
      end
    end else if (m_axis_tvalid !== 1'b0 && core_rst_n && core_cycle > 20) begin
      fail("m_axis_tvalid is unknown");
    end
    last_core_edge = $realtime;
  end

  // first output beat of a packet, by the low 16 bits of its number
  bit first_beat_seen[logic [15:0]];

  always @(posedge core_clk)
    if (m_axis_tvalid === 1'b1 && m_axis_tready && core_rst_n)
      first_beat_seen[m_axis_tuser[47:32]] = 1;

  // ring master
  bit ring_flit_valid[$];
  logic [15:0] ring_flit_data[$];
  logic [15:0] ring_frame[4];
  int ring_count = 0;
  logic [63:0] ring_responses[$];
  logic [63:0] ring_forwarded[$];
  bit ring_busy = 0;
  bit ring_waiting = 0;
  logic [7:0] ring_tag = '0;
  bit ring_reset_window = 0;
  logic [7:0] ring_dropped_tag = '0;
  bit ring_dropped_armed = 0;
  int ring_edges = 0;

  always @(posedge ring_clk) begin
    ring_edges = ring_rst_n ? ring_edges + 1 : 0;
    if (ring_flit_valid.size() > 0) begin
      ring_in_valid <= ring_flit_valid.pop_front();
      ring_in_data <= ring_flit_data.pop_front();
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 16'h0;
    end
  end

  // the ring output is judged only once the node has left reset, so a random start state of a
  // netlist (gate-level runs) is not read as a frame
  always @(posedge ring_clk) begin
    logic [63:0] frame;
    if (!ring_rst_n || ring_edges < 5) begin
      ring_count = 0;
    end else if (ring_out_valid === 1'b1) begin
      ring_frame[ring_count] = ring_out_data;
      ring_count++;
      if (ring_count == 4) begin
        frame = {ring_frame[3], ring_frame[2], ring_frame[1], ring_frame[0]};
        ring_count = 0;
        if (ring_dropped_armed && frame[11] && frame[7:0] == ring_dropped_tag)
          fail("the response of an access cut by a ring reset was sent");
        if (frame[11] && frame[15:12] == 4'h0 && ring_waiting && frame[7:0] == ring_tag)
          ring_responses.push_back(frame);
        else
          ring_forwarded.push_back(frame);
      end
    end else begin
      if (ring_count != 0 && !ring_reset_window)
        fail("a ring frame at the output was cut short");
      ring_count = 0;
    end
  end

  function automatic void push_flits(int idle, logic [15:0] f0, logic [15:0] f1, logic [31:0] data);
    repeat (idle) begin
      ring_flit_valid.push_back(1'b0);
      ring_flit_data.push_back(16'h0);
    end
    ring_flit_valid.push_back(1'b1);
    ring_flit_data.push_back(f0);
    ring_flit_valid.push_back(1'b1);
    ring_flit_data.push_back(f1);
    ring_flit_valid.push_back(1'b1);
    ring_flit_data.push_back(data[15:0]);
    ring_flit_valid.push_back(1'b1);
    ring_flit_data.push_back(data[31:16]);
  endfunction

  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output int status, output logic [31:0] read_data, input int idle = 1);
    logic [63:0] response;
    int waited;
    while (ring_busy)
      @(posedge ring_clk);
    ring_busy = 1;
    ring_tag++;
    ring_responses.delete();
    ring_waiting = 1;
    push_flits(idle, {4'h0, 1'b0, write, 2'b00, ring_tag}, address, data);
    waited = 0;
    while (ring_responses.size() == 0 && waited < 600) begin
      @(posedge ring_clk);
      waited++;
    end
    ring_waiting = 0;
    status = -1;
    read_data = '0;
    if (ring_responses.size() == 0) begin
      fail($sformatf("no ring response to the %s of %h", write ? "write" : "read", address));
    end else begin
      response = ring_responses.pop_front();
      status = int'(response[9:8]);
      read_data = response[63:32];
      if (response[10] != write || response[31:16] != address)
        fail($sformatf("ring response %h does not match the request to %h", response, address));
      if (write && status == 0 && read_data != data)
        fail($sformatf("ring write response to %h carries %h, not the write data %h", address, read_data, data));
    end
    ring_busy = 0;
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data, int expect_status = 0);
    int status;
    logic [31:0] read_data;
    ring_access(1'b1, address, data, status, read_data);
    if (status != expect_status)
      fail($sformatf("write of %h to %h answered with status %0d, expected %0d", data, address, status,
                     expect_status));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data, input int expect_status = 0);
    int status;
    ring_access(1'b0, address, 32'h0, status, data);
    if (status != expect_status)
      fail($sformatf("read of %h answered with status %0d, expected %0d", address, status, expect_status));
  endtask

  task automatic reg_check(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = '1,
                           string what = "");
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %h %s reads %h, expected %h (mask %h)", address, what, data, expected, mask));
  endtask

  // schema loading
  logic [31:0] staged[2][3];
  bit staged_known[2][3];

  initial
    foreach (staged_known[t, k])
      staged_known[t][k] = 0;

  function automatic logic [127:0] make_word(int word, int table_index, int variant);
    logic [127:0] value;
    prng r;
    int field;
    int shared;

    // the group words of T12, T20 and the changed T5 repeat descriptors 0 to 2 of the word before
    // them, so that only the k = 3 write is needed
    shared = (word == 12 || word == 13) ? 11 : (word == 31 || word == 41) ? word - 1 : word;
    r = new(32'h51ED_0000 + shared * 977 + table_index * 31 + variant * 7919);
    value = '0;
    for (int k = 0; k < 4; k++) begin
      field = 4 * table_index + k;
      if (k == 3)
        r = new(32'h7A11_0000 + word * 131 + table_index * 17 + variant * 7919);
      if (r.range(0, 8) != 0)
        value[32*k +: 32] = descriptor(r.range(0, 31), r.range(0, 3), r.range(0, 1) != 0, r.range(0, 2) != 0,
                                       (4 * field + r.range(0, 5)) % 32, r.range(0, 3));
    end
    return value;
  endfunction

  task automatic write_word(int table_index, int word, logic [127:0] value);
    logic [15:0] base;
    base = (table_index == 0) ? REG_DESC0 : REG_DESC1;
    for (int k = 0; k < 3; k++)
      if (!staged_known[table_index][k] || staged[table_index][k] != value[32*k +: 32]) begin
        reg_write(base + 16'(4 * word + k), value[32*k +: 32]);
        staged[table_index][k] = value[32*k +: 32];
        staged_known[table_index][k] = 1;
      end
    if (table_index == 0)
      shadow.table0[word] = value;
    else
      shadow.table1[word] = value;
    push_schema();
    reg_write(base + 16'(4 * word + 3), value[127:96]);
  endtask

  task automatic write_directory(int template_id, int first, int groups, bit valid,
                                 logic [17:0] reserved = '0);
    logic [27:0] word;
    word = {reserved, 2'(groups), 8'(first)};
    shadow.directory[template_id] = word;
    shadow.valid[template_id] = valid;
    push_schema();
    reg_write(REG_DIRECTORY + 16'(template_id), {valid, 3'b000, word});
  endtask

  bit word_loaded[2][256];

  initial
    foreach (word_loaded[t, w])
      word_loaded[t][w] = 0;

  // words shared between templates are written once
  task automatic load_template(int template_id, int first, int groups, int variant,
                               logic [17:0] reserved = '0);
    int word;
    logic [127:0] value;
    for (int b = 0; b <= groups; b++) begin
      word = (first + b) % 256;
      for (int t = 0; t < 2; t++) begin
        value = make_word(word, t, variant);
        if (word_loaded[t][word] && value === ((t == 0) ? shadow.table0[word] : shadow.table1[word]))
          continue;
        write_word(t, word, value);
        word_loaded[t][word] = 1;
      end
    end
    write_directory(template_id, first, groups, 1'b1, reserved);
  endtask

  task automatic load_templates(int set);
    if ((set & TEMPLATE_T5) != 0)
      load_template(5, 10, 1, 0);
    if ((set & TEMPLATE_T12) != 0)
      load_template(12, 11, 2, 0, 18'h2A5A5);
    if ((set & TEMPLATE_T20) != 0)
      load_template(20, 30, 1, 0);
  endtask

  // enable the directory words again after a core reset; the tables keep their words
  task automatic enable_templates(int set);
    if ((set & TEMPLATE_T5) != 0)
      write_directory(5, 10, 1, 1'b1);
    if ((set & TEMPLATE_T12) != 0)
      write_directory(12, 11, 2, 1'b1, 18'h2A5A5);
    if ((set & TEMPLATE_T20) != 0)
      write_directory(20, 30, 1, 1'b1);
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

  task automatic command(logic [31:0] value);
    reg_write(REG_COMMAND, value);
  endtask

  // waits
  task automatic core_cycles(int n);
    repeat (n)
      @(posedge core_clk);
  endtask

  task automatic wait_feeds();
    while (feed[LANE_A].pending() > 0 || feed[LANE_B].pending() > 0 || feed[LANE_R].pending() > 0)
      @(posedge core_clk);
  endtask

  task automatic wait_blocks(frame_rec fr, int count);
    while (!fr.done && fr.block_time[count] == 0)
      @(posedge core_clk);
  endtask

  // quiet lanes and no output for a while
  task automatic settle(int cycles = 300);
    wait_feeds();
    forever begin
      core_cycles(50);
      if ($realtime - last_beat_time > cycles * core_period)
        break;
    end
  endtask

  task automatic expect_through(logic [31:0] last, int limit_cycles = 40000);
    int waited;
    waited = 0;
    while (!(exp_set && !restart_pending && exp_next == last + 1) && waited < limit_cycles) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit_cycles)
      fail($sformatf("packets up to %h were not all passed; next expected %h (set %0d)", last, exp_next,
                     exp_set));
    else if (waited > 10000)
      note($sformatf("packets up to %h took %0d core cycles", last, waited));
  endtask

  // after a reported loss, replay what is missing so that the run can go on to its next part
  task automatic recover(logic [31:0] last, int size);
    int tries;
    tries = 0;
    while (!(exp_set && exp_next == last + 1) && tries < 12) begin
      note($sformatf("replaying %h to go on", exp_next));
      void'(send(LANE_R, exp_next, make_payload(exp_next, size, STYLE_T5)));
      settle(300);
      tries++;
    end
  endtask

  function automatic void expect_once_from(logic [31:0] seq, int source, string what);
    if (!out_source.exists(seq))
      fail($sformatf("%s: packet %h was not passed good", what, seq));
    else if (out_source[seq] != source)
      fail($sformatf("%s: packet %h passed from source %0d, expected %0d", what, seq, out_source[seq], source));
  endfunction

  function automatic void expect_bad(logic [31:0] seq, int source, int status, string what);
    if (!bad_status.exists(seq))
      fail($sformatf("%s: no bad end of packet %h was seen", what, seq));
    else if (bad_status[seq] != status || bad_source[seq] != source)
      fail($sformatf("%s: packet %h ended with status %0d from source %0d, expected %0d from %0d", what, seq,
                     bad_status[seq], bad_source[seq], status, source));
  endfunction

  // resets
  task automatic release_all();
    #13.31 core_rst_n = 1'b1;
    #1.77 rxa_rst_n = 1'b1;
    #1.19 rxb_rst_n = 1'b1;
    #2.63 rxr_rst_n = 1'b1;
    #3.07 ring_rst_n = 1'b1;
    #160;
  endtask

  task automatic bring_up(int templates, bit filters = 0);
    release_all();
    reg_check(REG_ID, ID_VALUE, '1, "ID");
    if (filters)
      configure_filters();
    load_templates(templates);
  endtask

  task automatic lane_pin(int lane, logic value);
    case (lane)
      LANE_A: rxa_rst_n = value;
      LANE_B: rxb_rst_n = value;
      default: rxr_rst_n = value;
    endcase
  endtask

  task automatic lane_edge(int lane);
    case (lane)
      LANE_A: @(posedge rxa_clk);
      LANE_B: @(posedge rxb_clk);
      default: @(posedge rxr_clk);
    endcase
  endtask

  // after a lane reset the lane gets ten start blocks, which must be ignored, and then the frame
  // of after_seq with its start block at the 12th edge. That frame is recorded only once its last
  // block is in, so that a copy cut by the reset cannot be taken for it.
  task automatic restart_lane(int lane, logic [31:0] after_seq, byte_q after_payload);
    frame_rec fr;
    block_q bogus;
    void'(feed[lane].flush());
    for (int i = 0; i < 10; i++)
      bogus.push_back(START_BLOCK);
    feed[lane].push_blocks(bogus, null);
    fr = send(lane, after_seq, after_payload, 3, null, 0);
    wait_blocks(fr, 0);
    if (fr.block_time[0] != lane_edge12[lane])
      fail($sformatf("bench: the first frame after the lane %0d reset started at %0t, not at the 12th edge %0t",
                     lane, fr.block_time[0], lane_edge12[lane]));
    fork
      begin
        wait_blocks(fr, fr.blocks - 1);
        sent[frame_key(lane, after_seq)] = fr;
      end
    join_none
  endtask

  // a lane reset in the middle of a frame, with the pin low for hold lane edges
  task automatic reset_lane(int lane, int hold, logic [31:0] after_seq, byte_q after_payload);
    frame_rec cut;
    cut = feed[lane].flush();
    if (cut != null)
      cut.allowed = ALLOW_ABORTED;
    lane_edge(lane);
    #0.37;
    lane_pin(lane, 1'b0);
    repeat (hold)
      lane_edge(lane);
    #0.61;
    lane_pin(lane, 1'b1);
    restart_lane(lane, after_seq, after_payload);
  endtask

  // a lane reset pulse that a single core edge sees low, and perhaps no lane edge. The lane's
  // edges are counted again from the first one after the pulse.
  task automatic pulse_lane(int lane, logic [31:0] after_seq, byte_q after_payload);
    frame_rec cut;
    cut = feed[lane].flush();
    if (cut != null)
      cut.allowed = ALLOW_ABORTED;
    @(posedge core_clk);
    #0.3;
    lane_pin(lane, 1'b0);
    @(posedge core_clk);
    #0.3;
    lane_pin(lane, 1'b1);
    lane_edges[lane] = 0;
    restart_lane(lane, after_seq, after_payload);
  endtask

  // Returns just after an edge of the leading lane from which a frame pushed on it, and one pushed
  // on the other lane behind a single idle block, are taken by the design between low and high ns
  // apart. The two clocks drift by 0.4 to 0.5 ps a cycle, so this can wait for ten microseconds or more.
  task automatic align_lanes(int ahead, real low, real high);
    int late;
    real lag;
    late = 1 - ahead;
    forever begin
      lane_edge(ahead);
      #0.1;
      lag = lane_edge_time[late] + 3.0 * lane_period[late] - lane_edge_time[ahead] - 2.0 * lane_period[ahead];
      if (lag >= low && lag <= high)
        break;
    end
  endtask

  task automatic core_reset(int hold);
    @(posedge core_clk);
    #0.29;
    core_rst_n = 1'b0;
    repeat (hold)
      @(posedge core_clk);
    #0.41;
    core_rst_n = 1'b1;
    foreach (staged_known[t, k])
      staged_known[t][k] = 0;
  endtask

  // a ring reset with a core reset pulse inside it, whose pin falls early ns before the 4th ring
  // edge after the ring pin and stays low for width ns
  task automatic ring_reset_with_core(real early, real width);
    realtime now;
    @(posedge ring_clk);
    #2.3;
    ring_rst_n = 1'b0;
    repeat (3)
      @(posedge ring_clk);
    now = $realtime;
    #(clock_rise_after(CLOCK_RING, now) - early - now);
    core_rst_n = 1'b0;
    #(width);
    core_rst_n = 1'b1;
    foreach (staged_known[t, k])
      staged_known[t][k] = 0;
    repeat (5)
      @(posedge ring_clk);
    #3.7;
    ring_rst_n = 1'b1;
    repeat (6)
      @(posedge ring_clk);
  endtask

  // end of a run
  task automatic final_checks();
    logic [31:0] value;
    settle(400);
    reg_read(REG_STATUS, value);
    if (value[0] != exp_set || value[2:1] != 2'b00 || value[23:8] != 16'h0 || value[31:24] != 8'h0)
      fail($sformatf("STATUS at the end is %h: expected next_seq set %0d, no gap, no second hole, nothing parked or staged",
                     value, exp_set));
    if (exp_set)
      reg_check(REG_NEXT_SEQ, exp_next, '1, "NEXT_SEQ");
    reg_check(CNT_PASSED, count_passed, '1, "CNT_PASSED");
    reg_check(CNT_BAD, count_bad, '1, "CNT_BAD");
    reg_check(CNT_RECORDS, count_windows, '1, "CNT_RECORDS");
    reg_check(CNT_ABANDON, count_abandon, '1, "CNT_ABANDON");
    if (unknown_exact)
      reg_check(CNT_UNKNOWN_TEMPLATE, count_unknown, '1, "CNT_UNKNOWN_TEMPLATE");
    if (filtered_exact)
      reg_check(CNT_FILTERED, filtered_sent, '1, "CNT_FILTERED");
    if (!overflow_allowed)
      reg_check(CNT_OVERFLOW, 0, '1, "CNT_OVERFLOW");
  endtask

  task automatic report_and_finish();
    finishing = 1;
    if (latency_errors > 0) begin
      $display("%0d window records exceeded the latency limit", latency_errors);
      foreach (latency_late[seq])
        $display("  packet %h: %0d late records, worst %0d core cycles", seq, latency_late[seq], latency_worst[seq]);
    end
    $display("FIGURE latency_max %0d", latency_max);
    $display("FIGURE cycles %0d", core_cycle);
    check_clock_phases();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // tests

  task automatic test_skew();
    int sizes[24] = '{200, 64, 4, 600, 150, 1472, 12, 300, 90, 800, 40, 1000,
                      250, 8, 700, 120, 1200, 33, 400, 64, 500, 20, 1472, 100};
    logic [31:0] seq;
    byte_q p;
    frame_cfg a;
    frame_cfg b;
    frame_cfg f;
    frame_rec fr;
    message_spec m;
    prng r;
    bring_up(TEMPLATE_T5 | TEMPLATE_T12, 1);

    feed[LANE_B].push_idle(40);
    for (int i = 0; i < 24; i++) begin
      seq = 1000 + i;
      p = make_payload(seq, sizes[i], STYLE_MIXED);

      // a message shorter than its header, then one that runs past the payload end
      if (i == 4 || i == 8) begin
        r = new(seq);
        m = new();
        m.template_id = 5;
        m.root_length = 24;
        m.groups = 1;
        m.entry_length[0] = 16;
        m.count[0] = 2;
        m.size_delta = (i == 4) ? 0 : 40;
        put_message(p, m, r);
        if (i == 4) begin
          p.push_back(8'h06);
          p.push_back(8'h00);
          repeat (20)
            p.push_back(8'h11);
        end
      end

      a = cfg_of(LANE_A);
      b = cfg_of(LANE_B);
      a.vlan = (i % 3 == 1);
      a.lane4_start = (i % 2 == 1);
      a.ip_option_words = (i % 5 == 2) ? 3 : 0;
      b.vlan = (i % 4 == 2);
      b.lane4_start = (i % 4 == 0);
      b.ip_option_words = (i % 7 == 3) ? 1 : 0;
      fr = send(LANE_A, seq, p, 2 + i % 5, a);
      fr = send(LANE_B, seq, p, 3 + i % 3, b);

      // frames the header stages must filter
      f = cfg_of((i % 4 == 1) ? LANE_A : LANE_B);
      case (i)
        3: f.dst_ip = 32'hEF09_0909;
        7: f.dst_port = 16'd999;
        9: f.ethertype = 16'h86DD;
        13: f.more_fragments = 1;
        15: f.dst_ip = 32'hEF01_0103;
        17: f.ip_version = 4'd6;
        19: f.fragment_offset = 8;
        21: f.tcp = 1;
        default: f = null;
      endcase
      if (f != null)
        send_filtered((i % 4 == 1) ? LANE_A : LANE_B, f, make_payload(32'd58000 + i, 100, STYLE_MIXED));
      if (i == 11)
        send_filtered(LANE_A, cfg_of(LANE_A), '{8'h01, 8'h02, 8'h03});

      // b moves ahead halfway
      if (i == 11)
        feed[LANE_A].push_idle(90);
    end
    expect_through(1023);
  endtask

  task automatic test_loss();
    byte_q p;
    bring_up(TEMPLATE_T5 | TEMPLATE_T12);

    note("a loss on the leading feed only");
    feed[LANE_B].push_idle(30);
    for (logic [31:0] s = 100; s <= 112; s++) begin
      p = make_payload(s, 150 + 37 * (s % 5), STYLE_MIXED);
      if (s == 105)
        lose(LANE_A, p);
      else
        void'(send(LANE_A, s, p));
      void'(send(LANE_B, s, p));
    end
    expect_through(112);
    settle(200);
    reg_check(REG_STATUS, 32'h0000_0001, 32'h00FF_FF07, "after the loss on A");

    note("long packets at line rate, A about 50 core cycles ahead, A loses 114");
    feed[LANE_B].push_idle(18);
    for (logic [31:0] s = 113; s <= 123; s++) begin
      p = make_payload(s, 1400, STYLE_MIXED);
      if (s == 114)
        lose(LANE_A, p, 1);
      else
        void'(send(LANE_A, s, p, 1));
      void'(send(LANE_B, s, p, 1));
    end
    expect_through(123);
    for (logic [31:0] s = 117; s <= 123; s++)
      if (out_drained.exists(s) && out_drained[s])
        fail($sformatf("packet %h, third or later after the loss, was not passed cut-through", s));
  endtask

  task automatic test_badcopy();
    byte_q p;
    frame_cfg c;
    frame_rec fr;
    bring_up(TEMPLATE_T5 | TEMPLATE_T12);

    feed[LANE_B].push_idle(15);
    for (logic [31:0] s = 300; s <= 312; s++) begin
      p = make_payload(s, 420, STYLE_MIXED);
      void'(send(LANE_B, s, p, 3));
      if (s <= 306) begin
        c = cfg_of(LANE_A);
        c.bad_fcs = (s == 302);
        fr = send(LANE_A, s, p, 3, c);
      end
    end

    note("lane reset in the middle of A's 306, A then rejoins at 307");
    wait_blocks(fr, 30);
    reset_lane(LANE_A, 6, 307, make_payload(307, 420, STYLE_MIXED));
    for (logic [31:0] s = 308; s <= 312; s++)
      void'(send(LANE_A, s, make_payload(s, 420, STYLE_MIXED), 3));
    expect_through(312);

    expect_bad(302, LANE_A, STATUS_FCS, "FCS error on the leading copy");
    expect_once_from(302, LANE_B, "good copy after the FCS error");
    expect_bad(306, LANE_A, STATUS_ABORTED, "lane reset in mid-packet");
    expect_once_from(306, LANE_B, "good copy after the lane reset");
  endtask

  task automatic test_gap_noise();
    byte_q p;
    frame_cfg c;
    frame_rec fr;
    bring_up(TEMPLATE_T5 | TEMPLATE_T12, 1);

    feed[LANE_B].push_idle(20);
    for (logic [31:0] s = 400; s <= 406; s++) begin
      p = make_payload(s, 250, STYLE_MIXED);
      if (s == 402) begin
        lose(LANE_A, p);
        lose(LANE_B, p);
        continue;
      end
      void'(send(LANE_A, s, p));
      void'(send(LANE_B, s, p));
      if (s == 404) begin
        // another channel group's packet, and a corrupted number with a bad FCS
        c = cfg_of(LANE_A);
        c.dst_ip = 32'hEF09_0909;
        send_filtered(LANE_A, c, make_payload(58000, 250, STYLE_MIXED));
        c = cfg_of(LANE_B);
        c.bad_fcs = 1;
        fr = send(LANE_B, 58000, make_payload(58000, 250, STYLE_MIXED), 3, c, 0);
      end
    end
    settle(300);
    reg_check(REG_NEXT_SEQ, 402, '1, "NEXT_SEQ with the gap open");
    reg_check(REG_PARK_HEAD, 403, '1, "PARK_HEAD with the gap open");
    reg_check(REG_STATUS, 32'h0000_0403, 32'h00FF_FF07, "STATUS with 403 to 406 parked");

    void'(send(LANE_R, 402, make_payload(402, 250, STYLE_MIXED)));
    expect_through(406);

    note("abandon with no gap does nothing");
    command(32'h2);
    core_cycles(100);
    reg_check(CNT_ABANDON, 0, '1, "after an abandon with no gap");

    note("a gap abandoned by command");
    for (logic [31:0] s = 407; s <= 410; s++) begin
      p = make_payload(s, 200, STYLE_MIXED);
      if (s == 407) begin
        lose(LANE_A, p);
        lose(LANE_B, p);
      end else begin
        send_both(s, p);
      end
    end
    settle(300);
    reg_check(REG_STATUS, 32'h0000_0303, 32'h00FF_FF07, "STATUS before the abandon");
    abandon_armed = 1;
    count_abandon++;
    command(32'h2);
    expect_through(410);
    if (abandon_armed)
      fail("the gap abandon passed no packet with gap skipped");
  endtask

  task automatic test_workload();
    byte_q p;
    real rate;
    int cycles;
    bring_up(TEMPLATE_T5 | TEMPLATE_T20);

    feed[LANE_B].push_idle(10);
    send_both(498, make_payload(498, 300, STYLE_MIXED));
    send_both(499, make_payload(499, 300, STYLE_MIXED));
    p = make_payload(500, 1398, STYLE_DENSE);
    lose(LANE_A, p, 2);
    lose(LANE_B, p, 2);
    for (logic [31:0] s = 501; s <= 505; s++)
      send_both(s, make_payload(s, 1398, STYLE_DENSE), 2);
    settle(300);
    reg_check(REG_STATUS, 32'h0000_0503, 32'h00FF_FF07, "STATUS with the backlog parked");

    rate_low = 501;
    rate_high = 505;
    rate_enable = 1;
    void'(send(LANE_R, 500, p, 2));

    note("live traffic joins once the backlog drains");
    while (!first_beat_seen.exists(16'd501))
      @(posedge core_clk);
    feed[LANE_B].push_idle(10);
    for (logic [31:0] s = 506; s <= 518; s++)
      send_both(s, make_payload(s, 1398, STYLE_DENSE), 2);
    expect_through(518);

    cycles = int'((rate_last - rate_first) / core_period);
    rate = (cycles > 0) ? real'(rate_count - 1) / real'(cycles) : 0.0;
    $display("FIGURE window_rate %0.3f", rate);
    note($sformatf("%0d window records of the drain in %0d core cycles", rate_count, cycles));
    if (rate_count < 1000)
      fail($sformatf("the drained backlog held %0d window records, fewer than 1000", rate_count));
    if (rate_count - 1 != cycles)
      fail($sformatf("window rate %0.4f is below one record a core cycle", rate));
  endtask

  task automatic test_wrap();
    byte_q p;
    logic [31:0] seq;
    logic [31:0] value;
    bring_up(TEMPLATE_T5 | TEMPLATE_T12);

    feed[LANE_B].push_idle(30);
    for (int i = 0; i < 16; i++) begin
      seq = 32'hFFFF_FFF8 + i;
      send_both(seq, make_payload(seq, 100 + 23 * i, STYLE_MIXED));
      if (i == 7)
        feed[LANE_A].push_idle(70);
    end
    expect_through(32'h7);

    note("old packets parked when the feed restarts its numbering");
    for (logic [31:0] s = 8; s <= 13; s++) begin
      p = make_payload(s, 180, STYLE_MIXED);
      if (s == 10) begin
        lose(LANE_A, p);
        lose(LANE_B, p);
      end else begin
        send_both(s, p);
      end
    end
    settle(300);
    reg_check(REG_STATUS, 32'h0000_0303, 32'h00FF_FF07, "STATUS with 0xB to 0xD parked");

    restart_pending = 1;
    restart_low = 1;
    restart_old_set = exp_set;
    restart_old = exp_next;
    command(32'h1);
    reg_check(REG_STATUS, 32'h0000_0000, 32'h00FF_FF07, "STATUS after the resynchronize");

    feed[LANE_A].push_idle(20);
    for (logic [31:0] s = 1; s <= 8; s++)
      send_both(s, make_payload(s, 160 + 17 * s, STYLE_MIXED, 77));
    expect_through(8);
    if (seen_start.exists(32'hB) || seen_start.exists(32'hC) || seen_start.exists(32'hD))
      fail("a packet parked before the resynchronize was passed");
  endtask

  task automatic test_replay();
    byte_q p;
    frame_cfg c;
    frame_rec fr;
    logic [31:0] value;
    bring_up(TEMPLATE_T5 | TEMPLATE_T12);

    note("a bad replay of the first missing packet, then the next one too early, then a new replay");
    feed[LANE_B].push_idle(10);
    for (logic [31:0] s = 597; s <= 604; s++) begin
      p = make_payload(s, 200, STYLE_MIXED);
      if (s == 600 || s == 601) begin
        lose(LANE_A, p);
        lose(LANE_B, p);
      end else begin
        send_both(s, p);
      end
    end
    settle(300);
    c = cfg_of(LANE_R);
    c.bad_fcs = 1;
    fr = send(LANE_R, 600, make_payload(600, 200, STYLE_MIXED), 3, c);
    fr.allowed = ALLOW_NONE;
    void'(send(LANE_R, 601, make_payload(601, 200, STYLE_MIXED)));
    settle(300);
    reg_check(REG_NEXT_SEQ, 600, '1, "NEXT_SEQ after the bad replay");
    reg_check(CNT_REPLAY_DISCARD, 2, '1, "CNT_REPLAY_DISCARD after the bad and the early replay");
    reg_check(REG_STATUS, 32'h0000_0303, 32'h00FF_FF07, "STATUS after the bad replay");
    void'(send(LANE_R, 600, make_payload(600, 200, STYLE_MIXED)));
    void'(send(LANE_R, 601, make_payload(601, 200, STYLE_MIXED)));
    expect_through(604);

    note("a replay that duplicates a parked packet");
    for (logic [31:0] s = 605; s <= 612; s++) begin
      p = make_payload(s, 230, STYLE_MIXED);
      if (s == 609) begin
        lose(LANE_A, p);
        lose(LANE_B, p);
      end else begin
        send_both(s, p);
      end
    end
    settle(300);
    void'(send(LANE_R, 609, make_payload(609, 230, STYLE_MIXED)));
    void'(send(LANE_R, 610, make_payload(610, 230, STYLE_MIXED)));
    expect_through(612);
    settle(300);
    if (out_source.exists(610) && out_source[610] == LANE_R)
      fail("packet 610 was passed from replay ahead of its parked copy");
    reg_check(CNT_REPLAY_DISCARD, 3, '1, "CNT_REPLAY_DISCARD after the duplicate replay");

    note("back-to-back maximum-size replay segments while staged packets drain");
    for (logic [31:0] s = 613; s <= 621; s++) begin
      p = make_payload(s, 150, STYLE_MIXED);
      if (s >= 615 && s <= 618) begin
        lose(LANE_A, p);
        lose(LANE_B, p);
      end else begin
        send_both(s, p);
      end
    end
    settle(300);
    c = cfg_of(LANE_R);
    c.tcp_words = 8;
    for (logic [31:0] s = 615; s <= 618; s++) begin
      p = make_payload(s, 1448, STYLE_MIXED);
      void'(send(LANE_R, s, p, 1, c));
    end
    expect_through(621);
    for (logic [31:0] s = 622; s <= 624; s++)
      send_both(s, make_payload(s, 300, STYLE_MIXED));
    expect_through(624);
    for (logic [31:0] s = 615; s <= 618; s++)
      expect_once_from(s, LANE_R, "maximum-size replay segment");
  endtask

  task automatic test_schema();
    logic [31:0] value;
    bring_up(TEMPLATE_T5 | TEMPLATE_T12, 1);

    note("register access");
    reg_write(REG_ID, 32'h1234_5678, 2);
    reg_check(REG_ID, ID_VALUE, '1, "ID after a write");
    reg_read(16'h0003, value, 2);
    reg_write(16'h4000, 32'h1, 2);
    reg_write(CNT_RECORDS, 32'h55, 2);
    reg_check(REG_COMMAND, 32'h0, '1, "COMMAND");
    reg_check(REG_FILTER_ENABLE, 32'h3F, '1, "FILTER_ENABLE");
    reg_check(REG_B_PORT, {16'h0, B_PORT}, '1, "B_PORT");
    reg_check(REG_DIRECTORY + 12, {1'b1, 3'b000, 18'h2A5A5, 2'd2, 8'd11}, '1, "DIRECTORY[12]");
    reg_check(REG_DIRECTORY + 33, 32'h0, 32'h8000_0000, "DIRECTORY[33] valid bit");
    reg_check(REG_DESC1 + 16'(4 * 12 + 2), shadow.table1[12][95:64], '1, "DESC1[12][2]");
    reg_check(REG_DESC0 + 16'(4 * 10 + 0), shadow.table0[10][31:0], '1, "DESC0[10][0]");

    note("traffic through the change");
    fork
      begin
        feed[LANE_B].push_idle(12);
        for (logic [31:0] s = 700; s <= 779; s++) begin
          send_both(s, make_payload(s, 200 + 13 * (s % 11), STYLE_SCHEMA), 4);
          while (feed[LANE_A].pending() > 400)
            @(posedge core_clk);
        end
      end
    join_none
    core_cycles(1500);

    note("new descriptors into unused words, then one directory write");
    for (int w = 40; w <= 41; w++) begin
      write_word(0, w, make_word(w, 0, 2));
      write_word(1, w, make_word(w, 1, 2));
    end
    write_directory(5, 40, 1, 1'b1);

    note("the old words are reused at once, after the response");
    write_directory(12, 11, 2, 1'b0, 18'h2A5A5);
    for (int w = 10; w <= 11; w++) begin
      write_word(0, w, make_word(w, 0, 3));
      write_word(1, w, make_word(w, 1, 3));
    end
    write_directory(9, 10, 1, 1'b1);
    reg_check(REG_DIRECTORY + 5, {1'b1, 3'b000, 18'h0, 2'd1, 8'd40}, '1, "DIRECTORY[5] after the change");
    reg_check(REG_DIRECTORY + 12, {1'b0, 3'b000, 18'h2A5A5, 2'd2, 8'd11}, '1, "DIRECTORY[12] cleared");
    expect_through(779);
  endtask

  task automatic test_resets();
    byte_q p;
    frame_rec fr;
    int status;
    logic [31:0] value;
    real pulse_early[4] = '{2.5, 4.0, 5.5, 5.0};
    real pulse_width[4] = '{3.0, 4.0, 5.0, 30.0};
    bring_up(TEMPLATE_T5, 1);

    note("lane A alone");
    feed[LANE_B].push_idle(10);
    for (logic [31:0] s = 800; s <= 810; s++) begin
      p = make_payload(s, 300, STYLE_T5);
      if (s != 805)
        void'(send(LANE_B, s, p));
      if (s <= 803)
        fr = send(LANE_A, s, p);
    end
    // reset early in the frame: a later reset finds the other feed's copy already kept as
    // standby, whose drain holds the park writer while the first frame after the reset arrives
    wait_blocks(fr, 12);
    reset_lane(LANE_A, 6, 805, make_payload(805, 300, STYLE_T5));
    for (logic [31:0] s = 806; s <= 810; s++)
      void'(send(LANE_A, s, make_payload(s, 300, STYLE_T5)));
    expect_through(810, 8000);
    expect_once_from(805, LANE_A, "first frame after the lane A reset");
    recover(810, 300);
    settle(200);

    note("lane B alone");
    feed[LANE_A].push_idle(10);
    for (logic [31:0] s = 811; s <= 821; s++) begin
      p = make_payload(s, 300, STYLE_T5);
      if (s != 816)
        void'(send(LANE_A, s, p));
      if (s <= 814)
        fr = send(LANE_B, s, p);
    end
    wait_blocks(fr, 12);
    reset_lane(LANE_B, 9, 816, make_payload(816, 300, STYLE_T5));
    for (logic [31:0] s = 817; s <= 821; s++)
      void'(send(LANE_B, s, make_payload(s, 300, STYLE_T5)));
    expect_through(821, 8000);
    expect_once_from(816, LANE_B, "first frame after the lane B reset");
    recover(821, 300);
    settle(200);

    note("replay alone, in the middle of a segment");
    for (logic [31:0] s = 822; s <= 828; s++) begin
      p = make_payload(s, 200, STYLE_T5);
      if (s == 824) begin
        lose(LANE_A, p);
        lose(LANE_B, p);
      end else begin
        send_both(s, p);
      end
    end
    settle(200);
    fr = send(LANE_R, 824, make_payload(824, 200, STYLE_T5));
    wait_blocks(fr, 12);
    reset_lane(LANE_R, 4, 824, make_payload(824, 200, STYLE_T5));
    expect_through(828, 8000);
    expect_once_from(824, LANE_R, "first frame after the replay reset");
    recover(828, 200);
    settle(200);

    note("core alone, in mid-traffic");
    feed[LANE_B].push_idle(10);
    for (logic [31:0] s = 829; s <= 848; s++)
      send_both(s, make_payload(s, 300, STYLE_T5));
    wait_blocks(sent[frame_key(LANE_A, 834)], 20);
    fork
      core_reset(300);
    join_none
    core_cycles(40);
    ring_access(1'b0, REG_ID, 32'h0, status, value);
    if (status != 1)
      fail($sformatf("a ring read while the core is in reset was answered with status %0d", status));
    wait (core_rst_n);
    core_cycles(5);
    @(posedge ring_clk);
    // the node learns that the core left reset through a ring-domain synchronizer, whose edge the
    // specification does not fix, so the first request may still be answered not ready. The next
    // one, about 100 ns after the release, must be served.
    ring_access(1'b0, REG_ID, 32'h0, status, value, 0);
    if (!(status == 1 || (status == 0 && value == ID_VALUE)))
      fail($sformatf("first ring read after the core reset gave status %0d data %h", status, value));
    ring_access(1'b0, REG_ID, 32'h0, status, value, 0);
    if (status != 0 || value != ID_VALUE)
      fail($sformatf("second ring read after the core reset gave status %0d data %h", status, value));
    reg_check(REG_FILTER_ENABLE, 32'h0, '1, "FILTER_ENABLE after the core reset");
    reg_check(REG_DIRECTORY + 5, {1'b0, 3'b000, 18'h0, 2'd1, 8'd10}, '1, "DIRECTORY[5] after the core reset");
    enable_templates(TEMPLATE_T5);
    expect_through(848);
    settle(200);

    note("ring alone: a write in flight is completed and its response dropped");
    ring_busy = 1;
    ring_tag++;
    ring_dropped_tag = ring_tag;
    ring_dropped_armed = 1;
    push_flits(1, {4'h0, 1'b0, 1'b1, 2'b00, ring_tag}, REG_DIRECTORY + 40, 32'h00AB_CDEF);
    do
      @(posedge ring_clk);
    while (!(ring_in_valid && ring_in_data == 16'h00AB));
    #2.3;
    ring_reset_window = 1;
    ring_rst_n = 1'b0;
    repeat (6)
      @(posedge ring_clk);
    #3.7;
    ring_rst_n = 1'b1;
    ring_busy = 0;
    // two idle cycles here and one in ring_access put the first flit at the 5th edge
    ring_flit_valid.push_back(1'b0);
    ring_flit_data.push_back(16'h0);
    ring_flit_valid.push_back(1'b0);
    ring_flit_data.push_back(16'h0);
    ring_access(1'b0, REG_DIRECTORY + 40, 32'h0, status, value);
    ring_reset_window = 0;
    if (status != 0 || value != 32'h00AB_CDEF)
      fail($sformatf("the read at the 5th ring edge after the ring reset gave status %0d data %h", status, value));
    ring_dropped_armed = 0;

    // frames that this node forwards
    ring_forwarded.delete();
    push_flits(1, {4'h2, 1'b0, 1'b0, 2'b00, 8'hE1}, REG_ID, 32'h0);
    push_flits(1, {4'h0, 1'b1, 1'b1, 2'b00, 8'hE2}, 16'h0123, 32'hCAFE_F00D);
    repeat (20)
      @(posedge ring_clk);
    if (ring_forwarded.size() != 2 || ring_forwarded[0] != {32'h0, REG_ID, 4'h1, 1'b0, 1'b0, 2'b00, 8'hE1}
        || ring_forwarded[1] != {32'hCAFE_F00D, 16'h0123, 4'h0, 1'b1, 1'b1, 2'b00, 8'hE2})
      fail($sformatf("forwarded ring frames are wrong (%0d seen)", ring_forwarded.size()));

    note("ring and core together: a core reset that the node sees at one ring edge");
    // The node's request toggle is cleared only by a core reset inside a ring reset, and the
    // acknowledge follows it. A long one is given first, so that each write below leaves both at 1,
    // and two reads follow each placement to keep that parity. The last placement spans three ring
    // edges and must clear the register as well.
    ring_reset_with_core(5.0, 30.0);
    reg_check(REG_ID, ID_VALUE, '1, "ID after a ring reset with a core reset inside");
    reg_check(REG_ID, ID_VALUE, '1, "ID after a ring reset with a core reset inside");
    foreach (pulse_early[i]) begin
      reg_write(REG_A_ADDRESS, 32'h0000_0055 + i);
      ring_reset_with_core(pulse_early[i], pulse_width[i]);
      reg_check(REG_A_ADDRESS, 32'h0, '1,
                $sformatf("A_ADDRESS after a core reset pulse of %.1f ns from %.1f ns before a ring edge",
                          pulse_width[i], pulse_early[i]));
      reg_check(REG_ID, ID_VALUE, '1, "ID after a core reset inside a ring reset");
    end
  endtask

  task automatic test_stall();
    byte_q p;
    logic [31:0] value;
    logic [31:0] status_value;
    logic [31:0] last_next;
    int stuck;
    bring_up(TEMPLATE_T5);

    note("the tolerated stall at full line rate");
    feed[LANE_B].push_idle(8);
    for (logic [31:0] s = 900; s <= 915; s++)
      send_both(s, make_payload(s, 1000, STYLE_T5), 1);
    repeat (10) begin
      core_cycles(170);
      // change tready away from the sampling edge, so the monitor and the design see it alike
      @(posedge core_clk);
      #0.1;
      m_axis_tready = 1'b0;
      core_cycles(32);
      #0.1;
      m_axis_tready = 1'b1;
    end
    expect_through(915);
    settle(200);
    reg_check(CNT_OVERFLOW, 0, '1, "CNT_OVERFLOW after 32-cycle stalls");

    note("far beyond it");
    overflow_allowed = 1;
    unknown_exact = 0;
    for (logic [31:0] s = 916; s <= 931; s++) begin
      send_both(s, make_payload(s, 300, STYLE_T5), 1);
      sent[frame_key(LANE_A, s)].allowed = ALLOW_GOOD | ALLOW_TRUNCATED;
      sent[frame_key(LANE_B, s)].allowed = ALLOW_GOOD | ALLOW_TRUNCATED;
    end
    core_cycles(200);
    @(posedge core_clk);
    #0.1;
    m_axis_tready = 1'b0;
    core_cycles(2500);
    #0.1;
    m_axis_tready = 1'b1;
    for (logic [31:0] s = 932; s <= 935; s++)
      send_both(s, make_payload(s, 300, STYLE_T5));
    settle(300);
    reg_read(CNT_OVERFLOW, value);
    if (value == 0)
      fail("no elastic-buffer overflow was counted in a 2500-cycle stall at line rate");

    note("replay whatever both feeds lost");
    stuck = 0;
    while (!(exp_set && exp_next == 936) && stuck < 30) begin
      reg_read(REG_NEXT_SEQ, value);
      reg_read(REG_STATUS, status_value);
      if (value == 936)
        break;
      note($sformatf("replaying %h", value));
      void'(send(LANE_R, value, make_payload(value, 300, STYLE_T5)));
      settle(300);
      stuck++;
    end
    expect_through(935);
  endtask

  task automatic test_corners();
    byte_q p;
    frame_cfg c;
    frame_rec fr;
    frame_rec fr_b;
    bring_up(TEMPLATE_T5);

    note("a lane that goes silent while its packet is passed");
    feed[LANE_B].push_idle(12);
    for (logic [31:0] s = 1100; s <= 1105; s++)
      void'(send(LANE_B, s, make_payload(s, 400, STYLE_T5)));
    void'(send(LANE_A, 1100, make_payload(1100, 400, STYLE_T5)));
    void'(send(LANE_A, 1101, make_payload(1101, 400, STYLE_T5)));
    fr = send(LANE_A, 1102, make_payload(1102, 400, STYLE_T5));
    wait_blocks(fr, 25);
    void'(feed[LANE_A].flush());
    fr.allowed = ALLOW_BLOCK;
    feed[LANE_A].push_silence(100);
    for (logic [31:0] s = 1103; s <= 1105; s++)
      void'(send(LANE_A, s, make_payload(s, 400, STYLE_T5)));
    expect_through(1105);
    expect_bad(1102, LANE_A, STATUS_BLOCK, "silence while passed");
    expect_once_from(1102, LANE_B, "good copy after the silence");
    settle(200);

    note("a lane that goes silent while its packet is parked");
    for (logic [31:0] s = 1106; s <= 1109; s++)
      send_both(s, make_payload(s, 200, STYLE_T5));
    lose(LANE_A, make_payload(1110, 200, STYLE_T5));
    fr = send(LANE_A, 1111, make_payload(1111, 400, STYLE_T5));
    fr.allowed = ALLOW_NONE;
    wait_blocks(fr, 20);
    void'(feed[LANE_A].flush());
    feed[LANE_A].push_silence(100);
    wait_feeds();
    core_cycles(100);
    fr_b = send(LANE_B, 1111, make_payload(1111, 400, STYLE_T5));
    settle(200);
    feed[LANE_B].push_idle(10);
    for (logic [31:0] s = 1112; s <= 1114; s++)
      send_both(s, make_payload(s, 200, STYLE_T5));
    settle(200);
    void'(send(LANE_R, 1110, make_payload(1110, 200, STYLE_T5)));
    expect_through(1114);
    expect_once_from(1111, LANE_B, "copy parked after the silent one");
    settle(200);

    note("a corrupted first packet after a core reset, its start block at the 12th lane edge");
    core_reset(20);
    for (int i = 0; i < 10; i++)
      feed[LANE_A].push(1'b1, START_BLOCK, null, 0);
    c = cfg_of(LANE_A);
    c.bad_fcs = 1;
    fr = send(LANE_A, 1200, make_payload(1200, 600, STYLE_T5), 3, c);
    feed[LANE_B].push_idle(20);
    fr_b = send(LANE_B, 1202, make_payload(1202, 60, STYLE_T5));
    fr_b.allowed = ALLOW_NONE;
    wait_blocks(fr, 0);
    if (fr.block_time[0] != core_release_edge12)
      fail("bench: the first frame after the core reset did not start at the 12th lane edge");
    enable_templates(TEMPLATE_T5);
    settle(200);
    feed[LANE_A].push_idle(10);
    for (logic [31:0] s = 1205; s <= 1208; s++)
      send_both(s, make_payload(s, 200, STYLE_T5));
    expect_through(1208);
    expect_bad(1200, LANE_A, STATUS_FCS, "corrupted first packet");
    if (!out_drained.exists(1205) || out_drained[1205])
      fail("packet 1205 did not set next_seq cut-through after the bad first packet");
    settle(200);

    note("spare copies are kept until the passed copy's FCS is known");
    feed[LANE_B].push_idle(5);
    send_both(1209, make_payload(1209, 200, STYLE_T5));
    p = make_payload(1210, 200, STYLE_T5);
    c = cfg_of(LANE_A);
    c.trailer = 300;
    c.bad_fcs = 1;
    void'(send(LANE_A, 1210, p, 3, c));
    void'(send(LANE_B, 1210, p, 3 + 38));
    p = make_payload(1211, 200, STYLE_T5);
    c = cfg_of(LANE_A);
    c.trailer = 300;
    void'(send(LANE_A, 1211, p, 3, c));
    void'(send(LANE_B, 1211, p, 3 + 38));
    send_both(1212, make_payload(1212, 200, STYLE_T5));
    expect_through(1212);
    settle(200);
    expect_bad(1210, LANE_A, STATUS_FCS, "live copy kept until the FCS");
    expect_once_from(1210, LANE_B, "live copy kept until the FCS");
    expect_once_from(1211, LANE_A, "passed copy with a long tail");

    note("the same for a replay copy");
    p = make_payload(1213, 100, STYLE_T5);
    c = cfg_of(LANE_A);
    c.trailer = 600;
    c.bad_fcs = 1;
    void'(send(LANE_A, 1213, p, 3, c));
    void'(send(LANE_R, 1213, p));
    lose(LANE_B, p, 3 + 75);
    settle(200);
    p = make_payload(1214, 100, STYLE_T5);
    c = cfg_of(LANE_A);
    c.trailer = 600;
    void'(send(LANE_A, 1214, p, 3, c));
    void'(send(LANE_R, 1214, p));
    lose(LANE_B, p, 3 + 75);
    settle(200);
    send_both(1215, make_payload(1215, 200, STYLE_T5));
    expect_through(1215);
    expect_bad(1213, LANE_A, STATUS_FCS, "replay copy kept until the FCS");
    expect_once_from(1213, LANE_R, "replay copy kept until the FCS");
    expect_once_from(1214, LANE_A, "passed copy with a replay spare");
    settle(200);

    // model finding: a live copy passed with gap skipped ends bad, and the flag must stay on the
    // parked copy; the live start has to beat the drain, so three offsets are tried
    note("gap-skipped flag kept until a packet ends good");
    for (int attempt = 0; attempt < 3; attempt++) begin
      logic [31:0] x;
      x = 1216 + 4 * attempt;
      send_both(x, make_payload(x, 120, STYLE_T5));
      lose(LANE_A, make_payload(x + 1, 120, STYLE_T5));
      lose(LANE_B, make_payload(x + 1, 120, STYLE_T5));
      void'(send(LANE_B, x + 2, make_payload(x + 2, 120, STYLE_T5)));
      settle(200);
      abandon_armed = 1;
      count_abandon++;
      fork
        command(32'h2);
      join_none
      #(10.0 + 12.0 * attempt);
      c = cfg_of(LANE_A);
      c.bad_fcs = 1;
      void'(send(LANE_A, x + 2, make_payload(x + 2, 120, STYLE_T5), 3, c));
      settle(200);
      send_both(x + 3, make_payload(x + 3, 120, STYLE_T5));
      expect_through(x + 3);
      if (abandon_armed)
        fail($sformatf("the abandon of the gap at %h passed no packet with gap skipped", x + 1));
      settle(200);
    end

    // model finding: abandon while the park head, a corrupted number, is still arriving does nothing
    note("abandon onto a corrupted number");
    send_both(1228, make_payload(1228, 120, STYLE_T5));
    settle(200);
    c = cfg_of(LANE_A);
    c.bad_fcs = 1;
    fr = send(LANE_A, 1228 + 100005, make_payload(1228 + 100005, 1400, STYLE_T5), 3, c, 0);
    wait_blocks(fr, 30);
    command(32'h2);
    settle(200);
    reg_check(CNT_ABANDON, count_abandon, '1, "after an abandon onto a packet still arriving");
    for (logic [31:0] s = 1229; s <= 1231; s++)
      send_both(s, make_payload(s, 150, STYLE_T5));
    expect_through(1231);
    settle(200);

    // model finding: a start while the park run holds only the copy of the packet being passed
    // starts a new run instead of recording a second hole
    note("copy of the packet being passed and a new run");
    feed[LANE_A].push_idle(5);
    void'(send(LANE_A, 1232, make_payload(1232, 300, STYLE_T5)));
    lose(LANE_B, make_payload(1232, 300, STYLE_T5));
    send_both(1233, make_payload(1233, 300, STYLE_T5));
    for (logic [31:0] s = 1234; s <= 1235; s++) begin
      lose(LANE_A, make_payload(s, 300, STYLE_T5));
      lose(LANE_B, make_payload(s, 300, STYLE_T5));
    end
    for (logic [31:0] s = 1236; s <= 1239; s++)
      send_both(s, make_payload(s, 300, STYLE_T5));
    settle(200);
    void'(send(LANE_R, 1234, make_payload(1234, 300, STYLE_T5)));
    void'(send(LANE_R, 1235, make_payload(1235, 300, STYLE_T5)));
    expect_through(1239);
    settle(200);

    // model finding: short packets alternating on both lanes must not starve discards
    note("minimum-size packets at line rate on both lanes");
    feed[LANE_B].push_idle(3);
    for (logic [31:0] s = 1240; s <= 1269; s++) begin
      p = make_payload(s, 20, STYLE_T5);
      if (s == 1245 || s == 1257)
        lose(LANE_A, p, 1);
      else
        void'(send(LANE_A, s, p, 1));
      void'(send(LANE_B, s, p, 1));
    end
    expect_through(1269);
  endtask

  // a template with three groups and one entry in each, so that every block's bytes are chosen
  function automatic void put_block_message(ref byte_q p, input int template_id, input byte_q blocks[4]);
    int length;
    length = blocks[0].size();
    put16le(p, 10 + length + 3 * (3 + length));
    put16le(p, length);
    put16le(p, template_id);
    put16le(p, 1);
    put16le(p, 9);
    foreach (blocks[0][i])
      p.push_back(blocks[0][i]);
    for (int g = 1; g < 4; g++) begin
      put16le(p, length);
      p.push_back(8'd1);
      foreach (blocks[g][i])
        p.push_back(blocks[g][i]);
    end
  endfunction

  // signed minimum of each source size in blocks 0 to 3, or a value next to it
  function automatic void put_null_message(ref byte_q p, input bit near);
    byte_q blocks[4];
    for (int s = 0; s < 4; s++) begin
      repeat (8)
        blocks[s].push_back(8'h5A);
      for (int i = 0; i < (1 << s) - 1; i++)
        blocks[s][i] = 8'h00;
      blocks[s][(1 << s) - 1] = 8'h80;
    end
    if (near) begin
      blocks[0][0] = 8'h81;
      blocks[1][0] = 8'h02;
      blocks[2][1] = 8'h02;
      blocks[3][5] = 8'h02;
    end
    put_block_message(p, 40, blocks);
  endfunction

  // 32-byte blocks with no zero byte, so that every placed byte shows
  function automatic void put_place_message(ref byte_q p, input int template_id);
    byte_q blocks[4];
    for (int b = 0; b < 4; b++)
      for (int i = 0; i < 32; i++)
        blocks[b].push_back(8'h80 | 8'(i + 32 * b));
    put_block_message(p, template_id, blocks);
  endfunction

  function automatic byte_q field_payload(logic [31:0] seq);
    byte_q p;
    p = packet_header(seq);
    put_null_message(p, 0);
    put_null_message(p, 1);
    put_place_message(p, 41);
    put_place_message(p, 42);
    return p;
  endfunction

  // a word written with k = 3 alone takes the staged descriptors, which reset to 0
  task automatic check_staging_reset(int word);
    logic [31:0] high;
    for (int t = 0; t < 2; t++) begin
      high = 32'h0001_5A00 + t;
      reg_write(((t == 0) ? REG_DESC0 : REG_DESC1) + 16'(4 * word + 3), high);
      if (t == 0)
        shadow.table0[word] = {high, 96'h0};
      else
        shadow.table1[word] = {high, 96'h0};
      push_schema();
      for (int k = 0; k < 3; k++) begin
        reg_check(((t == 0) ? REG_DESC0 : REG_DESC1) + 16'(4 * word + k), 32'h0, '1,
                  $sformatf("DESC%0d[%0d][%0d] after a reset and a k = 3 write alone", t, word, k));
        staged[t][k] = 32'h0;
        staged_known[t][k] = 1;
      end
      reg_check(((t == 0) ? REG_DESC0 : REG_DESC1) + 16'(4 * word + 3), high, '1,
                $sformatf("DESC%0d[%0d][3]", t, word));
    end
  endtask

  task automatic test_mutants();
    int ids[7] = '{0, 1, 2, 4, 8, 16, 32};
    logic [127:0] value[2];
    logic [31:0] d;
    logic [31:0] seq;
    byte_q p;
    frame_rec fr;
    release_all();
    reg_check(REG_ID, ID_VALUE, '1, "ID");

    note("staging registers after the power-on reset");
    check_staging_reset(200);

    note("directory words whose addresses differ in one bit each");
    foreach (ids[i])
      write_directory(ids[i], 8'h60 + i, i % 4, 1'b0, 18'h2_0000 | 18'(ids[i] * 977));
    foreach (ids[i])
      reg_check(REG_DIRECTORY + 16'(ids[i]), {4'h0, shadow.directory[ids[i]]}, '1,
                $sformatf("DIRECTORY[%0d]", ids[i]));

    note("null checks and destinations of every field");
    // words 100 to 103: every field takes a signed source of size 0 to 3 from offset 0
    for (int s = 0; s < 4; s++) begin
      value[0] = '0;
      value[1] = '0;
      for (int f = 0; f < NUM_FIELDS; f++) begin
        d = descriptor(0, s, 1'b1, 1'b1, 4 * f, (s < 2) ? s : 2);
        value[f / 4][32 * (f % 4) +: 32] = d;
      end
      write_word(0, 100 + s, value[0]);
      write_word(1, 100 + s, value[1]);
    end
    write_directory(40, 100, 3, 1'b1);
    // words 104 to 111: field f places four bytes at record byte 4 * ((f + j) % 8)
    for (int j = 0; j < 8; j++) begin
      value[0] = '0;
      value[1] = '0;
      for (int f = 0; f < NUM_FIELDS; f++)
        value[f / 4][32 * (f % 4) +: 32] = descriptor(4 * f, 2, 1'b0, 1'b0, 4 * ((f + j) % 8), 2);
      write_word(0, 104 + j, value[0]);
      write_word(1, 104 + j, value[1]);
    end
    write_directory(41, 104, 3, 1'b1);
    write_directory(42, 108, 3, 1'b1);
    load_templates(TEMPLATE_T5 | TEMPLATE_T20);

    feed[LANE_B].push_idle(10);
    for (seq = 1300; seq <= 1303; seq++) begin
      p = field_payload(seq);
      if (seq == 1301)
        lose(LANE_A, p);
      else
        void'(send(LANE_A, seq, p));
      if (seq == 1302)
        lose(LANE_B, p);
      else
        void'(send(LANE_B, seq, p));
    end
    expect_through(1303);
    expect_once_from(1301, LANE_B, "field packet on B alone");
    expect_once_from(1302, LANE_A, "field packet on A alone");
    settle(200);

    note("payloads of 4 to 8 bytes in lane 2, on both feeds, on B alone and on A alone");
    seq = 1304;
    for (int size = 4; size <= 8; size++) begin
      for (int copy = 0; copy < 3; copy++) begin
        p = packet_header(seq);
        while (p.size() > size)
          void'(p.pop_back());
        if (copy == 1)
          lose(LANE_A, p);
        else
          void'(send(LANE_A, seq, p));
        if (copy == 2)
          lose(LANE_B, p);
        else
          void'(send(LANE_B, seq, p));
        seq++;
      end
    end
    for (int i = 0; i < 3; i++) begin
      send_both(seq, make_payload(seq, 200, STYLE_T5));
      seq++;
    end
    expect_through(seq - 1);
    settle(200);

    // Identical frames take the same time to the merge on A and B, and each crossing may add one
    // core cycle. Starts in one cycle go to A first, so a copy on A must be passed when it arrives
    // more than one core cycle ahead, and a copy on B when it arrives more than two ahead.
    note("payloads of 4 to 6 bytes in lane 2, on one feed just over one (A) or two (B) core cycles ahead");
    for (int ahead = LANE_B; ahead >= LANE_A; ahead--)
      for (int size = 4; size <= 6; size++) begin
        p = packet_header(seq);
        while (p.size() > size)
          void'(p.pop_back());
        wait_feeds();
        core_cycles(20);
        align_lanes(ahead, (ahead + 1) * core_period + 0.1, (ahead + 1) * core_period + 0.5);
        void'(send(ahead, seq, p));
        feed[1 - ahead].push_idle(1);
        void'(send(1 - ahead, seq, p));
        expect_through(seq);
        expect_once_from(seq, ahead, "copy ahead by more than the crossings' uncertainty");
        seq++;
      end
    settle(200);

    note("eight packets parked behind a loss on both feeds, then copies while the queue is full");
    feed[LANE_B].push_idle(10);
    p = make_payload(seq, 200, STYLE_T5);
    lose(LANE_A, p);
    lose(LANE_B, p);
    for (logic [31:0] s = seq + 1; s <= seq + 8; s++)
      send_both(s, make_payload(s, 200, STYLE_T5));
    settle(300);
    reg_check(REG_STATUS, 32'h0000_0803, 32'h00FF_FF07, "STATUS with eight packets parked");
    void'(send(LANE_R, seq, p));
    expect_through(seq + 8, 6000);
    for (logic [31:0] s = seq + 1; s <= seq + 8; s++)
      if (!out_drained.exists(s) || !out_drained[s])
        fail($sformatf("parked packet %h was not passed from the gap buffer", s));
    seq += 9;
    settle(200);

    note("eight packets parked from A, then the missing one live from B");
    feed[LANE_B].push_idle(330);
    p = make_payload(seq, 200, STYLE_T5);
    lose(LANE_A, p);
    void'(send(LANE_B, seq, p));
    for (logic [31:0] s = seq + 1; s <= seq + 8; s++)
      send_both(s, make_payload(s, 200, STYLE_T5));
    expect_through(seq + 8, 6000);
    expect_once_from(seq, LANE_B, "missing packet from the late feed");
    for (logic [31:0] s = seq + 1; s <= seq + 8; s++)
      if (!out_drained.exists(s) || !out_drained[s])
        fail($sformatf("parked packet %h was not passed from the gap buffer", s));
    seq += 9;
    settle(200);

    note("directory writes and table reads while long messages are open");
    feed[LANE_B].push_idle(10);
    for (logic [31:0] s = seq; s < seq + 12; s++)
      send_both(s, make_payload(s, 1398, STYLE_DENSE), 2);
    while (!first_beat_seen.exists(16'(seq)))
      @(posedge core_clk);
    for (int i = 0; i < 6; i++) begin
      write_directory(33 + i, 8'(150 + i), i % 4, 1'b0);
      reg_check(REG_DESC0 + 16'(4 * (104 + i) + i % 4), shadow.table0[104 + i][32 * (i % 4) +: 32], '1,
                "descriptor read after a directory write");
      reg_check(REG_DIRECTORY + 16'(33 + i), {4'h0, shadow.directory[33 + i]}, '1,
                "directory read after a directory write");
      reg_check(REG_DESC1 + 16'(4 * (100 + i % 4) + i % 2), shadow.table1[100 + i % 4][32 * (i % 2) +: 32], '1,
                "descriptor read after a directory read");
    end
    expect_through(seq + 11);
    seq += 12;
    settle(200);

    note("lane A and then lane B reset in mid-packet by a pulse that one core edge sees");
    for (int lane = LANE_A; lane <= LANE_B; lane++) begin
      feed[1 - lane].push_idle(10);
      for (logic [31:0] s = seq; s <= seq + 8; s++) begin
        p = make_payload(s, 300, STYLE_T5);
        if (s != seq + 4)
          void'(send(1 - lane, s, p));
        if (s <= seq + 3)
          fr = send(lane, s, p);
      end
      wait_blocks(fr, 12);
      pulse_lane(lane, seq + 4, make_payload(seq + 4, 300, STYLE_T5));
      for (logic [31:0] s = seq + 5; s <= seq + 8; s++)
        void'(send(lane, s, make_payload(s, 300, STYLE_T5)));
      expect_through(seq + 8, 8000);
      expect_bad(seq + 3, lane, STATUS_ABORTED, "lane reset pulse in mid-packet");
      expect_once_from(seq + 4, lane, "first frame after the lane reset pulse");
      seq += 9;
      settle(200);
    end

    // the pulse comes before the segment's last block can have crossed into the core, whose side
    // of the lane is in reset by then, so the segment must be discarded
    note("replay reset by a pulse that one core edge sees, right after a segment's last block");
    feed[LANE_B].push_idle(10);
    p = make_payload(seq, 200, STYLE_T5);
    lose(LANE_A, p);
    lose(LANE_B, p);
    for (logic [31:0] s = seq + 1; s <= seq + 3; s++)
      send_both(s, make_payload(s, 200, STYLE_T5));
    settle(300);
    fr = send(LANE_R, seq, p);
    fr.allowed = ALLOW_NONE;
    while (!fr.done)
      @(posedge core_clk);
    pulse_lane(LANE_R, seq, p);
    expect_through(seq + 3, 8000);
    expect_once_from(seq, LANE_R, "segment sent again after the replay reset pulse");
    seq += 4;
    settle(200);

    note("staging registers after a core reset");
    core_reset(20);
    wait (core_rst_n);
    #200;
    check_staging_reset(201);
    reg_check(REG_DESC0 + 16'(4 * 104), shadow.table0[104][31:0], '1, "DESC0[104][0] kept through the core reset");
  endtask

  // run selection
  initial begin
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "skew";
    $display("test %s", test_name);
    fork
      begin
        case (test_name)
          "skew": test_skew();
          "loss": test_loss();
          "badcopy": test_badcopy();
          "gap_noise": test_gap_noise();
          "workload": test_workload();
          "wrap": test_wrap();
          "replay": test_replay();
          "schema": test_schema();
          "resets": test_resets();
          "stall": test_stall();
          "corners": test_corners();
          "mutants": test_mutants();
          default: fail($sformatf("unknown test %s", test_name));
        endcase
        final_checks();
        report_and_finish();
      end
      begin
        #100000;
        fail("watchdog: the run did not finish in 100 us");
        report_and_finish();
      end
    join_none
  end

endmodule
