include = "signoff/rmu_bank.limits.toml"
design = "designs/rmu_bank.json"

[files]
synth = "build/rmu_bank/synth/1_synth.v"
odb = "build/rmu_bank/final.odb"
gds = "build/rmu_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rmu_bank/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rmu_bank/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rmu_bank/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/rmu_bank/mbist.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/rmu_macro_fault_pkg.sv", "tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis, so the RTL ties the chain outputs low"
