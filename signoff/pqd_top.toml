include = "signoff/pqd_top.limits.toml"
design = "design.json"

[files]
synth = "build/pqd_top/1_synth.v"
odb = "build/pqd_top/6_final.odb"
gds = "build/pqd_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pqd_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pqd_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
lib = "build/kit/fakeram_256x64.lib"

[[macro]]
name = "pqd_slice"
lef = "build/pqd_slice/pqd_slice.lef"
gds = "build/pqd_slice/6_final.gds"
lib = { slow = "build/pqd_slice/pqd_slice_ss.lib", fast = "build/pqd_slice/pqd_slice_ff.lib", typical = "build/pqd_slice/pqd_slice_tt.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after global placement"

[power]
workload = "test=workload"
