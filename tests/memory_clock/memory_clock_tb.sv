`timescale 1ns / 1ps

// the level's top-level bench
`ifndef MEMORY_CLOCK_BENCH_TOP
`define MEMORY_CLOCK_BENCH_TOP pregel_tad_tb
`endif

module memory_clock_tb;

  `MEMORY_CLOCK_BENCH_TOP bench ();

  localparam int MEMORIES = 6;
  localparam string MEMORY_NAMES [MEMORIES] = '{"u_mem_base", "u_mem_hmean0", "u_mem_hmean1", "u_mem_hvar0",
      "u_mem_hvar1", "u_mem_peak"};

  wire memory_clock [MEMORIES];
  wire [MEMORIES-1:0] memory_enable;

  // macro pins, where the flat netlist names each macro instance with one escaped identifier
`ifdef MEMORY_CLOCK_NETLIST
  assign memory_clock[0] = bench.dut.\u_mem_base.u_macro .A_CLK;
  assign memory_enable[0] = bench.dut.\u_mem_base.u_macro .A_MEN;
  assign memory_clock[1] = bench.dut.\u_mem_hmean0.u_macro .A_CLK;
  assign memory_enable[1] = bench.dut.\u_mem_hmean0.u_macro .A_MEN;
  assign memory_clock[2] = bench.dut.\u_mem_hmean1.u_macro .A_CLK;
  assign memory_enable[2] = bench.dut.\u_mem_hmean1.u_macro .A_MEN;
  assign memory_clock[3] = bench.dut.\u_mem_hvar0.u_macro .A_CLK;
  assign memory_enable[3] = bench.dut.\u_mem_hvar0.u_macro .A_MEN;
  assign memory_clock[4] = bench.dut.\u_mem_hvar1.u_macro .A_CLK;
  assign memory_enable[4] = bench.dut.\u_mem_hvar1.u_macro .A_MEN;
  assign memory_clock[5] = bench.dut.\u_mem_peak.u_macro .A_CLK;
  assign memory_enable[5] = bench.dut.\u_mem_peak.u_macro .A_MEN;
