module mdd_regs_clear_tb;

  localparam int COUNTERS = 10;
  localparam int FILTERED = 3;
  localparam int OVERFLOW = 9;
  localparam logic [15:0] COMMAND = 16'h0001;
  localparam logic [15:0] COUNTER_BASE = 16'h0020;
  localparam logic [1:0] STATUS_OK = 2'b00;
  localparam logic [1:0] STATUS_ADDRESS = 2'b10;
  localparam int RANDOM_CYCLES = 200000;

  string names [COUNTERS] = '{"CNT_PASSED", "CNT_DUPLICATE", "CNT_BAD", "CNT_FILTERED", "CNT_PARK_DROP",
                              "CNT_REPLAY_DISCARD", "CNT_ABANDON", "CNT_UNKNOWN_TEMPLATE", "CNT_RECORDS",
                              "CNT_OVERFLOW"};

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [COUNTERS-1:0][2:0] raise = '0;

  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [1:0] reg_status;
  wire [5:0] filter_enable;
  wire [2:0][31:0] filter_addr;
  wire [2:0][15:0] filter_port;
  wire cmd_resync;
  wire cmd_abandon;
  wire tbl_req;
  wire tbl_write;
  wire [1:0] tbl_sel;
  wire [7:0] tbl_addr;
  wire [127:0] tbl_wdata;

  mdd_regs dut (
`ifdef MDD_REGS_SCAN_EN
    .scan_en(1'b0),
`endif
    .clk, .rst, .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata, .reg_status,
    .filter_enable, .filter_addr, .filter_port, .cmd_resync, .cmd_abandon,
    .next_seq(32'd0), .next_seq_set(1'b0), .park_head(32'd0), .gap_open(1'b0), .second_hole(1'b0),
    .park_count(8'd0), .stage_count(8'd0), .msg_busy(1'b0),
    .cnt_filtered(raise[FILTERED]), .cnt_overflow(raise[OVERFLOW]),
    .cnt_passed(raise[0][0]), .cnt_duplicate(raise[1][0]), .cnt_bad(raise[2][0]),
    .cnt_park_drop(raise[4][0]), .cnt_replay_discard(raise[5][0]), .cnt_abandon(raise[6][0]),
    .cnt_unknown_template(raise[7][0]), .cnt_records(raise[8][0]),
    .tbl_req, .tbl_write, .tbl_sel, .tbl_addr, .tbl_wdata, .tbl_ack(1'b0), .tbl_rdata(128'd0)
  );

  initial forever #5 clk = ~clk;

  // reference model, cumulative events per counter
  longint unsigned total [COUNTERS];
  longint unsigned history [8][COUNTERS];
  longint unsigned base [COUNTERS];
  int cycle = 0;
  int last_clear = -1;
  int last_reset = -1;
  int last_access = -100;

  int checks = 0;
  int failures = 0;
  int clears = 0;
  int reads = 0;
  int resets = 0;
  logic tracking = 1'b0;

  // response due in the current cycle
  logic pending = 1'b0;
  logic pending_read;
  logic [31:0] pending_value;
  logic [1:0] pending_status;
  string pending_what;

  // command outputs seen after each access
  logic window_open = 1'b0;
  int window_cycle;
  logic expect_resync;
  logic expect_abandon;
  int seen_resync;
  int seen_abandon;
  int stray_resync = 0;
  int stray_abandon = 0;
  int stray_ack = 0;

  function automatic void check(bit ok, string message);
    checks++;
    if (!ok) begin
      failures++;
      $error("regs_clear: cycle %0d (last clear %0d, last reset %0d): %s", cycle, last_clear, last_reset,
             message);
    end
  endfunction

  function automatic logic [2:0] lanes(int counter);
    return (counter == FILTERED || counter == OVERFLOW) ? 3'b111 : 3'b001;
  endfunction

  function automatic logic [COUNTERS-1:0][2:0] random_events(int density [COUNTERS]);
    logic [COUNTERS-1:0][2:0] events = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      for (int lane = 0; lane < 3; lane++) events[i][lane] = $urandom_range(255) < density[i];
      events[i] &= lanes(i);
    end
    return events;
  endfunction

  function automatic logic [31:0] model_value(int counter);
    return 32'(history[(cycle - 2) % 8][counter] - base[counter]);
  endfunction

  function automatic void account();
    for (int i = 0; i < COUNTERS; i++) begin
      total[i] += $countones(raise[i] & lanes(i));
      history[cycle % 8][i] = total[i];
      if (rst) base[i] = total[i];
    end
    if (rst) last_reset = cycle;
  endfunction

  function automatic void observe();
    if (pending) begin
      check(reg_ack === 1'b1, $sformatf("%s: no reg_ack in the cycle after the access", pending_what));
      check(reg_status === pending_status, $sformatf("%s: status expected %b, read %b", pending_what,
                                                     pending_status, reg_status));
      if (pending_read)
        check(reg_rdata === pending_value, $sformatf("%s: expected %0d, read %0d", pending_what,
                                                     pending_value, reg_rdata));
      pending = 1'b0;
    end else if (tracking && !rst && reg_ack !== 1'b0) begin
      stray_ack++;
    end

    // no latency is fixed for cmd_resync and cmd_abandon at this level, so a pulse in any of the
    // three cycles after the write is taken
    if (tracking && !rst) begin
      if (window_open && cycle - window_cycle <= 3) begin
        seen_resync += (cmd_resync === 1'b1);
        seen_abandon += (cmd_abandon === 1'b1);
      end else begin
        stray_resync += (cmd_resync !== 1'b0);
        stray_abandon += (cmd_abandon !== 1'b0);
      end
    end
  endfunction

  function automatic void close_window();
    if (!window_open) return;
    check(stray_ack == 0, $sformatf("reg_ack high in %0d cycles without an access", stray_ack));
    check((seen_resync > 0) == expect_resync && stray_resync == 0,
          $sformatf("cmd_resync: expected %0d after the access in cycle %0d, seen %0d, %0d more elsewhere",
                    expect_resync, window_cycle, seen_resync, stray_resync));
    check((seen_abandon > 0) == expect_abandon && stray_abandon == 0,
          $sformatf("cmd_abandon: expected %0d after the access in cycle %0d, seen %0d, %0d more elsewhere",
                    expect_abandon, window_cycle, seen_abandon, stray_abandon));
    stray_ack = 0;
    stray_resync = 0;
    stray_abandon = 0;
    window_open = 1'b0;
  endfunction

  task automatic next_cycle();
    account();
    @(negedge clk);
    cycle++;
    reg_req = 1'b0;
    reg_write = 1'b0;
    raise = '0;
    observe();
  endtask

  task automatic idle(int length);
    repeat (length) next_cycle();
  endtask

  // accesses, issued in the current cycle
  function automatic void access(logic write, logic [15:0] address, logic [31:0] data);
    if (cycle - last_access < 3 || cycle - last_reset < 2 || rst)
      $fatal(1, "regs_clear: access in cycle %0d too close to the last access or reset", cycle);
    close_window();
    last_access = cycle;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    pending = 1'b1;
    pending_read = !write;
    pending_value = '0;
    pending_status = STATUS_OK;
    window_open = 1'b1;
    window_cycle = cycle;
    expect_resync = write && address == COMMAND && data[0];
    expect_abandon = write && address == COMMAND && data[1];
    seen_resync = 0;
    seen_abandon = 0;
  endfunction

  function automatic void read_counter(int counter, longint table_value = -1);
    logic [31:0] expected = model_value(counter);
    if (table_value >= 0)
      check(expected == 32'(table_value), $sformatf("reference model gives %0d for %s where the table gives %0d",
                                                    expected, names[counter], table_value));
    access(1'b0, COUNTER_BASE + 16'(counter), '0);
    reads++;
    pending_value = table_value >= 0 ? 32'(table_value) : expected;
    pending_what = $sformatf("read of %s in cycle %0d", names[counter], cycle);
  endfunction

  function automatic void write_command(logic [31:0] data);
    access(1'b1, COMMAND, data);
    pending_what = $sformatf("COMMAND write of %h in cycle %0d", data, cycle);
    if (data[2]) begin
      clears++;
      last_clear = cycle;
      for (int i = 0; i < COUNTERS; i++) base[i] = history[(cycle - 1) % 8][i];
    end
  endfunction

  function automatic void read_command();
    access(1'b0, COMMAND, '0);
    pending_value = '0;
    pending_what = $sformatf("COMMAND read in cycle %0d", cycle);
  endfunction

  function automatic void write_counter(int counter, logic [31:0] data);
    access(1'b1, COUNTER_BASE + 16'(counter), data);
    pending_status = STATUS_ADDRESS;
    pending_what = $sformatf("write of %s in cycle %0d", names[counter], cycle);
  endfunction

  task automatic core_reset(int length, int density [COUNTERS]);
    if (cycle - last_access < 3)
      $fatal(1, "regs_clear: reset in cycle %0d too close to the access in cycle %0d", cycle, last_access);
    close_window();
    resets++;
    rst = 1'b1;
    repeat (length) begin
      raise = random_events(density);
      next_cycle();
    end
    rst = 1'b0;
  endtask

  // one clear with chosen events in C - 2 to C + 1
  // a quiet clear and one burst of events first give every counter a known value, so that each
  // read follows from the table alone
  task automatic clear_case(int focus, logic [31:0] data, logic [COUNTERS-1:0][2:0] before2,
                            logic [COUNTERS-1:0][2:0] before1, logic [COUNTERS-1:0][2:0] during,
                            logic [COUNTERS-1:0][2:0] after1);
    logic [COUNTERS-1:0][2:0] full;
    longint expected [COUNTERS];
    int order [COUNTERS];
    for (int i = 0; i < COUNTERS; i++) full[i] = lanes(i);

    idle(2);
    write_command(32'h4);
    idle(3);
    raise = full;
    idle(3);
    read_counter(focus, $countones(full[focus]));
    next_cycle();
    raise = before2;
    next_cycle();
    raise = before1;
    next_cycle();

    raise = during;
    write_command(data);
    next_cycle();
    raise = after1;
    next_cycle();
    next_cycle();

    for (int i = 0; i < COUNTERS; i++) begin
      expected[i] = $countones(during[i] & lanes(i)) + $countones(after1[i] & lanes(i));
      if (!data[2])
        expected[i] += $countones(full[i]) + $countones(before2[i] & lanes(i)) + $countones(before1[i] & lanes(i));
      order[i] = (focus + i) % COUNTERS;
    end

    // the focus counter again at the read boundary: an event in R - 2 is in, one in R - 1 is not
    read_counter(focus, expected[focus]);
    next_cycle();
    raise[focus] = 3'b001;
    next_cycle();
    raise[focus] = 3'b001;
    next_cycle();
    read_counter(focus, expected[focus] + 1);
    idle(3);
    read_counter(focus, expected[focus] + 2);
    idle(3);
    for (int i = 1; i < COUNTERS; i++) begin
      read_counter(order[i], expected[order[i]]);
      idle(3);
    end
  endtask

  task automatic directed_clears();
    logic [COUNTERS-1:0][2:0] full;
    logic [COUNTERS-1:0][2:0] one;
    logic [COUNTERS-1:0][2:0] none;
    logic [2:0] several [4] = '{3'b011, 3'b101, 3'b110, 3'b111};
    logic [COUNTERS-1:0][2:0] before2;
    logic [COUNTERS-1:0][2:0] before1;
    logic [COUNTERS-1:0][2:0] during;
    logic [COUNTERS-1:0][2:0] after1;
    logic [31:0] command_words [10] = '{32'h4, 32'h5, 32'h6, 32'h7, 32'hffff_ffff, 32'h0, 32'h1, 32'h2, 32'h3,
                                        32'hffff_fffb};
    none = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      full[i] = lanes(i);
      one[i] = 3'b001;
    end

    // each table row on one counter at a time
    for (int focus = 0; focus < COUNTERS; focus++) begin
      clear_case(focus, 32'h4, full, full, none, none);
      during = none;
      during[focus] = full[focus];
      clear_case(focus, 32'h4, full, full, during, none);
      after1 = none;
      after1[focus] = full[focus];
      clear_case(focus, 32'h4, none, none, none, after1);
      clear_case(focus, 32'h4, none, full, during, after1);
    end

    // all ten counters cut in the same cycle
    clear_case(0, 32'h4, full, full, full, none);
    clear_case(5, 32'h4, none, full, full, full);
    clear_case(9, 32'h4, full, none, one, full);

    // two or three lanes in C - 2, C - 1, C and C + 1
    for (int first = 0; first < 4; first++) begin
      for (int second = 0; second < 4; second++) begin
        before2 = full;
        before1 = full;
        during = none;
        after1 = none;
        before2[FILTERED] = several[first];
        before1[FILTERED] = several[second];
        during[FILTERED] = several[(first + second) % 4];
        after1[FILTERED] = several[(first + 3 * second + 1) % 4];
        before2[OVERFLOW] = several[second];
        before1[OVERFLOW] = several[(first + 1) % 4];
        during[OVERFLOW] = several[first];
        after1[OVERFLOW] = several[(second + 2) % 4];
        clear_case(first % 2 == 1 ? OVERFLOW : FILTERED, 32'h4, before2, before1, during, after1);
      end
    end

    // clear with the other commands, and COMMAND writes that do not clear
    foreach (command_words[k]) clear_case(k, command_words[k], full, full, full, one);
  endtask

  // several lanes without a clear, reset, COMMAND reads, counter writes
  task automatic directed_counting();
    logic [COUNTERS-1:0][2:0] full;
    logic [COUNTERS-1:0][2:0] pair;
    logic [COUNTERS-1:0][2:0] one;
    int dense [COUNTERS] = '{default: 256};
    logic [2:0] patterns [7] = '{3'b111, 3'b011, 3'b101, 3'b110, 3'b001, 3'b010, 3'b100};
    longint expected [COUNTERS];
    for (int i = 0; i < COUNTERS; i++) begin
      full[i] = lanes(i);
      pair[i] = lanes(i) & 3'b011;
      one[i] = 3'b001;
    end

    // events in the cycles before and during the reset are lost, those after it are counted
    idle(2);
    raise = full;
    next_cycle();
    raise = full;
    next_cycle();
    core_reset(3, dense);
    raise = pair;
    next_cycle();
    read_counter(0, 0);
    for (int i = 0; i < COUNTERS; i++) expected[i] = $countones(pair[i]);
    idle(3);
    for (int i = 1; i < COUNTERS; i++) begin
      read_counter(i, expected[i]);
      idle(3);
    end
    read_counter(0, expected[0]);
    idle(3);

    // several lanes in one cycle, no clear
    for (int k = 0; k < 7; k++) begin
      raise = '0;
      raise[FILTERED] = patterns[k];
      raise[OVERFLOW] = patterns[6 - k];
      expected[FILTERED] += $countones(patterns[k]);
      expected[OVERFLOW] += $countones(patterns[6 - k]);
      next_cycle();
    end
    idle(1);
    read_counter(FILTERED, expected[FILTERED]);
    idle(3);
    read_counter(OVERFLOW, expected[OVERFLOW]);
    idle(1);
    raise[FILTERED] = 3'b111;
    raise[OVERFLOW] = 3'b110;
    next_cycle();
    raise[FILTERED] = 3'b011;
    raise[OVERFLOW] = 3'b111;
    next_cycle();
    read_counter(FILTERED, expected[FILTERED] + 3);
    idle(3);
    read_counter(OVERFLOW, expected[OVERFLOW] + 5);
    expected[FILTERED] += 5;
    expected[OVERFLOW] += 5;
    idle(3);
    read_counter(FILTERED, expected[FILTERED]);
    idle(3);

    // COMMAND reads 0 and counters cannot be written
    read_command();
    idle(3);
    write_counter(FILTERED, 32'hffff_ffff);
    idle(3);
    read_counter(FILTERED, expected[FILTERED]);
    idle(3);
    write_counter(0, 32'h0);
    idle(3);
    read_counter(0, expected[0]);
    idle(3);
    write_command(32'h7);
    idle(2);
    next_cycle();
    read_command();
    idle(3);

    // a clear in the first access after a reset
    raise = full;
    next_cycle();
    core_reset(2, dense);
    raise = full;
    next_cycle();
    raise = pair;
    write_command(32'h4);
    next_cycle();
    raise = one;
    next_cycle();
    next_cycle();
    for (int i = 0; i < COUNTERS; i++) begin
      read_counter(i, $countones(pair[i]) + 1);
      idle(3);
    end
  endtask

  // random accesses, clears and resets against random events on every counter input
  task automatic random_run(int length);
    int density [COUNTERS];
    int levels [6] = '{0, 8, 64, 128, 192, 256};
    int sweep [$];
    int next_access = cycle + 3;
    logic clear_next = 1'b0;
    logic [31:0] data;
    int choice;
    int start = cycle;

    while (cycle - start < length) begin
      if ((cycle - start) % 200 == 0)
        foreach (density[i]) density[i] = levels[$urandom_range(5)];
      raise = random_events(density);

      if (cycle >= next_access) begin
        choice = $urandom_range(99);
        data = $urandom();
        next_access = cycle + 3;
        if (sweep.size() > 0) begin
          read_counter(sweep.pop_front());
        end else if (clear_next || choice < 20) begin
          data[2] = 1'b1;
          write_command(data);
          clear_next = 1'b0;
          if ($urandom_range(9) < 7) begin
            for (int i = 0; i < COUNTERS; i++) sweep.push_back(i);
            sweep.shuffle();
          end
        end else if (choice < 25) begin
          data[2] = 1'b0;
          write_command(data);
        end else if (choice < 29) begin
          read_command();
        end else if (choice < 32) begin
          write_counter($urandom_range(COUNTERS - 1), data);
        end else if (choice < 34) begin
          core_reset($urandom_range(4, 1), density);
          raise = random_events(density);
          clear_next = $urandom_range(1) == 1;
          next_access = cycle + 1;
        end else begin
          read_counter($urandom_range(COUNTERS - 1));
        end

        choice = $urandom_range(9);
        if (choice >= 6) next_access += choice < 9 ? $urandom_range(4, 1) : $urandom_range(40, 5);
      end
      next_cycle();
    end
  endtask

  initial begin
    int seed;
    automatic int quiet [COUNTERS] = '{default: 0};
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    foreach (total[i]) begin
      total[i] = 0;
      base[i] = 0;
      foreach (history[k]) history[k][i] = 0;
    end

    @(negedge clk);
    core_reset(4, quiet);
    tracking = 1'b1;
    next_cycle();

    directed_counting();
    directed_clears();
    random_run(RANDOM_CYCLES);
    idle(4);
    close_window();

    $display("regs_clear: %0d cycles, %0d reads, %0d clears, %0d resets", cycle, reads, clears, resets);
    if (checks == 0) begin
      $error("regs_clear: no checks were made");
      $display("regs_clear: FAIL 0 of 0 checks");
    end else if (failures > 0) begin
      $display("regs_clear: FAIL %0d of %0d checks", failures, checks);
    end else begin
      $display("regs_clear: PASS %0d checks", checks);
    end
    $finish;
  end

endmodule
