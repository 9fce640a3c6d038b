`timescale 1ps/1fs

module pqd_xcheck_tb;

  localparam real CLK_HIGH_PS = 444.444;
  localparam real CLK_LOW_PS = 444.445;
  localparam real TCK_HALF_PS = 10000.0;
  localparam int RESET_CYCLES = 8;
  localparam int TRST_TCK_CYCLES = 2;
  localparam int TAP_RESET_CLOCKS = 5;
  localparam int DRAIN_CYCLES = 20;
  localparam int CHECK_CYCLES = 200;
  localparam int TREADY_KNOWN_EDGE = 4;
  localparam int TILE_VALID_KNOWN_EDGE = 6;
  localparam real RELEASE_DELAY_PS = 100.0;
  localparam int REPORT_LIMIT = 5;
  localparam real WATCHDOG_PS = 2_000_000.0;

  localparam int TREADY = 0;
  localparam int TILE_VALID = 1;
  localparam int TDO = 2;
  localparam int OUTPUTS = 3;

  `include "tb/pqd_top_ports.svh"

  bit     no_trst;
  string  case_name;
  int     edge_count;
  bit     reset_done;
  bit     tap_done;
  bit     window_open;
  int     window_cycles;
  int     release_edge;
  bit     judged [OUTPUTS];
  string  phase [OUTPUTS];
  int     errors [OUTPUTS];
  int     last_unknown_edge [OUTPUTS];
  int     unknown_after_release [OUTPUTS];
  string  names [OUTPUTS] = '{"s_axis_tready", "tile_valid[7:0]", "tdo"};

  // clocks
  // Both start low without an edge. The halves of clk differ by 1 fs so
  // that its period is exactly 888.889 ps.
  initial begin
    forever begin
      #(CLK_HIGH_PS) clk = 1'b1;
      #(CLK_LOW_PS) clk = 1'b0;
    end
  end

  initial begin
    forever #(TCK_HALF_PS) tck = ~tck;
  end

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // power-up
  // Inputs start unknown like every register, and take their levels 1 ps
  // later, so that the fall of each reset is an edge the design sees.
  initial begin
    no_trst = $test$plusargs("no_trst");
    case_name = no_trst ? "trst_n not asserted at power-up" : "trst_n asserted at power-up";
    edge_count = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      judged[i] = 1'b0;
      phase[i] = "";
      errors[i] = 0;
      last_unknown_edge[i] = -1;
      unknown_after_release[i] = 0;
    end

    #1;
    rst_n = 1'b0;
    trst_n = no_trst;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 2'b00;
    tile_credit = 8'h00;
    tms = 1'b1;
    tdi = 1'b0;
    scan_in = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;

    fork
      core_reset();
      tap_reset();
    join

    repeat (DRAIN_CYCLES) @(posedge clk);
    window_open = 1'b1;
    repeat (CHECK_CYCLES) @(negedge clk);
    #1;
    finish_run();
  end

  // core reset at its minimum
  // The interface manual bounds when TREADY and tile_valid are low after
  // rst_n falls, so each is judged from that cycle to the end of the run.
  // Without trst_n at power-up TREADY is judged only while rst_n is low.
  task automatic core_reset();
    wait (edge_count == TREADY_KNOWN_EDGE);
    judge(TREADY, 1'b1, "from the reset bound");
    wait (edge_count == TILE_VALID_KNOWN_EDGE);
    judge(TILE_VALID, 1'b1, "from the reset bound");
    wait (edge_count == RESET_CYCLES);
    @(negedge clk);
    #(RELEASE_DELAY_PS);
    rst_n = 1'b1;
    release_edge = edge_count;
    $display("rst_n rises after clk edge %0d, %0.3f ns", edge_count, $realtime / 1000.0);
    if (no_trst) begin
      judge(TREADY, 1'b0, "");
    end
    reset_done = 1'b1;
  endtask

  // TAP reset, by trst_n or by TMS alone
  task automatic tap_reset();
    if (!no_trst) begin
      judge(TDO, 1'b1, "from trst_n");
      repeat (TRST_TCK_CYCLES) @(posedge tck);
      @(negedge tck);
      #(RELEASE_DELAY_PS);
      trst_n = 1'b1;
      $display("trst_n rises at %0.3f ns with tms high", $realtime / 1000.0);
    end else begin
      repeat (TAP_RESET_CLOCKS) @(posedge tck);
      @(negedge tck);
      $display("TAP in Test-Logic-Reset after %0d rising tck edges with tms high, %0.3f ns", TAP_RESET_CLOCKS,
               $realtime / 1000.0);
      judge(TDO, 1'b1, "from Test-Logic-Reset");
    end
    tap_done = 1'b1;
  endtask

  task automatic judge(int index, bit on, string name);
    judged[index] = on;
    phase[index] = name;
  endtask

  // every cycle, between edges
  always @(negedge clk) begin
    if (edge_count > 0) begin
      check(TREADY, $isunknown(s_axis_tready), $sformatf("%b", s_axis_tready));
      check(TILE_VALID, $isunknown(tile_valid), $sformatf("%b", tile_valid));
      check(TDO, $isunknown(tdo), $sformatf("%b", tdo));
      if (window_open) begin
        if (window_cycles == 0) begin
          $display("window of %0d cycles from clk cycle %0d, %0.3f ns", CHECK_CYCLES, edge_count,
                   $realtime / 1000.0);
        end
        window_cycles++;
      end
    end
  end

  function automatic void check(int index, bit unknown, string value);
    string when;

    if (!unknown) begin
      return;
    end
    last_unknown_edge[index] = edge_count;
    if (reset_done && tap_done) begin
      unknown_after_release[index]++;
    end
    if (!judged[index]) begin
      return;
    end
    errors[index]++;
    if (errors[index] <= REPORT_LIMIT) begin
      when = "with rst_n low";
      if (reset_done) begin
        when = $sformatf("%0d cycles after rst_n rose", edge_count - release_edge);
      end
      $display("ERROR: %s is %s in clk cycle %0d, %0.3f ns, %s, judged %s", names[index], value, edge_count,
               $realtime / 1000.0, when, phase[index]);
    end
  endfunction

  task automatic finish_run();
    int total;

    total = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      total += errors[i];
      if (last_unknown_edge[i] < 0) begin
        $display("%-16s known from the first clk cycle", names[i]);
      end else if (last_unknown_edge[i] >= edge_count) begin
        $display("%-16s still unknown at the end, %0d unknown cycles after both resets ended", names[i],
                 unknown_after_release[i]);
      end else begin
        $display("%-16s known from clk cycle %0d, last unknown in cycle %0d", names[i],
                 last_unknown_edge[i] + 1, last_unknown_edge[i]);
      end
    end
    if (no_trst && unknown_after_release[TREADY] > 0) begin
      $display("note: s_axis_tready unknown in %0d cycles after both resets, allowed without trst_n at power-up",
               unknown_after_release[TREADY]);
    end
    if (window_cycles != CHECK_CYCLES) begin
      $display("ERROR: the window held %0d cycles, not %0d", window_cycles, CHECK_CYCLES);
      total++;
    end

    if (total == 0) begin
      $display("XCHECK PASS %s: control outputs known in every judged cycle", case_name);
    end else begin
      $display("XCHECK FAIL %s: %0d unknown cycles on control outputs (tready %0d, tile_valid %0d, tdo %0d)",
               case_name, total, errors[TREADY], errors[TILE_VALID], errors[TDO]);
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_PS);
    $display("XCHECK FAIL %s: watchdog at %0.3f ns", case_name, $realtime / 1000.0);
    $finish;
  end

endmodule
