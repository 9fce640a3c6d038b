module pqd_scale_lane (
  input  logic       clk,
  input  logic       scan_mode,
  input  logic       s3_valid,
  input  logic [7:0] weight,
  input  logic [7:0] scale,
  input  logic       patch_enable,
  input  logic [4:0] patch_position,
  input  logic [4:0] weight_index,
  input  logic       s4_valid,
  input  logic [7:0] patch_value,
  output logic [7:0] result
);

  logic       s4_clk;
  logic       s5_clk;

  logic       weight_normal;
  logic       scale_normal;
  logic [3:0] weight_significand;
  logic [3:0] scale_significand;
  logic [3:0] weight_exponent;
  logic [3:0] scale_exponent;
  logic       weight_nan;
  logic       scale_nan;
  logic       weight_zero;
  logic       scale_zero;

  logic       sign_q;
  logic       nan_q;
  logic       zero_q;
  logic       hit_q;
  logic [7:0] product_q;
  logic [4:0] exponent_q;

  logic [2:0] lead;
  logic [2:0] mantissa;
  logic       guard;
  logic       sticky;
  logic [5:0] lead_exponent;
  logic       normal;
  logic [4:0] biased_exponent;
  logic       normal_round;
  logic [7:0] unrounded_code;
  logic [6:0] normal_code;
  logic       saturate;
  logic [3:0] subnormal_shift;
  logic [10:0] subnormal_aligned;
  logic       subnormal_round;
  logic [3:0] subnormal_code;
  logic [6:0] magnitude;
  logic [7:0] result_d;

  pqd_clock_gate u_gate_s4 (
    .clk       (clk),
    .enable    (s3_valid),
    .scan_mode (scan_mode),
    .gated_clk (s4_clk)
  );

  pqd_clock_gate u_gate_s5 (
    .clk       (clk),
    .enable    (s4_valid),
    .scan_mode (scan_mode),
    .gated_clk (s5_clk)
  );

  // operand fields
  assign weight_normal = |weight[6:3];
  assign scale_normal = |scale[6:3];
  assign weight_significand = {weight_normal, weight[2:0]};
  assign scale_significand = {scale_normal, scale[2:0]};
  assign weight_exponent = {weight[6:4], weight[3] | ~weight_normal};
  assign scale_exponent = {scale[6:4], scale[3] | ~scale_normal};
  assign weight_nan = &weight[6:0];
  assign scale_nan = &scale[6:0];
  assign weight_zero = ~|weight[6:0];
  assign scale_zero = ~|scale[6:0];

  // s4: sign, exponent sum, significand product
  // Two subnormal operands give at most 2^-12.4, below half the smallest
  // subnormal, so that case is flagged as zero here and S5 can assume a
  // product of at least 8.
  always_ff @(posedge s4_clk) begin
    sign_q <= weight[7] ^ scale[7];
    nan_q <= weight_nan | scale_nan;
    zero_q <= weight_zero | scale_zero | (~weight_normal & ~scale_normal);
    hit_q <= patch_enable & (patch_position == weight_index);
    product_q <= {4'b0000, weight_significand} * {4'b0000, scale_significand};
    exponent_q <= {1'b0, weight_exponent} + {1'b0, scale_exponent};
  end

  // leading one of the product, with the bits below it split for rounding
  always_comb begin
    casez (product_q[7:4])
      4'b1???: begin
        lead = 3'd4;
        mantissa = product_q[6:4];
        guard = product_q[3];
        sticky = |product_q[2:0];
      end
      4'b01??: begin
        lead = 3'd3;
        mantissa = product_q[5:3];
        guard = product_q[2];
        sticky = |product_q[1:0];
      end
      4'b001?: begin
        lead = 3'd2;
        mantissa = product_q[4:2];
        guard = product_q[1];
        sticky = product_q[0];
      end
      4'b0001: begin
        lead = 3'd1;
        mantissa = product_q[3:1];
        guard = product_q[0];
        sticky = 1'b0;
      end
      default: begin
        lead = 3'd0;
        mantissa = product_q[2:0];
        guard = 1'b0;
        sticky = 1'b0;
      end
    endcase
  end

  // normal result
  // Saturation is decided on the unrounded code so that it does not wait
  // for the rounding carry.
  assign lead_exponent = {3'b000, lead} + {1'b0, exponent_q};
  assign normal = lead_exponent >= 6'd11;
  assign biased_exponent = lead_exponent[4:0] - 5'd10;
  assign normal_round = guard & (sticky | mantissa[0]);
  assign unrounded_code = {biased_exponent, mantissa};
  assign normal_code = unrounded_code[6:0] + {6'b000000, normal_round};
  assign saturate = (unrounded_code >= 8'd127) | ((unrounded_code == 8'd126) & normal_round);

  // subnormal result
  assign subnormal_shift = 4'd11 - exponent_q[3:0];
  assign subnormal_aligned = 11'({product_q, 8'h00} >> subnormal_shift);
  assign subnormal_round = subnormal_aligned[7] & (subnormal_aligned[8] | (|subnormal_aligned[6:0]));
  assign subnormal_code = {1'b0, subnormal_aligned[10:8]} + {3'b000, subnormal_round};

  // special values, saturation and patch
  always_comb begin
    if (nan_q) begin
      magnitude = 7'h7f;
    end else if (zero_q) begin
      magnitude = 7'h00;
    end else if (!normal) begin
      magnitude = {3'b000, subnormal_code};
    end else if (saturate) begin
      magnitude = 7'h7e;
    end else begin
      magnitude = normal_code;
    end
  end

  assign result_d = hit_q ? patch_value : {sign_q, magnitude};

  // s5
  always_ff @(posedge s5_clk) begin
    result <= result_d;
  end

endmodule
