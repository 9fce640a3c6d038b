module pqd_top (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [511:0]  s_axis_tdata,
  input  logic [63:0]   s_axis_tkeep,
  input  logic          s_axis_tvalid,
  output logic          s_axis_tready,
  input  logic          s_axis_tlast,
  input  logic [1:0]    s_axis_tuser,
  output logic [2047:0] tile_data,
  output logic [7:0]    tile_valid,
  input  logic [7:0]    tile_credit,
  input  logic          tck,
  input  logic          tms,
  input  logic          tdi,
  output logic          tdo,
  input  logic          trst_n,
  input  logic [39:0]   scan_in,
  output logic [39:0]   scan_out,
  input  logic          scan_en,
  input  logic          scan_mode
);

  logic                rst_core_n;
  logic                rst_sync_n;
  logic                rst_dist_1;
  logic [7:0]          rst_dist_2;

  logic [7:0][63:0]    t1_data;
  logic [7:0][7:0]     t1_keep;
  logic                t1_accept;
  logic                t1_last;
  logic [1:0]          t1_user;
  logic [7:0]          keep_ones;
  logic [7:0]          keep_zeros;
  logic                tready_q;

  logic [7:0]          push;
  logic [1:0]          push_kind;
  logic [9:0]          push_addr;
  logic [15:0]         malformed_count;
  logic [15:0]         config_count;

  logic [7:0]          rec_valid;
  logic [7:0]          rec_ready;
  logic [7:0][1:0]     rec_kind;
  logic [7:0][9:0]     rec_addr;
  logic [7:0][63:0]    rec_data;
  logic [7:0]          rec_idle;
  logic [7:0]          queue_busy;
  logic [7:0]          queue_empty;

  logic [7:0][255:0]   slice_tile_data;
  logic [7:0]          slice_tile_valid;
  logic [7:0][255:0]   tile_data_q;
  logic [7:0]          tile_valid_q;
  logic [7:0]          credit_q;

  logic [7:0]          slice_done;
  logic [7:0][3:0]     slice_fail;
  logic [7:0]          idle_q;
  logic [7:0]          done_q;
  logic [7:0][3:0]     fail_q;
  logic                bist_hold;
  logic                bist_start;
  logic                bist_acknowledge;
  logic [33:0]         bist_result;
  logic                start_q;
  logic [7:0]          start_q2;

  logic                bist_request;
  logic                status_hold;
  logic                snapshot_acknowledge;
  logic [31:0]         snapshot;

  // core reset and its distribution
  pqd_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_sync_n),
    .rst_core_n (rst_core_n)
  );

  always_ff @(posedge clk) begin
    rst_dist_1 <= rst_core_n;
  end

  // keep stops synthesis from merging the copies, one beside each slice
  for (genvar k = 0; k < 8; k++) begin : g_reset
    (* keep *)
    always_ff @(posedge clk) begin
      rst_dist_2[k] <= rst_dist_1;
    end
  end

  // T1 capture
  always_ff @(posedge clk) begin
    t1_data <= s_axis_tdata;
    t1_keep <= s_axis_tkeep;
    t1_last <= s_axis_tlast;
    t1_user <= s_axis_tuser;
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      t1_accept <= 1'b0;
    end else begin
      t1_accept <= s_axis_tvalid && s_axis_tready;
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      keep_ones[k] = &t1_keep[k];
      keep_zeros[k] = ~|t1_keep[k];
    end
  end

  // T2 decode
  pqd_config_decoder u_config_decoder (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .beat_valid      (t1_accept),
    .beat_last       (t1_last),
    .beat_user       (t1_user),
    .header          (t1_data[0][40:0]),
    .keep_ones       (keep_ones),
    .keep_zeros      (keep_zeros),
    .push            (push),
    .push_kind       (push_kind),
    .push_addr       (push_addr),
    .malformed_count (malformed_count),
    .config_count    (config_count)
  );

  pqd_lane_queue u_lane_queue_0 (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .scan_mode (scan_mode),
    .push      (push[0]),
    .push_kind (push_kind),
    .push_addr (push_addr),
    .push_data (t1_data[0]),
    .rec_valid (rec_valid[0]),
    .rec_ready (rec_ready[0]),
    .rec_kind  (rec_kind[0]),
    .rec_addr  (rec_addr[0]),
    .rec_data  (rec_data[0]),
    .busy      (queue_busy[0]),
    .empty     (queue_empty[0])
  );

  pqd_lane_queue u_lane_queue_1 (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .scan_mode (scan_mode),
    .push      (push[1]),
    .push_kind (push_kind),
    .push_addr (push_addr),
    .push_data (t1_data[1]),
    .rec_valid (rec_valid[1]),
    .rec_ready (rec_ready[1]),
    .rec_kind  (rec_kind[1]),
    .rec_addr  (rec_addr[1]),
    .rec_data  (rec_data[1]),
    .busy      (queue_busy[1]),
    .empty     (queue_empty[1])
  );

  pqd_lane_queue u_lane_queue_2 (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .scan_mode (scan_mode),
    .push      (push[2]),
    .push_kind (push_kind),
    .push_addr (push_addr),
    .push_data (t1_data[2]),
    .rec_valid (rec_valid[2]),
    .rec_ready (rec_ready[2]),
    .rec_kind  (rec_kind[2]),
    .rec_addr  (rec_addr[2]),
    .rec_data  (rec_data[2]),
    .busy      (queue_busy[2]),
    .empty     (queue_empty[2])
  );

  pqd_lane_queue u_lane_queue_3 (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .scan_mode (scan_mode),
    .push      (push[3]),
    .push_kind (push_kind),
    .push_addr (push_addr),
    .push_data (t1_data[3]),
    .rec_valid (rec_valid[3]),
    .rec_ready (rec_ready[3]),
    .rec_kind  (rec_kind[3]),
    .rec_addr  (rec_addr[3]),
    .rec_data  (rec_data[3]),
    .busy      (queue_busy[3]),
    .empty     (queue_empty[3])
  );

  pqd_lane_queue u_lane_queue_4 (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .scan_mode (scan_mode),
    .push      (push[4]),
    .push_kind (push_kind),
    .push_addr (push_addr),
    .push_data (t1_data[4]),
    .rec_valid (rec_valid[4]),
    .rec_ready (rec_ready[4]),
    .rec_kind  (rec_kind[4]),
    .rec_addr  (rec_addr[4]),
    .rec_data  (rec_data[4]),
    .busy      (queue_busy[4]),
    .empty     (queue_empty[4])
  );

  pqd_lane_queue u_lane_queue_5 (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .scan_mode (scan_mode),
    .push      (push[5]),
    .push_kind (push_kind),
    .push_addr (push_addr),
    .push_data (t1_data[5]),
    .rec_valid (rec_valid[5]),
    .rec_ready (rec_ready[5]),
    .rec_kind  (rec_kind[5]),
    .rec_addr  (rec_addr[5]),
    .rec_data  (rec_data[5]),
    .busy      (queue_busy[5]),
    .empty     (queue_empty[5])
  );

  pqd_lane_queue u_lane_queue_6 (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .scan_mode (scan_mode),
    .push      (push[6]),
    .push_kind (push_kind),
    .push_addr (push_addr),
    .push_data (t1_data[6]),
    .rec_valid (rec_valid[6]),
    .rec_ready (rec_ready[6]),
    .rec_kind  (rec_kind[6]),
    .rec_addr  (rec_addr[6]),
    .rec_data  (rec_data[6]),
    .busy      (queue_busy[6]),
    .empty     (queue_empty[6])
  );

  pqd_lane_queue u_lane_queue_7 (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .scan_mode (scan_mode),
    .push      (push[7]),
    .push_kind (push_kind),
    .push_addr (push_addr),
    .push_data (t1_data[7]),
    .rec_valid (rec_valid[7]),
    .rec_ready (rec_ready[7]),
    .rec_kind  (rec_kind[7]),
    .rec_addr  (rec_addr[7]),
    .rec_data  (rec_data[7]),
    .busy      (queue_busy[7]),
    .empty     (queue_empty[7])
  );

  // TREADY at the row centre
  // The synchronizer's second stage gates the register's output, so that TREADY is low from the
  // edge at which the core reset falls, one edge before the register itself clears.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      tready_q <= 1'b0;
    end else begin
      tready_q <= !bist_hold && !(|queue_busy);
    end
  end

  assign s_axis_tready = tready_q && rst_sync_n;

  // slices
  pqd_slice u_slice_0 (
    .clk         (clk),
    .rst_n       (rst_dist_2[0]),
    .rec_valid   (rec_valid[0]),
    .rec_ready   (rec_ready[0]),
    .rec_kind    (rec_kind[0]),
    .rec_addr    (rec_addr[0]),
    .rec_data    (rec_data[0]),
    .rec_idle    (rec_idle[0]),
    .tile_data   (slice_tile_data[0]),
    .tile_valid  (slice_tile_valid[0]),
    .tile_credit (credit_q[0]),
    .bist_start  (start_q2[0]),
    .bist_done   (slice_done[0]),
    .bist_fail   (slice_fail[0]),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode)
  );

  pqd_slice u_slice_1 (
    .clk         (clk),
    .rst_n       (rst_dist_2[1]),
    .rec_valid   (rec_valid[1]),
    .rec_ready   (rec_ready[1]),
    .rec_kind    (rec_kind[1]),
    .rec_addr    (rec_addr[1]),
    .rec_data    (rec_data[1]),
    .rec_idle    (rec_idle[1]),
    .tile_data   (slice_tile_data[1]),
    .tile_valid  (slice_tile_valid[1]),
    .tile_credit (credit_q[1]),
    .bist_start  (start_q2[1]),
    .bist_done   (slice_done[1]),
    .bist_fail   (slice_fail[1]),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode)
  );

  pqd_slice u_slice_2 (
    .clk         (clk),
    .rst_n       (rst_dist_2[2]),
    .rec_valid   (rec_valid[2]),
    .rec_ready   (rec_ready[2]),
    .rec_kind    (rec_kind[2]),
    .rec_addr    (rec_addr[2]),
    .rec_data    (rec_data[2]),
    .rec_idle    (rec_idle[2]),
    .tile_data   (slice_tile_data[2]),
    .tile_valid  (slice_tile_valid[2]),
    .tile_credit (credit_q[2]),
    .bist_start  (start_q2[2]),
    .bist_done   (slice_done[2]),
    .bist_fail   (slice_fail[2]),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode)
  );

  pqd_slice u_slice_3 (
    .clk         (clk),
    .rst_n       (rst_dist_2[3]),
    .rec_valid   (rec_valid[3]),
    .rec_ready   (rec_ready[3]),
    .rec_kind    (rec_kind[3]),
    .rec_addr    (rec_addr[3]),
    .rec_data    (rec_data[3]),
    .rec_idle    (rec_idle[3]),
    .tile_data   (slice_tile_data[3]),
    .tile_valid  (slice_tile_valid[3]),
    .tile_credit (credit_q[3]),
    .bist_start  (start_q2[3]),
    .bist_done   (slice_done[3]),
    .bist_fail   (slice_fail[3]),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode)
  );

  pqd_slice u_slice_4 (
    .clk         (clk),
    .rst_n       (rst_dist_2[4]),
    .rec_valid   (rec_valid[4]),
    .rec_ready   (rec_ready[4]),
    .rec_kind    (rec_kind[4]),
    .rec_addr    (rec_addr[4]),
    .rec_data    (rec_data[4]),
    .rec_idle    (rec_idle[4]),
    .tile_data   (slice_tile_data[4]),
    .tile_valid  (slice_tile_valid[4]),
    .tile_credit (credit_q[4]),
    .bist_start  (start_q2[4]),
    .bist_done   (slice_done[4]),
    .bist_fail   (slice_fail[4]),
    .scan_in     (scan_in[19:16]),
    .scan_out    (scan_out[19:16]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode)
  );

  pqd_slice u_slice_5 (
    .clk         (clk),
    .rst_n       (rst_dist_2[5]),
    .rec_valid   (rec_valid[5]),
    .rec_ready   (rec_ready[5]),
    .rec_kind    (rec_kind[5]),
    .rec_addr    (rec_addr[5]),
    .rec_data    (rec_data[5]),
    .rec_idle    (rec_idle[5]),
    .tile_data   (slice_tile_data[5]),
    .tile_valid  (slice_tile_valid[5]),
    .tile_credit (credit_q[5]),
    .bist_start  (start_q2[5]),
    .bist_done   (slice_done[5]),
    .bist_fail   (slice_fail[5]),
    .scan_in     (scan_in[23:20]),
    .scan_out    (scan_out[23:20]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode)
  );

  pqd_slice u_slice_6 (
    .clk         (clk),
    .rst_n       (rst_dist_2[6]),
    .rec_valid   (rec_valid[6]),
    .rec_ready   (rec_ready[6]),
    .rec_kind    (rec_kind[6]),
    .rec_addr    (rec_addr[6]),
    .rec_data    (rec_data[6]),
    .rec_idle    (rec_idle[6]),
    .tile_data   (slice_tile_data[6]),
    .tile_valid  (slice_tile_valid[6]),
    .tile_credit (credit_q[6]),
    .bist_start  (start_q2[6]),
    .bist_done   (slice_done[6]),
    .bist_fail   (slice_fail[6]),
    .scan_in     (scan_in[27:24]),
    .scan_out    (scan_out[27:24]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode)
  );

  pqd_slice u_slice_7 (
    .clk         (clk),
    .rst_n       (rst_dist_2[7]),
    .rec_valid   (rec_valid[7]),
    .rec_ready   (rec_ready[7]),
    .rec_kind    (rec_kind[7]),
    .rec_addr    (rec_addr[7]),
    .rec_data    (rec_data[7]),
    .rec_idle    (rec_idle[7]),
    .tile_data   (slice_tile_data[7]),
    .tile_valid  (slice_tile_valid[7]),
    .tile_credit (credit_q[7]),
    .bist_start  (start_q2[7]),
    .bist_done   (slice_done[7]),
    .bist_fail   (slice_fail[7]),
    .scan_in     (scan_in[31:28]),
    .scan_out    (scan_out[31:28]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode)
  );

  assign scan_out[39:32] = 8'h00;

  // T3 tile and credit registers, reset with their own slice
  always_ff @(posedge clk) begin
    tile_data_q <= slice_tile_data;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (!rst_dist_2[k]) begin
        tile_valid_q[k] <= 1'b0;
        credit_q[k] <= 1'b0;
      end else begin
        tile_valid_q[k] <= slice_tile_valid[k];
        credit_q[k] <= tile_credit[k];
      end
    end
  end

  assign tile_data = tile_data_q;
  assign tile_valid = tile_valid_q;

  // BIST status from the slices
  always_ff @(posedge clk) begin
    idle_q <= rec_idle;
    done_q <= slice_done;
    fail_q <= slice_fail;
  end

  pqd_bist_ctrl u_bist_ctrl (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .request     (bist_request),
    .beat_in_t1  (t1_accept),
    .queue_empty (queue_empty),
    .slice_idle  (idle_q),
    .slice_done  (done_q),
    .slice_fail  (fail_q),
    .hold        (bist_hold),
    .start       (bist_start),
    .acknowledge (bist_acknowledge),
    .result      (bist_result)
  );

  // start distribution with equal delay to every slice
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= bist_start;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_start
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_dist_2[k]) begin
        start_q2[k] <= 1'b0;
      end else begin
        start_q2[k] <= start_q;
      end
    end
  end

  // counter snapshot for the TAP
  pqd_status_snapshot u_status_snapshot (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .hold            (status_hold),
    .malformed_count (malformed_count),
    .config_count    (config_count),
    .snapshot        (snapshot),
    .acknowledge     (snapshot_acknowledge)
  );

  pqd_tap u_tap (
    .tck                  (tck),
    .trst_n               (trst_n),
    .tms                  (tms),
    .tdi                  (tdi),
    .tdo                  (tdo),
    .request              (bist_request),
    .acknowledge          (bist_acknowledge),
    .result               (bist_result),
    .hold                 (status_hold),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot             (snapshot)
  );

endmodule
