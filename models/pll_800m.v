`timescale 1ns/1ps

module pll_800m (
  input  wire       refclk,
  input  wire [7:0] cfg,
  output wire       clk_out,
  output reg        lock
);

  reg [7:0] cfg_seen;
  reg [6:0] ref_cycles;
  reg       oscillator;
  real      half_period;

  initial begin
    cfg_seen = 8'h00;
    ref_cycles = 7'd0;
    lock = 1'b0;
    oscillator = 1'b0;
  end

  // lock counting restarts on any change of cfg, without waiting for refclk
  always @(posedge refclk or cfg) begin
    if (cfg !== cfg_seen) begin
      cfg_seen <= cfg;
      ref_cycles <= 7'd0;
      lock <= 1'b0;
    end else if (refclk === 1'b1 && ref_cycles != 7'd64) begin
      ref_cycles <= ref_cycles + 7'd1;
      if (ref_cycles == 7'd63 && ^cfg !== 1'bx)
        lock <= 1'b1;
    end
  end

  // Output period 10 ns / cfg, each half period rounded to 1 ps by the time precision
  // (3,334 ps at cfg 3). Lock rises on a refclk edge, and the first output edge follows it by
  // the 60 ps output latency. Where the half period is exact (cfg 1, 2, 4, 5 and 8), every cfg-th
  // output edge therefore lags a refclk edge by that latency.
  always begin
    oscillator = 1'b0;
    wait (lock === 1'b1);
    half_period = 5.0 / ((cfg == 8'd0) ? 1.0 : $itor(cfg));
    #0.060;
    while (lock === 1'b1) begin
      oscillator = 1'b1;
      #(half_period) oscillator = 1'b0;
      #(half_period);
    end
  end

  assign clk_out = oscillator & lock;

endmodule