`else
  assign memory_clock[0] = bench.dut.u_mem_base.u_macro.A_CLK;
  assign memory_enable[0] = bench.dut.u_mem_base.u_macro.A_MEN;
  assign memory_clock[1] = bench.dut.u_mem_hmean0.u_macro.A_CLK;
  assign memory_enable[1] = bench.dut.u_mem_hmean0.u_macro.A_MEN;
  assign memory_clock[2] = bench.dut.u_mem_hmean1.u_macro.A_CLK;
  assign memory_enable[2] = bench.dut.u_mem_hmean1.u_macro.A_MEN;
  assign memory_clock[3] = bench.dut.u_mem_hvar0.u_macro.A_CLK;
  assign memory_enable[3] = bench.dut.u_mem_hvar0.u_macro.A_MEN;
  assign memory_clock[4] = bench.dut.u_mem_hvar1.u_macro.A_CLK;
  assign memory_enable[4] = bench.dut.u_mem_hvar1.u_macro.A_MEN;
  assign memory_clock[5] = bench.dut.u_mem_peak.u_macro.A_CLK;
  assign memory_enable[5] = bench.dut.u_mem_peak.u_macro.A_MEN;
`endif

  // Without delays the gated edge falls into the same time step as the clk edge, after the enable
  // registers may already have moved. The enables are therefore taken in the step before the edge.
  clocking at_edge @(posedge bench.clk);
    input memory_enable;
  endclocking

  bit ungated;
  bit idle_run;
  bit armed = 1'b0;
  bit edge_seen = 1'b0;
  int cycles = 0;
  int clocked_cycles = 0;
  int window_edges [MEMORIES];
  int enabled_cycles [MEMORIES];
  int clock_edges [MEMORIES];
  int idle_edges [MEMORIES];
  int missed_edges [MEMORIES];
  int extra_edges [MEMORIES];
  int unknown_enables [MEMORIES];
  int unknown_clocks [MEMORIES];
  int stray_edges [MEMORIES];

  initial begin
    ungated = $test$plusargs("ungated");
    idle_run = $test$plusargs("idle_run");
  end

  // A cycle's edges are counted from the rising clk edge, the gated edge of the same step included, to
  // the falling edge, which closes the cycle. An edge of A_CLK while clk is low is counted apart as stray.
  for (genvar memory = 0; memory < MEMORIES; memory++) begin : g_memory
    always @(posedge memory_clock[memory])
      if (armed && memory_clock[memory] === 1'b1) begin
        if (bench.clk === 1'b1)
          window_edges[memory]++;
        else
          stray_edges[memory]++;
      end

    always @(memory_clock[memory])
      if (armed && $isunknown(memory_clock[memory]))
        unknown_clocks[memory]++;
  end

  always @(at_edge)
    edge_seen = 1'b1;

  always @(negedge bench.clk) begin
    logic [MEMORIES-1:0] enables;
    bit clocked;
    enables = at_edge.memory_enable;
    if (armed && edge_seen) begin
      cycles++;
      clocked = 1'b0;
      for (int memory = 0; memory < MEMORIES; memory++) begin
        clock_edges[memory] += window_edges[memory];
        if (window_edges[memory] > 0)
          clocked = 1'b1;
        if (window_edges[memory] > 1)
          extra_edges[memory]++;
        if ($isunknown(enables[memory])) begin
          unknown_enables[memory]++;
        end else if (enables[memory]) begin
          enabled_cycles[memory]++;
          if (window_edges[memory] == 0)
            missed_edges[memory]++;
        end
        if (enables === '0)
          idle_edges[memory] += window_edges[memory];
      end
      clocked_cycles += clocked;
    end
    for (int memory = 0; memory < MEMORIES; memory++)
      window_edges[memory] = 0;

    // counting starts with the first cycle that begins after rst_n has been asserted
    armed = bench.clk_reset_seen;
    edge_seen = 1'b0;
  end

  final begin
    int faults;
    int enabled_total;
    int edges_total;
    faults = 0;
    enabled_total = 0;
    edges_total = 0;
    for (int memory = 0; memory < MEMORIES; memory++) begin
      $display("MEMORY %s: %0d cycles enabled, %0d clock edges, %0d with every enable low, %0d missed, %0d extra, %s",
               MEMORY_NAMES[memory], enabled_cycles[memory], clock_edges[memory], idle_edges[memory],
               missed_edges[memory], extra_edges[memory],
               $sformatf("%0d stray, %0d unknown enables, %0d unknown clocks", stray_edges[memory],
                         unknown_enables[memory], unknown_clocks[memory]));
      enabled_total += enabled_cycles[memory];
      edges_total += clock_edges[memory];
      if (missed_edges[memory] > 0) begin
        faults++;
        $display("MEMORY CLOCK FAIL %s: no A_CLK edge in %0d of %0d cycles with A_MEN high", MEMORY_NAMES[memory],
                 missed_edges[memory], enabled_cycles[memory]);
      end
      if (extra_edges[memory] > 0 || stray_edges[memory] > 0) begin
        faults++;
        $display("MEMORY CLOCK FAIL %s: %0d cycles with more than one A_CLK edge, %0d edges while clk was low",
                 MEMORY_NAMES[memory], extra_edges[memory], stray_edges[memory]);
      end
      if (unknown_enables[memory] > 0 || unknown_clocks[memory] > 0) begin
        faults++;
        $display("MEMORY CLOCK FAIL %s: A_MEN unknown in %0d cycles, A_CLK unknown %0d times", MEMORY_NAMES[memory],
                 unknown_enables[memory], unknown_clocks[memory]);
      end
      if (idle_edges[memory] > 0 && !ungated) begin
        faults++;
        $display("MEMORY CLOCK FAIL %s: %0d A_CLK edges in cycles with every A_MEN low", MEMORY_NAMES[memory],
                 idle_edges[memory]);
      end
    end

    if (cycles > 0)
      $display("MEMORY CLOCK ACTIVITY %s: memory clock runs in %0d of %0d cycles (%0.2f%%)", bench.test_name,
               clocked_cycles, cycles, 100.0 * clocked_cycles / cycles);

    if (cycles == 0) begin
      faults++;
      $display("MEMORY CLOCK FAIL: no clk cycle after the reset was seen");
    end else if (idle_run && (enabled_total > 0 || (edges_total > 0 && !ungated))) begin
      faults++;
      $display("MEMORY CLOCK FAIL: %0d enabled cycles and %0d A_CLK edges of the six memories in a run that uses none",
               enabled_total, edges_total);
    end else if (!idle_run && (enabled_total == 0 || edges_total == 0)) begin
      faults++;
      $display("MEMORY CLOCK FAIL: %0d enabled cycles and %0d A_CLK edges of the six memories, so nothing was checked",
               enabled_total, edges_total);
    end

    if (faults == 0 && idle_run)
      $display("MEMORY CLOCK PASS %s: no memory enabled%s over %0d cycles", bench.test_name,
               ungated ? "" : " or clocked", cycles);
    else if (faults == 0)
      $display("MEMORY CLOCK PASS %s: every enabled cycle clocked its memory over %0d cycles%s", bench.test_name,
               cycles, ungated ? ", idle edges allowed" : "");
    else
      $display("MEMORY CLOCK FAIL %s: %0d memory clock checks failed", bench.test_name, faults);
  end

endmodule
