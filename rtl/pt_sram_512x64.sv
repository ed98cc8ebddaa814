module pt_sram_x64 (
  input  logic        clk,
  input  logic        macro_clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic        read,
  input  logic [8:0]  address,
  input  logic        host_select,
  input  logic [63:0] datapath_data,
  input  logic [63:0] host_data,
  input  logic        capture,
  output logic [63:0] data,
  output logic        macro_enable
);

  logic [63:0] write_data;
  logic [63:0] read_data;

  // 512 words, for a 9-bit wedge index
  if (pt_config::WEDGE_BITS != 9) begin : g_depth
    $error("512-word memory with pt_config::WEDGE_BITS = %0d", pt_config::WEDGE_BITS);
  end

  assign write_data = host_select ? host_data : datapath_data;

  // held off while the chains shift, so that scan data neither reads nor writes the memory; the memory
  // clock gate of the top opens on the OR of the six enables
  assign macro_enable = enable & ~scan_en;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (macro_enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  ({64{1'b0}}),
    .A_BIST_BM   ({64{1'b0}})
  );

  // capture register, straight from the macro outputs
  logic capture_clk;

  pt_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (capture),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    data <= read_data;
  end

endmodule
