module psr_staging (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         init_busy,
  input  logic [3:0]   init_busy_bank,
  input  logic [10:0]  init_addr,
  input  logic         scan_en,

  input  logic         wr_valid,
  input  logic [10:0]  wr_queue,
  input  logic [18:0]  wr_offset,
  input  logic [2:0]   wr_beats,
  input  logic [3:0]   wr_shift,
  input  logic         wr_full,
  output logic         wr_req_pop,
  output logic         wr_desc_free,
  output logic         entry_free,

  output logic         pb_req_valid,
  input  logic         pb_req_ready,
  output logic [10:0]  pb_req_queue,
  output logic [18:0]  pb_req_offset,
  output logic [2:0]   pb_req_beats,
  input  logic         pb_rsp_valid,
  input  logic [511:0] pb_rsp_data,

  output logic         data_push,
  output logic [511:0] data_push_data,
  output logic         data_push_last,
  input  logic         data_room,

  output logic [15:0]  cnt_dropped_beat
);

  // packet buffer request stage
  logic       req_sent;
  logic [2:0] sent_beats;

  psr_tx_stage #(
    .WIDTH (33),
    .DEPTH (4),
    .GROUP (33)
  ) u_req_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (wr_valid),
    .push_data ({wr_queue, wr_offset, wr_beats}),
    .room      (),
    .pop       (wr_req_pop),
    .sent      (req_sent),
    .out_valid (pb_req_valid),
    .out_data  ({pb_req_queue, pb_req_offset, pb_req_beats}),
    .out_ready (pb_req_ready)
  );

  always_ff @(posedge clk)
    sent_beats <= pb_req_beats;

  // response pin registers
  logic         rsp_valid_q;
  logic [511:0] rsp_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      rsp_valid_q <= 1'b0;
    else
      rsp_valid_q <= pb_rsp_valid;
  end

  always_ff @(posedge clk)
    rsp_data_q <= pb_rsp_data;

  // beats owed by the packet buffer
  logic [7:0] owed_beats;
  logic       beat_in;
  logic       beat_stray;

  assign beat_in = rsp_valid_q && owed_beats != '0;
  assign beat_stray = rsp_valid_q && owed_beats == '0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      owed_beats <= '0;
    else
      owed_beats <= owed_beats + (req_sent ? 8'(sent_beats) : 8'd0) - 8'(beat_in);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      cnt_dropped_beat <= '0;
    else if (beat_stray && cnt_dropped_beat != 16'hffff)
      cnt_dropped_beat <= cnt_dropped_beat + 16'd1;
  end

  // write descriptors for the aligner
  logic [6:0] desc_entry [64];
  logic [5:0] desc_put;
  logic [5:0] desc_issue;
  logic [5:0] desc_done;

  for (genvar i = 0; i < 64; i++) begin : g_desc
    psr_tx_bank #(
      .WIDTH (7),
      .GROUP (7)
    ) u_entry (
      .clk     (clk),
      .en      (wr_valid && desc_put == 6'(i)),
      .scan_en (scan_en),
      .d       ({wr_full, wr_beats[1:0] - 2'd1, wr_shift}),
      .q       (desc_entry[i])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      desc_put <= '0;
    else if (wr_valid)
      desc_put <= desc_put + 6'd1;
  end

  // Positions carry one bit above the index so that full and empty differ.
  logic [7:0] write_pos;
  logic [7:0] written_pos;
  logic [7:0] read_pos;
  logic [7:0] done_pos;
  logic [1:0] read_beat;
  logic [1:0] done_beat;

  // one-entry write skid
  logic         skid_valid;
  logic [6:0]   skid_pos;
  logic [511:0] skid_data;

  // read issue
  logic       read_hold;
  logic       read_en;
  logic       issue_full;
  logic [1:0] issue_last_beat;
  logic [3:0] issue_shift;
  logic       issue_last;
  logic       issue_sends;
  logic       issue_ends_write;

  assign {issue_full, issue_last_beat, issue_shift} = desc_entry[desc_issue];
  assign issue_last = read_beat == issue_last_beat;
  assign issue_sends = !issue_last || issue_full;
  assign issue_ends_write = issue_full ? issue_last : (read_beat + 2'd1 == issue_last_beat);

  assign read_en = rst_n && !init_busy && !read_hold
                   && read_pos != written_pos
                   && !(skid_valid && skid_pos[0] == read_pos[0]);

  // write or skid, the read keeps its bank
  logic direct_write;
  logic skid_load;

  assign direct_write = beat_in && !skid_valid && !(read_en && read_pos[0] == write_pos[0]);
  assign skid_load = beat_in && !direct_write;

  psr_tx_bank #(
    .WIDTH (512),
    .GROUP (32)
  ) u_skid (
    .clk     (clk),
    .en      (skid_load),
    .scan_en (scan_en),
    .d       (rsp_data_q),
    .q       (skid_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_pos <= '0;
    end else begin
      skid_valid <= skid_load;
      if (skid_load)
        skid_pos <= write_pos[6:0];
    end
  end

  // staging banks, even and odd entries
  logic [6:0]   bank_write_pos;
  logic [511:0] bank_wdata;
  logic [511:0] bank_rdata [2];

  assign bank_write_pos = skid_valid ? skid_pos : write_pos[6:0];
  // The macros' ports take copies of init_busy of their own (psr_clock_reset): copies 0 and 1
  // clear the two data halves, copies 2 and 3 select the ports of the two banks.
  assign bank_wdata = (skid_valid ? skid_data : rsp_data_q) &
                      {{256{!init_busy_bank[1]}}, {256{!init_busy_bank[0]}}};

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       bank_read;
    logic       bank_write;
    logic       bank_ce;
    logic       bank_we;
    logic [5:0] bank_addr;

    assign bank_read = read_en && read_pos[0] == b[0];
    assign bank_write = (skid_valid || direct_write) && bank_write_pos[0] == b[0];
    assign bank_ce = init_busy_bank[2+b] || bank_read || bank_write;
    assign bank_we = init_busy_bank[2+b] || bank_write;
    assign bank_addr = init_busy_bank[2+b] ? init_addr[5:0] : (bank_write ? bank_write_pos[6:1] : read_pos[6:1]);

    for (genvar half = 0; half < 2; half++) begin : g_macro
      psr_sram_64x256 u_sram (
        .clk   (clk),
        .ce    (bank_ce),
        .we    (bank_we),
        .addr  (bank_addr),
        .wdata (bank_wdata[256*half +: 256]),
        .rdata (bank_rdata[b][256*half +: 256])
      );
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pos <= '0;
      written_pos <= '0;
    end else begin
      write_pos <= write_pos + 8'(beat_in);
      written_pos <= written_pos + 8'(skid_valid || direct_write);
    end
  end

  // read stage
  logic       got_valid;
  logic       got_cancelled;
  logic       got_bank;
  logic [3:0] got_shift;
  logic       got_last;
  logic       got_sends;
  logic       got_ends_write;
  logic       commit;
  logic       discard;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      got_valid <= 1'b0;
      got_cancelled <= 1'b0;
    end else begin
      got_valid <= read_en;
      got_cancelled <= discard;
    end
  end

  always_ff @(posedge clk) begin
    got_bank <= read_pos[0];
    got_shift <= issue_shift;
    got_last <= issue_last;
    got_sends <= issue_sends;
    got_ends_write <= issue_ends_write;
  end

  psr_aligner u_aligner (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .beat_valid      (got_valid && !got_cancelled),
    .beat_data       (bank_rdata[got_bank]),
    .beat_shift      (got_shift),
    .beat_last       (got_last),
    .beat_sends      (got_sends),
    .beat_ends_write (got_ends_write),
    .beat_commit     (commit),
    .beat_discard    (discard),
    .out_push        (data_push),
    .out_data        (data_push_data),
    .out_last        (data_push_last),
    .out_room        (data_room)
  );

  // A refused beat is read again. The read already issued behind it is
  // cancelled, and reads pause until the north stage has room.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_hold <= 1'b0;
      read_pos <= '0;
      read_beat <= '0;
      desc_issue <= '0;
    end else if (discard) begin
      read_hold <= 1'b1;
      read_pos <= done_pos;
      read_beat <= done_beat;
      desc_issue <= desc_done;
    end else begin
      read_hold <= read_hold && !data_room;
      if (read_en) begin
        read_pos <= read_pos + 8'd1;
        read_beat <= issue_last ? 2'd0 : read_beat + 2'd1;
        desc_issue <= desc_issue + 6'(issue_last);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_pos <= '0;
      done_beat <= '0;
      desc_done <= '0;
    end else if (commit) begin
      done_pos <= done_pos + 8'd1;
      done_beat <= got_last ? 2'd0 : done_beat + 2'd1;
      desc_done <= desc_done + 6'(got_last);
    end
  end

  assign entry_free = commit;
  assign wr_desc_free = commit && got_last;

endmodule
