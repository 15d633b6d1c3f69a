# ============================================================================
# csc_bank.toml : sign-off of the bank partition
# ============================================================================

include = "signoff/csc_bank.limits.toml"
design  = "designs/csc_bank.json"

[files]
synth = "build/csc_bank/synth/synth.v"
def   = "build/csc_bank/final/csc_bank.def"
gds   = "build/csc_bank/final/csc_bank.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/csc_bank.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/csc_bank.shift.sdc"]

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
# 952 ps period and 30 ps of uncertainty. Toward the hub the top needs
# its register (90 ps), up to 295 um of repeated wire at 0.8 ps/um and 30 ps
# of skew between the levels, about 355 ps, and gets 500, which leaves the
# partition 422. Toward the miss partition the wire runs on to the other
# partition, up to 405 um (325 ps, 355 with skew). Each partition then keeps
# 222 ps, and the 700 outside the pin are the top's 478 and the other
# partition's 222.

# Operations from the hub, with their credits.
[[timing.port]]
name      = "op_*"
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

# Messages to the return arbiter, with their credits.
[[timing.port]]
name      = "msg_*"
modes     = ["func"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

# Requests to the miss engine, with their credits.
[[timing.port]]
name      = "mreq_*"
modes     = ["func"]
input_ns  = [0.0, 0.70]
output_ns = [0.0, 0.70]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

# Responses from the miss engine, with their credits.
[[timing.port]]
name      = "mrsp_*"
modes     = ["func"]
input_ns  = [0.0, 0.70]
output_ns = [0.0, 0.70]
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
# The bank's only writable register, BANK_ERR_INJECT, is three bits wide. The
# rest of the shared 32-bit configuration bus is not read in the bank.
[[allow]]
what   = "unread_input"
names  = [
          "cfg_wdata[3]", "cfg_wdata[4]", "cfg_wdata[5]", "cfg_wdata[6]", "cfg_wdata[7]", "cfg_wdata[8]",
          "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]",
          "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]",
          "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]",
          "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]",
]
reason = "BANK_ERR_INJECT holds bits 2:0 of the configuration write data; the other bits of the shared bus are not stored in the bank"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement"
