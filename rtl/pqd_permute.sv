module pqd_permute (
  input  logic         clk,
  input  logic         scan_mode,
  input  logic         s5_valid,
  input  logic [255:0] weights,
  input  logic [159:0] select,
  output logic [255:0] tile_data
);

  logic         s6_clk;
  logic [255:0] crossbar;

  // output byte j takes weight select[j]
  // Each select is decoded once and the decode is shared by the byte's eight
  // bits, which keeps every bit an AND-OR of 32 terms.
  for (genvar j = 0; j < 32; j++) begin : g_byte
    logic [31:0] source;

    assign source = 32'b1 << select[5*j+:5];

    for (genvar b = 0; b < 8; b++) begin : g_bit
      logic [31:0] column;

      for (genvar i = 0; i < 32; i++) begin : g_source
        assign column[i] = weights[8*i+b];
      end

      assign crossbar[8*j+b] = |(source & column);
    end
  end

  // s6 tile register
  pqd_clock_gate u_gate_s6 (
    .clk       (clk),
    .enable    (s5_valid),
    .scan_mode (scan_mode),
    .gated_clk (s6_clk)
  );

  always_ff @(posedge s6_clk) begin
    tile_data <= crossbar;
  end

endmodule
