module psr_tag_table #(
  parameter int NUM_TAGS = 1024
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init_busy,
  input  logic [3:0]  init_busy_bank,
  input  logic [10:0] init_addr,
  input  logic        scan_en,

  output logic        tt_wr_ready,
  input  logic        tt_wr_valid,
  input  logic [10:0] tt_wr_tag,
  input  logic [31:0] tt_wr_entry,

  input  logic        tt_rd_valid,
  input  logic [10:0] tt_rd_tag,
  output logic [31:0] tt_rd_entry
);

  localparam int BANKS = 4;
  localparam int DEPTH = 2;

  logic [BANKS-1:0]  bank_room;
  logic [BANKS-1:0]  bank_hit;
  logic [31:0]       bank_hit_entry [BANKS];
  logic [63:0]       bank_rdata [BANKS];

  logic              forward_hit;
  logic [31:0]       forward_entry;
  logic [1:0]        read_bank;
  logic              read_half;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic              read_here;
    logic              push;
    logic              pop;
    logic              port_free;
    logic              issue_read;
    logic              issue_write;
    logic              reading;
    logic [1:0]        count;
    logic [1:0]        count_next;
    logic [1:0]        insert_at;
    logic [10:0]       queue_tag [DEPTH];
    logic [31:0]       queue_entry [DEPTH];
    logic              queue_clock;
    logic [63:0]       merged;
    logic              ce;
    logic              we;
    logic [7:0]        addr;
    logic [63:0]       wdata;

    assign read_here = tt_rd_valid && tt_rd_tag[1:0] == 2'(b);
    assign push = tt_wr_valid && tt_wr_tag[1:0] == 2'(b);
    assign port_free = !read_here && !init_busy;

    // the word is read first, then written with the new half in the next
    // cycle; a completion read in that cycle takes the port, and the read is
    // simply repeated later because nothing else writes the word meanwhile
    assign issue_write = reading && port_free;
    assign issue_read = !reading && count != 2'd0 && port_free;
    assign pop = issue_write;

    always_comb begin
      if (queue_tag[0][10])
        merged = {queue_entry[0], bank_rdata[b][31:0]};
      else
        merged = {bank_rdata[b][63:32], queue_entry[0]};
    end

    // macro port, with a copy of init_busy of its own (psr_clock_reset)
    always_comb begin
      ce = init_busy_bank[b] || read_here || issue_read || issue_write;
      we = init_busy_bank[b] || issue_write;
      if (init_busy_bank[b])
        addr = init_addr[7:0];
      else if (read_here)
        addr = tt_rd_tag[9:2];
      else
        addr = queue_tag[0][9:2];
      if (init_busy_bank[b])
        wdata = '0;
      else
        wdata = merged;
    end

    psr_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (bank_rdata[b])
    );

    // write queue
    assign count_next = count + 2'(push) - 2'(pop);
    assign insert_at = count - 2'(pop);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
        reading <= 1'b0;
      end else begin
        count <= count_next;
        reading <= issue_read;
      end
    end

    assign bank_room[b] = count_next < 2'(DEPTH);

    psr_clock_gate u_queue_gate (
      .clk     (clk),
      .en      (push || pop),
      .test_en (scan_en),
      .gclk    (queue_clock)
    );

    always_ff @(posedge queue_clock) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push && insert_at == 2'(i)) begin
          queue_tag[i] <= tt_wr_tag;
          queue_entry[i] <= tt_wr_entry;
        end else if (pop && i < DEPTH - 1) begin
          queue_tag[i] <= queue_tag[i+1];
          queue_entry[i] <= queue_entry[i+1];
        end
      end
    end

    // forwarding for a completion read, youngest entry first
    always_comb begin
      bank_hit[b] = 1'b0;
      bank_hit_entry[b] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        if (2'(i) < count && queue_tag[i] == tt_rd_tag) begin
          bank_hit[b] = 1'b1;
          bank_hit_entry[b] = queue_entry[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      tt_wr_ready <= 1'b0;
    else
      tt_wr_ready <= !init_busy && &bank_room;
  end

  // read result, one cycle after the request
  always_ff @(posedge clk) begin
    if (!rst_n)
      forward_hit <= 1'b0;
    else
      forward_hit <= tt_rd_valid && bank_hit[tt_rd_tag[1:0]];
  end

  always_ff @(posedge clk) begin
    forward_entry <= bank_hit_entry[tt_rd_tag[1:0]];
    read_bank <= tt_rd_tag[1:0];
    read_half <= tt_rd_tag[10];
  end

  always_comb begin
    if (forward_hit)
      tt_rd_entry = forward_entry;
    else if (read_half)
      tt_rd_entry = bank_rdata[read_bank][63:32];
    else
      tt_rd_entry = bank_rdata[read_bank][31:0];
  end

endmodule
