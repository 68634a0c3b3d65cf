# ----------------------------------------------------------------------------
# samphire_pue.toml : sign-off configuration of the base revision
# ----------------------------------------------------------------------------

include = "signoff/samphire_pue.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/samphire_pue.synth.v"
def   = "build/pnr/samphire_pue.final.def"
gds   = "build/pnr/samphire_pue.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/samphire_pue.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/samphire_pue.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress_fifo.write_gray_low", "u_ingress_fifo.write_pointer[4]",
          "u_ingress_fifo.read_gray_low", "u_ingress_fifo.read_pointer[4]"]
to     = ["u_ingress_fifo.u_write_pointer_sync.stage", "u_ingress_fifo.u_read_pointer_sync.stage"]
reason = "FIFO pointers in Gray code, whose top bit is that of the binary pointer. One bit changes per beat. The sync_cell gives two stages, and the decoded pointer register is a third"

[[crossing]]
scheme = "qualified"
from   = ["u_ingress_fifo.storage"]
reason = "a FIFO entry is read only once the write pointer that covers it has passed the pointer synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n", "readout_rst_n"]
to     = ["u_core_reset_sync.*", "u_readout_reset_sync.*"]
reason = "each domain's reset is asserted asynchronously and released through its own reset_sync"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["readout_rst_n", "core_rst_n"]
to     = ["u_readout_reset_core_sync.*", "u_core_reset_readout_sync.*"]
reason = "each raw reset also clears a reset_sync in the other domain, whose output passes a sync_cell before it clears the FIFO side there"

# ----------------------------------------------------------------------------
# Inserted test logic
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into eight chains during layout"
