module yangtze_psr #(
  parameter int NUM_TAGS = 1024
) (
  input  logic         refclk,
  input  logic         test_clk,
  input  logic         rst_n,
  input  logic         ref_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         qm_db_valid,
  output logic         qm_db_ready,
  input  logic [63:0]  qm_db_data,
  output logic         qm_head_valid,
  input  logic         qm_head_ready,
  output logic [63:0]  qm_head_data,

  output logic         pb_req_valid,
  input  logic         pb_req_ready,
  output logic [10:0]  pb_req_queue,
  output logic [18:0]  pb_req_offset,
  output logic [2:0]   pb_req_beats,
  input  logic         pb_rsp_valid,
  input  logic [511:0] pb_rsp_data,

  output logic         cxl_hdr_valid,
  input  logic         cxl_hdr_ready,
  output logic [94:0]  cxl_hdr,
  output logic         cxl_data_valid,
  input  logic         cxl_data_ready,
  output logic [511:0] cxl_data,
  output logic         cxl_data_last,
  input  logic         cxl_cpl_valid,
  output logic         cxl_cpl_ready,
  input  logic [13:0]  cxl_cpl_tag,
  input  logic [2:0]   cxl_cpl_status,

  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  output logic         clk_core_out,
  output logic         core_reset
);

  // clocks and resets
  logic         pll_clk;
  logic         pll_lock;
  logic [7:0]   pll_cfg;
  logic [7:0]   pll_config;
  logic         clk_core;
  logic [9:0]   rst_n_unit;
  logic         clk_ref;
  logic         rst_n_ref;
  logic         lock_ref;
  logic [2:0]   epoch;
  logic         init_busy;
  logic [24:0]  init_busy_copy;
  logic [10:0]  init_addr;

  // doorbell and context store
  logic         db_valid;
  logic         db_ready;
  logic [10:0]  db_queue;
  logic [24:0]  db_tail;
  logic         head_valid;
  logic [10:0]  head_queue;
  logic [24:0]  head_value;
  logic         head_error;
  logic         head_space;

  // context store and arbiter
  logic         pick_valid;
  logic         pick_ready;
  logic [10:0]  pick_queue;
  logic         pick_done;
  logic [20:0]  pick_budget;
  logic [11:0]  pick_quantum;
  logic         arm_valid;
  logic [10:0]  arm_queue;
  logic         arm_space;
  logic         dop_valid;
  logic         dop_ready;
  logic         dop_write;
  logic         dop_field;
  logic [10:0]  dop_queue;
  logic [11:0]  dop_wdata;
  logic         dop_rvalid;
  logic [31:0]  dop_rdata;

  // turn open
  logic         open_valid;
  logic         open_ready;
  logic [10:0]  open_queue;
  logic [47:12] open_ring_base;
  logic [3:0]   open_size_code;
  logic [24:0]  open_head;
  logic [24:0]  open_tail;
  logic [19:0]  open_pasid;
  logic [7:0]   open_stream;
  logic [20:0]  open_budget;
  logic [11:0]  open_quantum;

  // deficit write-back
  logic         dwb_valid;
  logic         dwb_ready;
  logic [10:0]  dwb_queue;
  logic [20:0]  dwb_deficit;

  // close
  logic         close_valid;
  logic         close_ready;
  logic [10:0]  close_queue;
  logic         close_move_head;
  logic [24:0]  close_head;
  logic         close_set_error;

  // turn slots
  logic         slot_available;
  logic [8:0]   slot_free_id;
  logic         slot_open;
  logic [10:0]  slot_open_queue;
  logic [24:0]  slot_open_head;
  logic [3:0]   slot_open_size_code;
  logic         slot_write;
  logic [8:0]   slot_write_id;
  logic         slot_end;
  logic [8:0]   slot_end_id;
  logic [24:0]  slot_end_offset;

  // grants
  logic         load_valid;
  logic         load_ready;
  logic [7:0]   load_stream;
  logic [10:0]  load_queue;
  logic         loaded;
  logic         turn_done;
  logic         gnt_req;
  logic [2:0]   gnt_credits;
  logic         gnt_ok;
  logic [10:0]  gnt_tag;
  logic         gnt_no_tag;

  // release
  logic         rel_valid;
  logic         rel_ready;
  logic [7:0]   rel_stream;
  logic [10:0]  rel_queue;

  // tag table
  logic         tt_wr_ready;
  logic         tt_wr_valid;
  logic [10:0]  tt_wr_tag;
  logic [31:0]  tt_wr_entry;
  logic         tt_rd_valid;
  logic [10:0]  tt_rd_tag;
  logic [31:0]  tt_rd_entry;

  // completion and allocator
  logic [10:0]  check_tag;
  logic         check_free;
  logic         free_valid;
  logic [10:0]  free_tag;
  logic         return_valid;
  logic         return_ready;
  logic [7:0]   return_stream;
  logic [2:0]   return_credits;

  // write descriptors, headers and payload
  logic         wr_valid;
  logic [10:0]  wr_queue;
  logic [18:0]  wr_offset;
  logic [2:0]   wr_beats;
  logic [3:0]   wr_shift;
  logic         wr_full;
  logic         wr_req_pop;
  logic         wr_desc_free;
  logic         entry_free;
  logic         hdr_push;
  logic [94:0]  hdr_push_data;
  logic         hdr_pop;
  logic         data_push;
  logic [511:0] data_push_data;
  logic         data_push_last;
  logic         data_room;

  // register operations
  logic         cross_req;
  logic         cross_write;
  logic [7:2]   cross_addr;
  logic [31:0]  cross_wdata;
  logic         cross_blocked;
  logic [10:0]  cross_queue;
  logic [7:0]   cross_stream;
  logic         cross_ack;
  logic [31:0]  cross_rdata;
  logic         refused_flag;
  logic         qop_valid;
  logic         qop_ready;
  logic         qop_write;
  logic [10:0]  qop_queue;
  logic [3:0]   qop_field;
  logic [31:0]  qop_wdata;
  logic         qop_rvalid;
  logic [31:0]  qop_rdata;
  logic         qop_refused;
  logic         sop_valid;
  logic         sop_ready;
  logic         sop_write;
  logic [7:0]   sop_stream;
  logic [2:0]   sop_field;
  logic [31:0]  sop_wdata;
  logic         sop_rvalid;
  logic [31:0]  sop_rdata;
  logic [15:0]  cnt_stale;
  logic [15:0]  cnt_error_cpl;
  logic [15:0]  cnt_dropped_beat;

  // PLL and clock control
  pll_800m u_pll (
    .refclk  (refclk),
    .cfg     (pll_cfg),
    .clk_out (pll_clk),
    .lock    (pll_lock)
  );

  psr_clock_reset u_clock_reset (
    .refclk     (refclk),
    .test_clk   (test_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .rst_n      (rst_n),
    .ref_rst_n  (ref_rst_n),
    .pll_clk    (pll_clk),
    .pll_lock   (pll_lock),
    .pll_config (pll_config),
    .pll_cfg    (pll_cfg),
    .clk_core   (clk_core),
    .rst_n_unit (rst_n_unit),
    .clk_ref    (clk_ref),
    .rst_n_ref  (rst_n_ref),
    .core_reset (core_reset),
    .lock_ref   (lock_ref),
    .epoch      (epoch),
    .init_busy  (init_busy),
    .init_busy_copy (init_busy_copy),
    .init_addr  (init_addr)
  );

  assign clk_core_out = clk_core;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // west control
  psr_doorbell u_doorbell (
    .clk           (clk_core),
    .rst_n         (rst_n_unit[0]),
    .init_busy     (init_busy_copy[0]),
    .init_addr     (init_addr),
    .scan_en       (scan_en),
    .qm_db_valid   (qm_db_valid),
    .qm_db_ready   (qm_db_ready),
    .qm_db_data    (qm_db_data),
    .qm_head_valid (qm_head_valid),
    .qm_head_ready (qm_head_ready),
    .qm_head_data  (qm_head_data),
    .db_valid      (db_valid),
    .db_ready      (db_ready),
    .db_queue      (db_queue),
    .db_tail       (db_tail),
    .head_valid    (head_valid),
    .head_queue    (head_queue),
    .head_value    (head_value),
    .head_error    (head_error),
    .head_space    (head_space)
  );

  psr_context_store u_context_store (
    .clk             (clk_core),
    .rst_n           (rst_n_unit[1]),
    .init_busy       (init_busy_copy[1]),
    .init_busy_bank (init_busy_copy[16:9]),
    .init_addr       (init_addr),
    .scan_en         (scan_en),
    .db_valid        (db_valid),
    .db_ready        (db_ready),
    .db_queue        (db_queue),
    .db_tail         (db_tail),
    .head_valid      (head_valid),
    .head_queue      (head_queue),
    .head_value      (head_value),
    .head_error      (head_error),
    .head_space      (head_space),
    .pick_valid      (pick_valid),
    .pick_ready      (pick_ready),
    .pick_queue      (pick_queue),
    .pick_done       (pick_done),
    .pick_budget     (pick_budget),
    .pick_quantum    (pick_quantum),
    .arm_valid       (arm_valid),
    .arm_queue       (arm_queue),
    .arm_space       (arm_space),
    .dop_valid       (dop_valid),
    .dop_ready       (dop_ready),
    .dop_write       (dop_write),
    .dop_field       (dop_field),
    .dop_queue       (dop_queue),
    .dop_wdata       (dop_wdata),
    .dop_rvalid      (dop_rvalid),
    .dop_rdata       (dop_rdata),
    .open_valid      (open_valid),
    .open_ready      (open_ready),
    .open_queue      (open_queue),
    .open_ring_base  (open_ring_base),
    .open_size_code  (open_size_code),
    .open_head       (open_head),
    .open_tail       (open_tail),
    .open_pasid      (open_pasid),
    .open_stream     (open_stream),
    .open_budget     (open_budget),
    .open_quantum    (open_quantum),
    .close_valid     (close_valid),
    .close_ready     (close_ready),
    .close_queue     (close_queue),
    .close_move_head (close_move_head),
    .close_head      (close_head),
    .close_set_error (close_set_error),
    .rel_valid       (rel_valid),
    .rel_ready       (rel_ready),
    .rel_stream      (rel_stream),
    .rel_queue       (rel_queue),
    .qop_valid       (qop_valid),
    .qop_ready       (qop_ready),
    .qop_write       (qop_write),
    .qop_queue       (qop_queue),
    .qop_field       (qop_field),
    .qop_wdata       (qop_wdata),
    .qop_rvalid      (qop_rvalid),
    .qop_rdata       (qop_rdata),
    .qop_refused     (qop_refused)
  );

  psr_drr_arbiter u_drr_arbiter (
    .clk            (clk_core),
    .rst_n          (rst_n_unit[2]),
    .init_busy      (init_busy_copy[2]),
    .init_addr      (init_addr),
    .scan_en        (scan_en),
    .slot_available (slot_available),
    .arm_valid      (arm_valid),
    .arm_queue      (arm_queue),
    .arm_space      (arm_space),
    .pick_valid     (pick_valid),
    .pick_ready     (pick_ready),
    .pick_queue     (pick_queue),
    .pick_done      (pick_done),
    .pick_budget    (pick_budget),
    .pick_quantum   (pick_quantum),
    .dwb_valid      (dwb_valid),
    .dwb_ready      (dwb_ready),
    .dwb_queue      (dwb_queue),
    .dwb_deficit    (dwb_deficit),
    .dop_valid      (dop_valid),
    .dop_ready      (dop_ready),
    .dop_write      (dop_write),
    .dop_field      (dop_field),
    .dop_queue      (dop_queue),
    .dop_wdata      (dop_wdata),
    .dop_rvalid     (dop_rvalid),
    .dop_rdata      (dop_rdata)
  );

  // pools and completions
  psr_pool_allocator #(
    .NUM_TAGS (NUM_TAGS)
  ) u_pool_allocator (
    .clk            (clk_core),
    .rst_n          (rst_n_unit[3]),
    .init_busy      (init_busy_copy[3]),
    .init_addr      (init_addr),
    .scan_en        (scan_en),
    .load_valid     (load_valid),
    .load_ready     (load_ready),
    .load_stream    (load_stream),
    .load_queue     (load_queue),
    .loaded         (loaded),
    .turn_done      (turn_done),
    .gnt_req        (gnt_req),
    .gnt_credits    (gnt_credits),
    .gnt_ok         (gnt_ok),
    .gnt_tag        (gnt_tag),
    .gnt_no_tag     (gnt_no_tag),
    .rel_valid      (rel_valid),
    .rel_ready      (rel_ready),
    .rel_stream     (rel_stream),
    .rel_queue      (rel_queue),
    .check_tag      (check_tag),
    .check_free     (check_free),
    .free_valid     (free_valid),
    .free_tag       (free_tag),
    .return_valid   (return_valid),
    .return_ready   (return_ready),
    .return_stream  (return_stream),
    .return_credits (return_credits),
    .sop_valid      (sop_valid),
    .sop_ready      (sop_ready),
    .sop_write      (sop_write),
    .sop_stream     (sop_stream),
    .sop_field      (sop_field),
    .sop_wdata      (sop_wdata),
    .sop_rvalid     (sop_rvalid),
    .sop_rdata      (sop_rdata)
  );

  psr_tag_table #(
    .NUM_TAGS (NUM_TAGS)
  ) u_tag_table (
    .clk         (clk_core),
    .rst_n       (rst_n_unit[4]),
    .init_busy   (init_busy_copy[4]),
    .init_busy_bank (init_busy_copy[20:17]),
    .init_addr   (init_addr),
    .scan_en     (scan_en),
    .tt_wr_ready (tt_wr_ready),
    .tt_wr_valid (tt_wr_valid),
    .tt_wr_tag   (tt_wr_tag),
    .tt_wr_entry (tt_wr_entry),
    .tt_rd_valid (tt_rd_valid),
    .tt_rd_tag   (tt_rd_tag),
    .tt_rd_entry (tt_rd_entry)
  );

  psr_completion #(
    .NUM_TAGS (NUM_TAGS)
  ) u_completion (
    .clk                 (clk_core),
    .rst_n               (rst_n_unit[5]),
    .init_busy           (init_busy_copy[5]),
    .init_addr           (init_addr),
    .scan_en             (scan_en),
    .epoch               (epoch),
    .cxl_cpl_valid       (cxl_cpl_valid),
    .cxl_cpl_ready       (cxl_cpl_ready),
    .cxl_cpl_tag         (cxl_cpl_tag),
    .cxl_cpl_status      (cxl_cpl_status),
    .tt_rd_valid         (tt_rd_valid),
    .tt_rd_tag           (tt_rd_tag),
    .tt_rd_entry         (tt_rd_entry),
    .check_tag           (check_tag),
    .check_free          (check_free),
    .free_valid          (free_valid),
    .free_tag            (free_tag),
    .return_valid        (return_valid),
    .return_ready        (return_ready),
    .return_stream       (return_stream),
    .return_credits      (return_credits),
    .slot_available      (slot_available),
    .slot_free_id        (slot_free_id),
    .slot_open           (slot_open),
    .slot_open_queue     (slot_open_queue),
    .slot_open_head      (slot_open_head),
    .slot_open_size_code (slot_open_size_code),
    .slot_write          (slot_write),
    .slot_write_id       (slot_write_id),
    .slot_end            (slot_end),
    .slot_end_id         (slot_end_id),
    .slot_end_offset     (slot_end_offset),
    .close_valid         (close_valid),
    .close_ready         (close_ready),
    .close_queue         (close_queue),
    .close_move_head     (close_move_head),
    .close_head          (close_head),
    .close_set_error     (close_set_error),
    .cnt_stale           (cnt_stale),
    .cnt_error_cpl       (cnt_error_cpl)
  );

  // data path
  psr_request_builder u_request_builder (
    .clk                 (clk_core),
    .rst_n               (rst_n_unit[6]),
    .init_busy           (init_busy_copy[6]),
    .init_addr           (init_addr),
    .scan_en             (scan_en),
    .epoch               (epoch),
    .open_valid          (open_valid),
    .open_ready          (open_ready),
    .open_queue          (open_queue),
    .open_ring_base      (open_ring_base),
    .open_size_code      (open_size_code),
    .open_head           (open_head),
    .open_tail           (open_tail),
    .open_pasid          (open_pasid),
    .open_stream         (open_stream),
    .open_budget         (open_budget),
    .open_quantum        (open_quantum),
    .dwb_valid           (dwb_valid),
    .dwb_ready           (dwb_ready),
    .dwb_queue           (dwb_queue),
    .dwb_deficit         (dwb_deficit),
    .slot_available      (slot_available),
    .slot_free_id        (slot_free_id),
    .slot_open           (slot_open),
    .slot_open_queue     (slot_open_queue),
    .slot_open_head      (slot_open_head),
    .slot_open_size_code (slot_open_size_code),
    .slot_write          (slot_write),
    .slot_write_id       (slot_write_id),
    .slot_end            (slot_end),
    .slot_end_id         (slot_end_id),
    .slot_end_offset     (slot_end_offset),
    .load_valid          (load_valid),
    .load_ready          (load_ready),
    .load_stream         (load_stream),
    .load_queue          (load_queue),
    .loaded              (loaded),
    .turn_done           (turn_done),
    .gnt_req             (gnt_req),
    .gnt_credits         (gnt_credits),
    .gnt_ok              (gnt_ok),
    .gnt_tag             (gnt_tag),
    .gnt_no_tag          (gnt_no_tag),
    .tt_wr_ready         (tt_wr_ready),
    .tt_wr_valid         (tt_wr_valid),
    .tt_wr_tag           (tt_wr_tag),
    .tt_wr_entry         (tt_wr_entry),
    .wr_valid            (wr_valid),
    .wr_queue            (wr_queue),
    .wr_offset           (wr_offset),
    .wr_beats            (wr_beats),
    .wr_shift            (wr_shift),
    .wr_full             (wr_full),
    .wr_req_pop          (wr_req_pop),
    .wr_desc_free        (wr_desc_free),
    .entry_free          (entry_free),
    .hdr_push            (hdr_push),
    .hdr_push_data       (hdr_push_data),
    .hdr_pop             (hdr_pop)
  );

  psr_staging u_staging (
    .clk              (clk_core),
    .rst_n            (rst_n_unit[7]),
    .init_busy        (init_busy_copy[7]),
    .init_busy_bank (init_busy_copy[24:21]),
    .init_addr        (init_addr),
    .scan_en          (scan_en),
    .wr_valid         (wr_valid),
    .wr_queue         (wr_queue),
    .wr_offset        (wr_offset),
    .wr_beats         (wr_beats),
    .wr_shift         (wr_shift),
    .wr_full          (wr_full),
    .wr_req_pop       (wr_req_pop),
    .wr_desc_free     (wr_desc_free),
    .entry_free       (entry_free),
    .pb_req_valid     (pb_req_valid),
    .pb_req_ready     (pb_req_ready),
    .pb_req_queue     (pb_req_queue),
    .pb_req_offset    (pb_req_offset),
    .pb_req_beats     (pb_req_beats),
    .pb_rsp_valid     (pb_rsp_valid),
    .pb_rsp_data      (pb_rsp_data),
    .data_push        (data_push),
    .data_push_data   (data_push_data),
    .data_push_last   (data_push_last),
    .data_room        (data_room),
    .cnt_dropped_beat (cnt_dropped_beat)
  );

  psr_cxl_tx u_cxl_tx (
    .clk            (clk_core),
    .rst_n          (rst_n_unit[8]),
    .init_busy      (init_busy_copy[8]),
    .init_addr      (init_addr),
    .scan_en        (scan_en),
    .hdr_push       (hdr_push),
    .hdr_push_data  (hdr_push_data),
    .hdr_pop        (hdr_pop),
    .data_push      (data_push),
    .data_push_data (data_push_data),
    .data_push_last (data_push_last),
    .data_room      (data_room),
    .cxl_hdr_valid  (cxl_hdr_valid),
    .cxl_hdr_ready  (cxl_hdr_ready),
    .cxl_hdr        (cxl_hdr),
    .cxl_data_valid (cxl_data_valid),
    .cxl_data_ready (cxl_data_ready),
    .cxl_data       (cxl_data),
    .cxl_data_last  (cxl_data_last)
  );

  // register port
  psr_reg_port u_reg_port (
    .clk          (clk_ref),
    .rst_n        (rst_n_ref),
    .scan_en      (scan_en),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .lock_ref     (lock_ref),
    .core_reset   (core_reset),
    .init_busy    (init_busy),
    .refused_flag (refused_flag),
    .pll_config   (pll_config),
    .cross_req    (cross_req),
    .cross_write  (cross_write),
    .cross_addr   (cross_addr),
    .cross_wdata  (cross_wdata),
    .cross_blocked (cross_blocked),
    .cross_queue  (cross_queue),
    .cross_stream (cross_stream),
    .cross_ack    (cross_ack),
    .cross_rdata  (cross_rdata)
  );

  psr_reg_core u_reg_core (
    .clk              (clk_core),
    .rst_n            (rst_n_unit[9]),
    .scan_en          (scan_en),
    .init_busy        (init_busy),
    .cross_req        (cross_req),
    .cross_write      (cross_write),
    .cross_addr       (cross_addr),
    .cross_wdata      (cross_wdata),
    .cross_blocked    (cross_blocked),
    .cross_queue      (cross_queue),
    .cross_stream     (cross_stream),
    .cross_ack        (cross_ack),
    .cross_rdata      (cross_rdata),
    .refused_flag     (refused_flag),
    .qop_valid        (qop_valid),
    .qop_ready        (qop_ready),
    .qop_write        (qop_write),
    .qop_queue        (qop_queue),
    .qop_field        (qop_field),
    .qop_wdata        (qop_wdata),
    .qop_rvalid       (qop_rvalid),
    .qop_rdata        (qop_rdata),
    .qop_refused      (qop_refused),
    .sop_valid        (sop_valid),
    .sop_ready        (sop_ready),
    .sop_write        (sop_write),
    .sop_stream       (sop_stream),
    .sop_field        (sop_field),
    .sop_wdata        (sop_wdata),
    .sop_rvalid       (sop_rvalid),
    .sop_rdata        (sop_rdata),
    .cnt_stale        (cnt_stale),
    .cnt_error_cpl    (cnt_error_cpl),
    .cnt_dropped_beat (cnt_dropped_beat)
  );

endmodule
