module pqd_status_snapshot (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic [15:0] malformed_count,
  input  logic [15:0] config_count,
  output logic [31:0] snapshot,
  output logic        acknowledge
);

  logic hold_sync;

  pqd_sync u_hold_sync (
    .clk (clk),
    .d   (hold),
    .q   (hold_sync)
  );

  // the copy is frozen before the acknowledge rises and stays so until it falls
  always_ff @(posedge clk) begin
    if (!hold_sync) begin
      snapshot <= {config_count, malformed_count};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= hold_sync;
    end
  end

endmodule
