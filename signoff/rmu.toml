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
lib = { slow = "build/rmu_bank/abstract/rmu_bank_slow.lib", typical = "build/rmu_bank/abstract/rmu_bank_typical.lib", fast = "build/rmu_bank/abstract/rmu_bank_fast.lib" }

# Top port entries beside the locked ones

# TAP reset, timed as a tck input
[[timing.port]]
name = "trst_n"
input_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"

# scan ports outside shift: the bank chains' ports are endpoints in every mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "capture", "mbist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# core interfaces in shift, at the tester's shift timing
[[timing.port]]
name = ["ret0_*", "ret1_*", "issue_*", "reissue_*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
