module pt_afe_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [11:0] afe_ecs_data,
  input  logic        afe_ecs_valid,
  input  logic [9:0]  afe_rdr_data,
  input  logic        afe_rdr_valid,
  input  logic        proc_en,
  input  logic        wedge_seen,
  output logic        ecs_accept,
  output logic [11:0] ecs_sample,
  output logic        ecs_drop,
  output logic        rdr_accept,
  output logic [9:0]  rdr_sample,
  output logic        rdr_drop
);

  // pin registers
  logic ecs_strobe;
  logic rdr_strobe;
  logic ecs_clk;
  logic rdr_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ecs_strobe <= 1'b0;
      rdr_strobe <= 1'b0;
    end else begin
      ecs_strobe <= afe_ecs_valid;
      rdr_strobe <= afe_rdr_valid;
    end
  end

  pt_clock_gate u_ecs_gate (
    .clk     (clk),
    .enable  (afe_ecs_valid),
    .scan_en (scan_en),
    .gclk    (ecs_clk)
  );

  pt_clock_gate u_rdr_gate (
    .clk     (clk),
    .enable  (afe_rdr_valid),
    .scan_en (scan_en),
    .gclk    (rdr_clk)
  );

  always_ff @(posedge ecs_clk) begin
    ecs_sample <= afe_ecs_data;
  end

  always_ff @(posedge rdr_clk) begin
    rdr_sample <= afe_rdr_data;
  end

  // spacing check, seven cycles after each accepted strobe
  logic       ecs_open;
  logic       rdr_open;
  logic [2:0] ecs_guard;
  logic [2:0] rdr_guard;

  assign ecs_open = ecs_strobe & proc_en & wedge_seen;
  assign rdr_open = rdr_strobe & proc_en & wedge_seen;
  assign ecs_accept = ecs_open & (ecs_guard == 3'd0);
  assign rdr_accept = rdr_open & (rdr_guard == 3'd0);
  assign ecs_drop = ecs_open & (ecs_guard != 3'd0);
  assign rdr_drop = rdr_open & (rdr_guard != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ecs_guard <= '0;
      rdr_guard <= '0;
    end else begin
      if (ecs_accept) begin
        ecs_guard <= 3'd7;
      end else if (ecs_guard != 3'd0) begin
        ecs_guard <= ecs_guard - 3'd1;
      end
      if (rdr_accept) begin
        rdr_guard <= 3'd7;
      end else if (rdr_guard != 3'd0) begin
        rdr_guard <= rdr_guard - 3'd1;
      end
    end
  end

endmodule
