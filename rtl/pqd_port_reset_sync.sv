module pqd_port_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_port_n
);

  logic first_stage;

  // plain flop: no ASAP7 scan flop has an asynchronous reset
  always_ff @(posedge clk) begin
    first_stage <= rst_n;
  end

  assign rst_port_n = scan_mode ? rst_n : first_stage;

endmodule
