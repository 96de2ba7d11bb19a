package mdd_pkg;

  localparam int RECORD_CREDITS = 8;

  typedef struct packed {
    logic        status_only;
    logic        last;
    logic [2:0]  status;
    logic [5:0]  template_id;
    logic [1:0]  block;
    logic [7:0]  entry;
    logic [31:0] seq;
    logic [1:0]  source;
    logic        drained;
    logic        gap_skipped;
    logic [15:0] window_count;
  } mdd_rec_info_t;

  localparam int RECORD_INFO_WIDTH = $bits(mdd_rec_info_t);

endpackage
