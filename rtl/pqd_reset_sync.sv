module pqd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n,
  output logic rst_core_n
);

  logic first_stage;
  logic second_stage;

  // plain flops: no ASAP7 scan flop has an asynchronous reset
  always_ff @(posedge clk) begin
    first_stage <= rst_n;
    second_stage <= first_stage;
  end

  // rst_sync_n is the second stage without the scan bypass: it gates TREADY,
  // which must change only at clk edges in scan mode too. The first stage
  // feeds the second stage alone.
  assign rst_sync_n = second_stage;
  assign rst_core_n = scan_mode ? rst_n : second_stage;

endmodule
