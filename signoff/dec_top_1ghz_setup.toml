# modes, inserted scan and power of the 1 GHz grade's top
[[mode]]
name = "func"
sdc = ["constraints/1ghz/dec_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1ghz/dec_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains of the top are stitched after global placement; tile chains pass through"

[power]
mode = "func"
workload = "test=virus,period_ns=1.0"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
