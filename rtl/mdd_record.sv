module mdd_record
  import mdd_pkg::*;
#(
  parameter int NUM_FIELDS = 8
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic [NUM_FIELDS-1:0][255:0]     field_data,
  input  logic [NUM_FIELDS-1:0][31:0]      field_mask,
  input  logic [NUM_FIELDS-1:0]            field_null,
  input  logic                             rec_valid,
  input  logic [RECORD_INFO_WIDTH-1:0]     rec_info,
  output logic                             rec_credit,
  output logic [255:0]                     m_axis_tdata,
  output logic [47:0]                      m_axis_tuser,
  output logic                             m_axis_tvalid,
  output logic                             m_axis_tlast,
  input  logic                             m_axis_tready,
  output logic                             cnt_records
);

  localparam int DEPTH_BITS = $clog2(RECORD_CREDITS);

  // info delay to the extractor outputs
  logic           valid_early_q;
  logic           valid_late_q;
  mdd_rec_info_t  info_early_q;
  mdd_rec_info_t  info_late_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_early_q <= 1'b0;
      valid_late_q <= 1'b0;
    end else begin
      valid_early_q <= rec_valid;
      valid_late_q <= valid_early_q;
    end
  end

  always_ff @(posedge clk) begin
    info_early_q <= rec_info;
    info_late_q <= info_early_q;
  end

  // byte merge, the highest-numbered field wins
  logic [255:0] merged;

  always_comb begin
    merged = '0;
    for (int f = 0; f < NUM_FIELDS; f++) begin
      for (int k = 0; k < 32; k++) begin
        if (field_mask[f][k])
          merged[8*k +: 8] = field_data[f][8*k +: 8];
      end
    end
  end

  // record layout
  logic [7:0]   null_bits;
  logic [255:0] record_data;
  logic [47:0]  record_user;

  always_comb begin
    null_bits = '0;
    null_bits[NUM_FIELDS-1:0] = field_null;
  end

  assign record_data = info_late_q.status_only ? {208'b0, info_late_q.window_count, info_late_q.seq} : merged;

  assign record_user = {info_late_q.seq[15:0],
                        info_late_q.drained,
                        info_late_q.source,
                        info_late_q.gap_skipped,
                        info_late_q.status_only,
                        info_late_q.last ? info_late_q.status : 3'b000,
                        info_late_q.entry,
                        info_late_q.block,
                        info_late_q.status_only ? 6'b0 : info_late_q.template_id,
                        info_late_q.status_only ? 8'b0 : null_bits};

  // output buffer
  logic [RECORD_CREDITS-1:0][255:0] buffer_data_q;
  logic [RECORD_CREDITS-1:0][47:0]  buffer_user_q;
  logic [RECORD_CREDITS-1:0]        buffer_last_q;
  logic [DEPTH_BITS:0]              write_ptr_q;
  logic [DEPTH_BITS:0]              read_ptr_q;
  logic                             buffer_empty;
  logic                             out_free;
  logic                             bypass;
  logic                             push;
  logic                             pop;

  assign buffer_empty = write_ptr_q == read_ptr_q;

  assign out_free = ~m_axis_tvalid | m_axis_tready;

  assign bypass = valid_late_q & buffer_empty & out_free;

  assign push = valid_late_q & ~bypass;

  assign pop = ~buffer_empty & out_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
    end else begin
      if (push)
        write_ptr_q <= write_ptr_q + 1'b1;
      if (pop)
        read_ptr_q <= read_ptr_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      buffer_data_q[write_ptr_q[DEPTH_BITS-1:0]] <= record_data;
      buffer_user_q[write_ptr_q[DEPTH_BITS-1:0]] <= record_user;
      buffer_last_q[write_ptr_q[DEPTH_BITS-1:0]] <= info_late_q.last;
    end
  end

  // port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (out_free) begin
      m_axis_tvalid <= valid_late_q | ~buffer_empty;
      m_axis_tlast <= pop ? buffer_last_q[read_ptr_q[DEPTH_BITS-1:0]] : info_late_q.last & valid_late_q;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      m_axis_tdata <= buffer_data_q[read_ptr_q[DEPTH_BITS-1:0]];
      m_axis_tuser <= buffer_user_q[read_ptr_q[DEPTH_BITS-1:0]];
    end else if (bypass) begin
      m_axis_tdata <= record_data;
      m_axis_tuser <= record_user;
    end
  end

  // credits and counter pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      rec_credit <= 1'b0;
      cnt_records <= 1'b0;
    end else begin
      rec_credit <= pop | bypass;
      cnt_records <= m_axis_tvalid & m_axis_tready & ~m_axis_tuser[27];
    end
  end

  // the message unit never has more records in flight than there are entries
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
    if (!rst && reset_seen && push)
      assert ((write_ptr_q - read_ptr_q) < (DEPTH_BITS + 1)'(RECORD_CREDITS))
        else $error("record buffer overflow");
  end
`endif

endmodule
