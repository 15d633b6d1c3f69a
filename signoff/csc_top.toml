# ============================================================================
# csc_top.toml : sign-off of the top level
# ============================================================================

include = "signoff/csc_top.limits.toml"
design  = "design.json"

[files]
synth = "build/csc_top/synth/synth.v"
def   = "build/csc_top/final/csc_top.def"
gds   = "build/csc_top/final/csc_top.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/csc_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/csc_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Partitions and macros
# ----------------------------------------------------------------------------
# Each partition is read through its routed views, written one corner a
# session, and judged by its own whole run.
[[macro]]
name   = "csc_bank"
lef    = "build/csc_bank/views/csc_bank.lef"
gds    = "build/csc_bank/final/csc_bank.gds"
lib    = { slow = "build/csc_bank/views/csc_bank_slow.lib", typical = "build/csc_bank/views/csc_bank_typ.lib", fast = "build/csc_bank/views/csc_bank_fast.lib" }
report = "build/signoff_csc_bank/report.json"

[[macro]]
name   = "csc_miss"
lef    = "build/csc_miss/views/csc_miss.lef"
gds    = "build/csc_miss/final/csc_miss.gds"
lib    = { slow = "build/csc_miss/views/csc_miss_slow.lib", typical = "build/csc_miss/views/csc_miss_typ.lib", fast = "build/csc_miss/views/csc_miss_fast.lib" }
report = "build/signoff_csc_miss/report.json"

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "bs_rst_n"]
reason = "asserted asynchronously and released through csc_reset_sync in its own domain. The assertion acts at once only on registers that it clears and on the port gates. Registers that keep their value across a reset see it through one register of their own clock (u_bsif.u_store.bs_reset_q, u_bsif.u_core.core_reset_q), which decides once an edge whether the transfer in progress completed"

# ----------------------------------------------------------------------------
# Crossings between clk and bs_clk
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_bsif.u_core.cmd_wptr_gray", "u_bsif.u_core.fill_rptr_gray",
          "u_bsif.u_store.cmd_rptr_gray", "u_bsif.u_store.fill_wptr_gray",
          "u_bsif.u_core.dropped_request", "u_bsif.u_store.dropped_ack"]
reason = "Gray pointers of the two backing-store FIFOs and the request and acknowledge of the dropped-fill count, each through csc_sync"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset_sync.sync_rst_n", "u_bs_reset_sync.sync_rst_n", "u_bsif.u_store.u_sync_core_reset.q"]
reason = "each domain's synchronized reset reaches the other domain only through a synchronizer of its own"

[[crossing]]
scheme = "qualified"
from   = ["u_bsif.u_core.cmd_entries", "u_bsif.u_core.cmd_void"]
to     = ["u_bsif.u_store.bs_evict_data", "u_bsif.u_store.cmd_read", "u_bsif.u_store.evict_credits",
          "u_bsif.u_store.evict_valid_q", "u_bsif.u_store.slot_busy", "u_bsif.u_store.current_out",
          "u_bsif.u_store.generation", "u_bsif.u_store.old_gen", "u_bsif.u_store.old_out",
          "u_bsif.u_store.old_valid", "u_bsif.u_store.retire_wait"]
reason = "command FIFO words, read on bs_clk only below the synchronized write pointer, into the output slot and the counts of READs sent by generation"

[[crossing]]
scheme = "qualified"
from   = ["u_bsif.u_store.fill_entries"]
to     = ["u_bsif.u_core.bsf_data"]
reason = "fill FIFO words, read on clk only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_bsif.u_store.dropped_hold"]
to     = ["u_bsif.u_core.bs_dropped"]
reason = "the dropped-fill count is held while the synchronized acknowledge is high"

# ----------------------------------------------------------------------------
# Scan inputs in functional mode
# ----------------------------------------------------------------------------
# The functional SDC takes setup off the scan inputs, so they count as
# asynchronous there.
[[crossing]]
scheme = "static"
from   = ["scan_in"]
modes  = ["func"]
reason = "scan_en holds every scan mux on its functional input in functional mode, so no scan input is sampled; shift mode times each chain against its clock"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
# A fabric lane carries only GRANT, so its type field (bits 47:45 of each
# lane) and its bits 28:15 are ignored (interface, section 2.3).
[[allow]]
what   = "unread_input"
names  = [
          "fab_data[15]", "fab_data[16]", "fab_data[17]", "fab_data[18]", "fab_data[19]", "fab_data[20]",
          "fab_data[21]", "fab_data[22]", "fab_data[23]", "fab_data[24]", "fab_data[25]", "fab_data[26]",
          "fab_data[27]", "fab_data[28]", "fab_data[45]", "fab_data[46]", "fab_data[47]", "fab_data[63]",
          "fab_data[64]", "fab_data[65]", "fab_data[66]", "fab_data[67]", "fab_data[68]", "fab_data[69]",
          "fab_data[70]", "fab_data[71]", "fab_data[72]", "fab_data[73]", "fab_data[74]", "fab_data[75]",
          "fab_data[76]", "fab_data[93]", "fab_data[94]", "fab_data[95]", "fab_data[111]", "fab_data[112]",
          "fab_data[113]", "fab_data[114]", "fab_data[115]", "fab_data[116]", "fab_data[117]", "fab_data[118]",
          "fab_data[119]", "fab_data[120]", "fab_data[121]", "fab_data[122]", "fab_data[123]", "fab_data[124]",
          "fab_data[141]", "fab_data[142]", "fab_data[143]", "fab_data[159]", "fab_data[160]", "fab_data[161]",
          "fab_data[162]", "fab_data[163]", "fab_data[164]", "fab_data[165]", "fab_data[166]", "fab_data[167]",
          "fab_data[168]", "fab_data[169]", "fab_data[170]", "fab_data[171]", "fab_data[172]", "fab_data[189]",
          "fab_data[190]", "fab_data[191]",
]
reason = "a fabric lane carries only GRANT: the type field and bits 28:15 of each 48-bit lane are ignored by the specification"

# Bits 159:141 of the fill format are zero and not stored (interface,
# section 4.4).
[[allow]]
what   = "unread_input"
names  = [
          "bs_fill_data[141]", "bs_fill_data[142]", "bs_fill_data[143]", "bs_fill_data[144]", "bs_fill_data[145]", "bs_fill_data[146]",
          "bs_fill_data[147]", "bs_fill_data[148]", "bs_fill_data[149]", "bs_fill_data[150]", "bs_fill_data[151]", "bs_fill_data[152]",
          "bs_fill_data[153]", "bs_fill_data[154]", "bs_fill_data[155]", "bs_fill_data[156]", "bs_fill_data[157]", "bs_fill_data[158]",
          "bs_fill_data[159]",
]
reason = "bits 159:141 of the fill format are zero by the specification and are not stored"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement"
