`timescale 1ns / 1ps

// wedge index width of the level under test
`ifndef SCAN_TB_WEDGE_BITS
`define SCAN_TB_WEDGE_BITS 9
`endif

module scan_tb;

  localparam int CHAINS = 8;
  localparam int REG_CLK_CHAIN = 7;
  localparam int SEEN_BITS = 128;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [11:0] afe_ecs_data = '0;
  logic afe_ecs_valid = 1'b0;
  logic [9:0] afe_rdr_data = '0;
  logic afe_rdr_valid = 1'b0;
  logic [9:0] heater_code;
  logic [`SCAN_TB_WEDGE_BITS-1:0] servo_wedge = '0;
  logic servo_wedge_strobe = 1'b0;
  logic servo_track_change = 1'b0;
  logic [63:0] evt_data;
  logic evt_valid;
  logic evt_ready = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b1;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  pregel_tad dut (.*);

  int length [CHAINS];
  int longest = 0;
  real period_ns = 40.0;
  int window_shifts = 0;
  int failures = 0;
  int cycles;
  bit shifts_with_both [CHAINS];
  logic sent [CHAINS][];
  logic seen [CHAINS][];

  // memory enables in shift, checked with +memories_off
  localparam int MEMORIES = 6;
  localparam string MEMORY_NAMES [MEMORIES] = '{"u_mem_base.u_macro", "u_mem_hmean0.u_macro",
      "u_mem_hmean1.u_macro", "u_mem_hvar0.u_macro", "u_mem_hvar1.u_macro", "u_mem_peak.u_macro"};

  bit memories_off;
  int memory_shifts = 0;
  int memory_enabled [MEMORIES];
  int memory_unknown [MEMORIES];
  int memory_edges [MEMORIES];
  wire memory_clock [MEMORIES];
  wire memory_enable [MEMORIES];

  // the final netlist is flat, where each macro's instance name is one escaped identifier
  assign memory_clock[0] = dut.\u_mem_base.u_macro .A_CLK;
  assign memory_enable[0] = dut.\u_mem_base.u_macro .A_MEN;
  assign memory_clock[1] = dut.\u_mem_hmean0.u_macro .A_CLK;
  assign memory_enable[1] = dut.\u_mem_hmean0.u_macro .A_MEN;
  assign memory_clock[2] = dut.\u_mem_hmean1.u_macro .A_CLK;
  assign memory_enable[2] = dut.\u_mem_hmean1.u_macro .A_MEN;
  assign memory_clock[3] = dut.\u_mem_hvar0.u_macro .A_CLK;
  assign memory_enable[3] = dut.\u_mem_hvar0.u_macro .A_MEN;
  assign memory_clock[4] = dut.\u_mem_hvar1.u_macro .A_CLK;
  assign memory_enable[4] = dut.\u_mem_hvar1.u_macro .A_MEN;
  assign memory_clock[5] = dut.\u_mem_peak.u_macro .A_CLK;
  assign memory_enable[5] = dut.\u_mem_peak.u_macro .A_MEN;

  // a rise to or from an unknown level counts as an edge, since it may clock the memory
  for (genvar memory = 0; memory < MEMORIES; memory++) begin : g_memory
    always @(posedge memory_clock[memory])
      if (scan_en === 1'b1)
        memory_edges[memory]++;
  end

  // enables as a memory would take them at the clk edge of each shift; an unknown one may access it
  function automatic void sample_memories();
    memory_shifts++;
    for (int memory = 0; memory < MEMORIES; memory++)
      if (memory_enable[memory] === 1'b1)
        memory_enabled[memory]++;
      else if (memory_enable[memory] !== 1'b0)
        memory_unknown[memory]++;
  endfunction

  function automatic logic pattern_bit(input int pass, input int chain, input int index);
    logic [31:0] value;
    value = 32'(index) * 32'h9E37_79B1 + 32'(chain + 1) * 32'h85EB_CA77 + 32'(pass) * 32'hC2B2_AE3D;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B_3C6D;
    value = value ^ (value >> 13);
    return value[11];
  endfunction

  // smallest shift count at which the sent pattern reappears, or 0
  function automatic int emerges_after(input int chain);
    for (int delay = 1; delay <= cycles - 32; delay++) begin
      bit matched = 1'b1;
      for (int t = delay; t < cycles && matched; t++)
        matched = (seen[chain][t] === sent[chain][t - delay]);
      if (matched)
        return delay;
    end
    return 0;
  endfunction

  task automatic shift(input int pass, input bit pulse_clk, input bit pulse_reg_clk, input string name);
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[cycles];
      seen[chain] = new[cycles];
    end

    // inputs change after the falling edge, outputs are read just ahead of the rising edge
    for (int t = 0; t < cycles; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][t] = pattern_bit(pass, chain, t);
        scan_in[chain] = sent[chain][t];
      end
      #(period_ns / 2.0 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain][t] = scan_out[chain];
      #1.0;
      if (pulse_clk && scan_en === 1'b1)
        sample_memories();
      clk = pulse_clk;
      reg_clk = pulse_reg_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
      reg_clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      bit own_clock;
      int unknown;
      int delay;
      own_clock = (chain == REG_CLK_CHAIN) ? pulse_reg_clk : pulse_clk;
      if (!own_clock)
        continue;
      unknown = 0;
      for (int t = length[chain]; t < cycles; t++)
        unknown += $isunknown(seen[chain][t]);
      delay = emerges_after(chain);
      if (pulse_clk && pulse_reg_clk)
        shifts_with_both[chain] = (delay == length[chain]);
      if (delay == length[chain]) begin
        $display("%s: chain %0d passed %0d bits intact through %0d flops", name, chain, cycles - delay, delay);
      end else begin
        failures++;
        if (delay == 0 && shifts_with_both[chain] && !(pulse_clk && pulse_reg_clk))
          $error("%s: chain %0d shifts only while both clocks run, so it holds flops of both clocks", name, chain);
        else if (delay == 0)
          $error("%s: chain %0d is broken, its pattern does not emerge within %0d shifts (%0d unknown bits)", name,
                 chain, cycles - 32, unknown);
        else
          $error("%s: chain %0d passes its pattern through %0d flops, the flow records %0d", name, chain, delay,
                 length[chain]);
      end
    end
  endtask

  function automatic int check_memories(input string mode);
    int failed = 0;
    if (memory_shifts == 0) begin
      $error("no clk shift cycle was run, so no memory was checked");
      return MEMORIES;
    end
    for (int memory = 0; memory < MEMORIES; memory++) begin
      $display("%s MEMORY %s: %0d shift cycles, enabled in %0d, unknown in %0d, %0d rising edges of A_CLK", mode,
               MEMORY_NAMES[memory], memory_shifts, memory_enabled[memory], memory_unknown[memory],
               memory_edges[memory]);
      if (memory_enabled[memory] != 0 || memory_unknown[memory] != 0)
        $error("%s: A_MEN is not low at %0d of %0d shift cycles", MEMORY_NAMES[memory],
               memory_enabled[memory] + memory_unknown[memory], memory_shifts);
      if (memory_edges[memory] != 0)
        $error("%s: A_CLK rose %0d times while shifting", MEMORY_NAMES[memory], memory_edges[memory]);
      if (memory_enabled[memory] != 0 || memory_unknown[memory] != 0 || memory_edges[memory] != 0)
        failed++;
    end
    return failed;
  endfunction

  task automatic conclude(input string mode, input string passed);
    int memory_failures;
    memory_failures = memories_off ? check_memories(mode) : 0;
    if (failures == 0 && memory_failures == 0)
      $display("%s PASS: %s", mode, passed);
    else if (memory_failures == 0)
      $display("%s FAIL: %0d chain checks failed", mode, failures);
    else
      $display("%s FAIL: %0d chain checks and %0d memory checks failed", mode, failures, memory_failures);
    $finish;
  endtask

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $error("no length for chain %0d: give +length%0d=N from the flow's record", chain, chain);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = 2 * longest + SEEN_BITS;
    void'($value$plusargs("period_ns=%f", period_ns));
    memories_off = $test$plusargs("memories_off");

    // activity window: both clocks, ending the given number of shifts after the longest chain is full
    if ($value$plusargs("window_shifts=%d", window_shifts)) begin
      cycles = longest + window_shifts;
      $display("SHIFT WINDOW %0.0f ns to %0.0f ns, %0d shifts at %0.1f ns", longest * period_ns, cycles * period_ns,
               window_shifts, period_ns);
      shift(0, 1'b1, 1'b1, "both clocks");
      conclude("SHIFT", $sformatf("%0d chains shifted over the window", CHAINS));
    end

    // both clocks together, then each alone, where a chain that needs the other clock stops
    shift(0, 1'b1, 1'b1, "both clocks");
    shift(1, 1'b1, 1'b0, "clk alone");
    shift(2, 1'b0, 1'b1, "reg_clk alone");

    conclude("SCAN", $sformatf("%0d chains flushed at %0.0f ns", CHAINS, period_ns));
  end

endmodule
