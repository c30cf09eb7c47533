source [file join [file dirname [info script]] dec_top.func.sdc]

# scan enable
# layout times both modes in one pass: scan_en is released here, so that the shift paths get hold repair
# and scan_en gets a buffer tree. sign-off holds it at 0 in func and times it in shift with half of the
# 10 ns period, so the flow times it from the clock edge alone; with the functional budget the tiles' own
# scan_en trees would miss.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 0 [get_ports scan_en]
