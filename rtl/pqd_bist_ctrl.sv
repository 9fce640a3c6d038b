module pqd_bist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic        beat_in_t1,
  input  logic [7:0]  queue_empty,
  input  logic [7:0]  slice_idle,
  input  logic [7:0]  slice_done,
  input  logic [31:0] slice_fail,
  output logic        hold,
  output logic        start,
  output logic        acknowledge,
  output logic [33:0] result
);

  typedef enum logic [2:0] {
    IDLE   = 3'd0,
    DRAIN  = 3'd1,
    START  = 3'd2,
    WAIT   = 3'd3,
    REPORT = 3'd4,
    ACK    = 3'd5
  } state_t;

  state_t     state;
  logic       request_sync;
  logic       armed;
  logic [2:0] count;
  logic       quiet;
  logic       all_done;
  logic       abort_write;
  logic       done_write;
  logic [6:0] holdoff;

  pqd_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  assign quiet = !beat_in_t1 && (&queue_empty) && (&slice_idle);
  assign all_done = &slice_done;
  assign start = state == START;
  // A request still high after a core reset is answered as aborted only once
  // the TAP has had time to take an acknowledge that the reset cut short:
  // 128 cycles cover three tck periods and the request's synchronizer.
  assign abort_write = (state == IDLE) && request_sync && !armed && (&holdoff);
  assign done_write = (state == WAIT) && (count == 3'd7) && all_done;

  // run sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      armed <= 1'b0;
      count <= 3'd0;
      hold <= 1'b0;
      acknowledge <= 1'b0;
      holdoff <= 7'd0;
    end else begin
      if (!(&holdoff)) begin
        holdoff <= holdoff + 7'd1;
      end
      if (!request_sync) begin
        armed <= 1'b1;
      end
      case (state)
        IDLE: begin
          count <= 3'd0;
          if (request_sync && armed) begin
            hold <= 1'b1;
            state <= DRAIN;
          end else if (abort_write) begin
            state <= REPORT;
          end
        end
        DRAIN: begin
          if (!quiet) begin
            count <= 3'd0;
          end else if (count == 3'd3) begin
            count <= 3'd0;
            state <= START;
          end else begin
            count <= count + 3'd1;
          end
        end
        START: begin
          state <= WAIT;
        end
        WAIT: begin
          // the done bits of the previous run are stale until the start has
          // passed the distribution chain and the slices' port registers
          if (count != 3'd7) begin
            count <= count + 3'd1;
          end else if (done_write) begin
            state <= REPORT;
          end
        end
        REPORT: begin
          hold <= 1'b0;
          acknowledge <= 1'b1;
          state <= ACK;
        end
        default: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // result, written one cycle before the acknowledge rises
  always_ff @(posedge clk) begin
    if (abort_write) begin
      result <= {1'b1, 1'b0, 32'h0000_0000};
    end
    if (done_write) begin
      result <= {1'b0, 1'b1, slice_fail};
    end
  end

endmodule
