# modes, port budgets, inserted scan and power of the 1 GHz grade's tile
[[mode]]
name = "func"
sdc = ["constraints/1ghz/dec_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1ghz/dec_tile.shift.sdc"]

# port budgets by group, from the grade's routed top's arrivals at all eight
# tiles at 1.000 ns with margins of 60 ps for setup and 25 ps for hold, as the
# floorplan document derives them; the same figures as the grade's SDC
[[timing.port]]
name = ["win_bytes*"]
modes = ["func"]
input_ns = [0.0, 0.7]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["slot_*"]
modes = ["func"]
input_ns = [0.0, 0.465]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["ctl_advance", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.665]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["rec_valid", "rec_data*"]
modes = ["func"]
output_ns = [-0.05, 0.35]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.86]
output_ns = [-0.005, 0.75]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# the heaviest tile instance and run, from the power script's table of all eight
# tiles in both workload runs on the grade's layouts: u_tile_4 in evex15
[power]
mode = "func"
workload = "test=evex15,period_ns=1.0"
from_ns = "evex15_start_ns"
to_ns = "evex15_end_ns"

# the tile alone: its valid pipeline, and its outputs held in a stall and in idle,
# which the top's ports cannot show because the top loads a record only when valid
[[extra_bench]]
top = "dec_tile_tb"
files = ["tb/dec_tile_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]
