module pqd_bist (
  input  logic         clk,
  input  logic         reset,
  input  logic         bist_start,
  output logic         active,
  output logic         bank_ce,
  output logic         bank_we,
  output logic [7:0]   bank_addr,
  output logic         bank_wdata,
  output logic         read_pending,
  input  logic [255:0] read_data,
  output logic         done,
  output logic [3:0]   fail
);

  logic       start_q;
  logic       active_q;
  logic [2:0] element_q;
  logic       phase_q;
  logic [7:0] count_q;
  logic       read_s2_q;
  logic       expect_s2_q;
  logic       last_s2_q;
  logic       read_s3_q;
  logic       expect_s3_q;
  logic       last_s3_q;
  logic       done_q;
  logic [3:0] fail_q;

  logic       single;
  logic       write_op;
  logic       descending;
  logic       last_op;
  logic [3:0] mismatch;

  // March C-, one bank operation per cycle:
  // element 0 w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 r0
  assign single = (element_q == 3'd0) | (element_q == 3'd5);
  assign write_op = (element_q == 3'd0) | phase_q;
  assign descending = (element_q == 3'd3) | (element_q == 3'd4);
  assign last_op = (element_q == 3'd5) & (&count_q);

  assign active = active_q;
  assign bank_ce = active_q;
  assign bank_we = active_q & write_op;
  assign bank_addr = count_q ^ {8{descending}};
  assign bank_wdata = element_q[0];

  // sequencer
  always_ff @(posedge clk) begin
    if (reset) begin
      start_q <= 1'b0;
      active_q <= 1'b0;
    end else begin
      start_q <= bist_start;
      if (start_q) begin
        active_q <= 1'b1;
      end else if (last_op) begin
        active_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_q) begin
      element_q <= 3'd0;
      phase_q <= 1'b0;
      count_q <= 8'd0;
    end else if (active_q) begin
      if (single | phase_q) begin
        phase_q <= 1'b0;
        count_q <= count_q + 8'd1;
        if (&count_q) begin
          element_q <= element_q + 3'd1;
        end
      end else begin
        phase_q <= 1'b1;
      end
    end
  end

  // read tracking up to the s3 register
  always_ff @(posedge clk) begin
    if (reset) begin
      read_s2_q <= 1'b0;
      last_s2_q <= 1'b0;
      read_s3_q <= 1'b0;
      last_s3_q <= 1'b0;
    end else begin
      read_s2_q <= active_q & ~write_op;
      last_s2_q <= active_q & last_op;
      read_s3_q <= read_s2_q;
      last_s3_q <= last_s2_q;
    end
  end

  always_ff @(posedge clk) begin
    expect_s2_q <= ~element_q[0];
    expect_s3_q <= expect_s2_q;
  end

  assign read_pending = read_s2_q;

  // compare behind the s3 register
  for (genvar b = 0; b < 4; b++) begin : g_compare
    assign mismatch[b] = |(read_data[64*b+:64] ^ {64{expect_s3_q}});
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      done_q <= 1'b0;
      fail_q <= 4'b0000;
    end else if (start_q) begin
      done_q <= 1'b0;
      fail_q <= 4'b0000;
    end else begin
      done_q <= done_q | last_s3_q;
      fail_q <= fail_q | ({4{read_s3_q}} & mismatch);
    end
  end

  assign done = done_q;
  assign fail = fail_q;

endmodule
