module pqd_lane_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        push,
  input  logic [1:0]  push_kind,
  input  logic [9:0]  push_addr,
  input  logic [63:0] push_data,
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [1:0]  rec_kind,
  output logic [9:0]  rec_addr,
  output logic [63:0] rec_data,
  output logic        busy,
  output logic        empty
);

  localparam int WORD = 76;

  logic [2:0]      occupancy;
  logic [2:0]      occupancy_next;
  logic [1:0]      write_pointer;
  logic [1:0]      read_pointer;
  logic [WORD-1:0] head;
  logic [WORD-1:0] entry [4];
  logic [WORD-1:0] push_word;
  logic            pop;
  logic            head_open;
  logic            backlog;
  logic            write_entry;
  logic            read_entry;
  logic [3:0]      entry_load;
  logic [3:0]      entry_clk;
  logic            head_clk;

  assign push_word = {push_kind, push_addr, push_data};

  // the head loads from the entries when any wait, else straight from the push
  assign pop = rec_valid & rec_ready;
  assign head_open = !rec_valid | rec_ready;
  assign backlog = occupancy > 3'd1;
  assign write_entry = push & !(head_open & !backlog);
  assign read_entry = head_open & backlog;

  always_comb begin
    occupancy_next = occupancy;
    if (push && !pop) begin
      occupancy_next = occupancy + 3'd1;
    end
    if (pop && !push) begin
      occupancy_next = occupancy - 3'd1;
    end
  end

  // occupancy and pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= 3'd0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      rec_valid <= 1'b0;
      busy <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      if (write_entry) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (read_entry) begin
        read_pointer <= read_pointer + 2'd1;
      end
      rec_valid <= occupancy_next != 3'd0;
      busy <= occupancy_next >= 3'd2;
    end
  end

  // entries and head on gated clocks
  assign entry_load = {4{write_entry}} & (4'b0001 << write_pointer);

  for (genvar i = 0; i < 4; i++) begin : g_entry
    pqd_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (entry_load[i]),
      .scan_mode (scan_mode),
      .gated_clk (entry_clk[i])
    );

    logic [WORD-1:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= push_word;
    end

    assign entry[i] = stored;
  end

  pqd_clock_gate u_head_clock_gate (
    .clk       (clk),
    .enable    (head_open),
    .scan_mode (scan_mode),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= backlog ? entry[read_pointer] : push_word;
  end

  assign rec_kind = head[75:74];
  assign rec_addr = head[73:64];
  assign rec_data = head[63:0];
  assign empty = occupancy == 3'd0;

endmodule
