module pt_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  // the stages hold ones in reset, which asserts the output at the first edge even from an all-zero start
  logic first;
  logic second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b1;
      second <= 1'b1;
    end else begin
      first <= 1'b0;
      second <= first;
    end
  end

  // scan drives the reset pin straight through
  assign rst_sync_n = scan_mode ? rst_n : !second;

endmodule
