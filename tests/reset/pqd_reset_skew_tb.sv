`timescale 1ns/1ps

`ifndef TREADY_STAGE
`define TREADY_STAGE dut.u_reset_sync.first_stage
`endif

module pqd_reset_skew_tb;

  localparam int CLK_LOW_PS = 445;
  localparam int CLK_HIGH_PS = 444;
  localparam int PERIOD_PS = CLK_LOW_PS + CLK_HIGH_PS;
  localparam real PERIOD_NS = PERIOD_PS / 1000.0;
  localparam int MINIMUM_LOW_CYCLES = 8;
  localparam int EXTRA_LOW_CYCLES = 4;
  localparam int TRAFFIC_CYCLES_MIN = 12;
  localparam int TRAFFIC_CYCLES_MAX = 40;
  localparam int READY_WAIT_CYCLES = 40;
  localparam int TREADY_FALL_EDGE = 2;
  localparam int TREADY_LOW_AFTER_RISE = 2;
  localparam int TREADY_RISE_EDGE = 4;
  localparam int REPORT_LIMIT = 20;
  localparam int SECOND_STAGE_FORCE_PS = 100;

  `include "tb/pqd_top_ports.svh"

  string      case_name;
  bit         fall_late;
  bit         rise_late;
  bit         settling;
  int         seed;
  int         first_seed;
  int         resets;
  int         reset_number;
  bit         reset_started;
  bit         reset_released;
  int         fall_edge;
  int         rise_edge;
  bit         ready_rose;
  bit         armed;
  longint     beats_accepted;
  longint     beats_since_release;
  longint     tiles_received;
  longint     edges_checked;
  longint     core_reset_edges;
  longint     unit_reset_edges;
  int         minimum_resets;
  int         errors;
  logic [1:0] receiver_sync;
  logic [7:0] queue_reset_n;

  assign queue_reset_n = {dut.u_lane_queue_7.rst_n, dut.u_lane_queue_6.rst_n, dut.u_lane_queue_5.rst_n,
                          dut.u_lane_queue_4.rst_n, dut.u_lane_queue_3.rst_n, dut.u_lane_queue_2.rst_n,
                          dut.u_lane_queue_1.rst_n, dut.u_lane_queue_0.rst_n};

  // clock
  initial begin
    forever begin
      #(CLK_LOW_PS / 1000.0) clk = 1'b1;
      #(CLK_HIGH_PS / 1000.0) clk = 1'b0;
    end
  end

  function automatic string place();
    if (reset_number == 0) begin
      return "power-up reset";
    end
    if (!reset_released) begin
      return $sformatf("reset %0d, edge %0d after the fall", reset_number, fall_edge);
    end
    return $sformatf("reset %0d, edge %0d after the rise (edge %0d after the fall)", reset_number, rise_edge,
                     fall_edge);
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR: %s: %s, at %0.3f ns", place(), message, $realtime);
    end
  endtask

  // checks at every rising edge, on the values just before it
  always @(posedge clk) begin
    if (reset_started) begin
      fall_edge++;
    end
    if (reset_released) begin
      rise_edge++;
    end
    if (!armed && !$isunknown(dut.rst_core_n) && !$isunknown(s_axis_tready)) begin
      armed = 1'b1;
    end
    if (armed) begin
      edges_checked++;
      // Icarus 13 can give $isunknown of a concatenation as true with every
      // bit known, so each signal is tested on its own.
      if ($isunknown(s_axis_tready) || $isunknown(dut.rst_core_n) || $isunknown(dut.u_config_decoder.rst_n)
          || $isunknown(queue_reset_n)) begin
        fail($sformatf("unknown level, s_axis_tready %b, rst_core_n %b, decoder rst_n %b, queue rst_n %b",
                       s_axis_tready, dut.rst_core_n, dut.u_config_decoder.rst_n, queue_reset_n));
      end
      if (dut.rst_core_n === 1'b0) begin
        core_reset_edges++;
        if (s_axis_tready !== 1'b0) begin
          fail($sformatf({"s_axis_tready %b while T1's accept flag is held in reset ",
                          "(rst_core_n %b, first stage %b, second stage %b, tready stage %b, t1_accept %b)"},
                         s_axis_tready, dut.rst_core_n, dut.u_reset_sync.first_stage,
                         dut.u_reset_sync.second_stage, `TREADY_STAGE, dut.t1_accept));
        end
      end
      if (dut.u_config_decoder.rst_n !== 1'b1 || queue_reset_n !== 8'hFF) begin
        unit_reset_edges++;
        if (s_axis_tvalid === 1'b1 && s_axis_tready !== 1'b0) begin
          fail($sformatf({"beat accepted (s_axis_tvalid %b, s_axis_tready %b) while the decoder (rst_n %b) ",
                          "or lane queues (rst_n %b) are in reset"},
                         s_axis_tvalid, s_axis_tready, dut.u_config_decoder.rst_n, queue_reset_n));
        end
      end
    end
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      beats_accepted++;
      beats_since_release++;
    end
    receiver_sync <= {receiver_sync[0], rst_n};
  end

  // reset bound of the interface, on the values just after each rising edge
  // A direction whose sample is forced late is not held to it, since a late
  // sample of rst_n moves TREADY by one edge. The settling case keeps the fall
  // bound, because its second stage still falls at edge 2.
  always @(negedge clk) begin
    if (reset_started && reset_number > 0) begin
      if (!fall_late && !reset_released && fall_edge >= TREADY_FALL_EDGE && s_axis_tready !== 1'b0) begin
        fail($sformatf("s_axis_tready %b after the second rising edge since rst_n fell", s_axis_tready));
      end
      if (!rise_late && reset_released && rise_edge <= TREADY_LOW_AFTER_RISE && s_axis_tready !== 1'b0) begin
        fail($sformatf("s_axis_tready %b before the third rising edge since rst_n rose", s_axis_tready));
      end
      if (reset_released && rise_edge >= 1 && rise_edge <= TREADY_RISE_EDGE && s_axis_tready === 1'b1) begin
        ready_rose = 1'b1;
      end
      if (!rise_late && reset_released && rise_edge == TREADY_RISE_EDGE && !ready_rose) begin
        fail($sformatf("s_axis_tready %b, not risen within four cycles after rst_n rose", s_axis_tready));
      end
    end
  end

  // stream of records, numbered by beat and lane
  // The codebooks are never loaded, so every tile is unknown. The scale stays
  // at 1.0 and the patch off, because a changing scale re-evaluates every
  // lane on unknown codewords and makes the run several times slower.
  always @(negedge clk) begin
    if (s_axis_tvalid !== 1'b1 || s_axis_tready === 1'b1) begin
      for (int k = 0; k < 8; k++) begin
        s_axis_tdata[64*k +: 64] = {8'h00, 2'(beats_accepted + k), 14'h0000, 8'h38, 32'(beats_accepted * 8 + k)};
      end
    end
    s_axis_tvalid = 1'b1;
    s_axis_tkeep = '1;
    s_axis_tuser = 2'b00;
    s_axis_tlast = 1'b0;
  end

  // tile receivers, reset by rst_n through their own two flops
  always @(negedge clk) begin
    for (int k = 0; k < 8; k++) begin
      tile_credit[k] = rst_n && receiver_sync[1] && tile_valid[k] === 1'b1;
      if (tile_valid[k] === 1'b1) begin
        tiles_received++;
      end
    end
  end

  function automatic int random_below(input int limit);
    return int'({$random(seed)} % limit);
  endfunction

  // a phase inside the cycle, kept away from both clock edges
  function automatic int random_phase_ps();
    int phase;
    phase = 40 + random_below(PERIOD_PS - 80);
    if (phase > CLK_HIGH_PS - 10 && phase < CLK_HIGH_PS + 10) begin
      phase += 20;
    end
    return phase;
  endfunction

  // the forced flop takes the old level of rst_n at edge 1
  // A released variable keeps its forced value until the next edge assigns
  // it, so the release after edge 1 leaves it late by exactly one edge.
  task automatic late_sample(input logic old_level);
    if (old_level) begin
      force `TREADY_STAGE = 1'b1;
    end else begin
      force `TREADY_STAGE = 1'b0;
    end
    @(posedge clk);
    @(negedge clk);
    release `TREADY_STAGE;
    if (`TREADY_STAGE !== old_level) begin
      fail($sformatf("the forced flop reads %b after edge 1, not the held %b", `TREADY_STAGE, old_level));
    end
    @(negedge clk);
    if (`TREADY_STAGE !== !old_level) begin
      fail($sformatf("the forced flop reads %b after edge 2, not %b", `TREADY_STAGE, !old_level));
    end
  endtask

  // unforced, both flops take the new level of rst_n at edge 1
  task automatic on_time_sample(input logic new_level);
    @(posedge clk);
    @(negedge clk);
    if (dut.u_reset_sync.first_stage !== new_level) begin
      fail($sformatf("the synchronizer's first stage reads %b after edge 1, not %b", dut.u_reset_sync.first_stage,
                     new_level));
    end
    if (`TREADY_STAGE !== new_level) begin
      fail($sformatf("the flop named for TREADY reads %b after edge 1, not %b, so it does not sample rst_n",
                     `TREADY_STAGE, new_level));
    end

    @(negedge clk);
    if (dut.u_reset_sync.second_stage !== new_level) begin
      fail($sformatf("the synchronizer's second stage reads %b after edge 2, not %b", dut.u_reset_sync.second_stage,
                     new_level));
    end
  endtask

  // first stage settling at the fall
  // The first stage holds 1 through edge 1, so every register that reads it
  // takes the fall one edge late, and the second stage is forced to fall at
  // edge 2 as it does unforced. That force comes 100 ps after edge 2, clear of
  // the cell models' 10 ps output step, so no register clocked at edge 2 sees
  // it early. It is released after edge 3, once the flop's own input is 0.
  task automatic settling_fall();
    force dut.u_reset_sync.first_stage = 1'b1;
    @(posedge clk);
    @(negedge clk);
    release dut.u_reset_sync.first_stage;
    if (dut.u_reset_sync.first_stage !== 1'b1 || dut.u_reset_sync.second_stage !== 1'b1) begin
      fail($sformatf("the synchronizer reads first stage %b, second stage %b after edge 1, not both held at 1",
                     dut.u_reset_sync.first_stage, dut.u_reset_sync.second_stage));
    end

    @(posedge clk);
    #(SECOND_STAGE_FORCE_PS / 1000.0);
    force dut.u_reset_sync.second_stage = 1'b0;
    @(negedge clk);
    if (dut.u_reset_sync.first_stage !== 1'b0 || dut.u_reset_sync.second_stage !== 1'b0) begin
      fail($sformatf("the synchronizer reads first stage %b, second stage %b after edge 2, not both fallen",
                     dut.u_reset_sync.first_stage, dut.u_reset_sync.second_stage));
    end

    @(posedge clk);
    @(negedge clk);
    release dut.u_reset_sync.second_stage;
    if (dut.u_reset_sync.first_stage !== 1'b0 || dut.u_reset_sync.second_stage !== 1'b0) begin
      fail($sformatf("the synchronizer reads first stage %b, second stage %b after edge 3 and the release",
                     dut.u_reset_sync.first_stage, dut.u_reset_sync.second_stage));
    end
  endtask

  // each edge of rst_n after power-up
  always @(negedge rst_n) begin
    if (reset_number > 0) begin
      if (settling) begin
        settling_fall();
      end else if (fall_late) begin
        late_sample(1'b1);
      end else begin
        on_time_sample(1'b0);
      end
    end
  end

  always @(posedge rst_n) begin
    if (reset_number > 0) begin
      if (rise_late) begin
        late_sample(1'b0);
      end else begin
        on_time_sample(1'b1);
      end
    end
  end

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (s_axis_tready !== 1'b1 && waited < READY_WAIT_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (s_axis_tready !== 1'b1) begin
      fail($sformatf("s_axis_tready %b %0d cycles after rst_n rose", s_axis_tready, READY_WAIT_CYCLES));
    end
  endtask

  // one core reset in mid-traffic
  task automatic core_reset(input bit at_minimum);
    int fall_phase;
    int rise_phase;
    int low_cycles;

    fall_phase = random_phase_ps();
    if (at_minimum) begin
      low_cycles = MINIMUM_LOW_CYCLES;
      rise_phase = fall_phase;
      minimum_resets++;
    end else begin
      low_cycles = MINIMUM_LOW_CYCLES + random_below(EXTRA_LOW_CYCLES + 1);
      rise_phase = random_phase_ps();
      if (low_cycles == MINIMUM_LOW_CYCLES && rise_phase < fall_phase) begin
        low_cycles++;
      end
    end

    @(posedge clk);
    #(fall_phase / 1000.0);
    if (s_axis_tready !== 1'b1 || beats_since_release == 0) begin
      fail($sformatf("s_axis_tready %b before reset %0d, %0d beats since the last reset", s_axis_tready,
                     reset_number + 1, beats_since_release));
    end
    reset_number++;
    fall_edge = 0;
    rise_edge = 0;
    reset_started = 1'b1;
    reset_released = 1'b0;
    ready_rose = 1'b0;
    rst_n = 1'b0;

    repeat (low_cycles) @(posedge clk);
    #(rise_phase / 1000.0);
    rise_edge = 0;
    reset_released = 1'b1;
    beats_since_release = 0;
    rst_n = 1'b1;

    wait_ready();
    repeat (TRAFFIC_CYCLES_MIN + random_below(TRAFFIC_CYCLES_MAX - TRAFFIC_CYCLES_MIN + 1)) @(negedge clk);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("resets=%d", resets)) begin
      resets = 32;
    end
    first_seed = seed;
    fall_late = $test$plusargs("fall_late");
    rise_late = $test$plusargs("rise_late");
    settling = $test$plusargs("settling");
    case ({settling, fall_late, rise_late})
      3'b000: case_name = "unforced";
      3'b010: case_name = "fall sampled one edge late";
      3'b001: case_name = "rise sampled one edge late";
      3'b011: case_name = "fall and rise sampled one edge late";
      3'b100: case_name = "first stage settling at the fall";
      default: begin
        $display("RESET SKEW FAIL: +settling forces the fall itself and takes neither +fall_late nor +rise_late");
        $finish;
      end
    endcase

    reset_number = 0;
    reset_started = 1'b0;
    reset_released = 1'b0;
    armed = 1'b0;
    beats_accepted = 0;
    beats_since_release = 0;
    tiles_received = 0;
    edges_checked = 0;
    core_reset_edges = 0;
    unit_reset_edges = 0;
    minimum_resets = 0;
    errors = 0;

    // power-up with both resets low and tck idle
    rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tuser = 2'b00;
    s_axis_tlast = 1'b0;
    tile_credit = 8'h00;
    scan_in = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    #(3.0 * PERIOD_NS);
    trst_n = 1'b1;
    repeat (2 * MINIMUM_LOW_CYCLES) @(posedge clk);
    #(random_phase_ps() / 1000.0);
    rst_n = 1'b1;
    wait_ready();
    repeat (TRAFFIC_CYCLES_MIN) @(negedge clk);

    for (int i = 0; i < resets; i++) begin
      core_reset(i % 2 == 0);
    end
    finish_run();
  end

  task automatic finish_run();
    if (core_reset_edges < resets * MINIMUM_LOW_CYCLES) begin
      fail($sformatf("only %0d edges with T1 in reset, %0d resets need at least %0d", core_reset_edges, resets,
                     resets * MINIMUM_LOW_CYCLES));
    end
    if (tiles_received == 0) begin
      fail("no tile left the block");
    end
    $display("%0d resets, %0d of them at the minimum of %0d cycles", reset_number, minimum_resets, MINIMUM_LOW_CYCLES);
    $display("%0d edges checked, %0d with T1 in reset, %0d with the decoder or a queue in reset", edges_checked,
             core_reset_edges, unit_reset_edges);
    $display("%0d beats accepted, %0d tiles received, seed %0d", beats_accepted, tiles_received, first_seed);
    if (errors == 0) begin
      $display("RESET SKEW PASS %s: %0d resets, 0 errors", case_name, reset_number);
    end else begin
      $display("RESET SKEW FAIL %s: %0d errors in %0d resets", case_name, errors, reset_number);
    end
    $finish;
  endtask

  initial begin
    int limit_cycles;
    if (!$value$plusargs("resets=%d", limit_cycles)) begin
      limit_cycles = 32;
    end
    limit_cycles = 200 + limit_cycles * 120;
    #(limit_cycles * PERIOD_NS);
    $display("ERROR: watchdog after %0d cycles, reset %0d", limit_cycles, reset_number);
    $display("RESET SKEW FAIL %s: watchdog, %0d errors before it", case_name, errors);
    $finish;
  end

endmodule
