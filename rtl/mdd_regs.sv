module mdd_regs (
  input  logic              clk,
  input  logic              rst,
  input  logic              reg_req,
  input  logic              reg_write,
  input  logic [15:0]       reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic              reg_ack,
  output logic [31:0]       reg_rdata,
  output logic [1:0]        reg_status,
  output logic [5:0]        filter_enable,
  output logic [2:0][31:0]  filter_addr,
  output logic [2:0][15:0]  filter_port,
  output logic              cmd_resync,
  output logic              cmd_abandon,
  input  logic [31:0]       next_seq,
  input  logic              next_seq_set,
  input  logic [31:0]       park_head,
  input  logic              gap_open,
  input  logic              second_hole,
  input  logic [7:0]        park_count,
  input  logic [7:0]        stage_count,
  input  logic              msg_busy,
  input  logic [2:0]        cnt_filtered,
  input  logic [2:0]        cnt_overflow,
  input  logic              cnt_passed,
  input  logic              cnt_duplicate,
  input  logic              cnt_bad,
  input  logic              cnt_park_drop,
  input  logic [2:0]        cnt_replay_discard,
  input  logic              cnt_abandon,
  input  logic              cnt_unknown_template,
  input  logic              cnt_records,
  output logic              tbl_req,
  output logic              tbl_write,
  output logic [1:0]        tbl_sel,
  output logic [7:0]        tbl_addr,
  output logic [127:0]      tbl_wdata,
  input  logic              tbl_ack,
  input  logic [127:0]      tbl_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4D44_0001;

  localparam logic [1:0] SEL_DIRECTORY = 2'd0;
  localparam logic [1:0] SEL_DESC0 = 2'd1;
  localparam logic [1:0] SEL_DESC1 = 2'd2;

  // counter events, registered where they arrive
  logic [2:0] filtered_q;
  logic [2:0] overflow_q;
  logic [7:0] event_q;
  logic [2:0] replay_discard_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      filtered_q <= 3'd0;
      overflow_q <= 3'd0;
      event_q <= 8'd0;
      replay_discard_q <= 3'd0;
    end else begin
      filtered_q <= cnt_filtered;
      overflow_q <= cnt_overflow;
      event_q <= {cnt_records, cnt_unknown_template, cnt_abandon, cnt_replay_discard != 3'd0, cnt_park_drop, cnt_bad, cnt_duplicate, cnt_passed};
      replay_discard_q <= cnt_replay_discard;
    end
  end

  // counters
  logic [7:0][31:0] count_q;
  logic [31:0]      filtered_count_q;
  logic [31:0]      overflow_count_q;
  logic [1:0]       filtered_sum;
  logic [1:0]       overflow_sum;

  assign filtered_sum = {1'b0, filtered_q[0]} + {1'b0, filtered_q[1]} + {1'b0, filtered_q[2]};

  assign overflow_sum = {1'b0, overflow_q[0]} + {1'b0, overflow_q[1]} + {1'b0, overflow_q[2]};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (rst) begin
        count_q[i] <= 32'd0;
      end else if (event_q[i]) begin
        count_q[i] <= count_q[i] + ((i == 4) ? {29'd0, replay_discard_q} : 32'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      filtered_count_q <= 32'd0;
      overflow_count_q <= 32'd0;
    end else begin
      filtered_count_q <= filtered_count_q + {30'd0, filtered_sum};
      overflow_count_q <= overflow_count_q + {30'd0, overflow_sum};
    end
  end

  // address decode
  logic       access_simple;
  logic       access_table;
  logic       access_error;
  logic       access_stage;
  logic       is_directory;
  logic       is_desc0;
  logic       is_desc1;
  logic       is_read_only;
  logic       is_mapped;
  logic [1:0] lane;

  assign is_directory = reg_addr[15:6] == 10'h040;

  assign is_desc0 = reg_addr[15:10] == 6'h08;

  assign is_desc1 = reg_addr[15:10] == 6'h0C;

  assign lane = reg_addr[1:0];

  always_comb begin
    is_mapped = 1'b1;
    is_read_only = 1'b0;
    case (reg_addr)
      16'h0000, 16'h0010, 16'h0011, 16'h0012: is_read_only = 1'b1;
      16'h0020, 16'h0021, 16'h0022, 16'h0023, 16'h0024: is_read_only = 1'b1;
      16'h0025, 16'h0026, 16'h0027, 16'h0028, 16'h0029: is_read_only = 1'b1;
      16'h0001, 16'h0002, 16'h0004, 16'h0005: is_read_only = 1'b0;
      16'h0006, 16'h0007, 16'h0008, 16'h0009: is_read_only = 1'b0;
      default: is_mapped = is_directory || is_desc0 || is_desc1;
    endcase
  end

  assign access_error = !is_mapped || (reg_write && is_read_only);

  assign access_stage = reg_write && (is_desc0 || is_desc1) && lane != 2'd3;

  assign access_table = (is_directory || is_desc0 || is_desc1) && !access_stage;

  assign access_simple = !access_table;

  // read data of the plain registers
  logic [5:0]       filter_enable_q;
  logic [2:0][31:0] filter_addr_q;
  logic [2:0][15:0] filter_port_q;
  logic [31:0]      read_data;

  always_comb begin
    read_data = 32'd0;
    case (reg_addr)
      16'h0000: read_data = ID_VALUE;
      16'h0002: read_data = {26'd0, filter_enable_q};
      16'h0004: read_data = filter_addr_q[0];
      16'h0005: read_data = {16'd0, filter_port_q[0]};
      16'h0006: read_data = filter_addr_q[1];
      16'h0007: read_data = {16'd0, filter_port_q[1]};
      16'h0008: read_data = filter_addr_q[2];
      16'h0009: read_data = {16'd0, filter_port_q[2]};
      16'h0010: read_data = next_seq;
      16'h0011: read_data = park_head;
      16'h0012: read_data = {8'd0, stage_count, park_count, 4'd0, msg_busy, second_hole, gap_open, next_seq_set};
      16'h0020: read_data = count_q[0];
      16'h0021: read_data = count_q[1];
      16'h0022: read_data = count_q[2];
      16'h0023: read_data = filtered_count_q;
      16'h0024: read_data = count_q[3];
      16'h0025: read_data = count_q[4];
      16'h0026: read_data = count_q[5];
      16'h0027: read_data = count_q[6];
      16'h0028: read_data = count_q[7];
      16'h0029: read_data = overflow_count_q;
      default: read_data = 32'd0;
    endcase
  end

  // configuration writes
  logic write_simple;

  assign write_simple = reg_req && reg_write && access_simple && !access_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      filter_enable_q <= 6'd0;
      filter_addr_q <= '0;
      filter_port_q <= '0;
    end else if (write_simple) begin
      case (reg_addr)
        16'h0002: filter_enable_q <= reg_wdata[5:0];
        16'h0004: filter_addr_q[0] <= reg_wdata;
        16'h0005: filter_port_q[0] <= reg_wdata[15:0];
        16'h0006: filter_addr_q[1] <= reg_wdata;
        16'h0007: filter_port_q[1] <= reg_wdata[15:0];
        16'h0008: filter_addr_q[2] <= reg_wdata;
        16'h0009: filter_port_q[2] <= reg_wdata[15:0];
        default: ;
      endcase
    end
  end

  assign filter_enable = filter_enable_q;

  assign filter_addr = filter_addr_q;

  assign filter_port = filter_port_q;

  // commands
  logic cmd_resync_q;
  logic cmd_abandon_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_resync_q <= 1'b0;
      cmd_abandon_q <= 1'b0;
    end else begin
      cmd_resync_q <= write_simple && reg_addr == 16'h0001 && reg_wdata[0];
      cmd_abandon_q <= write_simple && reg_addr == 16'h0001 && reg_wdata[1];
    end
  end

  assign cmd_resync = cmd_resync_q;

  assign cmd_abandon = cmd_abandon_q;

  // descriptor staging
  logic [2:0][31:0] stage0_q;
  logic [2:0][31:0] stage1_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage0_q <= '0;
      stage1_q <= '0;
    end else if (reg_req && access_stage) begin
      if (is_desc0) begin
        stage0_q[lane] <= reg_wdata;
      end else begin
        stage1_q[lane] <= reg_wdata;
      end
    end
  end

  // table port
  // The request fields come from the ring node's request registers, which stay
  // stable until the access is acknowledged, so only the request is registered.
  logic tbl_req_q;
  logic table_wait_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      tbl_req_q <= 1'b0;
      table_wait_q <= 1'b0;
    end else begin
      tbl_req_q <= reg_req && access_table;
      if (reg_req && access_table) begin
        table_wait_q <= 1'b1;
      end else if (tbl_ack) begin
        table_wait_q <= 1'b0;
      end
    end
  end

  assign tbl_req = tbl_req_q;

  assign tbl_write = reg_write;

  assign tbl_addr = is_directory ? {2'd0, reg_addr[5:0]} : reg_addr[9:2];

  always_comb begin
    tbl_sel = SEL_DIRECTORY;
    tbl_wdata = {96'd0, reg_wdata};
    if (is_desc0) begin
      tbl_sel = SEL_DESC0;
      tbl_wdata = {reg_wdata, stage0_q[2], stage0_q[1], stage0_q[0]};
    end else if (is_desc1) begin
      tbl_sel = SEL_DESC1;
      tbl_wdata = {reg_wdata, stage1_q[2], stage1_q[1], stage1_q[0]};
    end
  end

  logic [31:0] table_data;

  always_comb begin
    if (is_directory) begin
      table_data = {tbl_rdata[31], 3'd0, tbl_rdata[27:0]};
    end else begin
      table_data = tbl_rdata[32 * lane +: 32];
    end
  end

  // response
  logic        reg_ack_q;
  logic [31:0] reg_rdata_q;
  logic        reg_error_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_ack_q <= 1'b0;
    end else begin
      reg_ack_q <= (reg_req && !access_table) || (table_wait_q && tbl_ack);
    end
  end

  always_ff @(posedge clk) begin
    if (table_wait_q) begin
      reg_rdata_q <= table_data;
      reg_error_q <= 1'b0;
    end else if (reg_req) begin
      reg_rdata_q <= read_data;
      reg_error_q <= access_error;
    end
  end

  assign reg_ack = reg_ack_q;

  assign reg_rdata = reg_rdata_q;

  // status 2 is an address error, and 1 (not ready) comes from the ring node
  assign reg_status = {reg_error_q, 1'b0};

endmodule
