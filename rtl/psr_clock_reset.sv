module psr_clock_reset #(
  parameter int UNIT_RESETS = 10,
  parameter int INIT_COPIES = 25
) (
  input  logic        refclk,
  input  logic        test_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        ref_rst_n,
  input  logic        pll_clk,
  input  logic        pll_lock,
  input  logic [7:0]  pll_config,
  output logic [7:0]  pll_cfg,
  output logic        clk_core,
  output logic [UNIT_RESETS-1:0] rst_n_unit,
  output logic        clk_ref,
  output logic        rst_n_ref,
  output logic        core_reset,
  output logic        lock_ref,
  output logic [2:0]  epoch,
  output logic        init_busy,
  output logic [INIT_COPIES-1:0] init_busy_copy,
  output logic [10:0] init_addr
);

  localparam logic [7:0] PLL_RESET_CONFIG = 8'h08;

  logic core_arst_n;
  logic rst_n_core;
  logic rst_n_init;
  logic [UNIT_RESETS:0] reset_pipe;
  logic core_out_n;
  logic init_end;
  logic init_clk;
  logic epoch_clk;

  // test clock muxes
  psr_clock_mux u_core_clock_mux (
    .func_clk  (pll_clk),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .clk_out   (clk_core)
  );

  psr_clock_mux u_ref_clock_mux (
    .func_clk  (refclk),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .clk_out   (clk_ref)
  );

  // reset synchronisers
  // Loss of lock resets the core at once, because its clock stops while the PLL relocks.
  assign core_arst_n = rst_n & (pll_lock | test_mode);

  psr_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .arst_n    (core_arst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_core)
  );

  psr_reset_sync u_ref_reset_sync (
    .clk       (clk_ref),
    .arst_n    (ref_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_ref)
  );

  // A second synchroniser on the same reset drives the core_reset pin, so that its release
  // leaves from flops placed at the pin rather than from the synchroniser by the PLL.
  psr_reset_sync u_core_reset_out_sync (
    .clk       (clk_core),
    .arst_n    (core_arst_n),
    .test_mode (test_mode),
    .rst_n_out (core_out_n)
  );

  assign core_reset = ~core_out_n;

  // lock into refclk
  psr_sync #(.WIDTH(1)) u_lock_sync (
    .clk   (clk_ref),
    .rst_n (rst_n_ref),
    .d     (pll_lock),
    .q     (lock_ref)
  );

  // The PLL sees its reset configuration as soon as the refclk domain enters reset, and for
  // the whole of test mode, whatever the scan chains leave in PLL_CONFIG.
  assign pll_cfg = (test_mode | ~rst_n_ref) ? PLL_RESET_CONFIG : pll_config;

  // reset epoch
  // The epoch has no reset, so it survives every core reset. It advances when memory init ends,
  // so resets that come during init, when nothing is outstanding, do not use up epochs.
  assign init_end = rst_n_init & init_busy & (init_addr == 11'd2047);

  psr_clock_gate u_epoch_gate (
    .clk     (clk_core),
    .en      (init_end),
    .test_en (scan_en),
    .gclk    (epoch_clk)
  );

  always_ff @(posedge epoch_clk) begin
    epoch <= epoch + 3'd1;
  end

  // reset distribution
  // The synchronous core reset reaches every flop of the die. One pipeline flop for each unit
  // gives each unit its own net. The copies assert with the synchroniser and all release one
  // cycle after it, and the init counter takes a copy too, so units leave reset as init starts.
  for (genvar unit = 0; unit <= UNIT_RESETS; unit++) begin : g_unit_reset_sync
    psr_reset_pipe u_pipe (
      .clk       (clk_core),
      .rst_n_in  (rst_n_core),
      .rst_n_out (reset_pipe[unit])
    );
  end

  assign rst_n_unit = reset_pipe[UNIT_RESETS-1:0];
  assign rst_n_init = reset_pipe[UNIT_RESETS];

  // memory init counter
  psr_clock_gate u_init_gate (
    .clk     (clk_core),
    .en      (init_busy | ~rst_n_init),
    .test_en (scan_en),
    .gclk    (init_clk)
  );

  always_ff @(posedge init_clk) begin
    if (!rst_n_init) begin
      init_busy <= 1'b1;
      init_addr <= '0;
    end else begin
      init_addr <= init_addr + 11'd1;
      if (init_addr == 11'd2047)
        init_busy <= 1'b0;
    end
  end

  // init_busy copies
  // One flop selecting the ports of every SRAM missed setup across the die, so each group of
  // SRAMs gets an equal copy on the free-running clock, which synthesis is told to keep.
  for (genvar copy = 0; copy < INIT_COPIES; copy++) begin : g_init_busy_copy
    always_ff @(posedge clk_core) begin
      init_busy_copy[copy] <= ~rst_n_init | (init_busy_copy[copy] & ~init_end);
    end
  end

endmodule
