module psr_context_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init_busy,
  input  logic [7:0]  init_busy_bank,
  input  logic [10:0] init_addr,
  input  logic        scan_en,

  input  logic        db_valid,
  output logic        db_ready,
  input  logic [10:0] db_queue,
  input  logic [24:0] db_tail,

  output logic        head_valid,
  output logic [10:0] head_queue,
  output logic [24:0] head_value,
  output logic        head_error,
  input  logic        head_space,

  input  logic        pick_valid,
  output logic        pick_ready,
  input  logic [10:0] pick_queue,
  output logic        pick_done,
  input  logic [20:0] pick_budget,
  input  logic [11:0] pick_quantum,

  output logic        arm_valid,
  output logic [10:0] arm_queue,
  input  logic        arm_space,

  output logic        dop_valid,
  input  logic        dop_ready,
  output logic        dop_write,
  output logic        dop_field,
  output logic [10:0] dop_queue,
  output logic [11:0] dop_wdata,
  input  logic        dop_rvalid,
  input  logic [31:0] dop_rdata,

  output logic        open_valid,
  input  logic        open_ready,
  output logic [10:0] open_queue,
  output logic [47:12] open_ring_base,
  output logic [3:0]  open_size_code,
  output logic [24:0] open_head,
  output logic [24:0] open_tail,
  output logic [19:0] open_pasid,
  output logic [7:0]  open_stream,
  output logic [20:0] open_budget,
  output logic [11:0] open_quantum,

  input  logic        close_valid,
  output logic        close_ready,
  input  logic [10:0] close_queue,
  input  logic        close_move_head,
  input  logic [24:0] close_head,
  input  logic        close_set_error,

  output logic        rel_valid,
  input  logic        rel_ready,
  output logic [7:0]  rel_stream,
  output logic [10:0] rel_queue,

  input  logic        qop_valid,
  output logic        qop_ready,
  input  logic        qop_write,
  input  logic [10:0] qop_queue,
  input  logic [3:0]  qop_field,
  input  logic [31:0] qop_wdata,
  output logic        qop_rvalid,
  output logic [31:0] qop_rdata,
  output logic        qop_refused
);

  localparam logic [2:0] OP_DOORBELL = 3'd0;
  localparam logic [2:0] OP_OPEN     = 3'd1;
  localparam logic [2:0] OP_CLOSE    = 3'd2;
  localparam logic [2:0] OP_READ     = 3'd3;
  localparam logic [2:0] OP_WRITE    = 3'd4;

  // context word fields
  localparam int BASE_LSB    = 0;
  localparam int SIZE_LSB    = 36;
  localparam int TAIL_LSB    = 40;
  localparam int HEAD_LSB    = 65;
  localparam int PASID_LSB   = 90;
  localparam int STREAM_LSB  = 110;
  localparam int ENABLE_BIT  = 118;
  localparam int ERROR_BIT   = 119;
  localparam int FLIGHT_BIT  = 120;

  typedef struct packed {
    logic [2:0]  kind;
    logic [10:0] queue;
    logic [3:0]  field;
    logic [31:0] value;
    logic        move_head;
    logic        set_error;
  } operation_t;

  logic live;

  logic        close_buffer_valid;
  logic        close_buffer_clk;
  logic [10:0] close_buffer_queue;
  logic        close_buffer_move;
  logic [24:0] close_buffer_head;
  logic        close_buffer_error;

  logic        qop_pending;
  logic        qop_buffer_valid;
  logic        qop_buffer_clk;
  logic        qop_buffer_write;
  logic [10:0] qop_buffer_queue;
  logic [3:0]  qop_buffer_field;
  logic [31:0] qop_buffer_wdata;
  logic        qop_is_deficit;

  logic        release_space;
  logic [3:0]  release_count;

  logic        close_ok;
  logic        qop_ok;
  logic        take_close;
  logic        take_pick;
  logic        take_qop;
  logic        take_doorbell;
  logic        take_any;
  operation_t  selected;

  logic        a_valid;
  logic        a_clk;
  operation_t  a_op;
  logic        a_needs_read;
  logic        a_stall;
  logic        a_read;
  logic        a_free;

  logic        b_valid;
  logic        b_clk;
  operation_t  b_op;

  logic         c_valid;
  logic         c_clk;
  operation_t   c_op;
  logic [127:0] c_word_read;
  logic         c_forward_d;
  logic         c_forward_e;

  logic         d_valid;
  logic         d_clk;
  logic [10:0]  d_queue;
  logic [127:0] d_word;
  logic         d_write;
  logic         d_arm;
  logic         d_pick_fail;
  logic         d_close;
  logic         d_release;
  logic         d_response;
  logic [31:0]  d_rdata;
  logic         d_refused;

  logic         e_clk;
  logic [127:0] e_word;

  logic [127:0] bank_rdata [8];
  logic [127:0] read_word;

  logic [127:0] word;
  logic [127:0] new_word;
  logic [24:0]  ring_mask;
  logic [24:0]  owes_tail;
  logic [24:0]  owes_head;
  logic         owes;
  logic         enabled;
  logic         errored;
  logic         in_flight;
  logic         error_after;
  logic         write_now;
  logic         arm_now;
  logic         open_now;
  logic         fail_now;
  logic         close_now;
  logic         release_now;
  logic         response_now;
  logic [31:0]  rdata_now;
  logic         refused_now;

  logic         open_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= 1'b0;
    end else begin
      live <= 1'b1;
    end
  end

  // close buffer
  assign close_ready = live && !init_busy && !close_buffer_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_buffer_valid <= 1'b0;
    end else if (close_valid && close_ready) begin
      close_buffer_valid <= 1'b1;
    end else if (take_close) begin
      close_buffer_valid <= 1'b0;
    end
  end

  psr_clock_gate u_close_gate (
    .clk     (clk),
    .en      (close_valid && close_ready),
    .test_en (scan_en),
    .gclk    (close_buffer_clk)
  );

  always_ff @(posedge close_buffer_clk) begin
    close_buffer_queue <= close_queue;
    close_buffer_move  <= close_move_head;
    close_buffer_head  <= close_head;
    close_buffer_error <= close_set_error;
  end

  // register operation buffer
  assign qop_ready = live && !init_busy && !qop_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qop_pending      <= 1'b0;
      qop_buffer_valid <= 1'b0;
    end else begin
      if (qop_valid && qop_ready) begin
        qop_pending <= 1'b1;
      end else if (qop_rvalid) begin
        qop_pending <= 1'b0;
      end

      if (qop_valid && qop_ready) begin
        qop_buffer_valid <= 1'b1;
      end else if (take_qop || (dop_valid && dop_ready)) begin
        qop_buffer_valid <= 1'b0;
      end
    end
  end

  psr_clock_gate u_qop_gate (
    .clk     (clk),
    .en      (qop_valid && qop_ready),
    .test_en (scan_en),
    .gclk    (qop_buffer_clk)
  );

  always_ff @(posedge qop_buffer_clk) begin
    qop_buffer_write <= qop_write;
    qop_buffer_queue <= qop_queue;
    qop_buffer_field <= qop_field;
    qop_buffer_wdata <= qop_wdata;
  end

  // quantum and deficit live in the arbiter
  assign qop_is_deficit = qop_buffer_field == 4'd7 || qop_buffer_field == 4'd8;
  assign dop_valid      = qop_buffer_valid && qop_is_deficit;
  assign dop_write      = qop_buffer_write;
  assign dop_field      = qop_buffer_field == 4'd8;
  assign dop_queue      = qop_buffer_queue;
  assign dop_wdata      = qop_buffer_wdata[11:0];

  // operation select
  assign close_ok = close_buffer_valid && head_space && release_space && arm_space;
  assign qop_ok   = qop_buffer_valid && !qop_is_deficit && release_space && arm_space;

  assign a_free        = !a_valid || !a_stall;
  assign take_close    = a_free && close_ok;
  assign take_pick     = a_free && !close_ok && pick_valid;
  assign take_qop      = a_free && !close_ok && !pick_valid && qop_ok;
  assign take_doorbell = a_free && !close_ok && !pick_valid && !qop_ok && db_valid && arm_space;
  assign take_any      = take_close || take_pick || take_qop || take_doorbell;

  assign pick_ready = take_pick;
  assign db_ready   = take_doorbell;

  always_comb begin
    selected = '0;
    if (close_ok) begin
      selected.kind      = OP_CLOSE;
      selected.queue     = close_buffer_queue;
      selected.value     = {7'd0, close_buffer_head};
      selected.move_head = close_buffer_move;
      selected.set_error = close_buffer_error;
    end else if (pick_valid) begin
      selected.kind  = OP_OPEN;
      selected.queue = pick_queue;
    end else if (qop_ok) begin
      selected.kind  = qop_buffer_write ? OP_WRITE : OP_READ;
      selected.queue = qop_buffer_queue;
      selected.field = qop_buffer_field;
      selected.value = qop_buffer_wdata;
    end else begin
      selected.kind  = OP_DOORBELL;
      selected.queue = db_queue;
      selected.value = {7'd0, db_tail};
    end
  end

  // stage a: bank read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else if (a_free) begin
      a_valid <= take_any;
    end
  end

  psr_clock_gate u_a_gate (
    .clk     (clk),
    .en      (take_any),
    .test_en (scan_en),
    .gclk    (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_op <= selected;
  end

  // An operation on the word held by one of the next two stages takes its
  // data by forwarding and skips the read. Any other read waits a cycle when
  // stage d writes the same bank, because each bank has a single port.
  assign a_needs_read = !((b_valid && b_op.queue == a_op.queue) ||
                          (c_valid && c_op.queue == a_op.queue));
  assign a_stall      = a_valid && a_needs_read && d_valid && d_write &&
                        d_queue[2:0] == a_op.queue[2:0];
  assign a_read       = a_valid && a_needs_read && !a_stall;

  // context banks
  for (genvar k = 0; k < 8; k++) begin : g_bank
    logic         bank_write;
    logic         bank_read;
    logic         bank_ce;
    logic         bank_we;
    logic [7:0]   bank_addr;
    logic [127:0] bank_wdata;

    assign bank_write = d_valid && d_write && d_queue[2:0] == 3'(k);
    assign bank_read  = a_read && a_op.queue[2:0] == 3'(k);
    // each bank's port takes a copy of init_busy of its own (psr_clock_reset)
    assign bank_ce    = init_busy_bank[k] || bank_write || bank_read;
    assign bank_we    = init_busy_bank[k] || bank_write;
    assign bank_addr  = init_busy_bank[k] ? init_addr[7:0] : (bank_write ? d_queue[10:3] : a_op.queue[10:3]);
    assign bank_wdata = init_busy_bank[k] ? '0 : d_word;

    psr_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (bank_ce),
      .we    (bank_we),
      .addr  (bank_addr),
      .wdata (bank_wdata),
      .rdata (bank_rdata[k])
    );
  end

  // stage b: read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid && !a_stall;
    end
  end

  psr_clock_gate u_b_gate (
    .clk     (clk),
    .en      (a_valid && !a_stall),
    .test_en (scan_en),
    .gclk    (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_op <= a_op;
  end

  assign read_word = bank_rdata[b_op.queue[2:0]];

  // stage c: modify
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
  end

  psr_clock_gate u_c_gate (
    .clk     (clk),
    .en      (b_valid),
    .test_en (scan_en),
    .gclk    (c_clk)
  );

  always_ff @(posedge c_clk) begin
    c_op        <= b_op;
    c_word_read <= read_word;
    c_forward_d <= c_valid && c_op.queue == b_op.queue;
    c_forward_e <= d_valid && d_queue == b_op.queue;
  end

  assign word = c_forward_d ? d_word : (c_forward_e ? e_word : c_word_read);

  // Offsets count modulo twice the ring size, which is 8 KB << size_code.
  always_comb begin
    for (int i = 0; i < 25; i++) begin
      ring_mask[i] = i <= 12 || word[SIZE_LSB +: 4] >= 4'(i - 12);
    end
  end

  assign enabled   = word[ENABLE_BIT];
  assign errored   = word[ERROR_BIT];
  assign in_flight = word[FLIGHT_BIT];

  assign owes_tail = c_op.kind == OP_DOORBELL ? c_op.value[24:0] : word[TAIL_LSB +: 25];
  assign owes_head = (c_op.kind == OP_CLOSE && c_op.move_head) ? c_op.value[24:0] : word[HEAD_LSB +: 25];
  assign owes      = |((owes_tail ^ owes_head) & ring_mask);

  always_comb begin
    new_word     = word;
    write_now    = 1'b0;
    arm_now      = 1'b0;
    open_now     = 1'b0;
    fail_now     = 1'b0;
    close_now    = 1'b0;
    release_now  = 1'b0;
    response_now = 1'b0;
    rdata_now    = '0;
    refused_now  = 1'b0;
    error_after  = errored;

    case (c_op.kind)
      OP_DOORBELL: begin
        new_word[TAIL_LSB +: 25] = c_op.value[24:0] & ring_mask;
        write_now                = 1'b1;
        arm_now                  = enabled && !errored && !in_flight && owes;
      end

      OP_OPEN: begin
        if (enabled && !errored && !in_flight && owes) begin
          new_word[FLIGHT_BIT] = 1'b1;
          write_now            = 1'b1;
          open_now             = 1'b1;
        end else begin
          fail_now = 1'b1;
        end
      end

      OP_CLOSE: begin
        error_after = errored || c_op.set_error;
        if (c_op.move_head) begin
          new_word[HEAD_LSB +: 25] = c_op.value[24:0];
        end
        new_word[ERROR_BIT]  = error_after;
        new_word[FLIGHT_BIT] = 1'b0;
        write_now            = 1'b1;
        close_now            = 1'b1;
        arm_now              = enabled && !error_after && owes;
        release_now          = !enabled || error_after;
      end

      OP_READ: begin
        response_now = 1'b1;
        case (c_op.field)
          4'd0: rdata_now = {word[BASE_LSB +: 20], 12'd0};
          4'd1: rdata_now = {16'd0, word[BASE_LSB + 20 +: 16]};
          4'd2: rdata_now = {16'd0, word[STREAM_LSB +: 8], 4'd0, word[SIZE_LSB +: 4]};
          4'd3: rdata_now = {12'd0, word[PASID_LSB +: 20]};
          4'd4: rdata_now = {7'd0, word[HEAD_LSB +: 25]};
          4'd5: rdata_now = {7'd0, word[TAIL_LSB +: 25]};
          4'd6: rdata_now = {29'd0, in_flight, errored, enabled};
          default: rdata_now = '0;
        endcase
      end

      OP_WRITE: begin
        response_now = 1'b1;
        if (c_op.field <= 4'd5) begin
          // ring fields change only while the queue is stopped
          if (enabled || in_flight) begin
            refused_now = 1'b1;
          end else begin
            write_now = 1'b1;
            case (c_op.field)
              4'd0: new_word[BASE_LSB +: 20]      = c_op.value[31:12];
              4'd1: new_word[BASE_LSB + 20 +: 16] = c_op.value[15:0];
              4'd2: begin
                new_word[SIZE_LSB +: 4]   = c_op.value[3:0];
                new_word[STREAM_LSB +: 8] = c_op.value[15:8];
              end
              4'd3: new_word[PASID_LSB +: 20] = c_op.value[19:0];
              4'd4: new_word[HEAD_LSB +: 25]  = c_op.value[24:0];
              default: new_word[TAIL_LSB +: 25] = c_op.value[24:0];
            endcase
          end
        end else if (c_op.field == 4'd6) begin
          error_after          = errored && !c_op.value[1];
          new_word[ENABLE_BIT] = c_op.value[0];
          new_word[ERROR_BIT]  = error_after;
          write_now            = 1'b1;
          arm_now              = c_op.value[0] && !error_after && !in_flight && owes;
          release_now          = enabled && !c_op.value[0];
        end
      end

      default: begin
      end
    endcase
  end

  // stage d: write back and side effects
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= c_valid;
    end
  end

  psr_clock_gate u_d_gate (
    .clk     (clk),
    .en      (c_valid),
    .test_en (scan_en),
    .gclk    (d_clk)
  );

  always_ff @(posedge d_clk) begin
    d_queue     <= c_op.queue;
    d_word      <= new_word;
    d_write     <= write_now;
    d_arm       <= arm_now;
    d_pick_fail <= fail_now;
    d_close     <= close_now;
    d_release   <= release_now;
    d_response  <= response_now;
    d_rdata     <= rdata_now;
    d_refused   <= refused_now;
  end

  // stage e: forwarding copy
  psr_clock_gate u_e_gate (
    .clk     (clk),
    .en      (d_valid),
    .test_en (scan_en),
    .gclk    (e_clk)
  );

  always_ff @(posedge e_clk) begin
    e_word  <= d_word;
  end

  // side effects
  assign arm_valid  = d_valid && d_arm;
  assign arm_queue  = d_queue;
  assign head_valid = d_valid && d_close;
  assign head_queue = d_queue;
  assign head_value = d_word[HEAD_LSB +: 25];
  assign head_error = d_word[ERROR_BIT];

  psr_ctx_fifo #(
    .WIDTH (19),
    .DEPTH (8)
  ) u_release_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (d_valid && d_release),
    .push_data ({d_word[STREAM_LSB +: 8], d_queue}),
    .pop       (rel_ready),
    .out_valid (rel_valid),
    .out_data  ({rel_stream, rel_queue}),
    .count     (release_count)
  );

  // up to four releasing operations can be in flight behind the count
  assign release_space = release_count <= 4'd4;

  // register responses
  assign qop_rvalid  = (d_valid && d_response) || dop_rvalid;
  assign qop_rdata   = (d_valid && d_response) ? d_rdata : dop_rdata;
  assign qop_refused = d_valid && d_response && d_refused;

  // turn open
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
    end else if (c_valid && open_now) begin
      open_valid <= 1'b1;
    end else if (open_ready) begin
      open_valid <= 1'b0;
    end
  end

  psr_clock_gate u_open_gate (
    .clk     (clk),
    .en      (c_valid && open_now),
    .test_en (scan_en),
    .gclk    (open_clk)
  );

  always_ff @(posedge open_clk) begin
    open_queue     <= c_op.queue;
    open_ring_base <= word[BASE_LSB +: 36];
    open_size_code <= word[SIZE_LSB +: 4];
    open_head      <= word[HEAD_LSB +: 25] & ring_mask;
    open_tail      <= word[TAIL_LSB +: 25] & ring_mask;
    open_pasid     <= word[PASID_LSB +: 20];
    open_stream    <= word[STREAM_LSB +: 8];
  end

  // the arbiter holds the budget of its one pick until the open is taken
  assign open_budget  = pick_budget;
  assign open_quantum = pick_quantum;

  assign pick_done = (d_valid && d_pick_fail) || (open_valid && open_ready);

endmodule
