`timescale 1ns / 1ps

// the level's top-level bench
`ifndef RESET_TB_BENCH
`define RESET_TB_BENCH pregel_tad_tb
`endif

module reset_tb;

  `RESET_TB_BENCH bench ();

  bit clk_reset_seen = 1'b0;
  bit reg_reset_seen = 1'b0;
  bit first_shown = 1'b0;
  int clk_checks = 0;
  int reg_checks = 0;
  int faults = 0;

  always @(negedge bench.rst_n)
    clk_reset_seen = 1'b1;

  always @(negedge bench.reg_rst_n)
    reg_reset_seen = 1'b1;

  // outputs are read at the falling edges, where the bench reads them
  always @(negedge bench.clk) begin
    if (clk_reset_seen && reg_reset_seen) begin
      clk_checks++;
      if (!first_shown) begin
        first_shown = 1'b1;
        $display("first clk edge after both resets, %0.3f ns: evt_valid %b heater_code %b reg_ack %b", $realtime,
                 bench.evt_valid, bench.heater_code, bench.reg_ack);
      end
      if ($isunknown(bench.evt_valid) || $isunknown(bench.heater_code)) begin
        faults++;
        if (faults <= 10)
          $display("RESET FAIL %0.3f ns: evt_valid %b heater_code %b", $realtime, bench.evt_valid, bench.heater_code);
      end
    end
  end

  always @(negedge bench.reg_clk) begin
    if (clk_reset_seen && reg_reset_seen) begin
      reg_checks++;
      if ($isunknown(bench.reg_ack)) begin
        faults++;
        if (faults <= 10)
          $display("RESET FAIL %0.3f ns: reg_ack %b", $realtime, bench.reg_ack);
      end
    end
  end

  final begin
    if (clk_checks == 0 || reg_checks == 0)
      $display("RESET FAIL: the run never asserted both resets, so no output was checked");
    else if (faults == 0)
      $display("RESET PASS: evt_valid, heater_code and reg_ack known at %0d clk and %0d reg_clk edges after both resets",
               clk_checks, reg_checks);
    else
      $display("RESET FAIL: %0d unknown control outputs after both resets", faults);
  end

endmodule
