`timescale 1ps/1ps

module pqd_scan_tb;

  localparam int CHAINS = 40;
  localparam int SLICE_CHAINS = 4;
  localparam int TOP_CHAIN_BASE = 32;
  localparam int CLK_HALF_PS = 2500;
  localparam int SEGMENT = 48;
  localparam int RANDOM_BITS = 64;
  localparam int CAPTURE_LEAD_PS = 100;
  localparam int MAX_CYCLES = 100_000;

  `include "tb/pqd_top_ports.svh"

  // flops of every chain in order from scan_out, with their D pins and parities
  `include "capture.svh"

  int          window;
  int          random_start;
  int          capture_cycle;
  int          cycles;
  int          expected_length [CHAINS];
  int          expected_parity [CHAINS];
  logic [31:0] seed [CHAINS];
  logic [39:0] driven [MAX_CYCLES];
  logic [39:0] sampled [MAX_CYCLES];

  // shift clock, 200 MHz
  initial begin
    forever #(CLK_HALF_PS) clk = ~clk;
  end

  // pattern
  // The chains are filled with zeros, and then each takes a walking one, a
  // walking zero in ones and a burst of pseudo-random bits of its own seed.
  // The walking bits of chain k come k cycles after the segment starts, so
  // that two chains crossed over each other show as a wrong length. Zeros
  // then flush the chains for the capture cycle.
  function automatic logic [39:0] pattern(int cycle);
    logic [39:0] bits;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (cycle < window) begin
        bits[chain] = 1'b0;
      end else if (cycle < window + SEGMENT) begin
        bits[chain] = cycle == window + chain;
      end else if (cycle < random_start) begin
        bits[chain] = cycle != window + SEGMENT + chain;
      end else if (cycle < random_start + RANDOM_BITS) begin
        seed[chain] = {seed[chain][30:0], seed[chain][31] ^ seed[chain][21] ^ seed[chain][1] ^ seed[chain][0]};
        bits[chain] = seed[chain][0];
      end else begin
        bits[chain] = 1'b0;
      end
    end
    return bits;
  endfunction

  initial begin
    string       file_name;
    int          file;
    int          index;
    int          length;
    int          parity;

    if (!$value$plusargs("window=%d", window) || window < SEGMENT) begin
      $display("SCAN FAIL no +window=CYCLES of at least %0d given", SEGMENT);
      $finish;
    end
    if (!$value$plusargs("expected=%s", file_name)) begin
      $display("SCAN FAIL no +expected=FILE given");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected_length[chain] = -1;
      expected_parity[chain] = -1;
      seed[chain] = 32'h9e37_79b9 ^ (chain * 32'h0101_0101 + 1);
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $display("SCAN FAIL cannot open %s", file_name);
      $finish;
    end
    while ($fscanf(file, "%d %d %d", index, length, parity) == 3) begin
      if (index >= 0 && index < CHAINS) begin
        expected_length[index] = length;
        expected_parity[index] = parity;
      end
    end
    $fclose(file);
    capture_parities();

    random_start = window + 2 * SEGMENT;
    capture_cycle = random_start + RANDOM_BITS + window;
    cycles = capture_cycle + window;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL a window of %0d cycles needs more than %0d cycles", window, MAX_CYCLES);
      $finish;
    end

    // scan mode, everything else quiet
    rst_n = 1'b1;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 2'b00;
    tile_credit = 8'h00;
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b0;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;

    // shift
    // Inputs change at the falling edge, and the value sampled there is what
    // the rising edge before it shifted out.
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge clk);
      if (cycle > 0) begin
        sampled[cycle - 1] = scan_out;
      end
      if (cycle < cycles) begin
        driven[cycle] = pattern(cycle);
        scan_in = driven[cycle];
        scan_en = cycle != capture_cycle;
      end
      if (cycle == capture_cycle) begin
        #(CLK_HALF_PS - CAPTURE_LEAD_PS);
        capture_sample();
      end
    end
    judge();
    $finish;
  end

  function automatic string chain_name(int chain);
    if (chain < TOP_CHAIN_BASE) begin
      return $sformatf("u_slice_%0d chain %0d", chain / SLICE_CHAINS, chain % SLICE_CHAINS);
    end
    return $sformatf("pqd_top chain %0d", chain - TOP_CHAIN_BASE);
  endfunction

  function automatic string inversion(int parity);
    if (parity == 1) begin
      return "inverting";
    end
    if (parity == 0) begin
      return "not inverting";
    end
    return "unknown";
  endfunction

  task automatic judge();
    int failed;
    int data_failed;
    int lengths_failed;
    int capture_failed;
    int judged;

    failed = 0;
    judged = 0;
    data_failed = 0;
    lengths_failed = 0;
    capture_failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic  settled;
      int    length;
      int    parity;
      int    mismatches;
      int    first_mismatch;
      int    changed;
      int    unknown;
      int    wrong;
      int    first_wrong;
      string problem;
      string capture;
      string verdict;

      problem = "";
      length = -1;
      parity = -1;
      mismatches = 0;
      first_mismatch = -1;
      changed = 0;
      unknown = 0;
      wrong = 0;
      first_wrong = -1;

      // inversion from the level after the zeros, length from the walking one
      settled = sampled[window - 1][chain];
      if ($isunknown(settled)) begin
        problem = $sformatf("output %b after %0d cycles of zeros", settled, window);
      end else begin
        parity = settled;
        for (int cycle = window; cycle < capture_cycle && length < 0; cycle++) begin
          if (sampled[cycle][chain] !== settled) begin
            length = cycle - (window + chain) + 1;
          end
        end
        if (length < 1) begin
          problem = $sformatf("no walking one within %0d cycles", capture_cycle - window - chain);
          length = -1;
        end
      end

      // every bit up to the capture against the bit driven length cycles earlier
      if (length > 0) begin
        for (int cycle = length - 1; cycle < capture_cycle; cycle++) begin
          if (sampled[cycle][chain] !== (driven[cycle - length + 1][chain] ^ parity[0])) begin
            mismatches++;
            if (first_mismatch < 0) begin
              first_mismatch = cycle;
            end
          end
        end
        if (mismatches > 0) begin
          problem = $sformatf("%0d bits differ from the pattern, the first in cycle %0d", mismatches, first_mismatch);
        end
      end

      if (problem != "") begin
        data_failed++;
      end else if (length != expected_length[chain] || parity != expected_parity[chain]) begin
        problem = $sformatf("netlist gives %0d flops, %s", expected_length[chain], inversion(expected_parity[chain]));
        lengths_failed++;
      end

      // capture
      // After one cycle with scan_en low the whole chain is unloaded. The flop
      // at position p from scan_out comes out p cycles after the capture and must
      // show what its D pin held before the capture edge, through the
      // inversions between it and scan_out. A D pin that is unknown must
      // unload unknown, so a flop that kept its flushed level still fails.
      capture = "capture not judged";
      if (length > 0 && length == expected_length[chain]) begin
        logic [CAPTURE_FLOPS-1:0] value_word;
        logic [CAPTURE_FLOPS-1:0] parity_word;

        value_word = capture_value[chain];
        parity_word = capture_parity[chain];
        for (int position = 0; position < length; position++) begin
          logic value;
          logic expected;

          // Icarus 13 finds every bit of an array word unknown when the bit
          // index is a variable, so the bit is copied first.
          value = sampled[capture_cycle + position][chain];
          expected = value_word[position] ^ parity_word[position];
          if (value !== expected) begin
            wrong++;
            if (first_wrong < 0) begin
              first_wrong = position;
            end
          end
          if ($isunknown(value)) begin
            unknown++;
          end else if (value !== parity[0]) begin
            changed++;
          end
        end
        judged += length;
        capture = $sformatf("capture of %0d flops changed %0d, %0d unknown", length, changed, unknown);
        if (wrong > 0) begin
          capture_failed++;
          if (problem == "") begin
            problem = $sformatf("%0d flops captured other than their D pin, the first %0d from scan_out", wrong,
                                first_wrong);
          end
        end else if (changed == 0) begin
          capture_failed++;
          if (problem == "") begin
            problem = "the capture cycle changed nothing";
          end
        end
      end

      verdict = "ok";
      if (problem != "") begin
        failed++;
        verdict = {"FAIL ", problem};
      end
      $display("chain %2d  %-22s length %4d  %-13s  %-46s  %s", chain, chain_name(chain), length, inversion(parity),
               capture, verdict);
    end

    if (failed == 0) begin
      $display("SCAN PASS %0d chains shift, lengths as in the netlist, and all %0d flops capture their D pins", CHAINS,
               judged);
    end else begin
      $display("SCAN FAIL %0d of %0d chains (%0d broken or corrupting, %0d not as in the netlist, %0d with a wrong capture), %0d flops judged at capture",
               failed, CHAINS, data_failed, lengths_failed, capture_failed, judged);
    end
  endtask

endmodule
