# clocks
# The 1.2 GHz grade's constraints set grade_period and then read this file.
set period 888.889
if {[info exists grade_period]} {
  set period $grade_period
}
create_clock -name clk -period $period [get_ports clk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# test inputs
# mode func holds scan_en and scan_mode low, so every scan flop takes its functional input, every
# clock gate follows its enable and rst_n passes the reset synchronizer. The scan enable tree of
# 6,000 pins is timed in mode shift at 5 ns, so the flow's repair need not build it for the core period
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# port electrical
# each input is driven by a BUFx4 and each output drives a 2 fF receiver pin through 20 um of wire
set_load [expr {2.0 + 20 * 0.18}] [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# fabric stream
set stream_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tvalid s_axis_tlast s_axis_tuser*}]
set_input_delay {*}$outside -max 400 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 445 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# tile ports
set_output_delay {*}$outside -max 310 [get_ports {tile_data* tile_valid*}]
set_output_delay {*}$outside -min 0 [get_ports {tile_data* tile_valid*}]
set_input_delay {*}$outside -max 355 [get_ports tile_credit*]
set_input_delay {*}$outside -min 0 [get_ports tile_credit*]

# scan ports
# Both bounds are 0 here. Setup is false in this mode (below), and a hold check does not depend on
# the period, so this one is the same as in mode shift and the flow, which reads this file and lifts
# the case analysis for hold repair, repairs it.
set_input_delay {*}$outside 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$outside 0 [get_ports scan_out*]
# scan_in and scan_en are static in mode func: with scan_en held low (case analysis above) no scan
# flop takes its scan input, so setup from them is false here and is timed in mode shift
set_false_path -setup -from [get_ports {scan_in* scan_en}]
# scan_out is static in mode func: the tester samples it only while scan_en is high, which the case
# analysis above excludes, so setup to it is false here and is timed in mode shift
set_false_path -setup -to [get_ports scan_out*]

# TAP pins
# tdo leaves a falling-edge register and is sampled on the next rising edge of tck
set tap_outside [at_mean_arrival tck]
set_input_delay {*}$tap_outside -max 8000 [get_ports {tdi tms}]
set_input_delay {*}$tap_outside -min 0 [get_ports {tdi tms}]
set_output_delay {*}$tap_outside -max 8000 [get_ports tdo]
set_output_delay {*}$tap_outside -min 0 [get_ports tdo]

# core reset
# rst_n is asynchronous and enters only the reset synchronizer's first stage. It arrives at time
# zero, and the bound of one core period, clock latency aside, keeps its wire short
set reset_first_stage [get_cells u_reset_sync/first_stage*]
set_input_delay {*}$outside 0 [get_ports rst_n]
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n] -to $reset_first_stage
# no hold check on the asynchronous reset input
set_false_path -hold -from [get_ports rst_n] -to $reset_first_stage

# TAP reset
# trst_n clears the TAP asynchronously at any time; the bound of a tenth of a tck period lets
# every TAP register leave reset on the same tck edge
set_max_delay 2000 -ignore_clock_latency -from [get_ports trst_n]
# no hold check on the asynchronous TAP reset
set_false_path -hold -from [get_ports trst_n]

# crossings from tck to clk
# the BIST request and the snapshot hold are tck registers sampled by two-flop synchronizers; the
# bound of one core period keeps the synchronizer's settling time, and hold does not apply
set tck_levels [get_cells {u_tap/request* u_tap/hold*}]
set clk_first_stages [get_cells {u_bist_ctrl/u_request_sync/first_stage* u_status_snapshot/u_hold_sync/first_stage*}]
set_max_delay $period -ignore_clock_latency -from $tck_levels -to $clk_first_stages
# no hold check into a synchronizer
set_false_path -hold -from $tck_levels -to $clk_first_stages

# crossings from clk to tck
# the two acknowledges are clk registers sampled by two-flop synchronizers in the TAP
set clk_levels [get_cells {u_bist_ctrl/acknowledge* u_status_snapshot/acknowledge*}]
set tck_first_stages [get_cells {u_tap/u_acknowledge_sync/first_stage* u_tap/u_snapshot_acknowledge_sync/first_stage*}]
set_max_delay $period -ignore_clock_latency -from $clk_levels -to $tck_first_stages
# no hold check into a synchronizer
set_false_path -hold -from $clk_levels -to $tck_first_stages

# the BIST result and the counter snapshot are held words: the TAP loads them only after the
# synchronized acknowledge shows them stable, so one core period bounds them and hold does not apply
set held_words [get_cells {u_bist_ctrl/result* u_status_snapshot/snapshot*}]
set tap_loads [get_cells {u_tap/status* u_tap/dr_shift*}]
set_max_delay $period -ignore_clock_latency -from $held_words -to $tap_loads
# no hold check on a held word
set_false_path -hold -from $held_words -to $tap_loads
