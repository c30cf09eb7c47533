source /opt/signoff/sdc.tcl

# shift clock
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# outside drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set outside [at_mean_arrival scan_clk]

# scan enable
# scan_en is timed as data, to every flop's SE pin and the root gate's test
# enable. Its budget covers what the top delivers at this pin, counted from
# this tile's clock arrival: the top's 5 ns at its port, up to 568 ps of the
# top's own distribution and clock offset (u_tile_6), and 132 ps of margin.
set_input_delay {*}$outside -max 5700 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# scan chains
set_input_delay {*}$outside -max 5000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 5000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# functional inputs and outputs
set functional_inputs [get_ports {win_bytes* slot_valid slot_start* slot_len* slot_cfg* slot_group slot_last ctl_advance rst_n}]
set_input_delay {*}$outside -max 5000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set record [get_ports {rec_valid rec_data*}]
set_output_delay {*}$outside -max 5000 $record
set_output_delay {*}$outside -min 0 $record
