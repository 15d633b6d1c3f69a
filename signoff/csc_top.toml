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
reason = "asserted asynchronously and released through csc_reset_sync in its own domain"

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
          "u_bsif.u_store.evict_valid_q", "u_bsif.u_store.slot_busy"]
reason = "command FIFO words, read on bs_clk only below the synchronized write pointer"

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
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after placement"
