set_units -time ps -capacitance fF

# scan shift clock on the core clock port
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# outside driver and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# every port
# scan_en is one of them and is timed as data, to every scan flop, every clock gate's test enable and every
# tile's scan_en pin, so that its change between shift and capture has a checked settle time
set data_in [all_inputs -no_clocks]
set_input_delay {*}$outside -max 5000 $data_in
set_input_delay {*}$outside -min 0 $data_in
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
