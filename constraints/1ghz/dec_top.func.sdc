set_units -time ps -capacitance fF

# core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en is held low so that this mode times capture through the functional inputs of the scan flops
set_case_analysis 0 [get_ports scan_en]

# outside driver and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# predecoder
set predecoder_in [get_ports {pd_valid pd_type pd_bytes[*] pd_start[*] pd_end[*]}]
set_input_delay {*}$outside -max 500 $predecoder_in
set_input_delay {*}$outside -min 0 $predecoder_in
set_output_delay {*}$outside -max 390 [get_ports pd_ready]
set_output_delay {*}$outside -min 0 [get_ports pd_ready]

# micro-op decoders
set_input_delay {*}$outside -max 610 [get_ports {uop_ready[*]}]
set_input_delay {*}$outside -min 0 [get_ports {uop_ready[*]}]
set uop_out [get_ports {uop_valid[*] uop_record[*]}]
set_output_delay {*}$outside -max 445 $uop_out
set_output_delay {*}$outside -min 0 $uop_out

# reset
set_input_delay {*}$outside -max 500 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan ports in capture
set scan_ports_in [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 500 $scan_ports_in
set_input_delay {*}$outside -min 0 $scan_ports_in
set_output_delay {*}$outside -max 445 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
