set period 5000

# scan shift clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The bank has a typical view only, so each of its arcs takes 10% and every
# path through a bank is an estimate. Its setup and hold checks both grow by
# 10%, since the early derate would shrink the hold time.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x64]

# mode shift holds scan_mode high, so every clock gate is open. scan_en is
# timed as an input below, from the port to every scan flop's SE pin.
set_case_analysis 1 [get_ports scan_mode]

# port drivers and loads
# Each input, the clock too, is driven as by a BUFx4 in the top, and each
# output drives 3 fF, a register pin and a short wire in the top.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3.0 [all_outputs]

# port budgets
# The top takes 60% of the period outside each port, counted from the
# slice's mean clock arrival.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.6 * $period}]

# record port
set_input_delay {*}$outside -max $budget [get_ports {rec_valid rec_kind[*] rec_addr[*] rec_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rec_valid rec_kind[*] rec_addr[*] rec_data[*]}]
set_output_delay {*}$outside -max $budget [get_ports {rec_ready rec_idle}]
set_output_delay {*}$outside -min 0 [get_ports {rec_ready rec_idle}]

# tile port
set_input_delay {*}$outside -max $budget [get_ports tile_credit]
set_input_delay {*}$outside -min 0 [get_ports tile_credit]
set_output_delay {*}$outside -max $budget [get_ports {tile_data[*] tile_valid}]
set_output_delay {*}$outside -min 0 [get_ports {tile_data[*] tile_valid}]

# reset and bist
# rst_n is synchronized in the top and leaves a register beside the slice, so
# it is a synchronous input in both modes and takes no exception.
set_input_delay {*}$outside -max $budget [get_ports {rst_n bist_start}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n bist_start}]
set_output_delay {*}$outside -max $budget [get_ports {bist_done bist_fail[*]}]
set_output_delay {*}$outside -min 0 [get_ports {bist_done bist_fail[*]}]

# scan
set_input_delay {*}$outside -max $budget [get_ports {scan_in[*] scan_en scan_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*] scan_en scan_mode}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
