module pqd_layout_table (
  input  logic         clk,
  input  logic         scan_mode,
  input  logic         write_valid,
  input  logic [1:0]   write_layout,
  input  logic [1:0]   write_word,
  input  logic [39:0]  write_data,
  input  logic         read_valid,
  input  logic [1:0]   read_layout,
  output logic [159:0] select
);

  logic [159:0] committed;
  logic [159:0] selected;
  logic         select_clk;

  // staging of words 0 to 2
  for (genvar w = 0; w < 3; w++) begin : g_stage
    logic        stage_clk;
    logic [39:0] word_q;

    pqd_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_valid & (write_word == 2'(w))),
      .scan_mode (scan_mode),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      word_q <= write_data;
    end
  end

  // word 3 commits the whole layout
  assign committed = {write_data, g_stage[2].word_q, g_stage[1].word_q, g_stage[0].word_q};

  for (genvar l = 0; l < 4; l++) begin : g_layout
    logic         layout_clk;
    logic [159:0] layout_q;

    pqd_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_valid & (write_word == 2'd3) & (write_layout == 2'(l))),
      .scan_mode (scan_mode),
      .gated_clk (layout_clk)
    );

    always_ff @(posedge layout_clk) begin
      layout_q <= committed;
    end
  end

  // s5 select register
  always_comb begin
    case (read_layout)
      2'd0: selected = g_layout[0].layout_q;
      2'd1: selected = g_layout[1].layout_q;
      2'd2: selected = g_layout[2].layout_q;
      default: selected = g_layout[3].layout_q;
    endcase
  end

  pqd_clock_gate u_gate_select (
    .clk       (clk),
    .enable    (read_valid),
    .scan_mode (scan_mode),
    .gated_clk (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select <= selected;
  end

endmodule
