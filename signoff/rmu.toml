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
lef = "views/rmu_bank/rmu_bank.lef"
gds = "build/rmu_bank/final.gds"
lib = { slow = "views/rmu_bank/rmu_bank_slow.lib", typical = "views/rmu_bank/rmu_bank_typical.lib", fast = "views/rmu_bank/rmu_bank_fast.lib" }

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

# Structure of the final netlist

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a top scan chain passes between the clk and pclk trees"

[[allow]]
what = "constant_output"
names = ["apb_prdata[17]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "every register of the APB map reads these bits as zero"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[1]", "apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "every writable register of the APB map has its only field in bit 0"

# Clock-domain crossings. The test modes bypass the reset synchronizers, so
# the resets have entries of their own there.

[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["rst_n", "presetn"]
reason = "test_mode bypasses the reset synchronizers, so the pins drive the synchronous resets directly, as scan controls reset"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_apb_sync.stage_one", "u_core_reset_apb_sync.stage_two", "u_core_reset_sync.stage_one", "u_core_reset_sync.stage_two"]
reason = "the core reset reaches only its synchronizers, in the clk and pclk domains"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage_one", "u_apb_reset_sync.stage_two"]
reason = "the APB reset reaches only its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["g_bank[*].u_bank.bist_done", "g_bank[*].u_bank.bist_fail"]
to = ["u_tap.u_status_sync.stage_one"]
reason = "two-flop rmu_sync synchronizer of the banks' BIST status into tck"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_bist_control.active", "u_bist_control.done_all", "u_bist_control.pending", "u_counters.acknowledge", "u_tap.bist_start_level"]
reason = "two-flop rmu_sync synchronizers: the APB request and acknowledge handshake, the BIST control status into tck, and the BIST start level into clk"

[[crossing]]
scheme = "qualified"
from = ["g_bank[*].u_bank.bist_fail", "g_bank[*].u_bank.bist_address", "g_bank[*].u_bank.bist_bit", "g_bank[*].u_bank.bist_macro"]
to = ["u_tap.dr_shift"]
reason = "BIST results hold still once a bank is done and are captured only after the synchronized done"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_data", "u_apb.request_write", "u_apb.request_index"]
to = ["u_counters.bank_count", "u_counters.count_enable", "u_counters.issue_errors", "u_counters.read_data"]
reason = "APB request fields hold still from the request until its acknowledge, and the core side takes them after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_counters.read_data"]
to = ["u_apb.prdata"]
reason = "the read word holds still from the core side's answer until the next request, and the APB side takes it after the synchronized acknowledge; its register (read_word in rmu_apb) drives apb_prdata alone since the repair of c949b92, so the netlist names it u_apb.prdata"
