`timescale 1ns / 1ps

package mdd_stim_pkg;

  import mdd_ref_pkg::*;

  // one frame as sent on one lane
  class frame_rec;
    int lane;
    logic [31:0] seq;
    byte_q payload;
    frame_cfg cfg;
    int blocks;
    realtime block_time[];
    bit [7:0] allowed;
    bit started = 0;
    bit done = 0;

    function new(int lane, logic [31:0] seq, byte_q payload, frame_cfg cfg, int blocks);
      this.lane = lane;
      this.seq = seq;
      this.payload = payload;
      this.cfg = cfg;
      this.blocks = blocks;
      block_time = new[blocks];
      allowed = 8'h01;
    endfunction

    // block that completes payload byte p
    function int payload_block(int p);
      return frame_byte_block(cfg.payload_offset() + p, cfg.lane4_start);
    endfunction
  endclass

  // block queue of one lane, stepped on every rising edge of its clock
  class lane_feed;
    logic [65:0] blocks[$];
    bit valids[$];
    frame_rec frames[$];
    int indexes[$];

    bit current_valid = 0;
    logic [65:0] current_block;
    frame_rec current_frame;
    int current_index = 0;
    int idle_count = 0;
    int gearbox;

    function new(int gearbox);
      this.gearbox = gearbox;
      current_block = IDLE_BLOCK;
    endfunction

    function void push(bit valid, logic [65:0] block, frame_rec frame, int index);
      valids.push_back(valid);
      blocks.push_back(block);
      frames.push_back(frame);
      indexes.push_back(index);
    endfunction

    function void push_idle(int count);
      repeat (count)
        push(1'b1, IDLE_BLOCK, null, 0);
    endfunction

    function void push_silence(int count);
      repeat (count)
        push(1'b0, IDLE_BLOCK, null, 0);
    endfunction

    function void push_blocks(block_q b, frame_rec frame);
      foreach (b[i])
        push(1'b1, b[i], frame, i);
    endfunction

    // drops what is still queued; returns the frame cut in the middle, if any
    function frame_rec flush();
      frame_rec cut;
      cut = null;
      if (current_frame != null && current_index < current_frame.blocks - 1)
        cut = current_frame;
      foreach (frames[i])
        if (frames[i] != null && frames[i].started && cut == null)
          cut = frames[i];
      blocks.delete();
      valids.delete();
      frames.delete();
      indexes.delete();
      return cut;
    endfunction

    function int pending();
      return blocks.size();
    endfunction

    // marks the block that the edge at 'now' delivered, then presents the next one
    function void step(realtime now, output bit valid, output logic [65:0] block);
      if (current_valid && current_frame != null) begin
        current_frame.block_time[current_index] = now;
        current_frame.started = 1;
        if (current_index == current_frame.blocks - 1)
          current_frame.done = 1;
      end
      if (blocks.size() > 0) begin
        current_valid = valids.pop_front();
        current_block = blocks.pop_front();
        current_frame = frames.pop_front();
        current_index = indexes.pop_front();
      end else begin
        idle_count++;
        current_frame = null;
        current_block = IDLE_BLOCK;
        current_valid = (gearbox == 0) || (idle_count % gearbox != 0);
      end
      valid = current_valid;
      block = current_block;
    endfunction
  endclass

endpackage
