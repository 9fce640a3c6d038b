module pqd_bank (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        func_ce,
  input  logic        func_we,
  input  logic [7:0]  func_addr,
  input  logic [63:0] func_wdata,
  input  logic        bist_active,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_wdata,
  input  logic        capture,
  output logic [63:0] read_data
);

  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;
  logic        s3_clk;

  // functional or bist access
  assign ram_ce = bist_active ? bist_ce : func_ce;
  assign ram_we = bist_active ? bist_we : func_we;
  assign ram_addr = bist_active ? bist_addr : func_addr;
  assign ram_wdata = bist_active ? {64{bist_wdata}} : func_wdata;

  fakeram_256x64 u_ram (
    .rd_out  (ram_rdata),
    .addr_in (ram_addr),
    .we_in   (ram_we),
    .wd_in   (ram_wdata),
    .clk     (clk),
    .ce_in   (ram_ce)
  );

  // s3 read register
  pqd_clock_gate u_gate_s3 (
    .clk       (clk),
    .enable    (capture),
    .scan_mode (scan_mode),
    .gated_clk (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    read_data <= ram_rdata;
  end

endmodule
