source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode
# scan_en is held low in func, so capture goes through the D pins and every
# clock gate's test enable is open only through its functional enable.
set_case_analysis 0 [get_ports scan_en]

# outside drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set outside [at_mean_arrival clk]

# window view from the spine
set_input_delay {*}$outside -max 685 [get_ports win_bytes*]
set_input_delay {*}$outside -min 0 [get_ports win_bytes*]

# slot fields
set slot_fields [get_ports {slot_valid slot_start* slot_len* slot_cfg* slot_group slot_last}]
set_input_delay {*}$outside -max 680 $slot_fields
set_input_delay {*}$outside -min 0 $slot_fields

# pipeline control and reset
set control [get_ports {ctl_advance rst_n}]
set_input_delay {*}$outside -max 685 $control
set_input_delay {*}$outside -min 0 $control

# record to the output stage
# The output stage's registers clock later than the tile's, so the record
# must hold for 50 ps past the tile's mean clock arrival.
set record [get_ports {rec_valid rec_data*}]
set_output_delay {*}$outside -max 390 $record
set_output_delay {*}$outside -min -50 $record

# scan ports
# The chains stay wired in func and run to the top's scan ports on the west
# edge, so their ends get budgets of their own. At the fast corner the scan
# input can change 20 ps before the mean clock arrival, and the scan output
# must hold for 5 ps past it.
set_input_delay {*}$outside -max 905 [get_ports scan_in*]
set_input_delay {*}$outside -min -20 [get_ports scan_in*]
set_output_delay {*}$outside -max 835 [get_ports scan_out*]
set_output_delay {*}$outside -min -5 [get_ports scan_out*]
