source [file join [file dirname [info script]] dec_tile.func.sdc]

# scan enable
# layout times both modes in one pass: scan_en is released here with a budget
# of its own, since it has none in func, so that the shift paths get hold
# repair and scan_en gets a buffer tree. sign-off holds it at 0 in func and
# times it in shift.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 450 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
