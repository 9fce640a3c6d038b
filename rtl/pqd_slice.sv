module pqd_slice #(
  parameter int LANES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [1:0]   rec_kind,
  input  logic [9:0]   rec_addr,
  input  logic [63:0]  rec_data,
  output logic         rec_idle,
  output logic [255:0] tile_data,
  output logic         tile_valid,
  input  logic         tile_credit,
  input  logic         bist_start,
  output logic         bist_done,
  output logic [3:0]   bist_fail,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         scan_en,
  input  logic         scan_mode
);

  logic         rst_q;
  logic         reset;

  logic         issue_record;
  logic         issue_codebook;
  logic         issue_layout;
  logic [9:0]   head_addr;
  logic [63:0]  head_data;

  logic         bist_active;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic         bist_wdata;
  logic         bist_read_pending;

  logic [3:0]   bank_select;
  logic [3:0]   func_ce;
  logic [3:0]   func_we;
  logic [7:0]   func_addr [4];
  logic         capture;
  logic [255:0] s3_weights;

  logic         s2_record_q;
  logic         s2_layout_q;
  logic [39:0]  s2_payload_q;
  logic [3:0]   s2_layout_address_q;
  logic         s3_record_q;
  logic         s3_layout_q;
  logic [39:0]  s3_payload_q;
  logic [3:0]   s3_layout_address_q;
  logic         s4_record_q;
  logic         s4_layout_q;
  logic [39:0]  s4_payload_q;
  logic [3:0]   s4_layout_address_q;
  logic         s5_tile_valid;
  logic         tile_valid_q;

  logic         s3_control_clk;
  logic         s4_control_clk;

  logic [7:0]   s3_scale;
  logic         s3_patch_enable;
  logic [4:0]   s3_patch_position;
  logic [7:0]   s4_patch_value;
  logic [1:0]   s4_layout;

  logic [255:0] s5_weights;
  logic [159:0] s5_select;

  // reset register
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  assign reset = ~rst_q;

  // s1 input buffer, credits and issue
  pqd_issue #(
    .LANES (LANES)
  ) u_issue (
    .clk            (clk),
    .rst_n          (rst_n),
    .reset          (reset),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_kind       (rec_kind),
    .rec_addr       (rec_addr),
    .rec_data       (rec_data),
    .rec_idle       (rec_idle),
    .tile_credit    (tile_credit),
    .bist_active    (bist_active),
    .issue_record   (issue_record),
    .issue_codebook (issue_codebook),
    .issue_layout   (issue_layout),
    .head_addr      (head_addr),
    .head_data      (head_data)
  );

  // s2 bank access
  for (genvar b = 0; b < 4; b++) begin : g_access
    assign bank_select[b] = issue_codebook & (head_addr[9:8] == 2'(b));
    assign func_ce[b] = issue_record | bank_select[b];
    assign func_we[b] = bank_select[b];
    assign func_addr[b] = issue_codebook ? head_addr[7:0] : head_data[8*b+:8];
  end

  assign capture = s2_record_q | bist_read_pending;

  pqd_bank u_bank_0 (
    .clk         (clk),
    .scan_mode   (scan_mode),
    .func_ce     (func_ce[0]),
    .func_we     (func_we[0]),
    .func_addr   (func_addr[0]),
    .func_wdata  (head_data),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .capture     (capture),
    .read_data   (s3_weights[63:0])
  );

  pqd_bank u_bank_1 (
    .clk         (clk),
    .scan_mode   (scan_mode),
    .func_ce     (func_ce[1]),
    .func_we     (func_we[1]),
    .func_addr   (func_addr[1]),
    .func_wdata  (head_data),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .capture     (capture),
    .read_data   (s3_weights[127:64])
  );

  pqd_bank u_bank_2 (
    .clk         (clk),
    .scan_mode   (scan_mode),
    .func_ce     (func_ce[2]),
    .func_we     (func_we[2]),
    .func_addr   (func_addr[2]),
    .func_wdata  (head_data),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .capture     (capture),
    .read_data   (s3_weights[191:128])
  );

  pqd_bank u_bank_3 (
    .clk         (clk),
    .scan_mode   (scan_mode),
    .func_ce     (func_ce[3]),
    .func_we     (func_we[3]),
    .func_addr   (func_addr[3]),
    .func_wdata  (head_data),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .capture     (capture),
    .read_data   (s3_weights[255:192])
  );

  // memory bist
  pqd_bist u_bist (
    .clk          (clk),
    .reset        (reset),
    .bist_start   (bist_start),
    .active       (bist_active),
    .bank_ce      (bist_ce),
    .bank_we      (bist_we),
    .bank_addr    (bist_addr),
    .bank_wdata   (bist_wdata),
    .read_pending (bist_read_pending),
    .read_data    (s3_weights),
    .done         (bist_done),
    .fail         (bist_fail)
  );

  // valid bits
  always_ff @(posedge clk) begin
    if (reset) begin
      s2_record_q <= 1'b0;
      s2_layout_q <= 1'b0;
      s3_record_q <= 1'b0;
      s3_layout_q <= 1'b0;
      s4_record_q <= 1'b0;
      s4_layout_q <= 1'b0;
      tile_valid_q <= 1'b0;
    end else begin
      s2_record_q <= issue_record;
      s2_layout_q <= issue_layout;
      s3_record_q <= s2_record_q;
      s3_layout_q <= s2_layout_q;
      s4_record_q <= s3_record_q;
      s4_layout_q <= s3_layout_q;
      tile_valid_q <= s5_tile_valid;
    end
  end

  assign tile_valid = tile_valid_q;

  // record and layout word fields down to s4
  // A record needs its bits 55:32 and a layout word its bits 39:0, so both
  // share one 40-bit field, with the record fields in bits 23:0.
  always_ff @(posedge clk) begin
    s2_payload_q <= {head_data[39:24], issue_layout ? head_data[23:0] : head_data[55:32]};
    s2_layout_address_q <= head_addr[3:0];
  end

  pqd_clock_gate u_gate_s3_control (
    .clk       (clk),
    .enable    (s2_record_q | s2_layout_q),
    .scan_mode (scan_mode),
    .gated_clk (s3_control_clk)
  );

  always_ff @(posedge s3_control_clk) begin
    s3_payload_q <= s2_payload_q;
    s3_layout_address_q <= s2_layout_address_q;
  end

  pqd_clock_gate u_gate_s4_control (
    .clk       (clk),
    .enable    (s3_record_q | s3_layout_q),
    .scan_mode (scan_mode),
    .gated_clk (s4_control_clk)
  );

  always_ff @(posedge s4_control_clk) begin
    s4_payload_q <= s3_payload_q;
    s4_layout_address_q <= s3_layout_address_q;
  end

  assign s3_scale = s3_payload_q[7:0];
  assign s3_patch_position = s3_payload_q[12:8];
  assign s3_patch_enable = s3_payload_q[21];
  assign s4_patch_value = s4_payload_q[20:13];
  assign s4_layout = s4_payload_q[23:22];

  // s4 and s5 scale lanes
  if (LANES == 16) begin : g_half
    logic         s3_second_q;
    logic         s4_second_q;
    logic         s5_first_q;
    logic         s5_second_q;
    logic         hold_clk;
    logic [127:0] lane_result;
    logic [127:0] hold_q;

    // weights 0 to 15 pass in the record's first cycle, 16 to 31 in its second
    always_ff @(posedge clk) begin
      if (reset) begin
        s3_second_q <= 1'b0;
        s4_second_q <= 1'b0;
        s5_first_q <= 1'b0;
        s5_second_q <= 1'b0;
      end else begin
        s3_second_q <= s3_record_q;
        s4_second_q <= s3_second_q;
        s5_first_q <= s4_record_q;
        s5_second_q <= s4_second_q;
      end
    end

    for (genvar k = 0; k < 16; k++) begin : g_lane
      pqd_scale_lane u_lane (
        .clk            (clk),
        .scan_mode      (scan_mode),
        .s3_valid       (s3_record_q | s3_second_q),
        .weight         (s3_second_q ? s3_weights[8*(k+16)+:8] : s3_weights[8*k+:8]),
        .scale          (s3_scale),
        .patch_enable   (s3_patch_enable),
        .patch_position (s3_patch_position),
        .weight_index   ({s3_second_q, 4'(k)}),
        .s4_valid       (s4_record_q | s4_second_q),
        .patch_value    (s4_patch_value),
        .result         (lane_result[8*k+:8])
      );
    end

    // first half held while the second half leaves s5
    pqd_clock_gate u_gate_hold (
      .clk       (clk),
      .enable    (s5_first_q),
      .scan_mode (scan_mode),
      .gated_clk (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_q <= lane_result;
    end

    assign s5_weights = {lane_result, hold_q};
    assign s5_tile_valid = s5_second_q;
  end else begin : g_full
    logic s5_record_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        s5_record_q <= 1'b0;
      end else begin
        s5_record_q <= s4_record_q;
      end
    end

    for (genvar k = 0; k < 32; k++) begin : g_lane
      pqd_scale_lane u_lane (
        .clk            (clk),
        .scan_mode      (scan_mode),
        .s3_valid       (s3_record_q),
        .weight         (s3_weights[8*k+:8]),
        .scale          (s3_scale),
        .patch_enable   (s3_patch_enable),
        .patch_position (s3_patch_position),
        .weight_index   (5'(k)),
        .s4_valid       (s4_record_q),
        .patch_value    (s4_patch_value),
        .result         (s5_weights[8*k+:8])
      );
    end

    assign s5_tile_valid = s5_record_q;
  end

  // layout table and s5 selects
  pqd_layout_table u_layout_table (
    .clk          (clk),
    .scan_mode    (scan_mode),
    .write_valid  (s4_layout_q),
    .write_layout (s4_layout_address_q[3:2]),
    .write_word   (s4_layout_address_q[1:0]),
    .write_data   (s4_payload_q),
    .read_valid   (s4_record_q),
    .read_layout  (s4_layout),
    .select       (s5_select)
  );

  // s6 crossbar into the tile register
  pqd_permute u_permute (
    .clk       (clk),
    .scan_mode (scan_mode),
    .s5_valid  (s5_tile_valid),
    .weights   (s5_weights),
    .select    (s5_select),
    .tile_data (tile_data)
  );

  // scan chains are stitched by the flow
  assign scan_out = 4'b0000;

endmodule
