# ============================================================================
# csc_miss.toml : sign-off of the miss partition
# ============================================================================

include = "signoff/csc_miss.limits.toml"
design  = "designs/csc_miss.json"

[files]
synth = "build/csc_miss/synth/synth.v"
def   = "build/csc_miss/final/csc_miss.def"
gds   = "build/csc_miss/final/csc_miss.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/csc_miss.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/csc_miss.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# A budget is the time spent outside the pin, of the 922 ps left by the
# 952 ps period and 30 ps of uncertainty. Toward the backing-store interface
# below the partition the top needs its register (90 ps), a short wire and
# 30 ps of skew between the levels, and gets 500 as on the banks' hub ports,
# which leaves the partition 422. Toward the banks the wire runs on to the
# other partition, up to 405 um (325 ps, 355 with skew). Each partition then
# keeps 222 ps, and the 700 outside the pin are the top's 478 and the other
# partition's 222.

# Requests from the banks, with their credits.
[[timing.port]]
name      = "mreq_*"
modes     = ["func"]
input_ns  = [0.0, 0.70]
output_ns = [0.0, 0.70]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

# Responses to the banks, with their credits.
[[timing.port]]
name      = "mrsp_*"
modes     = ["func"]
input_ns  = [0.0, 0.70]
output_ns = [0.0, 0.70]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

# Commands to the backing-store interface, with their credit.
[[timing.port]]
name      = "bsc_*"
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

# Fills from the backing-store interface, with their credit and resend.
[[timing.port]]
name      = "bsf_*"
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

# Configuration bus, reset and scan.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

# Every port in scan shift.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
# The miss engine's configuration registers are counters that a write does
# not change, so the write strobe and data are not read.
[[allow]]
what   = "unread_input"
names  = [
          "cfg_write", "cfg_wdata[0]", "cfg_wdata[1]", "cfg_wdata[2]", "cfg_wdata[3]", "cfg_wdata[4]",
          "cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]",
          "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]",
          "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]",
          "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]",
          "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]",
]
reason = "every MISS_* register is read-only: a configuration write is answered with the unchanged value, so cfg_write and cfg_wdata are not stored"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement"
