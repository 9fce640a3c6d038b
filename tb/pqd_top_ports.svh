  // both clocks start low without an edge
  logic          clk = 1'b0;
  logic          tck = 1'b0;

  logic          rst_n;
  logic [511:0]  s_axis_tdata;
  logic [63:0]   s_axis_tkeep;
  logic          s_axis_tvalid;
  wire           s_axis_tready;
  logic          s_axis_tlast;
  logic [1:0]    s_axis_tuser;
  wire  [2047:0] tile_data;
  wire  [7:0]    tile_valid;
  logic [7:0]    tile_credit;
  logic          tms;
  logic          tdi;
  wire           tdo;
  logic          trst_n;
  logic [39:0]   scan_in;
  wire  [39:0]   scan_out;
  logic          scan_en;
  logic          scan_mode;

  pqd_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .tile_data     (tile_data),
    .tile_valid    (tile_valid),
    .tile_credit   (tile_credit),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .trst_n        (trst_n),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode)
  );
