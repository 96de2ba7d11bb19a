module mdd #(
  parameter int NUM_FIELDS = 6
) (
  input  logic         rxa_clk,
  input  logic         rxa_rst_n,
  input  logic         rxa_valid,
  input  logic [1:0]   rxa_header,
  input  logic [63:0]  rxa_data,
  input  logic         rxb_clk,
  input  logic         rxb_rst_n,
  input  logic         rxb_valid,
  input  logic [1:0]   rxb_header,
  input  logic [63:0]  rxb_data,
  input  logic         rxr_clk,
  input  logic         rxr_rst_n,
  input  logic         rxr_valid,
  input  logic [1:0]   rxr_header,
  input  logic [63:0]  rxr_data,
  output logic [255:0] m_axis_tdata,
  output logic [47:0]  m_axis_tuser,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // reset synchronizers
  logic core_rst_n_sync;
  logic rxa_rst_n_sync;
  logic rxb_rst_n_sync;
  logic rxr_rst_n_sync;
  logic ring_rst_n_sync;
  logic core_rst;
  logic rxa_rst;
  logic rxb_rst;
  logic rxr_rst;
  logic ring_rst;

  mdd_reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n_sync)
  );

  mdd_reset_sync u_rxa_rst (
    .clk       (rxa_clk),
    .rst_n_in  (rxa_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rxa_rst_n_sync)
  );

  mdd_reset_sync u_rxb_rst (
    .clk       (rxb_clk),
    .rst_n_in  (rxb_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rxb_rst_n_sync)
  );

  mdd_reset_sync u_rxr_rst (
    .clk       (rxr_clk),
    .rst_n_in  (rxr_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rxr_rst_n_sync)
  );

  mdd_reset_sync u_ring_rst (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_rst_n_sync)
  );

  assign core_rst = !core_rst_n_sync;

  assign rxa_rst = !rxa_rst_n_sync;

  assign rxb_rst = !rxb_rst_n_sync;

  assign rxr_rst = !rxr_rst_n_sync;

  assign ring_rst = !ring_rst_n_sync;

  // lane front ends
  logic [2:0]       eb_valid;
  logic [2:0]       eb_ready;
  logic [2:0][1:0]  eb_header;
  logic [2:0][63:0] eb_data;
  logic [2:0]       eb_loss;
  logic [2:0]       lane_rst;

  mdd_lane_eb u_lane_a (
    .rx_clk    (rxa_clk),
    .rx_rst    (rxa_rst),
    .rx_rst_n  (rxa_rst_n),
    .core_clk  (core_clk),
    .core_rst  (core_rst),
    .scan_mode (scan_mode),
    .rx_valid  (rxa_valid),
    .rx_header (rxa_header),
    .rx_data   (rxa_data),
    .rd_valid  (eb_valid[0]),
    .rd_ready  (eb_ready[0]),
    .rd_header (eb_header[0]),
    .rd_data   (eb_data[0]),
    .rd_loss   (eb_loss[0]),
    .lane_rst  (lane_rst[0])
  );

  mdd_lane_eb u_lane_b (
    .rx_clk    (rxb_clk),
    .rx_rst    (rxb_rst),
    .rx_rst_n  (rxb_rst_n),
    .core_clk  (core_clk),
    .core_rst  (core_rst),
    .scan_mode (scan_mode),
    .rx_valid  (rxb_valid),
    .rx_header (rxb_header),
    .rx_data   (rxb_data),
    .rd_valid  (eb_valid[1]),
    .rd_ready  (eb_ready[1]),
    .rd_header (eb_header[1]),
    .rd_data   (eb_data[1]),
    .rd_loss   (eb_loss[1]),
    .lane_rst  (lane_rst[1])
  );

  mdd_lane_eb u_lane_r (
    .rx_clk    (rxr_clk),
    .rx_rst    (rxr_rst),
    .rx_rst_n  (rxr_rst_n),
    .core_clk  (core_clk),
    .core_rst  (core_rst),
    .scan_mode (scan_mode),
    .rx_valid  (rxr_valid),
    .rx_header (rxr_header),
    .rx_data   (rxr_data),
    .rd_valid  (eb_valid[2]),
    .rd_ready  (eb_ready[2]),
    .rd_header (eb_header[2]),
    .rd_data   (eb_data[2]),
    .rd_loss   (eb_loss[2]),
    .lane_rst  (lane_rst[2])
  );

  // header stages
  logic [5:0]       filter_enable;
  logic [2:0][31:0] filter_addr;
  logic [2:0][15:0] filter_port;
  logic [2:0]       hdr_valid;
  logic [2:0]       hdr_ready;
  logic [2:0]       hdr_sop;
  logic [2:0]       hdr_end;
  logic [2:0][63:0] hdr_data;
  logic [2:0][3:0]  hdr_bytes;
  logic [2:0][2:0]  hdr_status;
  logic [2:0][10:0] hdr_length;
  logic [2:0]       cnt_filtered;
  logic [2:0]       cnt_overflow;

  mdd_rx_header #(
    .TCP (1'b0)
  ) u_hdr_a (
    .clk            (core_clk),
    .rst            (lane_rst[0]),
    .eb_valid       (eb_valid[0]),
    .eb_ready       (eb_ready[0]),
    .eb_header      (eb_header[0]),
    .eb_data        (eb_data[0]),
    .eb_loss        (eb_loss[0]),
    .filter_addr_en (filter_enable[0]),
    .filter_port_en (filter_enable[1]),
    .filter_addr    (filter_addr[0]),
    .filter_port    (filter_port[0]),
    .hdr_valid      (hdr_valid[0]),
    .hdr_ready      (hdr_ready[0]),
    .hdr_sop        (hdr_sop[0]),
    .hdr_end        (hdr_end[0]),
    .hdr_data       (hdr_data[0]),
    .hdr_bytes      (hdr_bytes[0]),
    .hdr_status     (hdr_status[0]),
    .hdr_length     (hdr_length[0]),
    .cnt_filtered   (cnt_filtered[0]),
    .cnt_overflow   (cnt_overflow[0])
  );

  mdd_rx_header #(
    .TCP (1'b0)
  ) u_hdr_b (
    .clk            (core_clk),
    .rst            (lane_rst[1]),
    .eb_valid       (eb_valid[1]),
    .eb_ready       (eb_ready[1]),
    .eb_header      (eb_header[1]),
    .eb_data        (eb_data[1]),
    .eb_loss        (eb_loss[1]),
    .filter_addr_en (filter_enable[2]),
    .filter_port_en (filter_enable[3]),
    .filter_addr    (filter_addr[1]),
    .filter_port    (filter_port[1]),
    .hdr_valid      (hdr_valid[1]),
    .hdr_ready      (hdr_ready[1]),
    .hdr_sop        (hdr_sop[1]),
    .hdr_end        (hdr_end[1]),
    .hdr_data       (hdr_data[1]),
    .hdr_bytes      (hdr_bytes[1]),
    .hdr_status     (hdr_status[1]),
    .hdr_length     (hdr_length[1]),
    .cnt_filtered   (cnt_filtered[1]),
    .cnt_overflow   (cnt_overflow[1])
  );

  mdd_rx_header #(
    .TCP (1'b1)
  ) u_hdr_r (
    .clk            (core_clk),
    .rst            (lane_rst[2]),
    .eb_valid       (eb_valid[2]),
    .eb_ready       (eb_ready[2]),
    .eb_header      (eb_header[2]),
    .eb_data        (eb_data[2]),
    .eb_loss        (eb_loss[2]),
    .filter_addr_en (filter_enable[4]),
    .filter_port_en (filter_enable[5]),
    .filter_addr    (filter_addr[2]),
    .filter_port    (filter_port[2]),
    .hdr_valid      (hdr_valid[2]),
    .hdr_ready      (hdr_ready[2]),
    .hdr_sop        (hdr_sop[2]),
    .hdr_end        (hdr_end[2]),
    .hdr_data       (hdr_data[2]),
    .hdr_bytes      (hdr_bytes[2]),
    .hdr_status     (hdr_status[2]),
    .hdr_length     (hdr_length[2]),
    .cnt_filtered   (cnt_filtered[2]),
    .cnt_overflow   (cnt_overflow[2])
  );

  // merge unit
  logic         seg_valid;
  logic         seg_ready;
  logic [255:0] seg_data;
  logic [5:0]   seg_bytes;
  logic         seg_sop;
  logic         seg_end;
  logic [31:0]  seg_seq;
  logic [1:0]   seg_source;
  logic         seg_whole;
  logic [10:0]  seg_length;
  logic [2:0]   seg_status;
  logic         seg_gap_skipped;
  logic         seg_drained;
  logic         cmd_resync;
  logic         cmd_abandon;
  logic [31:0]  next_seq;
  logic         next_seq_set;
  logic [31:0]  park_head;
  logic         gap_open;
  logic         second_hole;
  logic [7:0]   park_count;
  logic [7:0]   stage_count;
  logic         cnt_passed;
  logic         cnt_duplicate;
  logic         cnt_bad;
  logic         cnt_park_drop;
  logic [2:0]   cnt_replay_discard;
  logic         cnt_abandon;

  mdd_merge u_merge (
    .clk                (core_clk),
    .rst                (core_rst),
    .lane_rst           (lane_rst),
    .hdr_valid          (hdr_valid),
    .hdr_ready          (hdr_ready),
    .hdr_sop            (hdr_sop),
    .hdr_end            (hdr_end),
    .hdr_data           (hdr_data),
    .hdr_bytes          (hdr_bytes),
    .hdr_status         (hdr_status),
    .hdr_length         (hdr_length),
    .seg_valid          (seg_valid),
    .seg_ready          (seg_ready),
    .seg_data           (seg_data),
    .seg_bytes          (seg_bytes),
    .seg_sop            (seg_sop),
    .seg_end            (seg_end),
    .seg_seq            (seg_seq),
    .seg_source         (seg_source),
    .seg_whole          (seg_whole),
    .seg_length         (seg_length),
    .seg_status         (seg_status),
    .seg_gap_skipped    (seg_gap_skipped),
    .seg_drained        (seg_drained),
    .cmd_resync         (cmd_resync),
    .cmd_abandon        (cmd_abandon),
    .next_seq           (next_seq),
    .next_seq_set       (next_seq_set),
    .park_head          (park_head),
    .gap_open           (gap_open),
    .second_hole        (second_hole),
    .park_count         (park_count),
    .stage_count        (stage_count),
    .cnt_passed         (cnt_passed),
    .cnt_duplicate      (cnt_duplicate),
    .cnt_bad            (cnt_bad),
    .cnt_park_drop      (cnt_park_drop),
    .cnt_replay_discard (cnt_replay_discard),
    .cnt_abandon        (cnt_abandon)
  );

  // message unit
  logic                         tbl_req;
  logic                         tbl_write;
  logic [1:0]                   tbl_sel;
  logic [7:0]                   tbl_addr;
  logic [127:0]                 tbl_wdata;
  logic                         tbl_ack;
  logic [127:0]                 tbl_rdata;
  logic [NUM_FIELDS-1:0][255:0] field_window;
  logic [NUM_FIELDS-1:0][31:0]  field_desc;
  logic                         rec_valid;
  logic [mdd_pkg::RECORD_INFO_WIDTH-1:0] rec_info;
  logic                         rec_credit;
  logic                         cnt_unknown_template;
  logic                         msg_busy;

  mdd_msg #(
    .NUM_FIELDS (NUM_FIELDS)
  ) u_msg (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .scan_en              (scan_en),
    .seg_valid            (seg_valid),
    .seg_ready            (seg_ready),
    .seg_data             (seg_data),
    .seg_bytes            (seg_bytes),
    .seg_sop              (seg_sop),
    .seg_end              (seg_end),
    .seg_seq              (seg_seq),
    .seg_source           (seg_source),
    .seg_whole            (seg_whole),
    .seg_length           (seg_length),
    .seg_status           (seg_status),
    .seg_gap_skipped      (seg_gap_skipped),
    .seg_drained          (seg_drained),
    .tbl_req              (tbl_req),
    .tbl_write            (tbl_write),
    .tbl_sel              (tbl_sel),
    .tbl_addr             (tbl_addr),
    .tbl_wdata            (tbl_wdata),
    .tbl_ack              (tbl_ack),
    .tbl_rdata            (tbl_rdata),
    .field_window         (field_window),
    .field_desc           (field_desc),
    .rec_valid            (rec_valid),
    .rec_info             (rec_info),
    .rec_credit           (rec_credit),
    .cnt_unknown_template (cnt_unknown_template),
    .busy                 (msg_busy)
  );

  // field extractors
  logic [NUM_FIELDS-1:0][255:0] field_data;
  logic [NUM_FIELDS-1:0][31:0]  field_mask;
  logic [NUM_FIELDS-1:0]        field_null;

  for (genvar i = 0; i < NUM_FIELDS; i++) begin : g_field
    mdd_field_extract u_field (
      .clk         (core_clk),
      .window      (field_window[i]),
      .desc        (field_desc[i]),
      .placed_data (field_data[i]),
      .placed_mask (field_mask[i]),
      .null_bit    (field_null[i])
    );
  end

  // record stage
  logic record_tvalid;
  logic cnt_records;

  mdd_record #(
    .NUM_FIELDS (NUM_FIELDS)
  ) u_record (
    .clk           (core_clk),
    .rst           (core_rst),
    .field_data    (field_data),
    .field_mask    (field_mask),
    .field_null    (field_null),
    .rec_valid     (rec_valid),
    .rec_info      (rec_info),
    .rec_credit    (rec_credit),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (record_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .cnt_records   (cnt_records)
  );

  // The stream shows no beat in any cycle of a core reset, including the
  // first one, before the record stage's own valid has been cleared.
  assign m_axis_tvalid = record_tvalid && !core_rst;

  // ring node and registers
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [1:0]  reg_status;

  mdd_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_status     (reg_status)
  );

  mdd_regs u_regs (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .reg_req              (reg_req),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .reg_status           (reg_status),
    .filter_enable        (filter_enable),
    .filter_addr          (filter_addr),
    .filter_port          (filter_port),
    .cmd_resync           (cmd_resync),
    .cmd_abandon          (cmd_abandon),
    .next_seq             (next_seq),
    .next_seq_set         (next_seq_set),
    .park_head            (park_head),
    .gap_open             (gap_open),
    .second_hole          (second_hole),
    .park_count           (park_count),
    .stage_count          (stage_count),
    .msg_busy             (msg_busy),
    .cnt_filtered         (cnt_filtered),
    .cnt_overflow         (cnt_overflow),
    .cnt_passed           (cnt_passed),
    .cnt_duplicate        (cnt_duplicate),
    .cnt_bad              (cnt_bad),
    .cnt_park_drop        (cnt_park_drop),
    .cnt_replay_discard   (cnt_replay_discard),
    .cnt_abandon          (cnt_abandon),
    .cnt_unknown_template (cnt_unknown_template),
    .cnt_records          (cnt_records),
    .tbl_req              (tbl_req),
    .tbl_write            (tbl_write),
    .tbl_sel              (tbl_sel),
    .tbl_addr             (tbl_addr),
    .tbl_wdata            (tbl_wdata),
    .tbl_ack              (tbl_ack),
    .tbl_rdata            (tbl_rdata)
  );

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

endmodule
