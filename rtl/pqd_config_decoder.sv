module pqd_config_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat_valid,
  input  logic        beat_last,
  input  logic [1:0]  beat_user,
  input  logic [40:0] header,
  input  logic [7:0]  keep_ones,
  input  logic [7:0]  keep_zeros,
  output logic [7:0]  push,
  output logic [1:0]  push_kind,
  output logic [9:0]  push_addr,
  output logic [15:0] malformed_count,
  output logic [15:0] config_count
);

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    PAYLOAD = 2'd1,
    DROP    = 2'd2
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [7:0]  mask;
  logic [8:0]  remaining;

  logic        is_record;
  logic        is_header;
  logic        is_payload;
  logic [3:0]  opcode;
  logic [7:0]  header_mask;
  logic [1:0]  target;
  logic [7:0]  start;
  logic [8:0]  count;
  logic [9:0]  end_address;
  logic        range_ok;
  logic        header_ok;
  logic        record_ok;
  logic        payload_ok;
  logic        last_word;
  logic        accept_header;
  logic        payload_taken;
  logic        complete;
  logic        malformed;

  // beat kind
  assign is_record = beat_user == 2'b00;
  assign is_header = beat_user == 2'b11;
  assign is_payload = beat_user == 2'b01;

  // header fields
  assign opcode = header[3:0];
  assign header_mask = header[15:8];
  assign target = header[17:16];
  assign start = header[31:24];
  assign count = header[40:32];
  assign end_address = {2'b00, start} + {1'b0, count};

  always_comb begin
    range_ok = 1'b0;
    if (opcode == 4'h1) begin
      range_ok = end_address <= 10'd256;
    end
    if (opcode == 4'h2) begin
      range_ok = (start == 8'd0) && (count == 9'd4);
    end
  end

  assign header_ok = keep_ones[0] && range_ok && (count != 9'd0) && !beat_last;

  // beat classification
  assign last_word = remaining == 9'd1;
  assign record_ok = is_record && ((keep_ones | keep_zeros) == 8'hFF);
  assign payload_ok = is_payload && ((mask & ~keep_ones) == 8'h00) && (beat_last == last_word);

  always_comb begin
    state_next = state;
    accept_header = 1'b0;
    payload_taken = 1'b0;
    complete = 1'b0;
    malformed = 1'b0;
    if (beat_valid) begin
      case (state)
        IDLE: begin
          if (is_header && header_ok) begin
            accept_header = 1'b1;
            state_next = PAYLOAD;
          end else if (!record_ok) begin
            malformed = 1'b1;
          end
        end
        PAYLOAD: begin
          if (payload_ok) begin
            payload_taken = 1'b1;
            if (last_word) begin
              complete = 1'b1;
              state_next = IDLE;
            end
          end else begin
            malformed = 1'b1;
          end
        end
        default: begin
          if (beat_last) begin
            state_next = IDLE;
          end
        end
      endcase
    end
    if (malformed && beat_last) begin
      state_next = IDLE;
    end
    if (malformed && !beat_last) begin
      state_next = DROP;
    end
  end

  // lane pushes
  // The pushes are decoded apart from the header checks, which they don't
  // depend on, so that synthesis keeps the long header path off them.
  always_comb begin
    push = 8'h00;
    if (beat_valid && state == IDLE && record_ok) begin
      push = keep_ones;
    end
    if (beat_valid && state == PAYLOAD && payload_ok) begin
      push = mask;
    end
  end

  // packet state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      push_kind <= 2'd0;
      push_addr <= 10'd0;
    end else begin
      state <= state_next;
      if (accept_header) begin
        push_kind <= opcode[1:0];
        push_addr <= (opcode == 4'h1) ? {target, start} : {6'b00_0000, target, 2'b00};
      end else if (state_next != PAYLOAD) begin
        push_kind <= 2'd0;
      end
      if (payload_taken) begin
        push_addr[7:0] <= push_addr[7:0] + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept_header) begin
      mask <= header_mask;
      remaining <= count;
    end else if (payload_taken) begin
      remaining <= remaining - 9'd1;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      malformed_count <= 16'd0;
      config_count <= 16'd0;
    end else begin
      if (malformed) begin
        malformed_count <= malformed_count + 16'd1;
      end
      if (complete) begin
        config_count <= config_count + 16'd1;
      end
    end
  end

endmodule
