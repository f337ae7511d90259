`timescale 1ns/1ps

module yangtze_psr_reset_x_tb;

  // zero-delay figure, since with real delays the two reset synchronisers can release a cycle apart
  localparam int READY_CYCLES = 2050;
  localparam int SETTLE_CYCLES = 4;
  localparam int TAIL_CYCLES = 1000;
  localparam real REF_RELEASE_NS = 200.0;
  localparam real CORE_RELEASE_NS = 1000.0;
  localparam real TIMEOUT_NS = 20000.0;

  // ports
  logic         refclk;
  logic         test_clk;
  logic         rst_n;
  logic         ref_rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         qm_db_valid;
  logic         qm_db_ready;
  logic [63:0]  qm_db_data;
  logic         qm_head_valid;
  logic         qm_head_ready;
  logic [63:0]  qm_head_data;
  logic         pb_req_valid;
  logic         pb_req_ready;
  logic [10:0]  pb_req_queue;
  logic [18:0]  pb_req_offset;
  logic [2:0]   pb_req_beats;
  logic         pb_rsp_valid;
  logic [511:0] pb_rsp_data;
  logic         cxl_hdr_valid;
  logic         cxl_hdr_ready;
  logic [94:0]  cxl_hdr;
  logic         cxl_data_valid;
  logic         cxl_data_ready;
  logic [511:0] cxl_data;
  logic         cxl_data_last;
  logic         cxl_cpl_valid;
  logic         cxl_cpl_ready;
  logic [13:0]  cxl_cpl_tag;
  logic [2:0]   cxl_cpl_status;
  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         clk_core_out;
  logic         core_reset;

  yangtze_psr dut (
    .refclk         (refclk),
    .test_clk       (test_clk),
    .rst_n          (rst_n),
    .ref_rst_n      (ref_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .qm_db_valid    (qm_db_valid),
    .qm_db_ready    (qm_db_ready),
    .qm_db_data     (qm_db_data),
    .qm_head_valid  (qm_head_valid),
    .qm_head_ready  (qm_head_ready),
    .qm_head_data   (qm_head_data),
    .pb_req_valid   (pb_req_valid),
    .pb_req_ready   (pb_req_ready),
    .pb_req_queue   (pb_req_queue),
    .pb_req_offset  (pb_req_offset),
    .pb_req_beats   (pb_req_beats),
    .pb_rsp_valid   (pb_rsp_valid),
    .pb_rsp_data    (pb_rsp_data),
    .cxl_hdr_valid  (cxl_hdr_valid),
    .cxl_hdr_ready  (cxl_hdr_ready),
    .cxl_hdr        (cxl_hdr),
    .cxl_data_valid (cxl_data_valid),
    .cxl_data_ready (cxl_data_ready),
    .cxl_data       (cxl_data),
    .cxl_data_last  (cxl_data_last),
    .cxl_cpl_valid  (cxl_cpl_valid),
    .cxl_cpl_ready  (cxl_cpl_ready),
    .cxl_cpl_tag    (cxl_cpl_tag),
    .cxl_cpl_status (cxl_cpl_status),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .clk_core_out   (clk_core_out),
    .core_reset     (core_reset)
  );

  // inputs from time zero
  // Nonblocking assignments at time zero reach the asynchronous resets as a
  // falling edge after every process has started, so the synchronisers see
  // their reset before the clocks run, as a held reset pin does in silicon.
  logic output_ready;

  initial begin
    output_ready = 1'b0;
    if ($test$plusargs("ready"))
      output_ready = 1'b1;
    $display("INFO output readies held %0s", output_ready ? "high" : "low");
    rst_n <= 1'b0;
    ref_rst_n <= 1'b0;
    test_mode <= 1'b0;
    scan_en <= 1'b0;
    scan_in <= '0;
    test_clk <= 1'b0;
    qm_db_valid <= 1'b0;
    qm_db_data <= '0;
    qm_head_ready <= output_ready;
    pb_req_ready <= output_ready;
    pb_rsp_valid <= 1'b0;
    pb_rsp_data <= '0;
    cxl_hdr_ready <= output_ready;
    cxl_data_ready <= output_ready;
    cxl_cpl_valid <= 1'b0;
    cxl_cpl_tag <= '0;
    cxl_cpl_status <= '0;
    reg_req <= 1'b0;
    reg_write <= 1'b0;
    reg_addr <= '0;
    reg_wdata <= '0;
  end

  initial begin
    refclk <= 1'b0;
    forever #5.0 refclk = ~refclk;
  end

  initial begin
    #(REF_RELEASE_NS) ref_rst_n = 1'b1;
  end

  initial begin
    #(CORE_RELEASE_NS) rst_n = 1'b1;
  end

  // failure log
  int failures;
  int x_seen;
  bit [15:0] x_reported;

  function automatic bit known(input logic value);
    return value === 1'b0 || value === 1'b1;
  endfunction

  function automatic void report_x(input int index, input string name, input logic value);
    x_seen++;
    if (!x_reported[index]) begin
      x_reported[index] = 1'b1;
      $display("X %0s = %b at %0.3f ns", name, value, $realtime);
    end
  endfunction

  bit [15:0] low_reported;

  function automatic void expect_low(input int index, input string name, input logic value, input string phase);
    if (value !== 1'b0) begin
      failures++;
      if (!low_reported[index]) begin
        low_reported[index] = 1'b1;
        $display("FAIL %0s = %b at %0.3f ns, must be low %0s", name, value, $realtime, phase);
      end
    end
  endfunction

  // core clock counts
  int core_edges_in_reset;
  int core_cycles_after_release;
  bit core_released;
  bit core_window;
  bit readies_up;
  int readies_cycle;

  always @(posedge core_reset) begin
    core_edges_in_reset = 0;
    core_released = 1'b0;
    core_window = 1'b0;
  end

  always @(negedge core_reset) begin
    if (rst_n === 1'b1 && !core_released) begin
      core_released = 1'b1;
      core_cycles_after_release = 0;
      $display("INFO core_reset falls at %0.3f ns", $realtime);
    end
  end

  always @(posedge clk_core_out) begin
    if (core_reset === 1'b1)
      core_edges_in_reset++;
    else if (core_released)
      core_cycles_after_release++;
    if (core_released && core_cycles_after_release == SETTLE_CYCLES)
      core_window = 1'b1;
  end

  // reset values stated by the interface document
  // The pin registers are cleared at the first core clock edge of a reset,
  // and the core clock only starts when the PLL locks, so the pins are
  // undefined until then.
  always @(negedge clk_core_out) begin
    if (core_reset === 1'b1 && core_edges_in_reset >= 1) begin
      expect_low(0, "qm_db_ready", qm_db_ready, "in core reset");
      expect_low(1, "cxl_cpl_ready", cxl_cpl_ready, "in core reset");
      expect_low(2, "qm_head_valid", qm_head_valid, "in core reset");
      expect_low(3, "pb_req_valid", pb_req_valid, "in core reset");
      expect_low(4, "cxl_hdr_valid", cxl_hdr_valid, "in core reset");
      expect_low(5, "cxl_data_valid", cxl_data_valid, "in core reset");
    end

    if (core_released && !readies_up) begin
      if (qm_db_ready === 1'b1 || cxl_cpl_ready === 1'b1) begin
        readies_up = 1'b1;
        readies_cycle = core_cycles_after_release;
        $display("INFO qm_db_ready %b and cxl_cpl_ready %b rise after %0d core cycles at %0.3f ns",
                 qm_db_ready, cxl_cpl_ready, readies_cycle, $realtime);
        if (qm_db_ready !== 1'b1 || cxl_cpl_ready !== 1'b1) begin
          failures++;
          $display("FAIL qm_db_ready and cxl_cpl_ready do not rise together");
        end
        if (readies_cycle != READY_CYCLES) begin
          failures++;
          $display("FAIL readies rise after %0d core cycles, expected %0d", readies_cycle, READY_CYCLES);
        end
      end else begin
        expect_low(6, "qm_db_ready", qm_db_ready, "in memory initialisation");
        expect_low(7, "cxl_cpl_ready", cxl_cpl_ready, "in memory initialisation");
      end
    end
  end

  // core_reset follows rst_n
  always @(negedge refclk) begin
    if ($realtime > 0.0 && rst_n === 1'b0 && core_reset !== 1'b1) begin
      failures++;
      if (!low_reported[9]) begin
        low_reported[9] = 1'b1;
        $display("FAIL core_reset = %b at %0.3f ns while rst_n is low", core_reset, $realtime);
      end
    end
  end

  // register domain
  int ref_edges_in_reset;
  int ref_cycles_after_release;
  bit ref_window;

  always @(posedge refclk) begin
    if (ref_rst_n === 1'b1)
      ref_cycles_after_release++;
    else
      ref_edges_in_reset++;
    ref_window = ref_cycles_after_release >= SETTLE_CYCLES;
  end

  always @(negedge refclk) begin
    if (ref_rst_n === 1'b0 && ref_edges_in_reset >= 1)
      expect_low(8, "reg_ack", reg_ack, "in register domain reset");
  end

  // unknown control outputs
  always @(negedge clk_core_out) begin
    if (core_window) begin
      if (!known(qm_db_ready)) report_x(0, "qm_db_ready", qm_db_ready);
      if (!known(qm_head_valid)) report_x(1, "qm_head_valid", qm_head_valid);
      if (!known(pb_req_valid)) report_x(2, "pb_req_valid", pb_req_valid);
      if (!known(cxl_hdr_valid)) report_x(3, "cxl_hdr_valid", cxl_hdr_valid);
      if (!known(cxl_data_valid)) report_x(4, "cxl_data_valid", cxl_data_valid);
      if (!known(cxl_data_last)) report_x(5, "cxl_data_last", cxl_data_last);
      if (!known(cxl_cpl_ready)) report_x(6, "cxl_cpl_ready", cxl_cpl_ready);
    end
  end

  always @(negedge refclk) begin
    if (ref_window && !known(reg_ack)) report_x(7, "reg_ack", reg_ack);
  end

  // asynchronous outputs, from the first sample
  task automatic check_async;
    if (!known(core_reset)) report_x(8, "core_reset", core_reset);
    if (!known(clk_core_out)) report_x(9, "clk_core_out", clk_core_out);
    for (int bit_index = 0; bit_index < 8; bit_index++)
      if (!known(scan_out[bit_index])) report_x(10, "scan_out", scan_out[bit_index]);
  endtask

  always @(negedge refclk) if ($realtime > 0.0) check_async();
  always @(negedge clk_core_out) if ($realtime > 0.0) check_async();

  // register accesses
  // One read is served in the refclk domain at once, the other is carried to
  // the core and waits for the end of memory initialisation.
  task automatic register_read(input logic [15:0] address, input logic [31:0] expected, input string name);
    @(negedge refclk);
    reg_addr = address;
    reg_write = 1'b0;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1)
      @(negedge refclk);
    if (reg_rdata !== expected) begin
      failures++;
      $display("FAIL %0s reads 0x%h, expected 0x%h", name, reg_rdata, expected);
    end else begin
      $display("INFO %0s reads 0x%h at %0.3f ns", name, reg_rdata, $realtime);
    end
    reg_req = 1'b0;
    while (reg_ack !== 1'b0)
      @(negedge refclk);
  endtask

  initial begin
    #(REF_RELEASE_NS);
    repeat (SETTLE_CYCLES + 2) @(negedge refclk);
    register_read(16'h0000, 32'h5053_5201, "ID");
    wait (core_released);
    register_read(16'h0010, 32'h0000_0000, "STALE_CPL_COUNT");
  end

  // run length
  initial begin
    $display("INFO not checked (data): qm_head_data[63:0] pb_req_queue[10:0] pb_req_offset[18:0] pb_req_beats[2:0] cxl_hdr[94:0] cxl_data[511:0] reg_rdata[31:0]");
    fork
      begin
        wait (readies_up);
        repeat (TAIL_CYCLES) @(posedge clk_core_out);
      end
      begin
        #(TIMEOUT_NS);
        failures++;
        $display("FAIL memory initialisation has not ended at %0.3f ns", $realtime);
      end
    join_any
    if (!core_window) begin
      failures++;
      $display("FAIL the core never left reset");
    end
    $display("INFO checked up to %0.3f ns, %0d core cycles after reset release", $realtime, core_cycles_after_release);
    if (failures == 0 && x_seen == 0)
      $display("RESULT PASS");
    else
      $display("RESULT FAIL (%0d unknown samples, %0d other failures)", x_seen, failures);
    $finish;
  end

endmodule
