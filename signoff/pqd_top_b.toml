include = ["signoff/pqd_top.limits.toml", "flow/pqd_top/bumps.toml"]
name = "pqd_top_b$grade"
design = "designs/pqd_top_b$grade.json"

# Revision B of the top, a metal-only change on the base's final layout,
# around the slice's revision B. The 1.125 GHz grade of the requirements is
# the default. The 1.2 GHz grade signs off the same layout with -D grade=-1200.
[vars]
grade = ""

[files]
synth = "build/pqd_top_b/1_synth.v"
odb = "build/pqd_top_b/6_final.odb"
gds = "build/pqd_top_b/6_final.gds"

# Only metal and via layers may change: the base's cells stay in their
# places, with the pins, their order and the outline.
[frozen]
start = "build/pqd_top/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/pqd_top.func$grade.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pqd_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
lib = "build/kit/fakeram_256x64.lib"

[[macro]]
name = "pqd_slice"
report = "build/signoff/pqd_slice_b$grade/report.json"
lef = "build/pqd_slice_b/pqd_slice.lef"
gds = "build/pqd_slice_b/6_final.gds"
lib = { slow = "build/pqd_slice_b/pqd_slice_ss.lib", fast = "build/pqd_slice_b/pqd_slice_ff.lib", typical = "build/pqd_slice_b/pqd_slice_tt.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after global placement"

[power]
workload = "test=workload"

# In mode shift every port but the TAP's has 60% of the 5 ns period outside.
# Scan ports in mode func are static under scan_en held low, and carry no
# setup budget there.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.6

# clock-domain crossings
# The specification, section Clock-domain crossings, lists each of these.
[[crossing]]
scheme = "synchroniser"
from = ["u_bist_ctrl.acknowledge", "u_status_snapshot.acknowledge", "u_tap.hold", "u_tap.request"]
reason = "request and acknowledge levels of the BIST and status handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_stage"]
modes = ["func"]
reason = "the core reset is asynchronous at the pin and enters only the reset synchronizer, whose first stage feeds its second stage alone; the second stage gives the core reset and gates TREADY"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan mode rst_n bypasses the synchronizer, whose stages then drive nothing else, and the tester drives it as a synchronous reset"

[[crossing]]
scheme = "qualified"
from = ["u_bist_ctrl.result"]
to = ["u_tap.status"]
reason = "done and the 32 fail bits are held while the acknowledge level changes, and MBIST_STATUS loads them on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_status_snapshot.snapshot"]
to = ["u_tap.dr_shift"]
reason = "the counter snapshot is held from its request until the synchronized acknowledge, and the TAP captures it only then"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice_*.scan_in"]
modes = ["func"]
reason = "mode func holds scan_en low, so no scan flop in a slice takes its scan input, and scan_in is timed in mode shift"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the TAP's own asynchronous reset under IEEE 1149.1, asserted at power-up and released while tms is high"
