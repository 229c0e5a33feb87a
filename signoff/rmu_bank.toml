include = "signoff/rmu_bank.limits.toml"
design = "designs/rmu_bank.json"

# The layout stage that the run reads: final, or place for an early look
[vars]
stage = "final"

[files]
synth = "build/rmu_bank/synth/1_synth.v"
odb = "build/rmu_bank/$stage.odb"
gds = "build/rmu_bank/$stage.gds"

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

# Bank port budgets, derived in constraints/rmu_bank/ports.sdc and scan.sdc

# trunk and point-to-point inputs from top flops, and the credit outputs
[[timing.port]]
name = ["rst_n", "ret0_*", "ret1_*", "reissue_grant", "reissue_stall", "bist_start"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.630]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# issue inputs, combinational from the top's gate register into bank flops
[[timing.port]]
name = "issue_*"
input_ns = [0.0, 0.650]
driver = "BUFx4_ASAP7_75t_R"

# reissue bus terms and status flops to the hub
[[timing.port]]
name = ["reissue_*", "conflict_*", "idle", "bist_*"]
output_ns = [0.0, 0.400]
load_ff = 10

# scan ports: 40% of the core period at the top, plus 200 ps of wire
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 4.200]
output_ns = [0.0, 4.200]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.577]
output_ns = [0.0, 0.577]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["clk", "test_mode", "scan_en"]
driver = "BUFx4_ASAP7_75t_R"

# Power and IR on the memory BIST workload, the highest draw
[power]
mode = "mbist"
workload = "test=bist"
from_ns = "bist_window_start_ns"
to_ns = "bist_window_end_ns"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the bank takes its reset as a synchronous input and has no synchronizer for test mode to bypass; the port keeps the bank's test interface the same as the top's"
