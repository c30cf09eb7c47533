source /opt/signoff/sdc.tcl

# core clock: the 1 GHz grade
create_clock -name clk -period 1000 [get_ports clk]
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

# port budgets
# Each budget is the latest arrival at the tile pin (input) or the latest
# required time there (output), counted from the tile's mean clock arrival,
# taken from flat timing of a routed block at 1.000 ns over all eight tiles,
# with the released margins: 60 ps for setup, rounded up to 5 ps, and 25 ps for
# hold, rounded down to 5 ps, a hold budget staying at 0 wherever the figure
# lies more than 25 ps above 0. The floorplan document's section on the 1 GHz
# grade gives the figures and the block they came from.

# window view from the spine
set_input_delay {*}$outside -max 700 [get_ports win_bytes*]
set_input_delay {*}$outside -min 0 [get_ports win_bytes*]

# slot fields
set slot_fields [get_ports {slot_valid slot_start* slot_len* slot_cfg* slot_group slot_last}]
set_input_delay {*}$outside -max 465 $slot_fields
set_input_delay {*}$outside -min 0 $slot_fields

# pipeline control and reset
set control [get_ports {ctl_advance rst_n}]
set_input_delay {*}$outside -max 665 $control
set_input_delay {*}$outside -min 0 $control

# record to the output stage
# The output stage's registers clock later than the tile's, so the record
# must hold for 50 ps past the tile's mean clock arrival.
set record [get_ports {rec_valid rec_data*}]
set_output_delay {*}$outside -max 350 $record
set_output_delay {*}$outside -min -50 $record

# scan ports
# The chains stay wired in func and run to the top's scan ports on the west
# edge, so their ends get budgets of their own. At the fast corner the scan
# input holds until the mean clock arrival, the top's hold cells delaying it
# there, and the scan output must hold for 5 ps past it.
set_input_delay {*}$outside -max 860 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 750 [get_ports scan_out*]
set_output_delay {*}$outside -min -5 [get_ports scan_out*]
