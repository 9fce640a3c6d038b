# pqd_top: the shared top with its eight slices, from the requirements
kind = "block"
kit = "asap7"
cells = 32000                  # twice the top's own 16,000-cell estimate

[limits]
ir_drop_pct = 1.6              # 3% at 1.25x power-virus power is 2.4% at that power; slice 0.8, top 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.88889            # 1.125 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0                # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "tck"
modes = ["func", "shift"]
period_ns = 20.0               # 50 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "s_axis_tdata*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "s_axis_tkeep*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "s_axis_tvalid"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "s_axis_tlast"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "s_axis_tuser*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "s_axis_tready"
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "tile_data*"
modes = ["func"]
output_ns = [0.0, 0.310]

[[timing.port]]
name = "tile_valid*"
modes = ["func"]
output_ns = [0.0, 0.310]

[[timing.port]]
name = "tile_credit*"
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = "tdi"
modes = ["func", "shift"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "tms"
modes = ["func", "shift"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "tdo"
modes = ["func", "shift"]
output_ns = [0.0, 8.0]

[[goal]]
figure = "bench_weights_per_cycle"   # FIGURE weights_per_cycle, from the power-virus workload run
min = 255

[[goal]]
figure = "bench_latency_cycles"      # FIGURE latency_cycles, record to tile without contention
max = 11

[[goal]]
figure = "die_area_um2"        # eight 54 x 216 um slices in a row with channels of at most 12 um, spine and north strip: 522 x 250 um
max = 130500
