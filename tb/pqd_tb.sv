`timescale 1ns/1ps

module pqd_tb;

  localparam int SLICES = 8;
  localparam int PLACES = 16;
  localparam longint MARCH_CYCLES = 2560;
  localparam longint BIST_OVERHEAD = 40;
  localparam logic [31:0] IDCODE_VALUE = 32'h1505_1001;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b0100;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0101;
  localparam logic [3:0] IR_STATUS = 4'b0110;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  localparam int DECODER_IDLE = 0;
  localparam int DECODER_PAYLOAD = 1;
  localparam int DECODER_DROP = 2;

  localparam int TAP_RESET = 0;
  localparam int TAP_IDLE = 1;
  localparam int TAP_SELECT_DR = 2;
  localparam int TAP_CAPTURE_DR = 3;
  localparam int TAP_SHIFT_DR = 4;
  localparam int TAP_EXIT1_DR = 5;
  localparam int TAP_PAUSE_DR = 6;
  localparam int TAP_EXIT2_DR = 7;
  localparam int TAP_UPDATE_DR = 8;
  localparam int TAP_SELECT_IR = 9;
  localparam int TAP_CAPTURE_IR = 10;
  localparam int TAP_SHIFT_IR = 11;
  localparam int TAP_EXIT1_IR = 12;
  localparam int TAP_PAUSE_IR = 13;
  localparam int TAP_EXIT2_IR = 14;
  localparam int TAP_UPDATE_IR = 15;

  // the reference: decoder, codebooks, layouts, counters and the tiles each slice owes
  class reference_model;
    string test_name;
    int errors;
    logic [7:0] product [65536];
    logic [63:0] codebook [SLICES][4][256];
    bit codebook_known [SLICES][4][256];
    logic [4:0] layout_sel [SLICES][4][32];
    bit layout_known [SLICES][4];
    logic [39:0] layout_stage [SLICES][3];
    int decoder_state;
    int packet_opcode;
    logic [7:0] packet_mask;
    int packet_target;
    int packet_start;
    int packet_count;
    int packet_index;
    int malformed_count;
    int config_count;
    realtime status_time [$];
    int status_malformed [$];
    int status_config [$];
    logic [255:0] expected_tile [SLICES][$];
    longint expected_edge [SLICES][$];
    longint beats_accepted;
    longint tiles_checked;
    bit zero_pending;

    function new(string name);
      test_name = name;
      errors = 0;
      decoder_state = DECODER_IDLE;
      malformed_count = 0;
      config_count = 0;
      beats_accepted = 0;
      tiles_checked = 0;
      zero_pending = 1'b0;
      for (int k = 0; k < SLICES; k++) begin
        for (int layout = 0; layout < 4; layout++)
          layout_known[k][layout] = 1'b0;
        for (int b = 0; b < 4; b++)
          for (int a = 0; a < 256; a++)
            codebook_known[k][b][a] = 1'b0;
      end
    endfunction

    function void fail(string message);
      errors++;
      $display("BENCH FAIL %s (%0.3f ns): %s", test_name, $realtime, message);
    endfunction

    function void check_table();
      logic [15:0] index [7];
      logic [7:0] value [7];
      index = '{16'h3838, 16'h7F38, 16'hFF38, 16'h7E40, 16'h00B8, 16'h0130, 16'h0830};
      value = '{8'h38, 8'h7F, 8'hFF, 8'h7E, 8'h80, 8'h00, 8'h04};
      for (int i = 0; i < 7; i++)
        if (product[index[i]] !== value[i])
          fail($sformatf("product table: entry %h reads %h, E4M3 gives %h (tests/cases/e4m3_product.hex missing or wrong)", index[i], product[index[i]], value[i]));
    endfunction

    function void status_push();
      status_time.push_back($realtime);
      status_malformed.push_back(malformed_count);
      status_config.push_back(config_count);
    endfunction

    function bit status_matches(int malformed, int configured, realtime from_time, realtime to_time);
      for (int i = 0; i < status_time.size(); i++) begin
        realtime held_until;
        held_until = (i + 1 < status_time.size()) ? status_time[i+1] : 1.0e18;
        if (held_until >= from_time && status_time[i] <= to_time && status_malformed[i] == malformed && status_config[i] == configured)
          return 1'b1;
      end
      return 1'b0;
    endfunction

    function void codebooks_zero();
      for (int k = 0; k < SLICES; k++)
        for (int b = 0; b < 4; b++)
          for (int a = 0; a < 256; a++) begin
            codebook[k][b][a] = 64'h0;
            codebook_known[k][b][a] = 1'b1;
          end
    endfunction

    function void codebooks_unknown();
      for (int k = 0; k < SLICES; k++)
        for (int b = 0; b < 4; b++)
          for (int a = 0; a < 256; a++)
            codebook_known[k][b][a] = 1'b0;
    endfunction

    // core reset: the decoder, the counters and every owed tile are gone
    function void core_reset();
      for (int k = 0; k < SLICES; k++) begin
        expected_tile[k].delete();
        expected_edge[k].delete();
      end
      decoder_state = DECODER_IDLE;
      malformed_count = 0;
      config_count = 0;
      status_push();
    endfunction

    function int outstanding();
      int total;
      total = 0;
      for (int k = 0; k < SLICES; k++)
        total += expected_tile[k].size();
      return total;
    endfunction

    // E4M3 scaling and patch of one record, before the layout
    function logic [255:0] group_weights(int slice, logic [63:0] record, output bit known);
      logic [255:0] weights;
      logic [7:0] scale;
      logic [7:0] index;
      logic [7:0] element;
      known = 1'b1;
      scale = record[39:32];
      for (int i = 0; i < 32; i++) begin
        index = record[8*(i/8) +: 8];
        element = codebook[slice][i/8][index][8*(i%8) +: 8];
        if (!codebook_known[slice][i/8][index])
          known = 1'b0;
        weights[8*i +: 8] = product[{element, scale}];
      end
      if (record[53])
        weights[8*int'(record[44:40]) +: 8] = record[52:45];
      return weights;
    endfunction

    function logic [255:0] decode_tile(int slice, logic [63:0] record, output bit known);
      logic [255:0] weights;
      logic [255:0] tile;
      int layout;
      weights = group_weights(slice, record, known);
      layout = int'(record[55:54]);
      if (!layout_known[slice][layout])
        known = 1'b0;
      for (int j = 0; j < 32; j++)
        tile[8*j +: 8] = weights[8*int'(layout_sel[slice][layout][j]) +: 8];
      return tile;
    endfunction

    // a word held on an idle lane in scan mode, on the codewords that the last record read
    // The layout table loads on every edge as well, with the 40-bit field that a record and a
    // layout word share from S2 to S5 (record bits 39:24 above bits 55:32). Every layout word
    // is then that field, so select j is its five bits at 5(j mod 8).
    function logic [255:0] scan_tile(int slice, logic [63:0] read_record, logic [63:0] word, output bit known);
      logic [255:0] weights;
      logic [255:0] tile;
      logic [39:0] field;
      weights = group_weights(slice, {word[63:32], read_record[31:0]}, known);
      field = {word[39:24], word[55:32]};
      for (int j = 0; j < 32; j++)
        tile[8*j +: 8] = weights[8*int'(field[5*(j%8) +: 5]) +: 8];
      return tile;
    endfunction

    function void push_record(int slice, logic [63:0] record, longint accept_edge);
      logic [255:0] tile;
      bit known;
      tile = decode_tile(slice, record, known);
      if (!known)
        fail($sformatf("bench: record %h on slice %0d reads configuration that was never loaded", record, slice));
      expected_tile[slice].push_back(tile);
      expected_edge[slice].push_back(accept_edge);
    endfunction

    function void apply_payload(logic [511:0] data);
      for (int k = 0; k < SLICES; k++) begin
        if (!packet_mask[k])
          continue;
        if (packet_opcode == 1) begin
          codebook[k][packet_target][packet_start + packet_index] = data[64*k +: 64];
          codebook_known[k][packet_target][packet_start + packet_index] = 1'b1;
        end
        else if (packet_index < 3) begin
          layout_stage[k][packet_index] = data[64*k +: 40];
        end
        else begin
          for (int m = 0; m < 8; m++) begin
            layout_sel[k][packet_target][m] = layout_stage[k][0][5*m +: 5];
            layout_sel[k][packet_target][8 + m] = layout_stage[k][1][5*m +: 5];
            layout_sel[k][packet_target][16 + m] = layout_stage[k][2][5*m +: 5];
            layout_sel[k][packet_target][24 + m] = data[64*k + 5*m +: 5];
          end
          layout_known[k][packet_target] = 1'b1;
        end
      end
    endfunction

    // one accepted beat, in lane order, by the rules of the interface manual
    function void beat(logic [511:0] data, logic [63:0] keep, logic [1:0] user, logic last, longint accept_edge);
      bit malformed;
      logic [63:0] header;
      int opcode;
      int count;
      int start;

      if (zero_pending) begin
        codebooks_zero();
        zero_pending = 1'b0;
      end
      beats_accepted++;

      if (decoder_state == DECODER_DROP) begin
        if (last)
          decoder_state = DECODER_IDLE;
        return;
      end

      malformed = 1'b0;
      header = data[63:0];
      opcode = int'(header[3:0]);
      start = int'(header[31:24]);
      count = int'(header[40:32]);
      case (user)
        2'b10: malformed = 1'b1;
        2'b00: begin
          if (decoder_state == DECODER_PAYLOAD)
            malformed = 1'b1;
          for (int k = 0; k < SLICES; k++)
            if (keep[8*k +: 8] != 8'hFF && keep[8*k +: 8] != 8'h00)
              malformed = 1'b1;
        end
        2'b11: begin
          if (decoder_state == DECODER_PAYLOAD)
            malformed = 1'b1;
          else if (keep[7:0] != 8'hFF)
            malformed = 1'b1;
          else if (opcode != 1 && opcode != 2)
            malformed = 1'b1;
          else if (count == 0)
            malformed = 1'b1;
          else if (opcode == 1 && start + count > 256)
            malformed = 1'b1;
          else if (opcode == 2 && (start != 0 || count != 4))
            malformed = 1'b1;
          else if (last)
            malformed = 1'b1;
        end
        default: begin
          if (decoder_state != DECODER_PAYLOAD) begin
            malformed = 1'b1;
          end
          else begin
            for (int k = 0; k < SLICES; k++)
              if (packet_mask[k] && keep[8*k +: 8] != 8'hFF)
                malformed = 1'b1;
            if (last && packet_index < packet_count - 1)
              malformed = 1'b1;
            if (!last && packet_index == packet_count - 1)
              malformed = 1'b1;
          end
        end
      endcase

      if (malformed) begin
        malformed_count = (malformed_count + 1) % 65536;
        decoder_state = last ? DECODER_IDLE : DECODER_DROP;
        status_push();
        return;
      end

      case (user)
        2'b00: begin
          for (int k = 0; k < SLICES; k++)
            if (keep[8*k +: 8] == 8'hFF)
              push_record(k, data[64*k +: 64], accept_edge);
        end
        2'b11: begin
          packet_opcode = opcode;
          packet_mask = header[15:8];
          packet_target = int'(header[17:16]);
          packet_start = start;
          packet_count = count;
          packet_index = 0;
          decoder_state = DECODER_PAYLOAD;
        end
        default: begin
          apply_payload(data);
          packet_index++;
          if (packet_index == packet_count) begin
            decoder_state = DECODER_IDLE;
            config_count = (config_count + 1) % 65536;
            status_push();
          end
        end
      endcase
    endfunction

    // a tile that slice k delivered, against the oldest record it owes; returns the latency
    function int tile(int slice, logic [255:0] data, longint sample_edge);
      logic [255:0] expected;
      longint accepted_at;
      int byte_index;
      if (expected_tile[slice].size() == 0) begin
        fail($sformatf("slice %0d: tile %h with no record outstanding (duplicated or spurious)", slice, data));
        return -1;
      end
      expected = expected_tile[slice].pop_front();
      accepted_at = expected_edge[slice].pop_front();
      tiles_checked++;
      if (data !== expected) begin
        byte_index = 0;
        for (int j = 31; j >= 0; j--)
          if (data[8*j +: 8] !== expected[8*j +: 8])
            byte_index = j;
        fail($sformatf("slice %0d: tile of the record accepted at edge %0d differs first at byte %0d (got %h, expected %h)\n  got      %h\n  expected %h",
                       slice, accepted_at, byte_index, data[8*byte_index +: 8], expected[8*byte_index +: 8], data, expected));
      end
      return int'(sample_edge - accepted_at);
    endfunction
  endclass

  // stimulus: its own generator, so that every run follows from its seed
  class stimulus;
    logic [63:0] state;
    int index_low;
    int index_high;
    logic [63:0] payload_word [SLICES][256];
    logic [63:0] lane_record [SLICES];
    logic [7:0] lane_enable;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed};
      index_low = 0;
      index_high = 255;
      lane_enable = 8'h00;
      repeat (8) void'(next32());
    endfunction

    function logic [31:0] next32();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int range(int low, int high);
      return low + int'(next32() % (high - low + 1));
    endfunction

    function logic [63:0] random64();
      return {next32(), next32()};
    endfunction

    function logic [511:0] random512();
      logic [511:0] value;
      for (int i = 0; i < 16; i++)
        value[32*i +: 32] = next32();
      return value;
    endfunction

    // scales weighted toward NaN, saturation and subnormal products
    function logic [7:0] random_scale();
      logic [31:0] pick;
      pick = next32();
      case (pick % 16)
        0: return {pick[8], 7'h7F};
        1: return {pick[8], 4'(range(12, 15)), pick[11:9]};
        2: return {pick[8], 4'b0000, pick[11:9]};
        3: return {pick[8], 4'(range(1, 3)), pick[11:9]};
        default: return pick[15:8];
      endcase
    endfunction

    function logic [7:0] random_weight();
      logic [7:0] special [12];
      logic [31:0] pick;
      special = '{8'h7E, 8'hFE, 8'h7F, 8'hFF, 8'h00, 8'h80, 8'h01, 8'h07, 8'h08, 8'h77, 8'h38, 8'h81};
      pick = next32();
      if (pick[1:0] == 2'b00)
        return special[pick[15:8] % 12];
      return pick[23:16];
    endfunction

    function logic [63:0] random_codeword();
      logic [63:0] word;
      for (int e = 0; e < 8; e++)
        word[8*e +: 8] = random_weight();
      return word;
    endfunction

    function logic [63:0] random_record();
      logic [63:0] record;
      record = random64();
      for (int b = 0; b < 4; b++)
        record[8*b +: 8] = 8'(range(index_low, index_high));
      record[39:32] = random_scale();
      if (next32() % 8 == 0)
        record[52:45] = {record[52], 7'h7F};
      return record;
    endfunction

    function logic [63:0] header_word(int opcode, logic [7:0] mask, int target, int start, int count);
      logic [63:0] header;
      header = random64();
      header[3:0] = 4'(opcode);
      header[15:8] = mask;
      header[17:16] = 2'(target);
      header[31:24] = 8'(start);
      header[40:32] = 9'(count);
      return header;
    endfunction

    function void fill_codewords(int count);
      for (int k = 0; k < SLICES; k++)
        for (int n = 0; n < count; n++)
          payload_word[k][n] = random_codeword();
    endfunction

    // layout styles by lane: identity, reversed, permutation, any mapping with repeats
    function void fill_layout(int style_base);
      logic [4:0] selects [32];
      for (int k = 0; k < SLICES; k++) begin
        int style;
        style = (style_base + k) % 4;
        for (int j = 0; j < 32; j++)
          selects[j] = (style == 0) ? 5'(j) : (style == 1) ? 5'(31 - j) : 5'(next32());
        if (style == 2)
          for (int j = 31; j > 0; j--) begin
            int other;
            logic [4:0] swap;
            other = range(0, j);
            swap = selects[j];
            selects[j] = selects[other];
            selects[other] = swap;
          end
        for (int n = 0; n < 4; n++) begin
          payload_word[k][n] = random64();
          for (int m = 0; m < 8; m++)
            payload_word[k][n][5*m +: 5] = selects[8*n + m];
        end
      end
    endfunction

    function void header_beat(logic [63:0] header, logic [7:0] lane0_keep, output logic [511:0] data, output logic [63:0] keep);
      data = random512();
      keep = random64();
      data[63:0] = header;
      keep[7:0] = lane0_keep;
    endfunction

    // payload beat n: full TKEEP on the lanes of the mask, random TKEEP elsewhere
    function void payload_beat(int n, logic [7:0] mask, output logic [511:0] data, output logic [63:0] keep);
      keep = random64();
      for (int k = 0; k < SLICES; k++) begin
        data[64*k +: 64] = payload_word[k][n];
        if (mask[k])
          keep[8*k +: 8] = 8'hFF;
      end
    endfunction

    function void record_beat(output logic [511:0] data, output logic [63:0] keep);
      data = random512();
      keep = random64();
      for (int k = 0; k < SLICES; k++) begin
        keep[8*k +: 8] = lane_enable[k] ? 8'hFF : 8'h00;
        if (lane_enable[k])
          data[64*k +: 64] = lane_record[k];
      end
    endfunction

    function void random_records(int fill_percent);
      for (int k = 0; k < SLICES; k++) begin
        lane_enable[k] = int'(next32() % 100) < fill_percent;
        lane_record[k] = random_record();
      end
    endfunction

    function void set_lanes_random();
      lane_enable = 8'hFF;
      for (int k = 0; k < SLICES; k++)
        lane_record[k] = random_record();
    endfunction

    function void set_lanes_field(int low_bit, int width, int value);
      for (int k = 0; k < SLICES; k++)
        for (int i = 0; i < width; i++)
          lane_record[k][low_bit + i] = value[i];
    endfunction

    static function int tap_next(int state, bit tms_value);
      case (state)
        TAP_RESET: return tms_value ? TAP_RESET : TAP_IDLE;
        TAP_IDLE: return tms_value ? TAP_SELECT_DR : TAP_IDLE;
        TAP_SELECT_DR: return tms_value ? TAP_SELECT_IR : TAP_CAPTURE_DR;
        TAP_CAPTURE_DR: return tms_value ? TAP_EXIT1_DR : TAP_SHIFT_DR;
        TAP_SHIFT_DR: return tms_value ? TAP_EXIT1_DR : TAP_SHIFT_DR;
        TAP_EXIT1_DR: return tms_value ? TAP_UPDATE_DR : TAP_PAUSE_DR;
        TAP_PAUSE_DR: return tms_value ? TAP_EXIT2_DR : TAP_PAUSE_DR;
        TAP_EXIT2_DR: return tms_value ? TAP_UPDATE_DR : TAP_SHIFT_DR;
        TAP_UPDATE_DR: return tms_value ? TAP_SELECT_DR : TAP_IDLE;
        TAP_SELECT_IR: return tms_value ? TAP_RESET : TAP_CAPTURE_IR;
        TAP_CAPTURE_IR: return tms_value ? TAP_EXIT1_IR : TAP_SHIFT_IR;
        TAP_SHIFT_IR: return tms_value ? TAP_EXIT1_IR : TAP_SHIFT_IR;
        TAP_EXIT1_IR: return tms_value ? TAP_UPDATE_IR : TAP_PAUSE_IR;
        TAP_PAUSE_IR: return tms_value ? TAP_EXIT2_IR : TAP_PAUSE_IR;
        TAP_EXIT2_IR: return tms_value ? TAP_UPDATE_IR : TAP_SHIFT_IR;
        default: return tms_value ? TAP_SELECT_DR : TAP_IDLE;
      endcase
    endfunction
  endclass

  // ports
  `include "tb/pqd_top_ports.svh"

  // run control
  string test_name;
  int seed;
  real period_ns;
  real tck_offset_ns;
  longint cycle;
  realtime edge_time;
  int error_count;
  bit monitor_on;
  reference_model model;
  stimulus stim;
  logic [7:0] product_file [65536];
  int last_latency [SLICES];
  longint tiles_received [SLICES];
  longint tiles_total;

  // tile receivers
  int receiver_delay [SLICES];
  bit receiver_hold [SLICES];
  int receiver_grant [SLICES];
  int receiver_occupancy [SLICES];
  int credits_owed [SLICES];
  longint release_edge [SLICES][$];

  // reset and ready bookkeeping
  realtime reset_fall_time;
  realtime reset_rise_time;
  bit ready_seen_since_rise;
  bit ready_rise_checked;
  bit expect_ready;

  // BIST as seen on TREADY
  logic [31:0] fault_fail_mask;
  bit bist_watch;
  bit bist_low_seen;
  bit bist_low_ended;
  longint bist_low_start;
  longint bist_low_end;
  realtime bist_low_start_time;
  bit bist_delivered_check;

  // stream
  typedef struct packed {
    logic [511:0] data;
    logic [63:0] keep;
    logic [1:0] user;
    logic last;
  } beat_t;
  beat_t beat_queue [$];
  beat_t current_beat;
  bit presenting;
  bit free_inputs;
  bit idle_hold;
  logic [511:0] idle_data;
  bit credits_in_reset;
  longint beats_queued;
  longint beats_done;
  event beat_accepted;
  int gap_percent;
  bit traffic_enable;
  bit traffic_busy;
  int traffic_fill;
  bit workload_pattern;
  logic [63:0] workload_record [2];

  // TAP
  localparam int TAP_OP_DR = 0;
  localparam int TAP_OP_IR = 1;
  localparam int TAP_OP_IDLE = 2;
  localparam int TAP_OP_RESET = 3;
  localparam int TAP_OP_FIRST_EDGE = 4;
  int tap_op;
  int tap_length;
  int tap_pause_at;
  logic [63:0] tap_in;
  logic [63:0] tap_out;
  longint tap_requests;
  longint tap_done;
  event tap_request_event;
  event tap_done_event;
  int tap_state;
  logic [3:0] tap_ir_current;
  realtime tap_update_time;
  realtime tap_capture_time;
  realtime tck_fall_time;

  task automatic fail(input string message);
    error_count++;
    $display("BENCH FAIL %s cycle %0d (%0.3f ns): %s", test_name, cycle, $realtime, message);
  endtask

  function automatic logic [63:0] random64();
    return stim.random64();
  endfunction

  function automatic logic [511:0] random512();
    return stim.random512();
  endfunction

  // clocks
  always @(posedge clk) begin
    cycle = cycle + 1;
    edge_time = $realtime;
  end

  task automatic run_clocks();
    realtime high_time;
    realtime low_time;
    high_time = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    low_time = period_ns - high_time;
    fork
      forever begin
        #(low_time) clk = 1'b1;
        #(high_time) clk = 1'b0;
      end
      begin
        #(tck_offset_ns);
        forever #(10.0) tck = ~tck;
      end
    join_none
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // core reset, with the receivers reset by the same rst_n
  task automatic core_reset_fall();
    rst_n = 1'b0;
    reset_fall_time = $realtime;
    reset_rise_time = 1.0e18;
    model.core_reset();
    for (int k = 0; k < SLICES; k++) begin
      release_edge[k].delete();
      receiver_occupancy[k] = 0;
      credits_owed[k] = 0;
    end
    tile_credit = 8'h00;
  endtask

  task automatic core_reset_rise();
    rst_n = 1'b1;
    reset_rise_time = $realtime;
    ready_seen_since_rise = 1'b0;
    ready_rise_checked = 1'b0;
  endtask

  // rst_n low for the given cycles, falling at a fraction of the cycle after a rising clk edge
  task automatic core_reset_pulse(input int cycles, input real phase);
    @(posedge clk);
    #(phase * period_ns);
    core_reset_fall();
    #(cycles * period_ns);
    core_reset_rise();
  endtask

  task automatic core_reset_now(input int cycles);
    core_reset_fall();
    #(cycles * period_ns);
    core_reset_rise();
  endtask

  // reset and BIST timing on TREADY and tile_valid, between rising edges
  always @(negedge clk) begin
    longint sample_edge;
    realtime t;
    sample_edge = cycle + 1;
    t = edge_time;
    if (monitor_on) begin
      if (t > reset_fall_time + 1.0 * period_ns + 0.001 && t < reset_rise_time + 2.0 * period_ns - 0.001 && s_axis_tready)
        fail("s_axis_tready high in core reset (the core is in reset from the second edge after rst_n falls, and TREADY needs two edges after rst_n rises)");
      if (rst_n && t >= reset_rise_time && s_axis_tready)
        ready_seen_since_rise = 1'b1;
      if (rst_n && !ready_rise_checked && t > reset_rise_time + 4.0 * period_ns + 0.001) begin
        ready_rise_checked = 1'b1;
        if (!ready_seen_since_rise)
          fail("s_axis_tready did not rise within four cycles after rst_n rose");
      end
      if (!rst_n && t > reset_fall_time + 6.0 * period_ns + 0.001 && tile_valid != 8'h00)
        fail($sformatf("tile_valid %b in core reset more than 6 cycles after rst_n fell", tile_valid));
      if (expect_ready && rst_n && !s_axis_tready)
        fail("s_axis_tready low where nothing allows it to fall (no backpressure, reset or BIST request)");
      if (bist_watch) begin
        if (!s_axis_tready && !bist_low_seen) begin
          bist_low_seen = 1'b1;
          model.zero_pending = 1'b1;
          bist_low_start = sample_edge;
          bist_low_start_time = t;
        end
        if (s_axis_tready && bist_low_seen && !bist_low_ended) begin
          bist_low_ended = 1'b1;
          bist_low_end = sample_edge;
          if (bist_delivered_check && model.outstanding() != 0)
            fail($sformatf("%0d records accepted before the BIST request were not delivered before the run ended", model.outstanding()));
        end
      end
    end
  end

  // tile receivers: 16 places each, a credit returned a programmable delay after each tile
  always @(negedge clk) begin
    longint sample_edge;
    sample_edge = cycle + 1;
    if (monitor_on && rst_n) begin
      for (int k = 0; k < SLICES; k++) begin
        if (tile_valid[k]) begin
          if (receiver_occupancy[k] + credits_owed[k] >= PLACES)
            fail($sformatf("slice %0d sent a tile with no credit (receiver holds %0d, %0d credits not yet returned)", k, receiver_occupancy[k], credits_owed[k]));
          receiver_occupancy[k]++;
          release_edge[k].push_back(sample_edge + receiver_delay[k]);
          tiles_received[k]++;
          tiles_total++;
          last_latency[k] = model.tile(k, tile_data[256*k +: 256], sample_edge);
        end
        // a held receiver frees only the places granted to it
        while (release_edge[k].size() != 0 && release_edge[k][0] <= sample_edge && (!receiver_hold[k] || receiver_grant[k] > 0)) begin
          void'(release_edge[k].pop_front());
          receiver_occupancy[k]--;
          credits_owed[k]++;
          if (receiver_hold[k])
            receiver_grant[k]--;
        end
        tile_credit[k] = credits_owed[k] > 0;
        if (credits_owed[k] > 0)
          credits_owed[k]--;
      end
    end
    else begin
      tile_credit = free_inputs ? 8'($urandom) : (credits_in_reset && !rst_n) ? 8'hFF : 8'h00;
    end
  end

  // registered outputs change only at rising clk edges, tdo only after falling tck
  always @(s_axis_tready or tile_valid or tile_data)
    if (monitor_on && $realtime != edge_time)
      fail("s_axis_tready or a tile output changed between rising clk edges");

  always @(negedge tck)
    tck_fall_time = $realtime;

  always @(tdo)
    if (monitor_on && trst_n && $realtime != tck_fall_time)
      fail("tdo changed away from a falling tck edge");

  always @(negedge clk)
    if (monitor_on && error_count + model.errors >= 40) begin
      $display("BENCH FAIL %s: too many errors", test_name);
      $finish;
    end

  // stream driver: one process presents queued beats after falling clk edges and keeps
  // TVALID and the beat until the handshake
  always @(negedge clk) begin
    longint accept_edge;
    if (!presenting && beat_queue.size() != 0 && !(gap_percent > 0 && int'($urandom % 100) < gap_percent)) begin
      current_beat = beat_queue.pop_front();
      presenting = 1'b1;
      s_axis_tdata = current_beat.data;
      s_axis_tkeep = current_beat.keep;
      s_axis_tuser = current_beat.user;
      s_axis_tlast = current_beat.last;
      s_axis_tvalid = 1'b1;
    end
    if (!presenting) begin
      s_axis_tvalid = free_inputs ? 1'($urandom) : 1'b0;
      s_axis_tdata = idle_hold ? idle_data : random512();
      s_axis_tkeep = random64();
      s_axis_tuser = 2'($urandom);
      s_axis_tlast = 1'($urandom);
    end
    if (presenting && s_axis_tready) begin
      accept_edge = cycle + 1;
      @(posedge clk);
      if (rst_n)
        model.beat(current_beat.data, current_beat.keep, current_beat.user, current_beat.last, accept_edge);
      presenting = 1'b0;
      beats_done++;
      -> beat_accepted;
    end
  end

  // returns at the rising edge that accepts the beat
  task automatic send_beat(input logic [511:0] data, input logic [63:0] keep, input logic [1:0] user, input logic last);
    longint ticket;
    beat_queue.push_back(beat_t'({data, keep, user, last}));
    beats_queued++;
    ticket = beats_queued;
    while (beats_done < ticket)
      @(beat_accepted);
  endtask

  function automatic logic [63:0] random_record();
    return stim.random_record();
  endfunction

  task automatic send_lane_records(input logic last);
    logic [511:0] data;
    logic [63:0] keep;
    stim.record_beat(data, keep);
    send_beat(data, keep, 2'b00, last);
  endtask

  task automatic send_random_records(input int fill_percent);
    stim.random_records(fill_percent);
    send_lane_records(1'($urandom));
  endtask

  function automatic logic [63:0] header_word(input int opcode, input logic [7:0] mask, input int target, input int start, input int count);
    return stim.header_word(opcode, mask, target, start, count);
  endfunction

  task automatic send_header(input logic [63:0] header, input logic [7:0] lane0_keep, input logic last);
    logic [511:0] data;
    logic [63:0] keep;
    stim.header_beat(header, lane0_keep, data, keep);
    send_beat(data, keep, 2'b11, last);
  endtask

  task automatic send_payload(input int n, input logic [7:0] mask, input logic last);
    logic [511:0] data;
    logic [63:0] keep;
    stim.payload_beat(n, mask, data, keep);
    send_beat(data, keep, 2'b01, last);
  endtask

  task automatic send_config(input int opcode, input logic [7:0] mask, input int target, input int start, input int count);
    send_header(header_word(opcode, mask, target, start, count), 8'hFF, 1'b0);
    for (int n = 0; n < count; n++)
      send_payload(n, mask, n == count - 1);
  endtask

  task automatic load_codebooks(input int words);
    for (int b = 0; b < 4; b++) begin
      stim.fill_codewords(words);
      send_config(1, 8'hFF, b, 0, words);
    end
    stim.index_low = 0;
    stim.index_high = words - 1;
  endtask

  task automatic load_config(input int words);
    load_codebooks(words);
    for (int layout = 0; layout < 4; layout++) begin
      stim.fill_layout(layout);
      send_config(2, 8'hFF, layout, 0, 4);
    end
  endtask

  // background record traffic
  task automatic traffic();
    traffic_busy = 1'b1;
    while (traffic_enable) begin
      if (workload_pattern) begin
        logic [511:0] data;
        for (int k = 0; k < SLICES; k++)
          data[64*k +: 64] = workload_record[int'((model.beats_accepted + k) % 2)];
        send_beat(data, 64'hFFFF_FFFF_FFFF_FFFF, 2'b00, 1'(model.beats_accepted));
      end
      else begin
        send_random_records(traffic_fill);
      end
    end
    traffic_busy = 1'b0;
  endtask

  task automatic traffic_start(input int fill_percent);
    traffic_fill = fill_percent;
    traffic_enable = 1'b1;
    traffic_busy = 1'b1;
    fork
      traffic();
    join_none
  endtask

  task automatic traffic_stop();
    traffic_enable = 1'b0;
    wait (!traffic_busy);
  endtask

  // every outstanding record must come out, and nothing more
  task automatic drain(input int timeout_cycles);
    int waited;
    for (int k = 0; k < SLICES; k++)
      receiver_hold[k] = 1'b0;
    waited = 0;
    while (model.outstanding() != 0 && waited < timeout_cycles) begin
      @(negedge clk);
      waited++;
    end
    for (int k = 0; k < SLICES; k++)
      if (model.expected_tile[k].size() != 0)
        fail($sformatf("slice %0d: %0d tiles lost (records accepted but not delivered within %0d cycles)", k, model.expected_tile[k].size(), timeout_cycles));
    wait_cycles(12);
  endtask

  task automatic set_delays(input int low, input int high);
    for (int k = 0; k < SLICES; k++)
      receiver_delay[k] = $urandom_range(high, low);
  endtask

  // TAP driver: one process clocks TMS and TDI after falling tck and reads TDO at rising tck
  task automatic tap_clock(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    if (tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR && tdo !== 1'b0)
      fail($sformatf("tdo is %b outside Shift-IR and Shift-DR (TAP state %0d)", tdo, tap_state));
    if (tap_state == TAP_CAPTURE_DR)
      tap_capture_time = $realtime;
    tap_state = stimulus::tap_next(tap_state, tms_value);
    if (tap_state == TAP_UPDATE_IR || tap_state == TAP_UPDATE_DR)
      tap_update_time = $realtime;
  endtask

  // scans start and end in Run-Test/Idle; an IR scan passes Select-IR on the way
  initial begin
    bit out;
    tap_requests = 0;
    tap_done = 0;
    tap_pause_at = 0;
    forever begin
      while (tap_requests == tap_done)
        @(tap_request_event);
      tap_out = 64'h0;
      case (tap_op)
        TAP_OP_IDLE: begin
          repeat (tap_length) tap_clock(1'b0, 1'b0, out);
        end
        TAP_OP_RESET: begin
          repeat (5) tap_clock(1'b1, 1'b0, out);
          tap_clock(1'b0, 1'b0, out);
        end
        TAP_OP_FIRST_EDGE: begin
          tms = 1'b0;
          @(posedge tck);
          tap_state = TAP_IDLE;
        end
        default: begin
          tap_clock(1'b1, 1'b0, out);
          if (tap_op == TAP_OP_IR)
            tap_clock(1'b1, 1'b0, out);
          tap_clock(1'b0, 1'b0, out);
          tap_clock(1'b0, 1'b0, out);
          for (int i = 0; i < tap_length; i++) begin
            tap_clock(i == tap_length - 1 || i == tap_pause_at - 1, tap_in[i], out);
            tap_out[i] = out;
            if (i == tap_pause_at - 1 && i != tap_length - 1) begin
              tap_clock(1'b0, 1'b0, out);
              tap_clock(1'b0, 1'b0, out);
              tap_clock(1'b1, 1'b0, out);
              tap_clock(1'b0, 1'b0, out);
            end
          end
          tap_clock(1'b1, 1'b0, out);
          tap_clock(1'b0, 1'b0, out);
        end
      endcase
      tap_done++;
      -> tap_done_event;
    end
  end

  task automatic tap_run(input int op, input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    tap_op = op;
    tap_length = length;
    tap_in = data_in;
    tap_requests++;
    -> tap_request_event;
    while (tap_done != tap_requests)
      @(tap_done_event);
    data_out = tap_out;
  endtask

  // a scan that rests in Pause after the given number of bits
  task automatic tap_scan_paused(input bit instruction, input int length, input int pause_at, input logic [63:0] data_in, output logic [63:0] data_out);
    tap_pause_at = pause_at;
    tap_scan(instruction, length, data_in, data_out);
    tap_pause_at = 0;
  endtask

  task automatic tap_idle(input int count);
    logic [63:0] unused;
    tap_run(TAP_OP_IDLE, count, 64'h0, unused);
  endtask

  task automatic tap_reset_tms();
    logic [63:0] unused;
    tap_run(TAP_OP_RESET, 0, 64'h0, unused);
    tap_ir_current = IR_IDCODE;
  endtask

  task automatic tap_scan(input bit instruction, input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    tap_run(instruction ? TAP_OP_IR : TAP_OP_DR, length, data_in, data_out);
  endtask

  task automatic tap_ir(input logic [3:0] code);
    logic [63:0] captured;
    tap_scan(1'b1, 4, {60'h0, code}, captured);
    if (captured[3:0] !== 4'b0001)
      fail($sformatf("IR captured %b, the TAP table gives 0001", captured[3:0]));
    tap_ir_current = code;
  endtask

  task automatic tap_select(input logic [3:0] code);
    if (tap_ir_current !== code)
      tap_ir(code);
  endtask

  task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    tap_scan(1'b0, length, data_in, data_out);
  endtask

  // TAP reset by trst_n alone, at its minimum of two tck cycles
  task automatic tap_reset_now();
    trst_n = 1'b0;
    tms = 1'b1;
    #(40.0);
    trst_n = 1'b1;
    tap_state = TAP_RESET;
    tap_ir_current = IR_IDCODE;
  endtask

  task automatic tap_reset_pulse();
    @(negedge tck);
    #(1.0);
    tap_reset_now();
  endtask

  task automatic check_idcode();
    logic [63:0] out;
    tap_select(IR_IDCODE);
    tap_dr(32, random64(), out);
    if (out[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE reads %h, the TAP table gives %h", out[31:0], IDCODE_VALUE));
  endtask

  // the first rising tck edge after trst_n rises must already move the TAP to Run-Test/Idle
  task automatic check_idcode_after_tap_reset();
    logic [63:0] value;
    tap_run(TAP_OP_FIRST_EDGE, 0, 64'h0, value);
    tap_dr(32, random64(), value);
    if (value[31:0] !== IDCODE_VALUE)
      fail($sformatf("after trst_n, IDCODE reads %h, expected %h (IR not reset, or the first tck edge ignored)", value[31:0], IDCODE_VALUE));
  endtask

  task automatic check_bypass();
    logic [63:0] pattern;
    logic [63:0] out;
    pattern = random64();
    tap_dr(40, pattern, out);
    if (out[0] !== 1'b0 || out[39:1] !== pattern[38:0])
      fail($sformatf("BYPASS shift reads %h for %h (TAP state lost)", out[39:0], pattern[39:0]));
  endtask

  task automatic read_mbist_status_once(output logic [33:0] status);
    logic [63:0] out;
    tap_select(IR_MBIST_STATUS);
    tap_dr(34, random64(), out);
    status = out[33:0];
  endtask

  task automatic read_mbist_status(output logic [33:0] status);
    logic [33:0] again;
    read_mbist_status_once(status);
    read_mbist_status_once(again);
    if (again !== status)
      fail($sformatf("MBIST_STATUS changed from %h to %h between reads (an update must have no effect)", status, again));
  endtask

  task automatic bist_request(output bit was_busy);
    logic [63:0] out;
    tap_select(IR_MBIST_CTRL);
    tap_dr(1, 64'h1, out);
    was_busy = out[0];
  endtask

  task automatic bist_wait_idle(input int max_polls, output bit idle);
    logic [63:0] out;
    tap_select(IR_MBIST_CTRL);
    idle = 1'b0;
    for (int i = 0; i < max_polls && !idle; i++) begin
      tap_dr(1, 64'h0, out);
      if (!out[0])
        idle = 1'b1;
      else
        tap_idle(3);
    end
    if (!idle)
      fail("MBIST_CTRL still busy: the request was never acknowledged");
  endtask

  task automatic bist_watch_start(input bit delivered_check);
    bist_watch = 1'b1;
    bist_low_seen = 1'b0;
    bist_low_ended = 1'b0;
    model.zero_pending = 1'b0;
    bist_delivered_check = delivered_check;
  endtask

  // a completed run reports exactly the banks that carry a fault, an aborted run none
  task automatic check_status_field(input logic [33:0] status, input bit done, input bit aborted, input string where);
    logic [31:0] expected_fail;
    expected_fail = done ? fault_fail_mask : 32'h0;
    if (status[31:0] !== expected_fail)
      fail($sformatf("%s: MBIST_STATUS fail bits %h, expected %h", where, status[31:0], expected_fail));
    if (status[32] !== done || status[33] !== aborted)
      fail($sformatf("%s: MBIST_STATUS done %b aborted %b, expected done %b aborted %b", where, status[32], status[33], done, aborted));
  endtask

  // a complete March C- run with an idle stream
  task automatic bist_full_run(output longint low_cycles);
    bit was_busy;
    bit idle;
    logic [33:0] status;
    bist_watch_start(1'b1);
    bist_request(was_busy);
    if (was_busy)
      fail("MBIST_CTRL busy before the request");
    bist_wait_idle(200, idle);
    if (idle)
      wait (bist_low_ended);
    bist_watch = 1'b0;
    low_cycles = bist_low_end - bist_low_start;
    if (!bist_low_seen)
      fail("s_axis_tready never fell for the BIST request");
    else if (low_cycles < MARCH_CYCLES || low_cycles > MARCH_CYCLES + BIST_OVERHEAD)
      fail($sformatf("s_axis_tready low for %0d cycles, March C- takes %0d bank cycles and the run about 15 more", low_cycles, MARCH_CYCLES));
    read_mbist_status(status);
    check_status_field(status, 1'b1, 1'b0, "completed run");
  endtask

  // STATUS snapshot, checked against the counters over the hold window
  task automatic read_status(input int idle_cycles, input bit must_be_valid, output logic [32:0] snapshot);
    logic [63:0] out;
    realtime from_time;
    // loading STATUS while it is the instruction keeps the old snapshot, so select another first
    if (tap_ir_current == IR_STATUS)
      tap_ir(IR_IDCODE);
    tap_ir(IR_STATUS);
    from_time = tap_update_time - 8.0 * period_ns;
    tap_idle(idle_cycles);
    tap_dr(33, random64(), out);
    snapshot = out[32:0];
    if (!out[32]) begin
      if (must_be_valid)
        fail($sformatf("STATUS valid bit low after %0d Run-Test/Idle cycles", idle_cycles));
      if (out[31:0] !== 32'h0)
        fail($sformatf("STATUS without its valid bit reads %h, not zero", out[31:0]));
    end
    else if (!model.status_matches(int'(out[15:0]), int'(out[31:16]), from_time, tap_capture_time)) begin
      fail($sformatf("STATUS reads malformed %0d configured %0d, which the counters never held together while STATUS was selected", out[15:0], out[31:16]));
    end
  endtask

  task automatic check_status_exact();
    logic [32:0] snapshot;
    read_status(6, 1'b1, snapshot);
    if (snapshot[15:0] != 16'(model.malformed_count) || snapshot[31:16] != 16'(model.config_count))
      fail($sformatf("STATUS reads malformed %0d configured %0d, expected %0d and %0d", snapshot[15:0], snapshot[31:16], model.malformed_count, model.config_count));
  endtask

  // power-up with both resets asserted
  task automatic power_up();
    monitor_on = 1'b1;
    core_reset_fall();
    trst_n = 1'b0;
    #(45.0);
    trst_n = 1'b1;
    tap_state = TAP_RESET;
    @(posedge clk);
    #(0.3 * period_ns);
    core_reset_rise();
    @(negedge clk);
    tap_reset_tms();
  endtask

  task automatic finish_test();
    traffic_enable = 1'b0;
    wait (!traffic_busy);
    drain(2000);
    error_count += model.errors;
    $display("FIGURE cycles %0d", cycle);
    $display("%s: %0d beats accepted, %0d tiles checked", test_name, model.beats_accepted, model.tiles_checked);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    $finish;
  endtask

  // about three times each run's own length
  function automatic real watchdog_ns(input string name);
    case (name)
      "decode": return 20000.0;
      "workload": return 8000.0;
      "starve": return 20000.0;
      "core_reset": return 25000.0;
      "tap_reset": return 90000.0;
      "resets": return 230000.0;
      "bist": return 65000.0;
      "malformed": return 30000.0;
      "bist_fault": return 15000.0;
      default: return 1000.0;
    endcase
  endfunction

  function automatic real random_phase();
    real phase;
    phase = 0.05 + ($urandom % 400) / 1000.0;
    if ($urandom % 2 == 1)
      phase = phase + 0.5;
    return phase;
  endfunction

  task automatic send_record_beat(input logic last);
    stim.set_lanes_random();
    send_lane_records(last);
  endtask

  // records on every lane that read the given codebook addresses
  task automatic verify_codebook(input int bank, input int address, input int count);
    for (int m = 0; m < count; m++) begin
      stim.set_lanes_random();
      stim.set_lanes_field(8 * bank, 8, address + m);
      send_lane_records(1'($urandom));
    end
  endtask

  task automatic verify_layout(input int layout, input int beats);
    repeat (beats) begin
      stim.set_lanes_random();
      stim.set_lanes_field(54, 2, layout);
      send_lane_records(1'($urandom));
    end
  endtask

  // one codeword at the address in every bank, then a record whose four indices read it
  task automatic send_codeword_and_reader(input int address);
    for (int b = 0; b < 4; b++) begin
      stim.fill_codewords(1);
      send_config(1, 8'hFF, b, address, 1);
    end
    stim.set_lanes_random();
    for (int b = 0; b < 4; b++)
      stim.set_lanes_field(8 * b, 8, address);
    send_lane_records(1'b0);
  endtask

  task automatic watch_ready(input int cycles);
    wait_cycles(10);
    expect_ready = 1'b1;
    wait_cycles(cycles);
    expect_ready = 1'b0;
  endtask

  // scan mode with an idle stream
  // scan_mode holds every clock gate open, so each stage register loads on every edge
  // whatever its enable. Words held on the idle lanes then reach tile_data with tile_valid
  // low, while the S3 registers keep the codewords of the last record, since no bank is
  // enabled outside a record's S2 slot, a codebook write or a BIST access.
  task automatic check_scan_tiles(input logic [63:0] read_record [SLICES], input logic [63:0] word [SLICES]);
    for (int k = 0; k < SLICES; k++) begin
      logic [255:0] expected;
      logic [255:0] got;
      logic [39:0] field;
      bit known;
      expected = model.scan_tile(k, read_record[k], word[k], known);
      got = tile_data[256*k +: 256];
      if (!known)
        fail($sformatf("bench: slice %0d reads a codeword that was never loaded", k));
      if (tile_valid[k] !== 1'b0)
        fail($sformatf("slice %0d: tile_valid %b in scan mode with the stream idle", k, tile_valid[k]));
      if (got === expected)
        continue;
      field = {word[k][39:24], word[k][55:32]};
      for (int j = 0; j < 32; j++) begin
        int source;
        int bank;
        logic [63:0] bank_read;
        logic [255:0] if_read;
        bit unused;
        if (got[8*j +: 8] === expected[8*j +: 8])
          continue;
        source = int'(field[5*(j%8) +: 5]);
        bank = source / 8;
        bank_read = read_record[k];
        bank_read[8*bank +: 8] = word[k][8*bank +: 8];
        if_read = model.scan_tile(k, bank_read, word[k], unused);
        if (got[8*j +: 8] === if_read[8*j +: 8])
          fail($sformatf("slice %0d: in scan mode byte %0d reads %h, weight %0d of codeword %0d, so bank %0d was enabled on an idle cycle (expected %h from codeword %0d)",
                         k, j, got[8*j +: 8], source, word[k][8*bank +: 8], bank, expected[8*j +: 8], read_record[k][8*bank +: 8]));
        else
          fail($sformatf("slice %0d: in scan mode byte %0d reads %h, expected %h: weight %0d did not load every stage register with its clock gate held open",
                         k, j, got[8*j +: 8], expected[8*j +: 8], source));
        break;
      end
    end
  endtask

  task automatic scan_mode_words(input int rounds, input int words);
    logic [63:0] read_record [SLICES];
    logic [63:0] word [SLICES];
    for (int round = 0; round < rounds; round++) begin
      stim.set_lanes_random();
      read_record = stim.lane_record;
      send_lane_records(1'b0);
      drain(100);

      scan_mode = 1'b1;
      for (int n = 0; n < words; n++) begin
        for (int k = 0; k < SLICES; k++) begin
          word[k] = random_record();
          for (int b = 0; b < 4; b++)
            if (word[k][8*b +: 8] == read_record[k][8*b +: 8])
              word[k][8*b] = ~word[k][8*b];
          idle_data[64*k +: 64] = word[k];
        end
        idle_hold = 1'b1;
        wait_cycles(16);
        check_scan_tiles(read_record, word);
        wait_cycles(1);
        check_scan_tiles(read_record, word);
      end
      scan_mode = 1'b0;
      idle_hold = 1'b0;

      // the layout table took the held words, so every layout is loaded again
      for (int layout = 0; layout < 4; layout++) begin
        stim.fill_layout(layout + round);
        send_config(2, 8'hFF, layout, 0, 4);
      end
    end
    verify_layout(0, 4);
    verify_layout(3, 4);
    drain(100);
  endtask

  task automatic test_decode();
    logic [63:0] special [4];
    logic [7:0] scales [16];
    int start;
    int count;
    power_up();
    set_delays(1, 12);
    gap_percent = 5;

    // codebooks of every bank, through masks
    stim.fill_codewords(256);
    send_config(1, 8'hFF, 0, 0, 256);
    stim.fill_codewords(256);
    send_config(1, 8'h0F, 1, 0, 256);
    stim.fill_codewords(128);
    send_config(1, 8'hF0, 1, 0, 128);
    stim.fill_codewords(128);
    send_config(1, 8'hF0, 1, 128, 128);
    stim.fill_codewords(256);
    send_config(1, 8'h55, 2, 0, 256);
    stim.fill_codewords(100);
    send_config(1, 8'hAA, 2, 0, 100);
    stim.fill_codewords(100);
    send_config(1, 8'hAA, 2, 100, 100);
    stim.fill_codewords(56);
    send_config(1, 8'hAA, 2, 200, 56);
    stim.fill_codewords(256);
    send_config(1, 8'hFF, 3, 0, 256);
    start = $urandom_range(200, 0);
    count = $urandom_range(56, 1);
    stim.fill_codewords(count);
    send_config(1, 8'h3C, 3, start, count);

    // all four layouts on every slice, through masks
    stim.fill_layout(0);
    send_config(2, 8'hFF, 0, 0, 4);
    stim.fill_layout(1);
    send_config(2, 8'h0F, 1, 0, 4);
    stim.fill_layout(2);
    send_config(2, 8'hF0, 1, 0, 4);
    stim.fill_layout(3);
    send_config(2, 8'hFF, 2, 0, 4);
    for (int k = 0; k < SLICES; k++) begin
      stim.fill_layout(k);
      send_config(2, 8'(1 << k), 3, 0, 4);
    end

    // saturation, subnormal, zero and NaN weights under chosen scales
    special = '{64'h0007_0108_7D77_FE7E, 64'h3B3A_393C_38FF_7F80, 64'h4850_6F70_0F09_1131, 64'h0406_0203_8885_F0F7};
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < SLICES; k++)
        stim.payload_word[k][0] = special[b];
      send_config(1, 8'hFF, b, 255, 1);
    end
    scales = '{8'h7E, 8'hFE, 8'h48, 8'h40, 8'h38, 8'h30, 8'h20, 8'h10, 8'h08, 8'h01, 8'h00, 8'h80, 8'h7F, 8'h3F, 8'h3B, 8'h79};
    for (int s = 0; s < 16; s++) begin
      stim.set_lanes_random();
      stim.set_lanes_field(0, 32, -1);
      stim.set_lanes_field(32, 8, int'(scales[s]));
      send_lane_records(1'b0);
    end

    // random records, with configuration packets and credit delays changing between them
    for (int i = 0; i < 2500; i++) begin
      int pick;
      pick = $urandom % 100;
      if (pick < 2) begin
        int bank;
        bank = $urandom % 4;
        start = $urandom % 256;
        count = $urandom_range((256 - start < 8) ? 256 - start : 8, 1);
        stim.fill_codewords(count);
        send_config(1, 8'($urandom), bank, start, count);
      end
      else if (pick < 3) begin
        stim.fill_layout($urandom % 4);
        send_config(2, 8'($urandom), $urandom % 4, 0, 4);
      end
      else if (pick < 4) begin
        set_delays(1, 16);
      end
      else begin
        send_random_records(85);
      end
    end

    // a codebook write between two records that read its address, back to back
    gap_percent = 0;
    for (int rep = 0; rep < 8; rep++) begin
      int bank;
      int address;
      bank = rep % 4;
      address = $urandom % 256;
      stim.set_lanes_random();
      stim.set_lanes_field(8 * bank, 8, address);
      send_lane_records(1'b0);
      stim.fill_codewords(1);
      send_config(1, (rep < 4) ? 8'hFF : 8'($urandom), bank, address, 1);
      send_lane_records(1'b1);
    end

    // a layout rewrite between two records that use it
    for (int layout = 0; layout < 4; layout++) begin
      stim.set_lanes_random();
      stim.set_lanes_field(54, 2, layout);
      send_lane_records(1'b0);
      stim.fill_layout(layout + 1);
      send_config(2, 8'hFF, layout, 0, 4);
      send_lane_records(1'b0);
    end

    drain(500);
    check_status_exact();
    scan_mode_words(3, 12);
  endtask

  task automatic test_workload();
    realtime window_start;
    realtime window_end;
    longint start_cycle;
    longint start_tiles;
    longint weights;
    int latency;
    power_up();
    set_delays(1, 1);
    gap_percent = 0;

    // two complementary codeword rows per bank, family by weight index bit 0 xor bit 1
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < SLICES; k++)
        for (int e = 0; e < 8; e++)
          stim.payload_word[k][0][8*e +: 8] = (e[0] ^ e[1]) ? 8'h50 : 8'h28;
      send_config(1, 8'hFF, b, 8'h5A, 1);
      for (int k = 0; k < SLICES; k++)
        for (int e = 0; e < 8; e++)
          stim.payload_word[k][0][8*e +: 8] = (e[0] ^ e[1]) ? 8'h20 : 8'h48;
      send_config(1, 8'hFF, b, 8'hA5, 1);
    end

    // layouts 0 and 1 in order, 2 and 3 reversed, so that the selects of 1 and 2 complement
    for (int layout = 0; layout < 4; layout++) begin
      for (int k = 0; k < SLICES; k++)
        for (int n = 0; n < 4; n++) begin
          stim.payload_word[k][n] = (layout == 1) ? 64'h0 : 64'hFFFF_FF00_0000_0000;
          for (int m = 0; m < 8; m++)
            stim.payload_word[k][n][5*m +: 5] = (layout < 2) ? 5'(8*n + m) : 5'(31 - 8*n - m);
        end
      send_config(2, 8'hFF, layout, 0, 4);
    end

    // scale 1.0 against -3.75 turns rows 0x28/0x50 and 0x48/0x20 into complementary bytes
    workload_record[0] = {8'h00, 2'b01, 1'b1, 8'h50, 5'd10, 8'h38, 32'h5A5A_5A5A};
    workload_record[1] = {8'hFF, 2'b10, 1'b1, 8'hAF, 5'd21, 8'hC7, 32'hA5A5_A5A5};
    workload_pattern = 1'b1;
    traffic_start(100);
    wait_cycles(100);

    // steady state
    start_cycle = cycle;
    start_tiles = tiles_total;
    window_start = $realtime;
    expect_ready = 1'b1;
    wait_cycles(2000);
    expect_ready = 1'b0;
    window_end = $realtime;
    weights = (tiles_total - start_tiles) * 32 / (cycle - start_cycle);
    $display("FIGURE weights_per_cycle %0d", weights);
    $display("FIGURE virus_from_ns %0d", longint'(window_start));
    $display("FIGURE virus_to_ns %0d", longint'(window_end));
    if (weights != 256)
      fail($sformatf("%0d weights a cycle at full rate, the interface gives a tile on every slice every cycle (256)", weights));
    traffic_stop();
    workload_pattern = 1'b0;
    drain(200);

    // one record with no contention
    stim.lane_enable = 8'hFF;
    for (int k = 0; k < SLICES; k++)
      stim.lane_record[k] = workload_record[0];
    send_lane_records(1'b0);
    drain(100);
    latency = 0;
    for (int k = 0; k < SLICES; k++) begin
      if (last_latency[k] != last_latency[0])
        fail($sformatf("latency differs between slices: slice %0d %0d, slice 0 %0d", k, last_latency[k], last_latency[0]));
      if (last_latency[k] > latency)
        latency = last_latency[k];
    end
    $display("FIGURE latency_cycles %0d", latency);
    if (latency != 9)
      fail($sformatf("latency %0d cycles, the interface gives 9 when credits are available", latency));
  endtask

  task automatic test_starve();
    int victim;
    int waited;
    longint held_tiles;
    power_up();
    load_config(64);
    set_delays(1, 4);
    gap_percent = 0;
    victim = seed % SLICES;
    traffic_start(100);
    wait_cycles(150);

    // one slice without credits while the others run
    receiver_hold[victim] = 1'b1;
    waited = 0;
    while (s_axis_tready && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (s_axis_tready)
      fail($sformatf("s_axis_tready still high 100 cycles after slice %0d ran out of credits", victim));
    wait_cycles(20);
    held_tiles = tiles_received[victim];
    wait_cycles(300);
    if (tiles_received[victim] != held_tiles)
      fail($sformatf("slice %0d delivered tiles while it held no credit", victim));
    receiver_hold[victim] = 1'b0;
    wait_cycles(200);

    // a slow trickle of credits on another slice
    receiver_delay[(victim + 3) % SLICES] = 40;
    wait_cycles(400);
    receiver_delay[(victim + 3) % SLICES] = 2;

    // random holds with gaps and empty lanes
    gap_percent = 20;
    traffic_fill = 70;
    for (int i = 0; i < 24; i++) begin
      int k;
      k = $urandom % SLICES;
      receiver_hold[k] = !receiver_hold[k];
      wait_cycles($urandom_range(60, 5));
    end
    for (int k = 0; k < SLICES; k++)
      receiver_hold[k] = 1'b0;
    wait_cycles(100);
    traffic_stop();
    drain(500);

    // configuration words queued behind records that wait for credits
    // The receivers are held and one credit a round is let through, so a record
    // always waits in S1 and each packet fills the lane queues' entries behind it.
    gap_percent = 0;
    for (int k = 0; k < SLICES; k++)
      receiver_hold[k] = 1'b1;
    repeat (PLACES + 1)
      send_record_beat(1'b0);
    for (int round = 0; round < 132; round++) begin
      fork
        begin
          if (round < 128) begin
            stim.fill_codewords(8);
            send_config(1, 8'hFF, round % 4, 8 * (round / 4), 8);
          end
          else begin
            stim.fill_layout(round);
            send_config(2, 8'hFF, round % 4, 0, 4);
          end
        end
        begin
          wait_cycles(16);
          for (int k = 0; k < SLICES; k++)
            receiver_grant[k] = 1;
        end
      join
      send_record_beat(1'b0);
    end
    for (int k = 0; k < SLICES; k++)
      receiver_hold[k] = 1'b0;
    set_delays(1, 4);
    stim.index_low = 0;
    stim.index_high = 255;
    for (int address = 0; address < 256; address++) begin
      stim.set_lanes_random();
      for (int b = 0; b < 4; b++)
        stim.set_lanes_field(8 * b, 8, address);
      send_lane_records(1'b0);
    end
    drain(500);
  endtask

  // beat b of a packet: the header at 0, payload beat b-1 after it
  task automatic send_packet_beat(input int opcode, input int target, input int start, input int count, input int b);
    if (b == 0)
      send_header(header_word(opcode, 8'hFF, target, start, count), 8'hFF, 1'b0);
    else
      send_payload(b - 1, 8'hFF, b == count);
  endtask

  task automatic test_core_reset();
    power_up();
    load_config(32);
    set_delays(1, 6);
    gap_percent = 0;

    // core reset alone in mid-traffic, with TVALID high through it and the TAP shifting
    tap_ir(IR_BYPASS);
    traffic_start(100);
    wait_cycles(150);
    fork
      check_bypass();
      begin
        wait_cycles(60);
        core_reset_pulse(8, 0.25);
      end
    join
    wait_cycles(150);

    // credits returned while rst_n is low are discarded, so with every receiver full no slice passes 16 tiles
    credits_in_reset = 1'b1;
    core_reset_pulse(8, random_phase());
    credits_in_reset = 1'b0;
    for (int k = 0; k < SLICES; k++)
      receiver_hold[k] = 1'b1;
    wait_cycles(150);
    for (int k = 0; k < SLICES; k++)
      receiver_hold[k] = 1'b0;
    wait_cycles(100);
    traffic_stop();
    drain(300);
    check_bypass();

    // a core reset in each beat of a codebook packet, records in the first cycle after it
    for (int j = 0; j <= 5; j++) begin
      int bank;
      int start;
      bank = j % 4;
      start = $urandom_range(26, 0);
      stim.fill_codewords(5);
      for (int b = 0; b < j; b++)
        send_packet_beat(1, bank, start, 5, b);
      core_reset_pulse(8, 0.25);
      for (int b = j; b <= 5; b++)
        send_packet_beat(1, bank, start, 5, b);
      verify_codebook(bank, start, 5);
      drain(200);
      if (j == 0 || j == 5)
        check_status_exact();
    end

    // the same in each beat of a layout packet
    for (int j = 0; j <= 4; j++) begin
      int layout;
      layout = j % 4;
      stim.fill_layout(j + 1);
      for (int b = 0; b < j; b++)
        send_packet_beat(2, layout, 0, 4, b);
      core_reset_pulse(8, 0.25);
      for (int b = j; b <= 4; b++)
        send_packet_beat(2, layout, 0, 4, b);
      verify_layout(layout, 3);
      drain(200);
    end
    check_status_exact();
    check_idcode();
  endtask

  task automatic tap_reset_no_run();
    traffic_start(100);
    wait_cycles(30);
    expect_ready = 1'b1;
    tap_reset_pulse();
    check_idcode_after_tap_reset();
    wait_cycles(300);
    expect_ready = 1'b0;
    traffic_stop();
    drain(200);
  endtask

  task automatic test_tap_reset();
    longint low_cycles;
    logic [33:0] status;
    bit was_busy;
    bit idle;
    power_up();
    load_config(32);
    set_delays(1, 3);
    gap_percent = 0;

    // IDCODE after a reset by TMS, and BYPASS for unlisted instructions
    check_idcode();
    tap_ir(4'b0000);
    check_bypass();
    tap_ir(4'b0111);
    check_bypass();
    tap_ir(4'b1010);
    check_bypass();

    // scans through Pause-IR and Pause-DR, and a reset by TMS from Run-Test/Idle
    begin
      logic [63:0] out;
      tap_scan_paused(1'b1, 4, 2, {60'h0, IR_BYPASS}, out);
      if (out[3:0] !== 4'b0001)
        fail($sformatf("IR captured %b through Pause-IR, the TAP table gives 0001", out[3:0]));
      tap_ir_current = IR_BYPASS;
      tap_scan_paused(1'b0, 40, 17, 64'h00A5_C3F0_0F3C_5A96, out);
      if (out[0] !== 1'b0 || out[39:1] !== 39'(64'h00A5_C3F0_0F3C_5A96))
        fail($sformatf("BYPASS through Pause-DR reads %h", out[39:0]));
      tap_reset_tms();
      tap_scan_paused(1'b0, 32, 9, 64'h0, out);
      if (out[31:0] !== IDCODE_VALUE)
        fail($sformatf("IDCODE through Pause-DR after a reset by TMS reads %h", out[31:0]));
    end

    // TAP reset alone during traffic
    tap_ir(IR_STATUS);
    traffic_start(100);
    wait_cycles(60);
    expect_ready = 1'b1;
    tap_idle($urandom_range(5, 1));
    tap_reset_pulse();
    check_idcode_after_tap_reset();
    wait_cycles(100);
    expect_ready = 1'b0;
    traffic_stop();
    drain(200);

    // a TAP reset after an odd and after an even number of runs starts none
    for (int run = 1; run <= 2; run++) begin
      bist_full_run(low_cycles);
      verify_codebook(0, 0, 4);
      drain(100);
      load_codebooks(32);
      tap_reset_no_run();
      read_mbist_status(status);
      if (status !== 34'h0)
        fail($sformatf("MBIST_STATUS reads %h after a TAP reset, the reset table clears it", status));
    end

    // a TAP reset during a run lets it finish and leaves MBIST_STATUS clear
    bist_watch_start(1'b0);
    bist_request(was_busy);
    wait (bist_low_seen);
    wait_cycles(800);
    tap_reset_pulse();
    check_idcode_after_tap_reset();
    wait (bist_low_ended);
    bist_watch = 1'b0;
    low_cycles = bist_low_end - bist_low_start;
    if (low_cycles < MARCH_CYCLES)
      fail($sformatf("the run ended %0d cycles after TREADY fell, so the TAP reset stopped it", low_cycles));
    bist_wait_idle(50, idle);
    read_mbist_status(status);
    if (status !== 34'h0)
      fail($sformatf("MBIST_STATUS reads %h after a TAP reset during the run, the interface keeps it clear", status));
    verify_codebook(1, 0, 4);
    drain(100);
    load_codebooks(32);
    tap_reset_no_run();
  endtask

  task automatic test_resets();
    real request_offset;
    longint run_cycles;
    bit was_busy;
    bit idle;
    logic [33:0] status;
    realtime offsets [5];

    // random start: the core runs unreset under random inputs while trst_n holds the TAP
    rst_n = 1'b1;
    trst_n = 1'b0;
    monitor_on = 1'b0;
    free_inputs = 1'b1;
    repeat ($urandom_range(200, 20)) begin
      @(negedge clk);
      if (cycle > 50)
        trst_n = 1'b1;
    end
    free_inputs = 1'b0;
    @(negedge clk);

    // both resets at their minimum lengths, overlapping
    @(negedge tck);
    #(1.0);
    fork
      tap_reset_now();
      begin
        #($urandom_range(30000, 0) / 1000.0);
        monitor_on = 1'b1;
        core_reset_now(8);
      end
    join
    check_idcode_after_tap_reset();
    @(negedge clk);
    load_config(16);
    set_delays(1, 4);
    gap_percent = 0;

    // random resets from a running state: alone and together
    for (int event_index = 0; event_index < 6; event_index++) begin
      int kind;
      kind = $urandom % 3;
      tap_select(IR_BYPASS);
      @(negedge clk);
      traffic_start(100);
      wait_cycles($urandom_range(120, 30));
      case (kind)
        0: core_reset_pulse(8, random_phase());
        1: begin
          expect_ready = 1'b1;
          tap_reset_pulse();
        end
        default: begin
          @(negedge tck);
          #(1.0);
          fork
            tap_reset_now();
            begin
              #($urandom_range(30000, 0) / 1000.0);
              core_reset_now(8);
            end
          join
        end
      endcase
      if (kind == 0)
        check_bypass();
      else
        check_idcode_after_tap_reset();
      expect_ready = 1'b0;
      watch_ready(150);
      traffic_stop();
      drain(300);
    end

    // rst_n swept across the request's crossing into clk: the run is aborted every time
    set_delays(1, 1);
    bist_watch_start(1'b0);
    bist_request(was_busy);
    wait (bist_low_seen);
    request_offset = bist_low_start_time - tap_update_time;
    core_reset_pulse(8, 0.3);
    bist_watch = 1'b0;
    model.zero_pending = 1'b0;
    bist_wait_idle(50, idle);
    read_mbist_status_once(status);
    check_status_field(status, 1'b0, 1'b1, "reset during the drain");
    for (int d = -6; d <= 2; d++) begin
      model.codebooks_unknown();
      load_codebooks(16);
      tap_select(IR_MBIST_CTRL);
      fork
        bist_request(was_busy);
        begin
          wait (tap_state == TAP_UPDATE_DR);
          #(request_offset + (d - 0.3) * period_ns - ($realtime - tap_update_time));
          core_reset_now(8);
        end
      join
      bist_wait_idle(50, idle);
      read_mbist_status_once(status);
      check_status_field(status, 1'b0, 1'b1, $sformatf("reset %0d cycles from the request's arrival", d));
      model.codebooks_unknown();
      @(negedge clk);
      load_codebooks(16);
      traffic_start(100);
      watch_ready(60);
      traffic_stop();
      drain(200);
    end

    // both resets swept across the acknowledge's crossing into tck
    bist_full_run(run_cycles);
    verify_codebook(2, 0, 2);
    drain(100);
    offsets = '{-3.3 * period_ns, 6.0, 26.0, 46.0, 66.0};
    for (int point = 0; point < 10; point++) begin
      bit core_side;
      realtime offset;
      core_side = point < 5;
      offset = offsets[point % 5];
      load_codebooks(16);
      bist_watch_start(1'b0);
      bist_request(was_busy);
      wait (bist_low_seen);
      #(bist_low_start_time + run_cycles * period_ns + offset - $realtime);
      if (core_side)
        core_reset_now(8);
      else
        tap_reset_now();
      if (!core_side)
        wait (bist_low_ended);
      bist_watch = 1'b0;
      model.zero_pending = 1'b0;
      model.codebooks_unknown();
      if (!core_side)
        check_idcode_after_tap_reset();
      bist_wait_idle(50, idle);
      read_mbist_status_once(status);
      if (!core_side) begin
        if (status !== 34'h0)
          fail($sformatf("TAP reset %0.1f ns from the acknowledge: MBIST_STATUS reads %h, the reset table clears it", offset, status));
      end
      else if (offset < 0.0) begin
        check_status_field(status, 1'b0, 1'b1, "core reset before the acknowledge");
      end
      else if (offset > 60.0) begin
        check_status_field(status, 1'b1, 1'b0, "core reset after the acknowledge crossed");
      end
      else begin
        if (status[31:0] !== 32'h0 || status[33:32] == 2'b00 || status[33:32] == 2'b11)
          fail($sformatf("core reset %0.1f ns from the acknowledge: MBIST_STATUS %h, expected exactly one of done and aborted", offset, status));
        $display("core reset %0.1f ns from the acknowledge: done %b aborted %b", offset, status[32], status[33]);
      end
      @(negedge clk);
      load_codebooks(16);
      traffic_start(100);
      watch_ready(100);
      traffic_stop();
      drain(200);
    end
  endtask

  task automatic test_bist();
    longint low_cycles;
    logic [33:0] status;
    logic [33:0] again;
    bit was_busy;
    bit idle;
    int victim;
    power_up();
    load_config(32);
    set_delays(1, 3);
    gap_percent = 0;

    // a complete run: the request clears MBIST_STATUS, a second request while busy is ignored
    bist_watch_start(1'b1);
    bist_request(was_busy);
    if (was_busy)
      fail("MBIST_CTRL busy before the first request");
    read_mbist_status_once(status);
    if (status !== 34'h0)
      fail($sformatf("MBIST_STATUS reads %h during the run, a new request clears it", status));
    bist_request(was_busy);
    if (!was_busy)
      fail("MBIST_CTRL not busy during the run");
    bist_wait_idle(200, idle);
    wait (bist_low_ended);
    bist_watch = 1'b0;
    low_cycles = bist_low_end - bist_low_start;
    $display("FIGURE bist_cycles %0d", low_cycles);
    if (low_cycles < MARCH_CYCLES || low_cycles > MARCH_CYCLES + BIST_OVERHEAD)
      fail($sformatf("s_axis_tready low for %0d cycles, March C- takes %0d bank cycles and the run about 15 more", low_cycles, MARCH_CYCLES));
    read_mbist_status(status);
    check_status_field(status, 1'b1, 1'b0, "complete run");

    // a core reset after the TAP took the result leaves MBIST_STATUS as it was
    core_reset_pulse(8, 0.3);
    read_mbist_status(again);
    if (again !== status)
      fail($sformatf("MBIST_STATUS changed from %h to %h across a core reset", status, again));

    // the codebooks read all zero after the run, the layouts stay
    verify_codebook(0, 0, 4);
    verify_layout(3, 2);
    drain(100);
    load_codebooks(32);

    // a request at full rate
    traffic_start(100);
    wait_cycles(100);
    bist_watch_start(1'b1);
    bist_request(was_busy);
    wait (bist_low_ended);
    bist_watch = 1'b0;
    low_cycles = bist_low_end - bist_low_start;
    if (low_cycles < MARCH_CYCLES)
      fail($sformatf("s_axis_tready low for %0d cycles at full rate, shorter than March C-", low_cycles));
    wait_cycles(100);
    traffic_stop();
    drain(300);
    bist_wait_idle(50, idle);
    read_mbist_status_once(status);
    check_status_field(status, 1'b1, 1'b0, "run requested at full rate");
    load_codebooks(32);

    // a core reset during a run ends it in every slice, so new words pass at once
    bist_watch_start(1'b0);
    bist_request(was_busy);
    wait (bist_low_seen);
    wait_cycles(1000);
    core_reset_pulse(8, 0.6);
    bist_watch = 1'b0;
    model.zero_pending = 1'b0;
    model.codebooks_unknown();
    wait_cycles(5);
    expect_ready = 1'b1;
    send_codeword_and_reader($urandom % 256);
    drain(40);
    expect_ready = 1'b0;
    bist_wait_idle(50, idle);
    read_mbist_status_once(status);
    check_status_field(status, 1'b0, 1'b1, "core reset during the run");
    @(negedge clk);
    load_codebooks(32);
    traffic_start(100);
    watch_ready(300);
    traffic_stop();
    drain(200);

    // a request while records of one slice wait in S1 for credits delays the start
    victim = seed % SLICES;
    receiver_hold[victim] = 1'b1;
    stim.lane_enable = 8'(1 << victim);
    for (int i = 0; i < PLACES + 2; i++) begin
      stim.lane_record[victim] = random_record();
      send_lane_records(1'b0);
    end
    wait_cycles(20);
    bist_watch_start(1'b1);
    bist_request(was_busy);
    wait (bist_low_seen);
    wait_cycles(400);
    if (bist_low_ended)
      fail($sformatf("the run ended while slice %0d still held records without credits", victim));
    receiver_hold[victim] = 1'b0;
    wait (bist_low_ended);
    bist_watch = 1'b0;
    low_cycles = bist_low_end - bist_low_start;
    if (low_cycles < 400 + MARCH_CYCLES)
      fail($sformatf("s_axis_tready low for %0d cycles, so the run started before slice %0d's waiting records left", low_cycles, victim));
    bist_wait_idle(50, idle);
    read_mbist_status_once(status);
    check_status_field(status, 1'b1, 1'b0, "run that waited for credits");
    drain(100);
    load_codebooks(32);

    // a core reset just after a run
    bist_watch_start(1'b0);
    bist_request(was_busy);
    wait (bist_low_ended);
    core_reset_pulse(8, 0.3);
    bist_watch = 1'b0;
    bist_wait_idle(50, idle);
    read_mbist_status_once(status);
    if (status[31:0] !== 32'h0 || status[33:32] == 2'b00 || status[33:32] == 2'b11)
      fail($sformatf("core reset just after a run: MBIST_STATUS %h, expected exactly one of done and aborted", status));
    $display("core reset just after a run: done %b aborted %b", status[32], status[33]);
    verify_codebook(1, 0, 4);
    traffic_start(100);
    watch_ready(300);
    traffic_stop();
    drain(200);
  endtask

  // March C- with one stuck-at cell, which the bank model takes from the same plusarg
  task automatic test_bist_fault();
    string text;
    int slice;
    int bank;
    int address;
    int bit_index;
    int value;
    longint low_cycles;
    power_up();
    if (!$value$plusargs("bank_fault=%s", text)) begin
      fail("bist_fault needs +bank_fault=SLICE,BANK,ADDRESS,BIT,VALUE");
      return;
    end
    if ($sscanf(text, "%d,%d,%d,%d,%d", slice, bank, address, bit_index, value) != 5
        || slice < 0 || slice >= SLICES || bank < 0 || bank > 3
        || address < 0 || address > 255 || bit_index < 0 || bit_index > 63) begin
      fail($sformatf("+bank_fault=%s does not name a slice, bank, address and bit", text));
      return;
    end
    fault_fail_mask = 32'h1 << (4 * slice + bank);
    $display("bit %0d of word %0d in bank %0d of slice %0d stuck at %0d: MBIST_STATUS fail bit %0d expected",
             bit_index, address, bank, slice, value != 0, 4 * slice + bank);
    bist_full_run(low_cycles);
  endtask

  // one packet of the background load, malformed or not, always closed by TLAST
  task automatic send_status_noise();
    int pick;
    pick = $urandom % 6;
    repeat ($urandom % 4)
      wait_cycles(1);
    case (pick)
      0: send_beat(random512(), random64(), 2'b10, 1'b1);
      1: send_header(header_word(1, 8'hFF, 0, 0, 1), 8'hFF, 1'b1);
      2: begin
        stim.fill_codewords(2);
        send_config(1, 8'($urandom), 3, 12, 2);
      end
      3: begin
        send_beat(random512(), random64(), 2'b10, 1'b0);
        send_record_beat(1'b0);
        send_record_beat(1'b1);
      end
      4: send_payload(0, 8'hFF, 1'b1);
      default: send_record_beat(1'($urandom));
    endcase
  endtask

  task automatic test_malformed();
    logic [511:0] data;
    logic [63:0] keep;
    logic [63:0] bad_header [10];
    logic [7:0] bad_keep [10];
    int bad_payload [10];
    logic [32:0] snapshot;
    logic [63:0] again;
    bit noise_enable;
    power_up();
    gap_percent = 0;
    set_delays(1, 4);

    // payload with no header since reset
    stim.fill_codewords(2);
    send_payload(0, 8'hFF, 1'b1);
    send_payload(0, 8'hFF, 1'b0);
    send_header(header_word(1, 8'hFF, 0, 0, 1), 8'hFF, 1'b0);
    send_payload(1, 8'hFF, 1'b1);
    load_config(32);
    send_record_beat(1'b1);

    // TUSER 2'b10, alone and with a drop that swallows records and a header
    send_beat(random512(), random64(), 2'b10, 1'b1);
    send_record_beat(1'b0);
    send_beat(random512(), random64(), 2'b10, 1'b0);
    send_record_beat(1'b0);
    send_header(header_word(1, 8'hFF, 0, 0, 1), 8'hFF, 1'b0);
    send_record_beat(1'b1);
    send_record_beat(1'b0);

    // partial TKEEP on a record lane
    data = random512();
    keep = 64'hFFFF_FFFF_FFFF_FFFF;
    keep[31:24] = 8'h0F;
    send_beat(data, keep, 2'b00, 1'b0);
    send_record_beat(1'b1);
    keep = 64'hFFFF_FFFF_FFFF_FFFF;
    keep[47:40] = 8'h80;
    send_beat(data, keep, 2'b00, 1'b1);
    send_record_beat(1'b0);

    // a record beat while payload is expected
    stim.fill_codewords(3);
    send_header(header_word(1, 8'hFF, 0, 10, 3), 8'hFF, 1'b0);
    send_payload(0, 8'hFF, 1'b0);
    send_record_beat(1'b0);
    send_payload(1, 8'hFF, 1'b0);
    send_payload(2, 8'hFF, 1'b1);
    verify_codebook(0, 10, 3);

    // payload after the packet's last payload beat
    stim.fill_codewords(3);
    send_config(1, 8'hFF, 1, 20, 2);
    send_payload(2, 8'hFF, 1'b1);
    verify_codebook(1, 20, 3);

    // a header while payload is expected
    stim.fill_layout(1);
    send_header(header_word(2, 8'hFF, 1, 0, 4), 8'hFF, 1'b0);
    send_payload(0, 8'hFF, 1'b0);
    send_payload(1, 8'hFF, 1'b0);
    stim.fill_codewords(2);
    send_header(header_word(1, 8'hFF, 2, 5, 2), 8'hFF, 1'b0);
    send_payload(0, 8'hFF, 1'b0);
    send_payload(1, 8'hFF, 1'b1);
    verify_layout(1, 2);
    verify_codebook(2, 5, 2);

    // headers that break a rule, each followed by its payload up to TLAST
    bad_header[0] = header_word(1, 8'hFF, 0, 0, 4);
    bad_header[1] = header_word(0, 8'hFF, 0, 0, 4);
    bad_header[2] = header_word(3, 8'hFF, 0, 0, 4);
    bad_header[3] = header_word(15, 8'hFF, 0, 0, 4);
    bad_header[4] = header_word(1, 8'hFF, 0, 0, 0);
    bad_header[5] = header_word(1, 8'hFF, 0, 200, 57);
    bad_header[6] = header_word(2, 8'hFF, 0, 1, 4);
    bad_header[7] = header_word(2, 8'hFF, 0, 0, 3);
    bad_header[8] = header_word(2, 8'hFF, 0, 0, 5);
    bad_header[9] = header_word(1, 8'hFF, 0, 0, 2);
    bad_keep = '{8'h7F, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF};
    bad_payload = '{4, 4, 4, 4, 1, 3, 4, 3, 4, 2};
    for (int i = 0; i < 10; i++) begin
      stim.fill_codewords(4);
      send_header(bad_header[i], bad_keep[i], i == 9);
      for (int n = 0; n < bad_payload[i]; n++)
        send_payload(n, 8'hFF, n == bad_payload[i] - 1);
      send_record_beat(1'b0);
    end
    verify_codebook(0, 0, 4);
    verify_layout(0, 2);

    // legal edges: a codebook packet ending at address 255, and a mask of zero
    stim.fill_codewords(56);
    send_config(1, 8'hFF, 0, 200, 56);
    verify_codebook(0, 254, 2);
    stim.fill_codewords(2);
    send_config(1, 8'h00, 3, 7, 2);
    verify_codebook(3, 7, 2);

    // TKEEP on payload lanes: partial on a selected lane is malformed, on another lane it is free
    stim.fill_codewords(3);
    send_header(header_word(1, 8'h0F, 3, 12, 3), 8'hFF, 1'b0);
    send_payload(0, 8'h0F, 1'b0);
    for (int k = 0; k < SLICES; k++)
      data[64*k +: 64] = stim.payload_word[k][1];
    keep = random64();
    keep[31:0] = 32'hFFFE_FFFF;
    send_beat(data, keep, 2'b01, 1'b0);
    send_payload(2, 8'h0F, 1'b1);
    verify_codebook(3, 12, 3);

    // TLAST early: a truncated codebook packet
    stim.fill_codewords(6);
    send_header(header_word(1, 8'hFF, 2, 16, 6), 8'hFF, 1'b0);
    for (int n = 0; n < 3; n++)
      send_payload(n, 8'hFF, 1'b0);
    send_payload(3, 8'hFF, 1'b1);
    verify_codebook(2, 16, 6);

    // TLAST missing on the last payload beat
    stim.fill_codewords(3);
    send_header(header_word(1, 8'hFF, 1, 24, 3), 8'hFF, 1'b0);
    send_payload(0, 8'hFF, 1'b0);
    send_payload(1, 8'hFF, 1'b0);
    send_payload(2, 8'hFF, 1'b0);
    send_record_beat(1'b1);
    verify_codebook(1, 24, 3);

    // a truncated layout packet leaves the layout whole, and the retry commits it
    stim.fill_layout(2);
    send_header(header_word(2, 8'hFF, 2, 0, 4), 8'hFF, 1'b0);
    send_payload(0, 8'hFF, 1'b0);
    send_payload(1, 8'hFF, 1'b1);
    verify_layout(2, 2);
    send_config(2, 8'hFF, 2, 0, 4);
    verify_layout(2, 2);
    drain(200);
    check_status_exact();

    // STATUS reads while malformed packets arrive every few cycles
    noise_enable = 1'b1;
    fork
      begin
        while (noise_enable)
          send_status_noise();
      end
      begin
        for (int i = 0; i < 3; i++) begin
          read_status(5, 1'b1, snapshot);
          tap_dr(33, random64(), again);
          if (again[32:0] !== snapshot)
            fail($sformatf("STATUS changed from %h to %h while it stayed selected", snapshot, again[32:0]));
          tap_ir(IR_IDCODE);
        end
        read_status(0, 1'b0, snapshot);
        noise_enable = 1'b0;
      end
    join
    drain(300);
    check_status_exact();
  endtask

  initial begin
    rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    tile_credit = 8'h00;
    scan_in = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    cycle = 0;
    edge_time = 0.0;
    error_count = 0;
    monitor_on = 1'b0;
    tiles_total = 0;
    expect_ready = 1'b0;
    fault_fail_mask = 32'h0;
    bist_watch = 1'b0;
    bist_low_seen = 1'b0;
    bist_low_ended = 1'b0;
    bist_low_start = 0;
    bist_low_end = 0;
    bist_low_start_time = 0.0;
    bist_delivered_check = 1'b0;
    gap_percent = 0;
    presenting = 1'b0;
    free_inputs = 1'b0;
    idle_hold = 1'b0;
    idle_data = '0;
    credits_in_reset = 1'b0;
    beats_queued = 0;
    beats_done = 0;
    traffic_enable = 1'b0;
    traffic_busy = 1'b0;
    traffic_fill = 100;
    workload_pattern = 1'b0;
    tap_state = TAP_RESET;
    tap_ir_current = IR_IDCODE;
    tap_update_time = 0.0;
    tap_capture_time = 0.0;
    tck_fall_time = 0.0;
    reset_fall_time = 0.0;
    reset_rise_time = 1.0e18;
    ready_seen_since_rise = 1'b0;
    ready_rise_checked = 1'b0;
    for (int k = 0; k < SLICES; k++) begin
      tiles_received[k] = 0;
      last_latency[k] = 0;
      receiver_delay[k] = 1;
      receiver_hold[k] = 1'b0;
      receiver_grant[k] = 0;
      receiver_occupancy[k] = 0;
      credits_owed[k] = 0;
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "decode";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.88889;
    void'($urandom(seed));
    tck_offset_ns = 3.137 + ($urandom % 1000) / 1000.0 * 7.0;
    model = new(test_name);
    stim = new(seed);

    // expected products
    for (int i = 0; i < 65536; i++)
      product_file[i] = 8'h00;
    $readmemh("tests/cases/e4m3_product.hex", product_file);
    for (int i = 0; i < 65536; i++)
      model.product[i] = product_file[i];
    model.check_table();

    run_clocks();
    fork
      begin
        #(watchdog_ns(test_name));
        fail("watchdog: the run did not finish");
        $display("BENCH FAIL %s: watchdog", test_name);
        $finish;
      end
    join_none

    case (test_name)
      "decode": test_decode();
      "workload": test_workload();
      "starve": test_starve();
      "core_reset": test_core_reset();
      "tap_reset": test_tap_reset();
      "resets": test_resets();
      "bist": test_bist();
      "malformed": test_malformed();
      "bist_fault": test_bist_fault();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
