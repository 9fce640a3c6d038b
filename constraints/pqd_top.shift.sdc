# clocks
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# test inputs
# mode shift holds scan_mode high, so every clock gate is open and rst_n bypasses the reset
# synchronizers. scan_en is timed as an input below, from the port to every scan flop's SE pin.
set_case_analysis 1 [get_ports scan_mode]

# port electrical
# each input is driven by a BUFx4 and each output drives a 2 fF receiver pin through 20 um of wire
set_load [expr {2.0 + 20 * 0.18}] [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ports against the shift clock
# every port but the TAP's is timed against clk, with 60% of the shift period outside; rst_n is
# a synchronous input here, since scan_mode bypasses its synchronizer
set shift_inputs [get_ports {rst_n s_axis_tdata* s_axis_tkeep* s_axis_tvalid s_axis_tlast s_axis_tuser* tile_credit* scan_in* scan_en}]
set shift_outputs [get_ports {s_axis_tready tile_data* tile_valid* scan_out*}]
set shift_budget [expr {0.6 * 5000}]
set_input_delay {*}$outside -max $shift_budget $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs
set_output_delay {*}$outside -max $shift_budget $shift_outputs
set_output_delay {*}$outside -min 0 $shift_outputs

# TAP pins
# tdo leaves a falling-edge register and is sampled on the next rising edge of tck
set tap_outside [at_mean_arrival tck]
set_input_delay {*}$tap_outside -max 8000 [get_ports {tdi tms}]
set_input_delay {*}$tap_outside -min 0 [get_ports {tdi tms}]
set_output_delay {*}$tap_outside -max 8000 [get_ports tdo]
set_output_delay {*}$tap_outside -min 0 [get_ports tdo]

# core reset
# The synchronizer's first stage still samples rst_n, but scan_mode (case analysis above) selects
# rst_n itself for rst_core_n. rst_n keeps its setup check into the first stage against the shift
# clock, and hold is not checked there
set reset_first_stage [get_cells u_reset_sync/first_stage*]
set_false_path -hold -from [get_ports rst_n] -to $reset_first_stage

# TAP reset
# trst_n clears the TAP asynchronously at any time; the bound of a tenth of a tck period lets
# every TAP register leave reset on the same tck edge
set_max_delay 2000 -ignore_clock_latency -from [get_ports trst_n]
# no hold check on the asynchronous TAP reset
set_false_path -hold -from [get_ports trst_n]

# crossing bound
# the functional core period, as in functional mode: the layout and its wires are the same
set core_period 888.889

# crossings from tck to clk
# the BIST request and the snapshot hold are tck registers sampled by two-flop synchronizers; the
# bound of one core period keeps the synchronizer's settling time, and hold does not apply
set tck_levels [get_cells {u_tap/request* u_tap/hold*}]
set clk_first_stages [get_cells {u_bist_ctrl/u_request_sync/first_stage* u_status_snapshot/u_hold_sync/first_stage*}]
set_max_delay $core_period -ignore_clock_latency -from $tck_levels -to $clk_first_stages
# no hold check into a synchronizer
set_false_path -hold -from $tck_levels -to $clk_first_stages

# crossings from clk to tck
# the two acknowledges are clk registers sampled by two-flop synchronizers in the TAP
set clk_levels [get_cells {u_bist_ctrl/acknowledge* u_status_snapshot/acknowledge*}]
set tck_first_stages [get_cells {u_tap/u_acknowledge_sync/first_stage* u_tap/u_snapshot_acknowledge_sync/first_stage*}]
set_max_delay $core_period -ignore_clock_latency -from $clk_levels -to $tck_first_stages
# no hold check into a synchronizer
set_false_path -hold -from $clk_levels -to $tck_first_stages

# the BIST result and the counter snapshot are held words: the TAP loads them only after the
# synchronized acknowledge shows them stable, so one core period bounds them and hold does not apply
set held_words [get_cells {u_bist_ctrl/result* u_status_snapshot/snapshot*}]
set tap_loads [get_cells {u_tap/status* u_tap/dr_shift*}]
set_max_delay $core_period -ignore_clock_latency -from $held_words -to $tap_loads
# no hold check on a held word
set_false_path -hold -from $held_words -to $tap_loads
