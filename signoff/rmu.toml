include = ["signoff/rmu.limits.toml", "signoff/rmu.power.toml"]
design = "designs/rmu.json"

# The layout stage that the run reads: final, or place for an early look
[vars]
stage = "final"

[files]
synth = "build/rmu/synth/1_synth.v"
odb = "build/rmu/$stage.odb"
gds = "build/rmu/$stage.gds"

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

# Power and IR on the memory BIST workload, the highest draw; the bumps' feed
# points come from the power grid stage, and the committed copy must match it
[power]
mode = "mbist"
workload = "test=bist"
from_ns = "bist_window_start_ns"
to_ns = "bist_window_end_ns"

[[rebuilt]]
committed = "signoff/rmu.power.toml"
built = "build/rmu/power_sources.toml"

# Counter read decode
[[coverage.exclude]]
module = "rmu_counters"
text = ["if (request_index[1:0] != 2'd3) begin"]
reason = "rmu_apb answers word 3 of a bank's counter block (paddr[3:2] = 3) with pslverr itself and forwards only words 0 to 2, so a bank index with request_index[1:0] = 3 never reaches the counters and the else arm cannot be taken"
