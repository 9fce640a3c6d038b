module pqd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_port_n,
  output logic rst_core_n
);

  logic first_stage;
  logic second_stage;

  // plain flops: no ASAP7 scan flop has an asynchronous reset
  always_ff @(posedge clk) begin
    first_stage <= rst_n;
    second_stage <= first_stage;
  end

  // rst_port_n is the first stage itself, so that TREADY's clear and the core
  // reset come from one sample of rst_n and TREADY falls one edge ahead of the
  // core reset even when that sample goes metastable.
  assign rst_port_n = scan_mode ? rst_n : first_stage;
  assign rst_core_n = scan_mode ? rst_n : second_stage;

endmodule
