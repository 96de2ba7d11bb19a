module mdd_merge (
  input  logic             clk,
  input  logic             rst,
  input  logic [2:0]       lane_rst,
  input  logic [2:0]       hdr_valid,
  output logic [2:0]       hdr_ready,
  input  logic [2:0]       hdr_sop,
  input  logic [2:0]       hdr_end,
  input  logic [2:0][63:0] hdr_data,
  input  logic [2:0][3:0]  hdr_bytes,
  input  logic [2:0][2:0]  hdr_status,
  input  logic [2:0][10:0] hdr_length,
  output logic             seg_valid,
  input  logic             seg_ready,
  output logic [255:0]     seg_data,
  output logic [5:0]       seg_bytes,
  output logic             seg_sop,
  output logic             seg_end,
  output logic [31:0]      seg_seq,
  output logic [1:0]       seg_source,
  output logic             seg_whole,
  output logic [10:0]      seg_length,
  output logic [2:0]       seg_status,
  output logic             seg_gap_skipped,
  output logic             seg_drained,
  input  logic             cmd_resync,
  input  logic             cmd_abandon,
  output logic [31:0]      next_seq,
  output logic             next_seq_set,
  output logic [31:0]      park_head,
  output logic             gap_open,
  output logic             second_hole,
  output logic [7:0]       park_count,
  output logic [7:0]       stage_count,
  output logic             cnt_passed,
  output logic             cnt_duplicate,
  output logic             cnt_bad,
  output logic             cnt_park_drop,
  output logic [2:0]       cnt_replay_discard,
  output logic             cnt_abandon
);

  localparam int SLOTS = 8;
  localparam int STAGED = 4;
  localparam int MAX_LENGTH = 2047;

  localparam logic [2:0] STATUS_GOOD = 3'd0;
  localparam logic [2:0] STATUS_TRUNCATED = 3'd3;
  localparam logic [2:0] STATUS_ABORTED = 3'd4;

  typedef enum logic [2:0] {
    LANE_IDLE,
    LANE_PASS,
    LANE_PARK,
    LANE_DROP,
    LANE_HOLE
  } lane_state_t;

  typedef enum logic [1:0] {
    REPLAY_IDLE,
    REPLAY_STAGE,
    REPLAY_DROP
  } replay_state_t;

  typedef enum logic [2:0] {
    PASS_NONE,
    PASS_LANE,
    PASS_PARK,
    PASS_STAGE,
    PASS_ABORT
  } pass_kind_t;

  typedef struct packed {
    logic        sop;
    logic        last;
    logic [63:0] data;
    logic [3:0]  bytes;
    logic [2:0]  status;
    logic [10:0] length;
  } word_t;

  typedef struct packed {
    logic [255:0] data;
    logic [5:0]   bytes;
    logic         sop;
    logic         last;
    logic [31:0]  seq;
    logic [1:0]   source;
    logic         whole;
    logic [10:0]  length;
    logic [2:0]   status;
    logic         gap_skipped;
    logic         drained;
  } beat_t;

  // lane input buffers

  word_t [2:0][1:0] in_word;
  logic [2:0][1:0] in_valid;
  logic [2:0] in_pop;
  logic [2:0] in_push;
  word_t [2:0] head;
  logic [2:0] head_valid;

  word_t [2:0] hdr_word;

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      hdr_word[l].sop = hdr_sop[l];
      hdr_word[l].last = hdr_end[l];
      hdr_word[l].data = hdr_data[l];
      hdr_word[l].bytes = hdr_bytes[l];
      hdr_word[l].status = hdr_status[l];
      hdr_word[l].length = hdr_length[l];
      hdr_ready[l] = !in_valid[l][1] & !rst & !lane_rst[l];
      in_push[l] = hdr_valid[l] & hdr_ready[l];
      head[l] = in_word[l][0];
      head_valid[l] = in_valid[l][0];
    end
  end

  for (genvar l = 0; l < 3; l++) begin : g_input

    logic room_first;

    assign room_first = !in_valid[l][0] | (in_pop[l] & !in_valid[l][1]);

    always_ff @(posedge clk) begin
      if (in_push[l] & room_first) begin
        in_word[l][0] <= hdr_word[l];
      end
      else if (in_pop[l]) begin
        in_word[l][0] <= in_word[l][1];
      end

      if (in_push[l] & !room_first) begin
        in_word[l][1] <= hdr_word[l];
      end

      if (rst | lane_rst[l]) begin
        in_valid[l] <= 2'b00;
      end
      else begin
        in_valid[l][0] <= (in_valid[l][0] & !(in_pop[l] & !in_valid[l][1])) | in_push[l];
        in_valid[l][1] <= (in_valid[l][1] & !in_pop[l]) | (in_push[l] & !room_first);
      end
    end

  end

  // state

  lane_state_t [1:0] lane_state;
  logic [1:0] start_request;
  logic start_lane;
  replay_state_t replay_state;
  logic [1:0] reset_pending;
  logic resync_pending;
  logic abandon_pending;

  logic [31:0] next_seq_q;
  logic next_seq_set_q;
  logic [31:0] next_seq_plus_one;
  pass_kind_t pass_kind;
  logic pass_lane;
  logic [2:0] pass_slot;
  logic [31:0] pass_seq;
  logic pass_first;
  logic pass_skip;
  logic [2:0] abort_status;
  logic skip_pending;
  logic [31:0] floor_seq;

  logic [31:0] park_head_q;
  logic [31:0] park_next;
  logic [3:0] run_count;
  logic second_hole_q;

  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0][31:0] slot_seq;
  logic [SLOTS-1:0] slot_standby;
  logic [SLOTS-1:0] slot_complete;
  logic [SLOTS-1:0] slot_source;
  logic [SLOTS-1:0][8:0] slot_start;
  logic [SLOTS-1:0][6:0] slot_lines;
  logic [SLOTS-1:0][10:0] slot_length;
  logic [SLOTS-1:0][10:0] slot_payload_length;
  logic [3:0] slot_first;
  logic [3:0] slot_next;

  logic [SLOTS-1:0] slot_behind;
  logic [SLOTS-1:0] slot_equal;
  logic [SLOTS-1:0] slot_new;
  logic fresh;

  assign floor_seq = (pass_kind == PASS_NONE) ? next_seq_q : pass_seq;
  assign next_seq_plus_one = next_seq_q + 32'd1;

  // park writer

  logic writer_active;
  logic writer_lane;
  logic [2:0] writer_slot;
  logic [1:0] writer_word;
  logic [2:0][63:0] writer_line;
  logic [11:0] writer_length;
  logic writer_overflow;
  logic [8:0] gap_write_pointer;
  logic [8:0] gap_free_pointer;
  logic gap_full;

  word_t pass_head;
  word_t writer_head;
  word_t start_head;
  logic pass_head_valid;
  logic writer_head_valid;

  assign pass_head = pass_lane ? head[1] : head[0];
  assign pass_head_valid = pass_lane ? head_valid[1] : head_valid[0];
  assign writer_head = writer_lane ? head[1] : head[0];
  assign writer_head_valid = writer_lane ? head_valid[1] : head_valid[0];
  assign start_head = start_lane ? head[1] : head[0];

  assign gap_free_pointer = (slot_first == slot_next) ? gap_write_pointer : slot_start[slot_first[2:0]];
  assign gap_full = (gap_write_pointer - gap_free_pointer) == 9'd256;

  // drain and staged reads

  logic [6:0] drain_line;
  logic [7:0] drain_address;
  logic gap_read_q;
  logic gap_read_sop_q;
  logic [5:0] gap_read_bytes_q;
  logic gap_read_whole_q;

  logic [8:0] stage_read_word;
  logic stage_read_q;
  logic stage_read_sop_q;
  logic [3:0] stage_read_bytes_q;

  // replay staging

  logic [8:0] stage_write_pointer;
  logic [8:0] stage_free_pointer;
  logic [8:0] stage_packet_start;
  logic [31:0] stage_packet_seq;
  logic [11:0] stage_packet_length;
  logic stage_overflow;
  logic buffer_valid;
  logic [7:0] buffer_address;
  logic [63:0] buffer_data;

  logic [STAGED-1:0][31:0] staged_seq;
  logic [STAGED-1:0][8:0] staged_start;
  logic [STAGED-1:0][8:0] staged_end;
  logic [STAGED-1:0][10:0] staged_length;
  logic [1:0] staged_first;
  logic [1:0] staged_next;
  logic [2:0] staged_count;
  logic staged_behind;
  logic staged_equal;
  logic staged_ahead;
  logic staged_new;

  logic [31:0] staged_head_seq;
  logic [8:0] staged_words;
  logic [10:0] staged_head_length;
  logic [8:0] staged_head_start;

  assign staged_head_seq = staged_seq[staged_first];
  assign staged_head_length = staged_length[staged_first];
  assign staged_head_start = staged_start[staged_first];
  assign staged_words = 9'(({1'b0, staged_head_length} + 12'd7) >> 3);

  // output buffer

  beat_t [1:0] out_beat;
  logic [1:0] out_valid;
  logic out_pop;
  logic out_room;
  logic out_push;
  beat_t push_beat;

  assign out_pop = out_valid[0] & seg_ready;
  assign out_room = !out_valid[1] | out_pop;

  assign seg_valid = out_valid[0];
  assign seg_data = out_beat[0].data;
  assign seg_bytes = out_beat[0].bytes;
  assign seg_sop = out_beat[0].sop;
  assign seg_end = out_beat[0].last;
  assign seg_seq = out_beat[0].seq;
  assign seg_source = out_beat[0].source;
  assign seg_whole = out_beat[0].whole;
  assign seg_length = out_beat[0].length;
  assign seg_status = out_beat[0].status;
  assign seg_gap_skipped = out_beat[0].gap_skipped;
  assign seg_drained = out_beat[0].drained;

  // cutover decision for a live packet start
  // Kept to one cycle: the subtracts work in parallel on the input register
  // and the state registers, and only the outcome select follows them.

  logic [31:0] start_seq;
  logic [31:0] start_seq_plus_one;
  logic [31:0] from_floor;
  logic [31:0] from_head;
  logic [31:0] from_park_next;
  logic start_behind;
  logic start_equal_next;
  logic start_equal_pass;
  logic start_equal_park_next;
  logic start_in_run;
  logic start_above_run;
  logic slot_free;

  assign start_lane = !start_request[0];
  assign start_seq = start_head.data[31:0];
  assign start_seq_plus_one = start_seq + 32'd1;
  assign from_floor = start_seq - floor_seq;
  assign from_head = start_seq - park_head_q;
  assign from_park_next = start_seq - park_next;
  assign start_behind = from_floor[31];
  assign start_equal_next = start_seq == next_seq_q;
  assign start_equal_pass = start_seq == pass_seq;
  assign start_equal_park_next = start_seq == park_next;
  assign start_in_run = !from_head[31] & from_park_next[31];
  assign start_above_run = !from_park_next[31] & !start_equal_park_next;
  assign slot_free = (slot_next - slot_first) != 4'd8;

  // A run left only with copies at or behind the floor is ended. Its copies
  // become standbys and the packet starts a new run.
  logic run_at_floor;
  logic run_restart;

  assign run_at_floor = park_next == next_seq_q;
  assign run_restart = (run_count == 4'd0) | run_at_floor;

  typedef enum logic [2:0] {
    OUTCOME_PASS,
    OUTCOME_STANDBY,
    OUTCOME_PARK,
    OUTCOME_DUPLICATE,
    OUTCOME_DROP,
    OUTCOME_HOLE
  } outcome_t;

  outcome_t outcome;
  logic start_pass;

  // only a pass pushes a beat, so only a pass waits for room at the output; a start at next_seq
  // with nothing passing is never behind the floor
  assign start_pass = !next_seq_set_q | (start_equal_next & (pass_kind == PASS_NONE));

  always_comb begin
    if (!next_seq_set_q) begin
      outcome = OUTCOME_PASS;
    end
    else if (start_behind) begin
      outcome = OUTCOME_DUPLICATE;
    end
    else if (start_equal_next & (pass_kind == PASS_NONE)) begin
      outcome = OUTCOME_PASS;
    end
    else if ((pass_kind != PASS_NONE) & start_equal_pass) begin
      outcome = (!writer_active & slot_free) ? OUTCOME_STANDBY : OUTCOME_DROP;
    end
    else if (second_hole_q | writer_active) begin
      outcome = OUTCOME_DROP;
    end
    else if ((run_count == 4'd0) | run_at_floor | start_equal_park_next) begin
      outcome = slot_free ? OUTCOME_PARK : OUTCOME_DROP;
    end
    else if (start_above_run & !start_in_run) begin
      outcome = OUTCOME_HOLE;
    end
    else begin
      outcome = OUTCOME_DROP;
    end
  end

  // queue actions from the registered compares
  // A behind flag is false while next_seq is unset, and the floor never moves
  // back while it is set, so a flag stays true until its entry leaves and
  // discards need no quiet cycle. Drains and staged passes read equal flags
  // and wait for a cycle after an event, except that a drain follows the
  // good end of a drain directly, which changes no compare. Queue actions come
  // after live starts, so a start loses no cycle to a discard.

  logic [SLOTS-1:0] discard_candidates;
  logic [SLOTS-1:0] drain_candidates;
  logic [2:0] discard_slot;
  logic [2:0] drain_slot;
  logic park_equal_any;
  logic staged_usable;
  logic stage_discard_behind;
  logic stage_pass_ready;
  logic stage_discard_ahead;
  logic queue_ready;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      discard_candidates[i] = slot_valid[i] & !slot_new[i] & slot_behind[i] & !((pass_kind == PASS_PARK) & (pass_slot == 3'(i)));
      drain_candidates[i] = slot_valid[i] & slot_equal[i];
    end

    discard_slot = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (discard_candidates[i]) begin
        discard_slot = 3'(i);
      end
    end

    drain_slot = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (drain_candidates[i]) begin
        drain_slot = 3'(i);
      end
    end
  end

  assign park_equal_any = |drain_candidates;
  assign staged_usable = (staged_count != 3'd0) & !staged_new & next_seq_set_q & (pass_kind != PASS_STAGE);
  assign stage_discard_behind = staged_usable & staged_behind;
  assign stage_pass_ready = staged_usable & fresh & (pass_kind == PASS_NONE) & staged_equal & !park_equal_any;
  assign stage_discard_ahead = staged_usable & fresh & (pass_kind == PASS_NONE) & staged_ahead & !park_equal_any;

  logic drain_ready;
  logic drain_chain;

  assign drain_ready = fresh & (pass_kind == PASS_NONE) & next_seq_set_q & park_equal_any;
  assign queue_ready = (|discard_candidates) | drain_ready | stage_discard_behind | stage_pass_ready | stage_discard_ahead;

  // pass end

  logic read_in_flight;
  logic drain_done;
  logic stage_done;
  logic pass_end_ready;

  assign read_in_flight = gap_read_q | stage_read_q;
  assign drain_done = slot_complete[pass_slot] & (drain_line == slot_lines[pass_slot]);
  assign stage_done = stage_read_word == staged_words;

  always_comb begin
    case (pass_kind)
      PASS_LANE: pass_end_ready = pass_head_valid & pass_head.last & !reset_pending[pass_lane];
      PASS_PARK: pass_end_ready = drain_done & !read_in_flight;
      PASS_STAGE: pass_end_ready = stage_done & !read_in_flight;
      PASS_ABORT: pass_end_ready = !read_in_flight;
      default: pass_end_ready = 1'b0;
    endcase
  end

  // events, one a cycle in priority order

  logic [1:0] reset_request;
  logic [1:0] hole_end;
  logic writer_end;
  logic event_resync;
  logic event_reset;
  logic event_pass_end;
  logic event_park_end;
  logic event_hole;
  logic event_abandon;
  logic event_queue;
  logic event_start;
  logic any_event;
  logic reset_lane;
  logic hole_lane;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      reset_request[l] = reset_pending[l];
      hole_end[l] = (lane_state[l] == LANE_HOLE) & head_valid[l] & head[l].last & (head[l].status == STATUS_GOOD) & (run_count != 4'd0);
      start_request[l] = (lane_state[l] == LANE_IDLE) & head_valid[l] & head[l].sop & !reset_pending[l];
    end
  end

  assign writer_end = writer_active & writer_head_valid & writer_head.last & !reset_pending[writer_lane];
  assign reset_lane = !reset_request[0];
  assign hole_lane = !hole_end[0];

  assign event_resync = resync_pending;
  assign event_reset = !event_resync & (|reset_request);
  assign event_pass_end = !event_resync & !event_reset & pass_end_ready & !out_valid[1];
  assign event_park_end = !event_resync & !event_reset & !event_pass_end & writer_end;
  assign event_hole = !event_resync & !event_reset & !event_pass_end & !event_park_end & (|hole_end);
  assign event_abandon = !event_resync & !event_reset & !event_pass_end & !event_park_end & !event_hole & abandon_pending;
  assign event_start = !event_resync & !event_reset & !event_pass_end & !event_park_end & !event_hole & !event_abandon
                     & (|start_request) & (next_seq_set_q | (pass_kind == PASS_NONE)) & !(out_valid[1] & start_pass);
  assign drain_chain = event_pass_end & (pass_kind == PASS_PARK) & fresh & park_equal_any;
  assign event_queue = !event_resync & !event_reset & !event_pass_end & !event_park_end & !event_hole & !event_abandon & !event_start & queue_ready;
  assign any_event = event_resync | event_reset | event_pass_end | event_park_end | event_hole | event_abandon | event_queue | event_start;

  logic queue_discard;
  logic queue_drain;
  logic queue_stage_behind;
  logic queue_stage_pass;
  logic queue_stage_ahead;

  assign queue_discard = event_queue & (|discard_candidates);
  assign queue_drain = event_queue & !(|discard_candidates) & drain_ready;
  assign queue_stage_behind = event_queue & !(|discard_candidates) & !drain_ready & stage_discard_behind;
  assign queue_stage_pass = event_queue & !(|discard_candidates) & !drain_ready & !stage_discard_behind & stage_pass_ready;
  assign queue_stage_ahead = event_queue & !(|discard_candidates) & !drain_ready & !stage_discard_behind & !stage_pass_ready & stage_discard_ahead;

  // The abandon target must have ended good, so a corrupted number never
  // becomes next_seq.
  logic [31:0] head_from_next;
  logic head_ahead;
  logic head_complete;
  logic abandon_take;

  assign head_from_next = park_head_q - next_seq_q;
  assign head_ahead = !head_from_next[31] & (head_from_next != 32'd0);
  assign head_complete = !(writer_active & !slot_standby[writer_slot] & (slot_seq[writer_slot] == park_head_q));
  assign abandon_take = event_abandon & next_seq_set_q & (pass_kind == PASS_NONE) & (run_count != 4'd0) & head_ahead & head_complete;

  // park writer data path

  logic writer_data;
  logic line_write;
  logic end_line_write;
  logic gap_write;
  logic writer_end_good;
  logic [11:0] writer_length_next;
  logic [255:0] gap_write_data;

  assign writer_data = writer_active & writer_head_valid & !writer_head.last & !reset_pending[writer_lane] & !event_resync;
  assign writer_length_next = writer_length + {8'd0, writer_head.bytes};
  assign line_write = writer_data & (writer_word == 2'd3) & !writer_overflow & !gap_full & (writer_length_next <= 12'(MAX_LENGTH));
  assign writer_end_good = (writer_head.status == STATUS_GOOD) & !writer_overflow
                         & ((writer_word == 2'd0) | !gap_full);
  assign end_line_write = event_park_end & writer_end_good & (writer_word != 2'd0);
  assign gap_write = line_write | end_line_write;
  assign gap_write_data = {writer_head.data, writer_line[2], writer_line[1], writer_line[0]};

  // drain read issue

  logic read_credit;
  logic drain_read;
  logic [6:0] drain_lines_left;
  logic drain_last;
  logic [10:0] drain_last_bytes;

  assign read_credit = ({1'b0, out_valid[1]} + {1'b0, out_valid[0]} - {1'b0, out_pop} + {1'b0, read_in_flight}) <= 2'd1;
  assign drain_lines_left = slot_lines[pass_slot] - drain_line;
  assign drain_read = (pass_kind == PASS_PARK) & (drain_lines_left != 7'd0) & !gap_write & read_credit;
  assign drain_last = slot_complete[pass_slot] & (drain_lines_left == 7'd1);
  assign drain_last_bytes = slot_length[pass_slot] - {drain_line[5:0], 5'd0};

  logic [3:0][63:0] gap_read_data;

  logic gap_ce;
  logic [7:0] gap_address;

  assign gap_ce = gap_write | drain_read;
  assign gap_address = gap_write ? gap_write_pointer[7:0] : drain_address;

  mdd_sram_256x64 u_gap_ram0 (
    .clk   (clk),
    .ce    (gap_ce),
    .we    (gap_write),
    .addr  (gap_address),
    .wdata (gap_write_data[63:0]),
    .rdata (gap_read_data[0])
  );

  mdd_sram_256x64 u_gap_ram1 (
    .clk   (clk),
    .ce    (gap_ce),
    .we    (gap_write),
    .addr  (gap_address),
    .wdata (gap_write_data[127:64]),
    .rdata (gap_read_data[1])
  );

  mdd_sram_256x64 u_gap_ram2 (
    .clk   (clk),
    .ce    (gap_ce),
    .we    (gap_write),
    .addr  (gap_address),
    .wdata (gap_write_data[191:128]),
    .rdata (gap_read_data[2])
  );

  mdd_sram_256x64 u_gap_ram3 (
    .clk   (clk),
    .ce    (gap_ce),
    .we    (gap_write),
    .addr  (gap_address),
    .wdata (gap_write_data[255:192]),
    .rdata (gap_read_data[3])
  );

  // replay staging data path
  // Writes go through a one-word buffer and always take the port, so a
  // staged read waits only in a cycle that holds a write.

  logic replay_sop;
  logic replay_data;
  logic replay_end;
  logic replay_word;
  logic stage_room;
  logic staged_room;
  logic replay_end_good;
  logic stage_push;
  logic stage_pop;
  logic stage_read;
  logic [11:0] stage_length_next;
  logic [63:0] stage_read_data;

  assign replay_sop = head_valid[2] & (replay_state == REPLAY_IDLE) & !event_resync;
  assign replay_data = head_valid[2] & (replay_state == REPLAY_STAGE) & !head[2].last & !event_resync;
  assign replay_end = head_valid[2] & (replay_state == REPLAY_STAGE) & head[2].last & !event_resync;
  assign stage_room = (stage_write_pointer - stage_free_pointer) != 9'd256;
  assign staged_room = staged_count != 3'(STAGED);
  assign stage_length_next = (replay_sop ? 12'd0 : stage_packet_length) + {8'd0, head[2].bytes};
  assign replay_word = (replay_sop & head[2].sop & staged_room & stage_room)
                     | (replay_data & !stage_overflow & stage_room & (stage_length_next <= 12'(MAX_LENGTH)));
  assign replay_end_good = replay_end & (head[2].status == STATUS_GOOD) & !stage_overflow;
  assign stage_push = replay_end_good;
  assign stage_pop = (event_pass_end & (pass_kind == PASS_STAGE)) | queue_stage_behind | queue_stage_ahead;
  logic [10:0] stage_last_bytes;

  assign stage_last_bytes = staged_head_length - {stage_read_word[7:0], 3'd0};
  assign stage_read = (pass_kind == PASS_STAGE) & !stage_done & !buffer_valid & read_credit;

  // replay discards of one cycle: a resynchronize empties the staging and drops a packet being
  // staged, and otherwise a start without room, a bad end, a queue discard and a lane reset
  // that cuts a packet can meet
  logic stage_taken;
  logic stage_cut;
  logic [2:0] replay_discards;

  assign stage_taken = replay_sop & head[2].sop & staged_room & stage_room;
  assign stage_cut = lane_rst[2] & !event_resync & (((replay_state == REPLAY_STAGE) & !replay_end) | stage_taken);

  always_comb begin
    if (event_resync) begin
      replay_discards = staged_count - {2'd0, pass_kind == PASS_STAGE} + {2'd0, replay_state == REPLAY_STAGE};
    end
    else begin
      replay_discards = {2'd0, replay_sop & head[2].sop & !stage_taken} + {2'd0, replay_end & !replay_end_good}
                      + {2'd0, queue_stage_behind | queue_stage_ahead} + {2'd0, stage_cut};
    end
  end

  logic [7:0] stage_read_address;

  assign stage_read_address = staged_head_start[7:0] + stage_read_word[7:0];

  mdd_sram_256x64 u_stage_ram (
    .clk   (clk),
    .ce    (buffer_valid | stage_read),
    .we    (buffer_valid),
    .addr  (buffer_valid ? buffer_address : stage_read_address),
    .wdata (buffer_data),
    .rdata (stage_read_data)
  );

  // lane pops

  logic cut_through;

  assign cut_through = (pass_kind == PASS_LANE) & pass_head_valid & !pass_head.last & !reset_pending[pass_lane] & out_room & !event_resync;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      case (lane_state[l])
        LANE_IDLE: in_pop[l] = head_valid[l] & (!head[l].sop | (event_start & (start_lane == 1'(l))));
        LANE_PASS: in_pop[l] = (cut_through & (pass_lane == 1'(l))) | (event_pass_end & (pass_kind == PASS_LANE) & (pass_lane == 1'(l)));
        LANE_PARK: in_pop[l] = (writer_data & (writer_lane == 1'(l))) | (event_park_end & (writer_lane == 1'(l)));
        LANE_HOLE: in_pop[l] = head_valid[l] & (!head[l].last | !hole_end[l] | (event_hole & (hole_lane == 1'(l))));
        default: in_pop[l] = head_valid[l];
      endcase
    end
    in_pop[2] = head_valid[2] & !event_resync;
  end

  // output push

  always_comb begin
    out_push = 1'b0;
    push_beat.data = {gap_read_data[3], gap_read_data[2], gap_read_data[1], gap_read_data[0]};
    push_beat.bytes = 6'd8;
    push_beat.sop = 1'b0;
    push_beat.last = 1'b0;
    push_beat.seq = pass_seq;
    push_beat.source = 2'(pass_lane);
    push_beat.whole = 1'b0;
    push_beat.length = '0;
    push_beat.status = STATUS_GOOD;
    push_beat.gap_skipped = pass_skip;
    push_beat.drained = 1'b0;

    if (gap_read_q) begin
      out_push = 1'b1;
      push_beat.bytes = gap_read_bytes_q;
      push_beat.sop = gap_read_sop_q;
      push_beat.source = {1'b0, slot_source[pass_slot]};
      push_beat.whole = gap_read_whole_q;
      push_beat.length = slot_payload_length[pass_slot];
      push_beat.drained = 1'b1;
    end
    else if (stage_read_q) begin
      out_push = 1'b1;
      push_beat.data[63:0] = stage_read_data;
      push_beat.bytes = {2'd0, stage_read_bytes_q};
      push_beat.sop = stage_read_sop_q;
      push_beat.source = 2'd2;
      push_beat.whole = 1'b1;
      push_beat.length = staged_head_length;
      push_beat.drained = 1'b1;
    end
    else if (event_pass_end) begin
      out_push = 1'b1;
      push_beat.bytes = 6'd0;
      push_beat.last = 1'b1;
      if (pass_kind == PASS_LANE) begin
        push_beat.status = pass_head.status;
      end
      else if (pass_kind == PASS_ABORT) begin
        push_beat.status = abort_status;
      end
    end
    else if (event_start & (outcome == OUTCOME_PASS)) begin
      out_push = 1'b1;
      push_beat.data[63:0] = start_head.data;
      push_beat.bytes = {2'd0, start_head.bytes};
      push_beat.sop = 1'b1;
      push_beat.seq = start_seq;
      push_beat.source = 2'(start_lane);
      push_beat.length = start_head.length;
      push_beat.gap_skipped = next_seq_set_q & skip_pending;
    end
    else if (cut_through) begin
      out_push = 1'b1;
      push_beat.data[63:0] = pass_head.data;
      push_beat.bytes = {2'd0, pass_head.bytes};
    end
  end

  always_ff @(posedge clk) begin
    if (out_push & (!out_valid[0] | (out_pop & !out_valid[1]))) begin
      out_beat[0] <= push_beat;
    end
    else if (out_pop) begin
      out_beat[0] <= out_beat[1];
    end

    if (out_push & out_valid[0] & !(out_pop & !out_valid[1])) begin
      out_beat[1] <= push_beat;
    end

    if (rst) begin
      out_valid <= 2'b00;
      out_beat[0].sop <= 1'b0;
      out_beat[0].last <= 1'b0;
    end
    else begin
      out_valid[0] <= (out_valid[0] & !(out_pop & !out_valid[1])) | out_push;
      out_valid[1] <= (out_valid[1] & (!out_pop | out_push)) | (out_push & out_valid[0] & !out_valid[1] & !out_pop);
    end
  end

  // slot removal and run bookkeeping

  logic remove;
  logic [2:0] remove_slot;
  logic remove_rollback;

  always_comb begin
    remove = 1'b0;
    remove_slot = discard_slot;
    if (event_reset) begin
      remove = (lane_state[reset_lane] == LANE_PARK);
      remove_slot = writer_slot;
    end
    else if (event_pass_end) begin
      remove = (pass_kind == PASS_PARK);
      remove_slot = pass_slot;
    end
    else if (event_park_end) begin
      remove = !writer_end_good;
      remove_slot = writer_slot;
    end
    else if (queue_discard) begin
      remove = 1'b1;
      remove_slot = discard_slot;
    end
  end

  assign remove_rollback = remove & !slot_complete[remove_slot];

  // registered compares

  logic [SLOTS-1:0][31:0] slot_from_floor;
  logic [31:0] staged_from_floor;
  logic [31:0] staged_from_next;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_from_floor[i] = slot_seq[i] - floor_seq;
    end
    staged_from_floor = staged_head_seq - floor_seq;
    staged_from_next = staged_head_seq - next_seq_q;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_behind[i] <= next_seq_set_q & slot_from_floor[i][31];
      slot_equal[i] <= next_seq_set_q & (slot_seq[i] == next_seq_q);
      slot_new[i] <= event_start & ((outcome == OUTCOME_PARK) | (outcome == OUTCOME_STANDBY)) & (slot_next[2:0] == 3'(i));
    end

    staged_behind <= next_seq_set_q & staged_from_floor[31];
    staged_equal <= staged_from_next == 32'd0;
    staged_ahead <= !staged_from_next[31] & (staged_from_next != 32'd0);
    staged_new <= stage_pop | (stage_push & (staged_count == 3'd0));
    fresh <= !any_event;
  end

  // control state

  always_ff @(posedge clk) begin
    cnt_passed <= 1'b0;
    cnt_duplicate <= 1'b0;
    cnt_bad <= 1'b0;
    cnt_park_drop <= 1'b0;
    cnt_replay_discard <= replay_discards;
    cnt_abandon <= 1'b0;

    // commands and lane resets wait for their event
    if (cmd_resync) begin
      resync_pending <= 1'b1;
    end
    else if (event_resync) begin
      resync_pending <= 1'b0;
    end

    if (cmd_abandon) begin
      abandon_pending <= 1'b1;
    end
    else if (event_abandon) begin
      abandon_pending <= 1'b0;
    end

    for (int l = 0; l < 2; l++) begin
      if (event_resync | (event_reset & (reset_lane == 1'(l)))) begin
        reset_pending[l] <= 1'b0;
      end
      else if (lane_rst[l] & ((lane_state[l] == LANE_PASS) | (lane_state[l] == LANE_PARK))) begin
        reset_pending[l] <= 1'b1;
      end

      if (lane_rst[l] & (lane_state[l] != LANE_PASS) & (lane_state[l] != LANE_PARK)) begin
        lane_state[l] <= LANE_IDLE;
      end
      else if (head_valid[l] & head[l].last & in_pop[l] & ((lane_state[l] == LANE_DROP) | (lane_state[l] == LANE_HOLE))) begin
        lane_state[l] <= LANE_IDLE;
      end
    end

    // free slots in arrival order
    if ((slot_first != slot_next) & !slot_valid[slot_first[2:0]]) begin
      slot_first <= slot_first + 4'd1;
    end

    // park writer data
    if (writer_data) begin
      writer_word <= writer_word + 2'd1;
      writer_length <= writer_length_next;
      if (writer_word != 2'd3) begin
        writer_line[writer_word] <= writer_head.data;
      end
      if ((writer_word == 2'd3) & !line_write) begin
        writer_overflow <= 1'b1;
      end
      if (writer_length_next > 12'(MAX_LENGTH)) begin
        writer_overflow <= 1'b1;
      end
    end

    if (gap_write) begin
      gap_write_pointer <= gap_write_pointer + 9'd1;
      slot_lines[writer_slot] <= slot_lines[writer_slot] + 7'd1;
    end

    // drain reads
    gap_read_q <= drain_read;
    if (drain_read) begin
      drain_line <= drain_line + 7'd1;
      drain_address <= drain_address + 8'd1;
      gap_read_sop_q <= drain_line == 7'd0;
      gap_read_bytes_q <= drain_last ? drain_last_bytes[5:0] : 6'd32;
      if (drain_line == 7'd0) begin
        gap_read_whole_q <= slot_complete[pass_slot];
      end
    end

    // staged reads
    stage_read_q <= stage_read;
    if (stage_read) begin
      stage_read_word <= stage_read_word + 9'd1;
      stage_read_sop_q <= stage_read_word == 9'd0;
      stage_read_bytes_q <= (stage_read_word == staged_words - 9'd1) ? stage_last_bytes[3:0] : 4'd8;
    end

    // replay staging writer
    buffer_valid <= replay_word;
    if (replay_word) begin
      buffer_address <= stage_write_pointer[7:0];
      buffer_data <= head[2].data;
      stage_write_pointer <= stage_write_pointer + 9'd1;
    end

    if (replay_sop) begin
      if (head[2].sop & staged_room & stage_room) begin
        replay_state <= REPLAY_STAGE;
        stage_packet_start <= stage_write_pointer;
        stage_packet_seq <= head[2].data[31:0];
        stage_packet_length <= {8'd0, head[2].bytes};
        stage_overflow <= 1'b0;
      end
      else if (head[2].sop) begin
        replay_state <= REPLAY_DROP;
      end
    end
    else if (replay_data) begin
      stage_packet_length <= stage_length_next;
      if (!replay_word) begin
        stage_overflow <= 1'b1;
      end
    end
    else if (replay_end) begin
      replay_state <= REPLAY_IDLE;
      if (!replay_end_good) begin
        stage_write_pointer <= stage_packet_start;
      end
    end
    else if (head_valid[2] & head[2].last & (replay_state == REPLAY_DROP)) begin
      replay_state <= REPLAY_IDLE;
    end

    if (stage_push) begin
      staged_seq[staged_next] <= stage_packet_seq;
      staged_start[staged_next] <= stage_packet_start;
      staged_end[staged_next] <= stage_write_pointer;
      staged_length[staged_next] <= stage_packet_length[10:0];
      staged_next <= staged_next + 2'd1;
    end

    if (stage_pop) begin
      staged_first <= staged_first + 2'd1;
      stage_free_pointer <= staged_end[staged_first];
    end

    staged_count <= staged_count + {2'd0, stage_push} - {2'd0, stage_pop};

    // a packet that ends in the reset's first cycle has been taken whole, and a resynchronize
    // frees the whole staging anyway
    if (lane_rst[2]) begin
      replay_state <= REPLAY_IDLE;
      if ((replay_state == REPLAY_STAGE) & !replay_end & !event_resync) begin
        stage_write_pointer <= stage_packet_start;
      end
      else if (stage_taken) begin
        stage_write_pointer <= stage_write_pointer;
      end
    end

    // slot removal
    if (remove) begin
      slot_valid[remove_slot] <= 1'b0;
      if (!slot_standby[remove_slot]) begin
        run_count <= run_count - 4'd1;
        if (slot_seq[remove_slot] == park_head_q) begin
          park_head_q <= park_head_q + 32'd1;
        end
        if (!slot_complete[remove_slot]) begin
          park_next <= slot_seq[remove_slot];
        end
        if (run_count == 4'd1) begin
          second_hole_q <= 1'b0;
        end
      end
    end

    if (remove_rollback) begin
      slot_next <= slot_next - 4'd1;
      gap_write_pointer <= slot_start[remove_slot];
      writer_active <= 1'b0;
      if (!event_reset & !event_park_end) begin
        lane_state[writer_lane] <= LANE_DROP;
      end
    end

    // events
    if (event_resync) begin
      if (pass_kind != PASS_NONE) begin
        pass_kind <= PASS_ABORT;
        abort_status <= STATUS_ABORTED;
      end
      next_seq_set_q <= 1'b0;
      skip_pending <= 1'b0;
      slot_valid <= '0;
      slot_first <= slot_next;
      writer_active <= 1'b0;
      run_count <= '0;
      second_hole_q <= 1'b0;
      for (int l = 0; l < 2; l++) begin
        if (lane_state[l] != LANE_IDLE) begin
          lane_state[l] <= LANE_DROP;
        end
      end
      if ((replay_state == REPLAY_STAGE) & !lane_rst[2]) begin
        replay_state <= REPLAY_DROP;
      end
      staged_first <= staged_next;
      staged_count <= '0;
      stage_free_pointer <= stage_write_pointer;
    end
    else if (event_reset) begin
      lane_state[reset_lane] <= LANE_IDLE;
      if (lane_state[reset_lane] == LANE_PASS) begin
        pass_kind <= PASS_ABORT;
        abort_status <= STATUS_ABORTED;
      end
      else if ((lane_state[reset_lane] == LANE_PARK) & (pass_kind == PASS_PARK) & (pass_slot == writer_slot)) begin
        pass_kind <= PASS_ABORT;
        abort_status <= STATUS_ABORTED;
      end
    end
    else if (event_pass_end) begin
      pass_kind <= PASS_NONE;
      if (pass_kind == PASS_LANE) begin
        lane_state[pass_lane] <= LANE_IDLE;
      end
      if ((pass_kind == PASS_ABORT) | ((pass_kind == PASS_LANE) & (pass_head.status != STATUS_GOOD))) begin
        cnt_bad <= 1'b1;
        if (pass_first & next_seq_set_q) begin
          next_seq_set_q <= 1'b0;
          skip_pending <= 1'b0;
          slot_valid <= '0;
          slot_first <= slot_next;
          run_count <= '0;
          second_hole_q <= 1'b0;
          if (writer_active) begin
            writer_active <= 1'b0;
            lane_state[writer_lane] <= LANE_DROP;
          end
        end
        else begin
          next_seq_q <= pass_seq;
        end
      end
      else begin
        skip_pending <= 1'b0;
      end
      if (drain_chain) begin
        pass_kind <= PASS_PARK;
        pass_slot <= drain_slot;
        pass_seq <= next_seq_q;
        pass_first <= 1'b0;
        pass_skip <= 1'b0;
        next_seq_q <= next_seq_plus_one;
        drain_line <= '0;
        drain_address <= slot_start[drain_slot][7:0];
        cnt_passed <= 1'b1;
      end
    end
    else if (event_park_end) begin
      lane_state[writer_lane] <= LANE_IDLE;
      writer_active <= 1'b0;
      if (writer_end_good) begin
        slot_complete[writer_slot] <= 1'b1;
        slot_length[writer_slot] <= writer_length[10:0];
      end
      else begin
        if (writer_overflow | (writer_head.status == STATUS_GOOD)) begin
          cnt_park_drop <= 1'b1;
        end
        if ((pass_kind == PASS_PARK) & (pass_slot == writer_slot)) begin
          pass_kind <= PASS_ABORT;
          abort_status <= (writer_head.status == STATUS_GOOD) ? STATUS_TRUNCATED : writer_head.status;
        end
      end
    end
    else if (event_hole) begin
      second_hole_q <= 1'b1;
      lane_state[hole_lane] <= LANE_IDLE;
    end
    else if (event_abandon) begin
      if (abandon_take) begin
        next_seq_q <= park_head_q;
        skip_pending <= 1'b1;
        cnt_abandon <= 1'b1;
      end
    end
    else if (queue_drain) begin
      pass_kind <= PASS_PARK;
      pass_slot <= drain_slot;
      pass_seq <= next_seq_q;
      pass_first <= 1'b0;
      pass_skip <= skip_pending;
      next_seq_q <= next_seq_plus_one;
      drain_line <= '0;
      drain_address <= slot_start[drain_slot][7:0];
      cnt_passed <= 1'b1;
    end
    else if (queue_stage_pass) begin
      pass_kind <= PASS_STAGE;
      pass_seq <= next_seq_q;
      pass_first <= 1'b0;
      pass_skip <= skip_pending;
      next_seq_q <= next_seq_plus_one;
      stage_read_word <= '0;
      cnt_passed <= 1'b1;
    end
    else if (event_start) begin
      case (outcome)
        OUTCOME_PASS: begin
          pass_kind <= PASS_LANE;
          pass_lane <= start_lane;
          pass_seq <= start_seq;
          pass_first <= !next_seq_set_q;
          pass_skip <= next_seq_set_q & skip_pending;
          next_seq_q <= start_seq_plus_one;
          next_seq_set_q <= 1'b1;
          lane_state[start_lane] <= LANE_PASS;
          cnt_passed <= 1'b1;
        end
        OUTCOME_STANDBY, OUTCOME_PARK: begin
          slot_valid[slot_next[2:0]] <= 1'b1;
          slot_seq[slot_next[2:0]] <= start_seq;
          slot_standby[slot_next[2:0]] <= outcome == OUTCOME_STANDBY;
          slot_complete[slot_next[2:0]] <= 1'b0;
          slot_source[slot_next[2:0]] <= start_lane;
          slot_start[slot_next[2:0]] <= gap_write_pointer;
          slot_lines[slot_next[2:0]] <= '0;
          slot_length[slot_next[2:0]] <= '0;
          slot_payload_length[slot_next[2:0]] <= start_head.length;
          slot_next <= slot_next + 4'd1;
          writer_active <= 1'b1;
          writer_lane <= start_lane;
          writer_slot <= slot_next[2:0];
          writer_word <= 2'd1;
          writer_line[0] <= start_head.data;
          writer_length <= {8'd0, start_head.bytes};
          writer_overflow <= 1'b0;
          lane_state[start_lane] <= LANE_PARK;
          if ((outcome == OUTCOME_PARK) & run_restart) begin
            slot_standby <= slot_standby | slot_valid;
            slot_standby[slot_next[2:0]] <= 1'b0;
            run_count <= 4'd1;
            park_next <= start_seq_plus_one;
            park_head_q <= start_seq;
          end
          else if (outcome == OUTCOME_PARK) begin
            run_count <= run_count + 4'd1;
            park_next <= start_seq_plus_one;
          end
        end
        OUTCOME_DUPLICATE: begin
          lane_state[start_lane] <= LANE_DROP;
          cnt_duplicate <= 1'b1;
        end
        OUTCOME_HOLE: begin
          lane_state[start_lane] <= LANE_HOLE;
          cnt_park_drop <= 1'b1;
        end
        default: begin
          lane_state[start_lane] <= LANE_DROP;
          cnt_park_drop <= 1'b1;
        end
      endcase
    end

    if (rst) begin
      lane_state <= {LANE_IDLE, LANE_IDLE};
      replay_state <= REPLAY_IDLE;
      reset_pending <= '0;
      resync_pending <= 1'b0;
      abandon_pending <= 1'b0;
      next_seq_q <= '0;
      next_seq_set_q <= 1'b0;
      pass_kind <= PASS_NONE;
      skip_pending <= 1'b0;
      park_head_q <= '0;
      park_next <= '0;
      run_count <= '0;
      second_hole_q <= 1'b0;
      slot_valid <= '0;
      slot_first <= '0;
      slot_next <= '0;
      writer_active <= 1'b0;
      gap_write_pointer <= '0;
      gap_read_q <= 1'b0;
      stage_read_q <= 1'b0;
      buffer_valid <= 1'b0;
      stage_write_pointer <= '0;
      stage_free_pointer <= '0;
      staged_first <= '0;
      staged_next <= '0;
      staged_count <= '0;
      cnt_passed <= 1'b0;
      cnt_duplicate <= 1'b0;
      cnt_bad <= 1'b0;
      cnt_park_drop <= 1'b0;
      cnt_replay_discard <= '0;
      cnt_abandon <= 1'b0;
    end
  end

  // status

  logic [3:0] valid_count;

  always_comb begin
    valid_count = '0;
    for (int i = 0; i < SLOTS; i++) begin
      valid_count = valid_count + {3'd0, slot_valid[i]};
    end
  end

  always_ff @(posedge clk) begin
    next_seq <= next_seq_q;
    next_seq_set <= next_seq_set_q;
    park_head <= (run_count == 4'd0) ? 32'd0 : park_head_q;
    gap_open <= next_seq_set_q & (run_count != 4'd0) & head_ahead;
    second_hole <= second_hole_q;
    park_count <= {4'd0, valid_count};
    stage_count <= {5'd0, staged_count};
  end

  // invariants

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

  always_ff @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert (!(gap_read_q & stage_read_q));
      assert (!(out_push & out_valid[1] & !out_pop));
      assert (!(gap_write & drain_read));
    end
  end
`endif

endmodule
