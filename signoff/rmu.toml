include = "signoff/rmu.limits.toml"
design = "designs/rmu.json"

[files]
synth = "build/rmu/synth/1_synth.v"
odb = "build/rmu/final.odb"
gds = "build/rmu/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rmu/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rmu/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rmu/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/rmu/mbist.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/rmu_macro_fault_pkg.sv", "tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis, so the RTL ties the chain outputs low"

[[macro]]
name = "rmu_bank"
lef = "build/rmu_bank/abstract/rmu_bank.lef"
gds = "build/rmu_bank/final.gds"
lib = { slow = "build/rmu_bank/abstract/rmu_bank_slow.lib", fast = "build/rmu_bank/abstract/rmu_bank_fast.lib" }
