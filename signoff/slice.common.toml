# Slice partition: files, macros, port budgets and goals of both speed grades
design = "designs/slice.json"

[files]
synth = "build/flow/slice/1_synth.v"
def = "build/flow/slice/6_final.def"
gds = "build/flow/slice/6_final.gds"

[[macro]]
name = "fakeram_256x128"

# The pointer macros stand in the top's RTL, which the bench runs around the slice
[[macro]]
name = "fakeram_256x64"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the slice has no reset synchroniser to bypass; the port keeps the slice's test ports the same as the plan's list and the top's"

# Port budgets of the slice, one set valid in all four placements (derived in constraints/slice.sdc)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.4]
output_ns = [-0.035, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.02, 3.0]
output_ns = [-0.035, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL ties scan_out low"

[power]
mode = "func"

# The hold padding recovered at the top must not move into the slice four times over. The goal
# counts the design's own 19,550 cells and the 292 spare cells that the place stage adds
# (build/flow/slice/spares.txt).
[[goal]]
figure = "placed_cells"
max = 19842
