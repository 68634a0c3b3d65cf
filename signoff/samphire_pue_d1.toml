# ----------------------------------------------------------------------------
# samphire_pue_d1.toml : sign-off configuration of derivative D1
# ----------------------------------------------------------------------------

include = "signoff/samphire_pue_d1.limits.toml"
design  = "d1/design.json"

[files]
synth = "build/synth/samphire_pue.synth.v"
def   = "build/d1/pnr/samphire_pue.final.def"
gds   = "build/d1/pnr/samphire_pue.gds"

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

# The testbench's models: the kit's behavioral core under wrappers that can
# hold one read bit of one macro, for the SRAM test's fail flags.
[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
         "tb/sram_fault_models.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
         "tb/sram_fault_models.sv"]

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

# ----------------------------------------------------------------------------
# Supply feed points
# ----------------------------------------------------------------------------

# Written by scripts/power_sources.py from build/d1/pnr/samphire_pue.final.def.
# The chip's TopMetal2 straps of each net are assumed every 100 um, and
# each feed point lies where one crosses a TopMetal1 strap of the block.
# Rewrite this table with the script, not by hand.

[power]
sources.VDD = [
    ["TopMetal1", 55.08, 50.00], ["TopMetal1", 55.08, 150.00], ["TopMetal1", 55.08, 250.00], ["TopMetal1", 55.08, 350.00],
    ["TopMetal1", 55.08, 450.00], ["TopMetal1", 55.08, 550.00], ["TopMetal1", 55.08, 650.00], ["TopMetal1", 55.08, 750.00],
    ["TopMetal1", 55.08, 850.00], ["TopMetal1", 55.08, 950.00], ["TopMetal1", 55.08, 1050.00], ["TopMetal1", 55.08, 1150.00],
    ["TopMetal1", 115.08, 50.00], ["TopMetal1", 115.08, 150.00], ["TopMetal1", 115.08, 250.00], ["TopMetal1", 115.08, 350.00],
    ["TopMetal1", 115.08, 450.00], ["TopMetal1", 115.08, 550.00], ["TopMetal1", 115.08, 650.00], ["TopMetal1", 115.08, 750.00],
    ["TopMetal1", 115.08, 850.00], ["TopMetal1", 115.08, 950.00], ["TopMetal1", 115.08, 1050.00], ["TopMetal1", 115.08, 1150.00],
    ["TopMetal1", 175.08, 50.00], ["TopMetal1", 175.08, 150.00], ["TopMetal1", 175.08, 250.00], ["TopMetal1", 175.08, 350.00],
    ["TopMetal1", 175.08, 450.00], ["TopMetal1", 175.08, 550.00], ["TopMetal1", 175.08, 650.00], ["TopMetal1", 175.08, 750.00],
    ["TopMetal1", 175.08, 850.00], ["TopMetal1", 175.08, 950.00], ["TopMetal1", 175.08, 1050.00], ["TopMetal1", 175.08, 1150.00],
    ["TopMetal1", 235.08, 50.00], ["TopMetal1", 235.08, 150.00], ["TopMetal1", 235.08, 250.00], ["TopMetal1", 235.08, 350.00],
    ["TopMetal1", 235.08, 450.00], ["TopMetal1", 235.08, 550.00], ["TopMetal1", 235.08, 650.00], ["TopMetal1", 235.08, 750.00],
    ["TopMetal1", 235.08, 850.00], ["TopMetal1", 235.08, 950.00], ["TopMetal1", 235.08, 1050.00], ["TopMetal1", 235.08, 1150.00],
    ["TopMetal1", 295.08, 50.00], ["TopMetal1", 295.08, 150.00], ["TopMetal1", 295.08, 250.00], ["TopMetal1", 295.08, 350.00],
    ["TopMetal1", 295.08, 450.00], ["TopMetal1", 295.08, 550.00], ["TopMetal1", 295.08, 650.00], ["TopMetal1", 295.08, 750.00],
    ["TopMetal1", 295.08, 850.00], ["TopMetal1", 295.08, 950.00], ["TopMetal1", 295.08, 1050.00], ["TopMetal1", 295.08, 1150.00],
    ["TopMetal1", 355.08, 50.00], ["TopMetal1", 355.08, 150.00], ["TopMetal1", 355.08, 250.00], ["TopMetal1", 355.08, 350.00],
    ["TopMetal1", 355.08, 450.00], ["TopMetal1", 355.08, 550.00], ["TopMetal1", 355.08, 650.00], ["TopMetal1", 355.08, 750.00],
    ["TopMetal1", 355.08, 850.00], ["TopMetal1", 355.08, 950.00], ["TopMetal1", 355.08, 1050.00], ["TopMetal1", 355.08, 1150.00],
    ["TopMetal1", 415.08, 50.00], ["TopMetal1", 415.08, 150.00], ["TopMetal1", 415.08, 250.00], ["TopMetal1", 415.08, 350.00],
    ["TopMetal1", 415.08, 450.00], ["TopMetal1", 415.08, 550.00], ["TopMetal1", 415.08, 650.00], ["TopMetal1", 415.08, 750.00],
    ["TopMetal1", 415.08, 850.00], ["TopMetal1", 415.08, 950.00], ["TopMetal1", 415.08, 1050.00], ["TopMetal1", 415.08, 1150.00],
    ["TopMetal1", 475.08, 50.00], ["TopMetal1", 475.08, 150.00], ["TopMetal1", 475.08, 250.00], ["TopMetal1", 475.08, 350.00],
    ["TopMetal1", 475.08, 450.00], ["TopMetal1", 475.08, 550.00], ["TopMetal1", 475.08, 650.00], ["TopMetal1", 475.08, 750.00],
    ["TopMetal1", 475.08, 850.00], ["TopMetal1", 475.08, 950.00], ["TopMetal1", 475.08, 1050.00], ["TopMetal1", 475.08, 1150.00],
    ["TopMetal1", 535.08, 50.00], ["TopMetal1", 535.08, 150.00], ["TopMetal1", 535.08, 250.00], ["TopMetal1", 535.08, 350.00],
    ["TopMetal1", 535.08, 450.00], ["TopMetal1", 535.08, 550.00], ["TopMetal1", 535.08, 650.00], ["TopMetal1", 535.08, 750.00],
    ["TopMetal1", 535.08, 850.00], ["TopMetal1", 535.08, 950.00], ["TopMetal1", 535.08, 1050.00], ["TopMetal1", 535.08, 1150.00],
    ["TopMetal1", 595.08, 50.00], ["TopMetal1", 595.08, 150.00], ["TopMetal1", 595.08, 250.00], ["TopMetal1", 595.08, 350.00],
    ["TopMetal1", 595.08, 450.00], ["TopMetal1", 595.08, 550.00], ["TopMetal1", 595.08, 650.00], ["TopMetal1", 595.08, 750.00],
    ["TopMetal1", 595.08, 850.00], ["TopMetal1", 595.08, 950.00], ["TopMetal1", 595.08, 1050.00], ["TopMetal1", 595.08, 1150.00],
    ["TopMetal1", 655.08, 50.00], ["TopMetal1", 655.08, 150.00], ["TopMetal1", 655.08, 250.00], ["TopMetal1", 655.08, 350.00],
    ["TopMetal1", 655.08, 450.00], ["TopMetal1", 655.08, 550.00], ["TopMetal1", 655.08, 650.00], ["TopMetal1", 655.08, 750.00],
    ["TopMetal1", 655.08, 850.00], ["TopMetal1", 655.08, 950.00], ["TopMetal1", 655.08, 1050.00], ["TopMetal1", 655.08, 1150.00],
    ["TopMetal1", 715.08, 50.00], ["TopMetal1", 715.08, 150.00], ["TopMetal1", 715.08, 250.00], ["TopMetal1", 715.08, 350.00],
    ["TopMetal1", 715.08, 450.00], ["TopMetal1", 715.08, 550.00], ["TopMetal1", 715.08, 650.00], ["TopMetal1", 715.08, 750.00],
    ["TopMetal1", 715.08, 850.00], ["TopMetal1", 715.08, 950.00], ["TopMetal1", 715.08, 1050.00], ["TopMetal1", 715.08, 1150.00],
    ["TopMetal1", 775.08, 50.00], ["TopMetal1", 775.08, 150.00], ["TopMetal1", 775.08, 250.00], ["TopMetal1", 775.08, 350.00],
    ["TopMetal1", 775.08, 450.00], ["TopMetal1", 775.08, 550.00], ["TopMetal1", 775.08, 650.00], ["TopMetal1", 775.08, 750.00],
    ["TopMetal1", 775.08, 850.00], ["TopMetal1", 775.08, 950.00], ["TopMetal1", 775.08, 1050.00], ["TopMetal1", 775.08, 1150.00],
    ["TopMetal1", 835.08, 50.00], ["TopMetal1", 835.08, 150.00], ["TopMetal1", 835.08, 250.00], ["TopMetal1", 835.08, 350.00],
    ["TopMetal1", 835.08, 450.00], ["TopMetal1", 835.08, 550.00], ["TopMetal1", 835.08, 650.00], ["TopMetal1", 835.08, 750.00],
    ["TopMetal1", 835.08, 850.00], ["TopMetal1", 835.08, 950.00], ["TopMetal1", 835.08, 1050.00], ["TopMetal1", 835.08, 1150.00],
    ["TopMetal1", 895.08, 50.00], ["TopMetal1", 895.08, 150.00], ["TopMetal1", 895.08, 250.00], ["TopMetal1", 895.08, 350.00],
    ["TopMetal1", 895.08, 450.00], ["TopMetal1", 895.08, 550.00], ["TopMetal1", 895.08, 650.00], ["TopMetal1", 895.08, 750.00],
    ["TopMetal1", 895.08, 850.00], ["TopMetal1", 895.08, 950.00], ["TopMetal1", 895.08, 1050.00], ["TopMetal1", 895.08, 1150.00],
    ["TopMetal1", 955.08, 50.00], ["TopMetal1", 955.08, 150.00], ["TopMetal1", 955.08, 250.00], ["TopMetal1", 955.08, 350.00],
    ["TopMetal1", 955.08, 450.00], ["TopMetal1", 955.08, 550.00], ["TopMetal1", 955.08, 650.00], ["TopMetal1", 955.08, 750.00],
    ["TopMetal1", 955.08, 850.00], ["TopMetal1", 955.08, 950.00], ["TopMetal1", 955.08, 1050.00], ["TopMetal1", 955.08, 1150.00],
    ["TopMetal1", 1015.08, 50.00], ["TopMetal1", 1015.08, 150.00], ["TopMetal1", 1015.08, 250.00], ["TopMetal1", 1015.08, 350.00],
    ["TopMetal1", 1015.08, 450.00], ["TopMetal1", 1015.08, 550.00], ["TopMetal1", 1015.08, 650.00], ["TopMetal1", 1015.08, 750.00],
    ["TopMetal1", 1015.08, 850.00], ["TopMetal1", 1015.08, 950.00], ["TopMetal1", 1015.08, 1050.00], ["TopMetal1", 1015.08, 1150.00],
    ["TopMetal1", 1075.08, 50.00], ["TopMetal1", 1075.08, 150.00], ["TopMetal1", 1075.08, 250.00], ["TopMetal1", 1075.08, 350.00],
    ["TopMetal1", 1075.08, 450.00], ["TopMetal1", 1075.08, 550.00], ["TopMetal1", 1075.08, 650.00], ["TopMetal1", 1075.08, 750.00],
    ["TopMetal1", 1075.08, 850.00], ["TopMetal1", 1075.08, 950.00], ["TopMetal1", 1075.08, 1050.00], ["TopMetal1", 1075.08, 1150.00],
    ["TopMetal1", 1135.08, 50.00], ["TopMetal1", 1135.08, 150.00], ["TopMetal1", 1135.08, 250.00], ["TopMetal1", 1135.08, 350.00],
    ["TopMetal1", 1135.08, 450.00], ["TopMetal1", 1135.08, 550.00], ["TopMetal1", 1135.08, 650.00], ["TopMetal1", 1135.08, 750.00],
    ["TopMetal1", 1135.08, 850.00], ["TopMetal1", 1135.08, 950.00], ["TopMetal1", 1135.08, 1050.00], ["TopMetal1", 1135.08, 1150.00],
    ["TopMetal1", 1195.08, 50.00], ["TopMetal1", 1195.08, 150.00], ["TopMetal1", 1195.08, 250.00], ["TopMetal1", 1195.08, 350.00],
    ["TopMetal1", 1195.08, 450.00], ["TopMetal1", 1195.08, 550.00], ["TopMetal1", 1195.08, 650.00], ["TopMetal1", 1195.08, 750.00],
    ["TopMetal1", 1195.08, 850.00], ["TopMetal1", 1195.08, 950.00], ["TopMetal1", 1195.08, 1050.00], ["TopMetal1", 1195.08, 1150.00],
    ["TopMetal1", 1255.08, 50.00], ["TopMetal1", 1255.08, 150.00], ["TopMetal1", 1255.08, 250.00], ["TopMetal1", 1255.08, 350.00],
    ["TopMetal1", 1255.08, 450.00], ["TopMetal1", 1255.08, 550.00], ["TopMetal1", 1255.08, 650.00], ["TopMetal1", 1255.08, 750.00],
    ["TopMetal1", 1255.08, 850.00], ["TopMetal1", 1255.08, 950.00], ["TopMetal1", 1255.08, 1050.00], ["TopMetal1", 1255.08, 1150.00],
    ["TopMetal1", 1315.08, 50.00], ["TopMetal1", 1315.08, 150.00], ["TopMetal1", 1315.08, 250.00], ["TopMetal1", 1315.08, 350.00],
    ["TopMetal1", 1315.08, 450.00], ["TopMetal1", 1315.08, 550.00], ["TopMetal1", 1315.08, 650.00], ["TopMetal1", 1315.08, 750.00],
    ["TopMetal1", 1315.08, 850.00], ["TopMetal1", 1315.08, 950.00], ["TopMetal1", 1315.08, 1050.00], ["TopMetal1", 1315.08, 1150.00],
    ["TopMetal1", 1375.08, 50.00], ["TopMetal1", 1375.08, 150.00], ["TopMetal1", 1375.08, 250.00], ["TopMetal1", 1375.08, 350.00],
    ["TopMetal1", 1375.08, 450.00], ["TopMetal1", 1375.08, 550.00], ["TopMetal1", 1375.08, 650.00], ["TopMetal1", 1375.08, 750.00],
    ["TopMetal1", 1375.08, 850.00], ["TopMetal1", 1375.08, 950.00], ["TopMetal1", 1375.08, 1050.00], ["TopMetal1", 1375.08, 1150.00],
    ["TopMetal1", 1435.08, 50.00], ["TopMetal1", 1435.08, 150.00], ["TopMetal1", 1435.08, 250.00], ["TopMetal1", 1435.08, 350.00],
    ["TopMetal1", 1435.08, 450.00], ["TopMetal1", 1435.08, 550.00], ["TopMetal1", 1435.08, 650.00], ["TopMetal1", 1435.08, 750.00],
    ["TopMetal1", 1435.08, 850.00], ["TopMetal1", 1435.08, 950.00], ["TopMetal1", 1435.08, 1050.00], ["TopMetal1", 1435.08, 1150.00],
    ["TopMetal1", 1495.08, 50.00], ["TopMetal1", 1495.08, 150.00], ["TopMetal1", 1495.08, 250.00], ["TopMetal1", 1495.08, 350.00],
    ["TopMetal1", 1495.08, 450.00], ["TopMetal1", 1495.08, 550.00], ["TopMetal1", 1495.08, 650.00], ["TopMetal1", 1495.08, 750.00],
    ["TopMetal1", 1495.08, 850.00], ["TopMetal1", 1495.08, 950.00], ["TopMetal1", 1495.08, 1050.00], ["TopMetal1", 1495.08, 1150.00],
    ["TopMetal1", 1555.08, 50.00], ["TopMetal1", 1555.08, 150.00], ["TopMetal1", 1555.08, 250.00], ["TopMetal1", 1555.08, 350.00],
    ["TopMetal1", 1555.08, 450.00], ["TopMetal1", 1555.08, 550.00], ["TopMetal1", 1555.08, 650.00], ["TopMetal1", 1555.08, 750.00],
    ["TopMetal1", 1555.08, 850.00], ["TopMetal1", 1555.08, 950.00], ["TopMetal1", 1555.08, 1050.00], ["TopMetal1", 1555.08, 1150.00],
    ["TopMetal1", 1615.08, 50.00], ["TopMetal1", 1615.08, 150.00], ["TopMetal1", 1615.08, 250.00], ["TopMetal1", 1615.08, 350.00],
    ["TopMetal1", 1615.08, 450.00], ["TopMetal1", 1615.08, 550.00], ["TopMetal1", 1615.08, 650.00], ["TopMetal1", 1615.08, 750.00],
    ["TopMetal1", 1615.08, 850.00], ["TopMetal1", 1615.08, 950.00], ["TopMetal1", 1615.08, 1050.00], ["TopMetal1", 1615.08, 1150.00],
    ["TopMetal1", 1675.08, 50.00], ["TopMetal1", 1675.08, 150.00], ["TopMetal1", 1675.08, 250.00], ["TopMetal1", 1675.08, 350.00],
    ["TopMetal1", 1675.08, 450.00], ["TopMetal1", 1675.08, 550.00], ["TopMetal1", 1675.08, 650.00], ["TopMetal1", 1675.08, 750.00],
    ["TopMetal1", 1675.08, 850.00], ["TopMetal1", 1675.08, 950.00], ["TopMetal1", 1675.08, 1050.00], ["TopMetal1", 1675.08, 1150.00],
    ["TopMetal1", 1735.08, 50.00], ["TopMetal1", 1735.08, 150.00], ["TopMetal1", 1735.08, 250.00], ["TopMetal1", 1735.08, 350.00],
    ["TopMetal1", 1735.08, 450.00], ["TopMetal1", 1735.08, 550.00], ["TopMetal1", 1735.08, 650.00], ["TopMetal1", 1735.08, 750.00],
    ["TopMetal1", 1735.08, 850.00], ["TopMetal1", 1735.08, 950.00], ["TopMetal1", 1735.08, 1050.00], ["TopMetal1", 1735.08, 1150.00],
    ["TopMetal1", 1795.08, 50.00], ["TopMetal1", 1795.08, 150.00], ["TopMetal1", 1795.08, 250.00], ["TopMetal1", 1795.08, 350.00],
    ["TopMetal1", 1795.08, 450.00], ["TopMetal1", 1795.08, 550.00], ["TopMetal1", 1795.08, 650.00], ["TopMetal1", 1795.08, 750.00],
    ["TopMetal1", 1795.08, 850.00], ["TopMetal1", 1795.08, 950.00], ["TopMetal1", 1795.08, 1050.00], ["TopMetal1", 1795.08, 1150.00],
    ["TopMetal1", 1855.08, 50.00], ["TopMetal1", 1855.08, 150.00], ["TopMetal1", 1855.08, 250.00], ["TopMetal1", 1855.08, 350.00],
    ["TopMetal1", 1855.08, 450.00], ["TopMetal1", 1855.08, 550.00], ["TopMetal1", 1855.08, 650.00], ["TopMetal1", 1855.08, 750.00],
    ["TopMetal1", 1855.08, 850.00], ["TopMetal1", 1855.08, 950.00], ["TopMetal1", 1855.08, 1050.00], ["TopMetal1", 1855.08, 1150.00],
    ["TopMetal1", 1915.08, 50.00], ["TopMetal1", 1915.08, 150.00], ["TopMetal1", 1915.08, 250.00], ["TopMetal1", 1915.08, 350.00],
    ["TopMetal1", 1915.08, 450.00], ["TopMetal1", 1915.08, 550.00], ["TopMetal1", 1915.08, 650.00], ["TopMetal1", 1915.08, 750.00],
    ["TopMetal1", 1915.08, 850.00], ["TopMetal1", 1915.08, 950.00], ["TopMetal1", 1915.08, 1050.00], ["TopMetal1", 1915.08, 1150.00],
    ["TopMetal1", 1975.08, 50.00], ["TopMetal1", 1975.08, 150.00], ["TopMetal1", 1975.08, 250.00], ["TopMetal1", 1975.08, 350.00],
    ["TopMetal1", 1975.08, 450.00], ["TopMetal1", 1975.08, 550.00], ["TopMetal1", 1975.08, 650.00], ["TopMetal1", 1975.08, 750.00],
    ["TopMetal1", 1975.08, 850.00], ["TopMetal1", 1975.08, 950.00], ["TopMetal1", 1975.08, 1050.00], ["TopMetal1", 1975.08, 1150.00],
    ["TopMetal1", 2035.08, 50.00], ["TopMetal1", 2035.08, 150.00], ["TopMetal1", 2035.08, 250.00], ["TopMetal1", 2035.08, 350.00],
    ["TopMetal1", 2035.08, 450.00], ["TopMetal1", 2035.08, 550.00], ["TopMetal1", 2035.08, 650.00], ["TopMetal1", 2035.08, 750.00],
    ["TopMetal1", 2035.08, 850.00], ["TopMetal1", 2035.08, 950.00], ["TopMetal1", 2035.08, 1050.00], ["TopMetal1", 2035.08, 1150.00],
    ["TopMetal1", 2095.08, 50.00], ["TopMetal1", 2095.08, 150.00], ["TopMetal1", 2095.08, 250.00], ["TopMetal1", 2095.08, 350.00],
    ["TopMetal1", 2095.08, 450.00], ["TopMetal1", 2095.08, 550.00], ["TopMetal1", 2095.08, 650.00], ["TopMetal1", 2095.08, 750.00],
    ["TopMetal1", 2095.08, 850.00], ["TopMetal1", 2095.08, 950.00], ["TopMetal1", 2095.08, 1050.00], ["TopMetal1", 2095.08, 1150.00],
    ["TopMetal1", 2155.08, 50.00], ["TopMetal1", 2155.08, 150.00], ["TopMetal1", 2155.08, 250.00], ["TopMetal1", 2155.08, 350.00],
    ["TopMetal1", 2155.08, 450.00], ["TopMetal1", 2155.08, 550.00], ["TopMetal1", 2155.08, 650.00], ["TopMetal1", 2155.08, 750.00],
    ["TopMetal1", 2155.08, 850.00], ["TopMetal1", 2155.08, 950.00], ["TopMetal1", 2155.08, 1050.00], ["TopMetal1", 2155.08, 1150.00],
    ["TopMetal1", 2215.08, 50.00], ["TopMetal1", 2215.08, 150.00], ["TopMetal1", 2215.08, 250.00], ["TopMetal1", 2215.08, 350.00],
    ["TopMetal1", 2215.08, 450.00], ["TopMetal1", 2215.08, 550.00], ["TopMetal1", 2215.08, 650.00], ["TopMetal1", 2215.08, 750.00],
    ["TopMetal1", 2215.08, 850.00], ["TopMetal1", 2215.08, 950.00], ["TopMetal1", 2215.08, 1050.00], ["TopMetal1", 2215.08, 1150.00],
    ["TopMetal1", 2275.08, 50.00], ["TopMetal1", 2275.08, 150.00], ["TopMetal1", 2275.08, 250.00], ["TopMetal1", 2275.08, 350.00],
    ["TopMetal1", 2275.08, 450.00], ["TopMetal1", 2275.08, 550.00], ["TopMetal1", 2275.08, 650.00], ["TopMetal1", 2275.08, 750.00],
    ["TopMetal1", 2275.08, 850.00], ["TopMetal1", 2275.08, 950.00], ["TopMetal1", 2275.08, 1050.00], ["TopMetal1", 2275.08, 1150.00],
    ["TopMetal1", 2335.08, 50.00], ["TopMetal1", 2335.08, 150.00], ["TopMetal1", 2335.08, 250.00], ["TopMetal1", 2335.08, 350.00],
    ["TopMetal1", 2335.08, 450.00], ["TopMetal1", 2335.08, 550.00], ["TopMetal1", 2335.08, 650.00], ["TopMetal1", 2335.08, 750.00],
    ["TopMetal1", 2335.08, 850.00], ["TopMetal1", 2335.08, 950.00], ["TopMetal1", 2335.08, 1050.00], ["TopMetal1", 2335.08, 1150.00],
    ["TopMetal1", 2395.08, 50.00], ["TopMetal1", 2395.08, 150.00], ["TopMetal1", 2395.08, 250.00], ["TopMetal1", 2395.08, 350.00],
    ["TopMetal1", 2395.08, 450.00], ["TopMetal1", 2395.08, 550.00], ["TopMetal1", 2395.08, 650.00], ["TopMetal1", 2395.08, 750.00],
    ["TopMetal1", 2395.08, 850.00], ["TopMetal1", 2395.08, 950.00], ["TopMetal1", 2395.08, 1050.00], ["TopMetal1", 2395.08, 1150.00],
    ["TopMetal1", 2411.42, 650.00], ["TopMetal1", 2411.42, 750.00], ["TopMetal1", 2411.42, 950.00], ["TopMetal1", 2411.42, 1050.00],
]
sources.VSS = [
    ["TopMetal1", 25.08, 100.00], ["TopMetal1", 25.08, 200.00], ["TopMetal1", 25.08, 300.00], ["TopMetal1", 25.08, 400.00],
    ["TopMetal1", 25.08, 500.00], ["TopMetal1", 25.08, 600.00], ["TopMetal1", 25.08, 700.00], ["TopMetal1", 25.08, 800.00],
    ["TopMetal1", 25.08, 900.00], ["TopMetal1", 25.08, 1000.00], ["TopMetal1", 25.08, 1100.00], ["TopMetal1", 25.08, 1200.00],
    ["TopMetal1", 85.08, 100.00], ["TopMetal1", 85.08, 200.00], ["TopMetal1", 85.08, 300.00], ["TopMetal1", 85.08, 400.00],
    ["TopMetal1", 85.08, 500.00], ["TopMetal1", 85.08, 600.00], ["TopMetal1", 85.08, 700.00], ["TopMetal1", 85.08, 800.00],
    ["TopMetal1", 85.08, 900.00], ["TopMetal1", 85.08, 1000.00], ["TopMetal1", 85.08, 1100.00], ["TopMetal1", 85.08, 1200.00],
    ["TopMetal1", 145.08, 100.00], ["TopMetal1", 145.08, 200.00], ["TopMetal1", 145.08, 300.00], ["TopMetal1", 145.08, 400.00],
    ["TopMetal1", 145.08, 500.00], ["TopMetal1", 145.08, 600.00], ["TopMetal1", 145.08, 700.00], ["TopMetal1", 145.08, 800.00],
    ["TopMetal1", 145.08, 900.00], ["TopMetal1", 145.08, 1000.00], ["TopMetal1", 145.08, 1100.00], ["TopMetal1", 145.08, 1200.00],
    ["TopMetal1", 205.08, 100.00], ["TopMetal1", 205.08, 200.00], ["TopMetal1", 205.08, 300.00], ["TopMetal1", 205.08, 400.00],
    ["TopMetal1", 205.08, 500.00], ["TopMetal1", 205.08, 600.00], ["TopMetal1", 205.08, 700.00], ["TopMetal1", 205.08, 800.00],
    ["TopMetal1", 205.08, 900.00], ["TopMetal1", 205.08, 1000.00], ["TopMetal1", 205.08, 1100.00], ["TopMetal1", 205.08, 1200.00],
    ["TopMetal1", 265.08, 100.00], ["TopMetal1", 265.08, 200.00], ["TopMetal1", 265.08, 300.00], ["TopMetal1", 265.08, 400.00],
    ["TopMetal1", 265.08, 500.00], ["TopMetal1", 265.08, 600.00], ["TopMetal1", 265.08, 700.00], ["TopMetal1", 265.08, 800.00],
    ["TopMetal1", 265.08, 900.00], ["TopMetal1", 265.08, 1000.00], ["TopMetal1", 265.08, 1100.00], ["TopMetal1", 265.08, 1200.00],
    ["TopMetal1", 325.08, 100.00], ["TopMetal1", 325.08, 200.00], ["TopMetal1", 325.08, 300.00], ["TopMetal1", 325.08, 400.00],
    ["TopMetal1", 325.08, 500.00], ["TopMetal1", 325.08, 600.00], ["TopMetal1", 325.08, 700.00], ["TopMetal1", 325.08, 800.00],
    ["TopMetal1", 325.08, 900.00], ["TopMetal1", 325.08, 1000.00], ["TopMetal1", 325.08, 1100.00], ["TopMetal1", 325.08, 1200.00],
    ["TopMetal1", 385.08, 100.00], ["TopMetal1", 385.08, 200.00], ["TopMetal1", 385.08, 300.00], ["TopMetal1", 385.08, 400.00],
    ["TopMetal1", 385.08, 500.00], ["TopMetal1", 385.08, 600.00], ["TopMetal1", 385.08, 700.00], ["TopMetal1", 385.08, 800.00],
    ["TopMetal1", 385.08, 900.00], ["TopMetal1", 385.08, 1000.00], ["TopMetal1", 385.08, 1100.00], ["TopMetal1", 385.08, 1200.00],
    ["TopMetal1", 445.08, 100.00], ["TopMetal1", 445.08, 200.00], ["TopMetal1", 445.08, 300.00], ["TopMetal1", 445.08, 400.00],
    ["TopMetal1", 445.08, 500.00], ["TopMetal1", 445.08, 600.00], ["TopMetal1", 445.08, 700.00], ["TopMetal1", 445.08, 800.00],
    ["TopMetal1", 445.08, 900.00], ["TopMetal1", 445.08, 1000.00], ["TopMetal1", 445.08, 1100.00], ["TopMetal1", 445.08, 1200.00],
    ["TopMetal1", 505.08, 100.00], ["TopMetal1", 505.08, 200.00], ["TopMetal1", 505.08, 300.00], ["TopMetal1", 505.08, 400.00],
    ["TopMetal1", 505.08, 500.00], ["TopMetal1", 505.08, 600.00], ["TopMetal1", 505.08, 700.00], ["TopMetal1", 505.08, 800.00],
    ["TopMetal1", 505.08, 900.00], ["TopMetal1", 505.08, 1000.00], ["TopMetal1", 505.08, 1100.00], ["TopMetal1", 505.08, 1200.00],
    ["TopMetal1", 565.08, 100.00], ["TopMetal1", 565.08, 200.00], ["TopMetal1", 565.08, 300.00], ["TopMetal1", 565.08, 400.00],
    ["TopMetal1", 565.08, 500.00], ["TopMetal1", 565.08, 600.00], ["TopMetal1", 565.08, 700.00], ["TopMetal1", 565.08, 800.00],
    ["TopMetal1", 565.08, 900.00], ["TopMetal1", 565.08, 1000.00], ["TopMetal1", 565.08, 1100.00], ["TopMetal1", 565.08, 1200.00],
    ["TopMetal1", 625.08, 100.00], ["TopMetal1", 625.08, 200.00], ["TopMetal1", 625.08, 300.00], ["TopMetal1", 625.08, 400.00],
    ["TopMetal1", 625.08, 500.00], ["TopMetal1", 625.08, 600.00], ["TopMetal1", 625.08, 700.00], ["TopMetal1", 625.08, 800.00],
    ["TopMetal1", 625.08, 900.00], ["TopMetal1", 625.08, 1000.00], ["TopMetal1", 625.08, 1100.00], ["TopMetal1", 625.08, 1200.00],
    ["TopMetal1", 685.08, 100.00], ["TopMetal1", 685.08, 200.00], ["TopMetal1", 685.08, 300.00], ["TopMetal1", 685.08, 400.00],
    ["TopMetal1", 685.08, 500.00], ["TopMetal1", 685.08, 600.00], ["TopMetal1", 685.08, 700.00], ["TopMetal1", 685.08, 800.00],
    ["TopMetal1", 685.08, 900.00], ["TopMetal1", 685.08, 1000.00], ["TopMetal1", 685.08, 1100.00], ["TopMetal1", 685.08, 1200.00],
    ["TopMetal1", 745.08, 100.00], ["TopMetal1", 745.08, 200.00], ["TopMetal1", 745.08, 300.00], ["TopMetal1", 745.08, 400.00],
    ["TopMetal1", 745.08, 500.00], ["TopMetal1", 745.08, 600.00], ["TopMetal1", 745.08, 700.00], ["TopMetal1", 745.08, 800.00],
    ["TopMetal1", 745.08, 900.00], ["TopMetal1", 745.08, 1000.00], ["TopMetal1", 745.08, 1100.00], ["TopMetal1", 745.08, 1200.00],
    ["TopMetal1", 805.08, 100.00], ["TopMetal1", 805.08, 200.00], ["TopMetal1", 805.08, 300.00], ["TopMetal1", 805.08, 400.00],
    ["TopMetal1", 805.08, 500.00], ["TopMetal1", 805.08, 600.00], ["TopMetal1", 805.08, 700.00], ["TopMetal1", 805.08, 800.00],
    ["TopMetal1", 805.08, 900.00], ["TopMetal1", 805.08, 1000.00], ["TopMetal1", 805.08, 1100.00], ["TopMetal1", 805.08, 1200.00],
    ["TopMetal1", 865.08, 100.00], ["TopMetal1", 865.08, 200.00], ["TopMetal1", 865.08, 300.00], ["TopMetal1", 865.08, 400.00],
    ["TopMetal1", 865.08, 500.00], ["TopMetal1", 865.08, 600.00], ["TopMetal1", 865.08, 700.00], ["TopMetal1", 865.08, 800.00],
    ["TopMetal1", 865.08, 900.00], ["TopMetal1", 865.08, 1000.00], ["TopMetal1", 865.08, 1100.00], ["TopMetal1", 865.08, 1200.00],
    ["TopMetal1", 925.08, 100.00], ["TopMetal1", 925.08, 200.00], ["TopMetal1", 925.08, 300.00], ["TopMetal1", 925.08, 400.00],
    ["TopMetal1", 925.08, 500.00], ["TopMetal1", 925.08, 600.00], ["TopMetal1", 925.08, 700.00], ["TopMetal1", 925.08, 800.00],
    ["TopMetal1", 925.08, 900.00], ["TopMetal1", 925.08, 1000.00], ["TopMetal1", 925.08, 1100.00], ["TopMetal1", 925.08, 1200.00],
    ["TopMetal1", 985.08, 100.00], ["TopMetal1", 985.08, 200.00], ["TopMetal1", 985.08, 300.00], ["TopMetal1", 985.08, 400.00],
    ["TopMetal1", 985.08, 500.00], ["TopMetal1", 985.08, 600.00], ["TopMetal1", 985.08, 700.00], ["TopMetal1", 985.08, 800.00],
    ["TopMetal1", 985.08, 900.00], ["TopMetal1", 985.08, 1000.00], ["TopMetal1", 985.08, 1100.00], ["TopMetal1", 985.08, 1200.00],
    ["TopMetal1", 1045.08, 100.00], ["TopMetal1", 1045.08, 200.00], ["TopMetal1", 1045.08, 300.00], ["TopMetal1", 1045.08, 400.00],
    ["TopMetal1", 1045.08, 500.00], ["TopMetal1", 1045.08, 600.00], ["TopMetal1", 1045.08, 700.00], ["TopMetal1", 1045.08, 800.00],
    ["TopMetal1", 1045.08, 900.00], ["TopMetal1", 1045.08, 1000.00], ["TopMetal1", 1045.08, 1100.00], ["TopMetal1", 1045.08, 1200.00],
    ["TopMetal1", 1105.08, 100.00], ["TopMetal1", 1105.08, 200.00], ["TopMetal1", 1105.08, 300.00], ["TopMetal1", 1105.08, 400.00],
    ["TopMetal1", 1105.08, 500.00], ["TopMetal1", 1105.08, 600.00], ["TopMetal1", 1105.08, 700.00], ["TopMetal1", 1105.08, 800.00],
    ["TopMetal1", 1105.08, 900.00], ["TopMetal1", 1105.08, 1000.00], ["TopMetal1", 1105.08, 1100.00], ["TopMetal1", 1105.08, 1200.00],
    ["TopMetal1", 1165.08, 100.00], ["TopMetal1", 1165.08, 200.00], ["TopMetal1", 1165.08, 300.00], ["TopMetal1", 1165.08, 400.00],
    ["TopMetal1", 1165.08, 500.00], ["TopMetal1", 1165.08, 600.00], ["TopMetal1", 1165.08, 700.00], ["TopMetal1", 1165.08, 800.00],
    ["TopMetal1", 1165.08, 900.00], ["TopMetal1", 1165.08, 1000.00], ["TopMetal1", 1165.08, 1100.00], ["TopMetal1", 1165.08, 1200.00],
    ["TopMetal1", 1225.08, 100.00], ["TopMetal1", 1225.08, 200.00], ["TopMetal1", 1225.08, 300.00], ["TopMetal1", 1225.08, 400.00],
    ["TopMetal1", 1225.08, 500.00], ["TopMetal1", 1225.08, 600.00], ["TopMetal1", 1225.08, 700.00], ["TopMetal1", 1225.08, 800.00],
    ["TopMetal1", 1225.08, 900.00], ["TopMetal1", 1225.08, 1000.00], ["TopMetal1", 1225.08, 1100.00], ["TopMetal1", 1225.08, 1200.00],
    ["TopMetal1", 1285.08, 100.00], ["TopMetal1", 1285.08, 200.00], ["TopMetal1", 1285.08, 300.00], ["TopMetal1", 1285.08, 400.00],
    ["TopMetal1", 1285.08, 500.00], ["TopMetal1", 1285.08, 600.00], ["TopMetal1", 1285.08, 700.00], ["TopMetal1", 1285.08, 800.00],
    ["TopMetal1", 1285.08, 900.00], ["TopMetal1", 1285.08, 1000.00], ["TopMetal1", 1285.08, 1100.00], ["TopMetal1", 1285.08, 1200.00],
    ["TopMetal1", 1345.08, 100.00], ["TopMetal1", 1345.08, 200.00], ["TopMetal1", 1345.08, 300.00], ["TopMetal1", 1345.08, 400.00],
    ["TopMetal1", 1345.08, 500.00], ["TopMetal1", 1345.08, 600.00], ["TopMetal1", 1345.08, 700.00], ["TopMetal1", 1345.08, 800.00],
    ["TopMetal1", 1345.08, 900.00], ["TopMetal1", 1345.08, 1000.00], ["TopMetal1", 1345.08, 1100.00], ["TopMetal1", 1345.08, 1200.00],
    ["TopMetal1", 1405.08, 100.00], ["TopMetal1", 1405.08, 200.00], ["TopMetal1", 1405.08, 300.00], ["TopMetal1", 1405.08, 400.00],
    ["TopMetal1", 1405.08, 500.00], ["TopMetal1", 1405.08, 600.00], ["TopMetal1", 1405.08, 700.00], ["TopMetal1", 1405.08, 800.00],
    ["TopMetal1", 1405.08, 900.00], ["TopMetal1", 1405.08, 1000.00], ["TopMetal1", 1405.08, 1100.00], ["TopMetal1", 1405.08, 1200.00],
    ["TopMetal1", 1465.08, 100.00], ["TopMetal1", 1465.08, 200.00], ["TopMetal1", 1465.08, 300.00], ["TopMetal1", 1465.08, 400.00],
    ["TopMetal1", 1465.08, 500.00], ["TopMetal1", 1465.08, 600.00], ["TopMetal1", 1465.08, 700.00], ["TopMetal1", 1465.08, 800.00],
    ["TopMetal1", 1465.08, 900.00], ["TopMetal1", 1465.08, 1000.00], ["TopMetal1", 1465.08, 1100.00], ["TopMetal1", 1465.08, 1200.00],
    ["TopMetal1", 1525.08, 100.00], ["TopMetal1", 1525.08, 200.00], ["TopMetal1", 1525.08, 300.00], ["TopMetal1", 1525.08, 400.00],
    ["TopMetal1", 1525.08, 500.00], ["TopMetal1", 1525.08, 600.00], ["TopMetal1", 1525.08, 700.00], ["TopMetal1", 1525.08, 800.00],
    ["TopMetal1", 1525.08, 900.00], ["TopMetal1", 1525.08, 1000.00], ["TopMetal1", 1525.08, 1100.00], ["TopMetal1", 1525.08, 1200.00],
    ["TopMetal1", 1585.08, 100.00], ["TopMetal1", 1585.08, 200.00], ["TopMetal1", 1585.08, 300.00], ["TopMetal1", 1585.08, 400.00],
    ["TopMetal1", 1585.08, 500.00], ["TopMetal1", 1585.08, 600.00], ["TopMetal1", 1585.08, 700.00], ["TopMetal1", 1585.08, 800.00],
    ["TopMetal1", 1585.08, 900.00], ["TopMetal1", 1585.08, 1000.00], ["TopMetal1", 1585.08, 1100.00], ["TopMetal1", 1585.08, 1200.00],
    ["TopMetal1", 1645.08, 100.00], ["TopMetal1", 1645.08, 200.00], ["TopMetal1", 1645.08, 300.00], ["TopMetal1", 1645.08, 400.00],
    ["TopMetal1", 1645.08, 500.00], ["TopMetal1", 1645.08, 600.00], ["TopMetal1", 1645.08, 700.00], ["TopMetal1", 1645.08, 800.00],
    ["TopMetal1", 1645.08, 900.00], ["TopMetal1", 1645.08, 1000.00], ["TopMetal1", 1645.08, 1100.00], ["TopMetal1", 1645.08, 1200.00],
    ["TopMetal1", 1705.08, 100.00], ["TopMetal1", 1705.08, 200.00], ["TopMetal1", 1705.08, 300.00], ["TopMetal1", 1705.08, 400.00],
    ["TopMetal1", 1705.08, 500.00], ["TopMetal1", 1705.08, 600.00], ["TopMetal1", 1705.08, 700.00], ["TopMetal1", 1705.08, 800.00],
    ["TopMetal1", 1705.08, 900.00], ["TopMetal1", 1705.08, 1000.00], ["TopMetal1", 1705.08, 1100.00], ["TopMetal1", 1705.08, 1200.00],
    ["TopMetal1", 1765.08, 100.00], ["TopMetal1", 1765.08, 200.00], ["TopMetal1", 1765.08, 300.00], ["TopMetal1", 1765.08, 400.00],
    ["TopMetal1", 1765.08, 500.00], ["TopMetal1", 1765.08, 600.00], ["TopMetal1", 1765.08, 700.00], ["TopMetal1", 1765.08, 800.00],
    ["TopMetal1", 1765.08, 900.00], ["TopMetal1", 1765.08, 1000.00], ["TopMetal1", 1765.08, 1100.00], ["TopMetal1", 1765.08, 1200.00],
    ["TopMetal1", 1825.08, 100.00], ["TopMetal1", 1825.08, 200.00], ["TopMetal1", 1825.08, 300.00], ["TopMetal1", 1825.08, 400.00],
    ["TopMetal1", 1825.08, 500.00], ["TopMetal1", 1825.08, 600.00], ["TopMetal1", 1825.08, 700.00], ["TopMetal1", 1825.08, 800.00],
    ["TopMetal1", 1825.08, 900.00], ["TopMetal1", 1825.08, 1000.00], ["TopMetal1", 1825.08, 1100.00], ["TopMetal1", 1825.08, 1200.00],
    ["TopMetal1", 1885.08, 100.00], ["TopMetal1", 1885.08, 200.00], ["TopMetal1", 1885.08, 300.00], ["TopMetal1", 1885.08, 400.00],
    ["TopMetal1", 1885.08, 500.00], ["TopMetal1", 1885.08, 600.00], ["TopMetal1", 1885.08, 700.00], ["TopMetal1", 1885.08, 800.00],
    ["TopMetal1", 1885.08, 900.00], ["TopMetal1", 1885.08, 1000.00], ["TopMetal1", 1885.08, 1100.00], ["TopMetal1", 1885.08, 1200.00],
    ["TopMetal1", 1945.08, 100.00], ["TopMetal1", 1945.08, 200.00], ["TopMetal1", 1945.08, 300.00], ["TopMetal1", 1945.08, 400.00],
    ["TopMetal1", 1945.08, 500.00], ["TopMetal1", 1945.08, 600.00], ["TopMetal1", 1945.08, 700.00], ["TopMetal1", 1945.08, 800.00],
    ["TopMetal1", 1945.08, 900.00], ["TopMetal1", 1945.08, 1000.00], ["TopMetal1", 1945.08, 1100.00], ["TopMetal1", 1945.08, 1200.00],
    ["TopMetal1", 2005.08, 100.00], ["TopMetal1", 2005.08, 200.00], ["TopMetal1", 2005.08, 300.00], ["TopMetal1", 2005.08, 400.00],
    ["TopMetal1", 2005.08, 500.00], ["TopMetal1", 2005.08, 600.00], ["TopMetal1", 2005.08, 700.00], ["TopMetal1", 2005.08, 800.00],
    ["TopMetal1", 2005.08, 900.00], ["TopMetal1", 2005.08, 1000.00], ["TopMetal1", 2005.08, 1100.00], ["TopMetal1", 2005.08, 1200.00],
    ["TopMetal1", 2065.08, 100.00], ["TopMetal1", 2065.08, 200.00], ["TopMetal1", 2065.08, 300.00], ["TopMetal1", 2065.08, 400.00],
    ["TopMetal1", 2065.08, 500.00], ["TopMetal1", 2065.08, 600.00], ["TopMetal1", 2065.08, 700.00], ["TopMetal1", 2065.08, 800.00],
    ["TopMetal1", 2065.08, 900.00], ["TopMetal1", 2065.08, 1000.00], ["TopMetal1", 2065.08, 1100.00], ["TopMetal1", 2065.08, 1200.00],
    ["TopMetal1", 2125.08, 100.00], ["TopMetal1", 2125.08, 200.00], ["TopMetal1", 2125.08, 300.00], ["TopMetal1", 2125.08, 400.00],
    ["TopMetal1", 2125.08, 500.00], ["TopMetal1", 2125.08, 600.00], ["TopMetal1", 2125.08, 700.00], ["TopMetal1", 2125.08, 800.00],
    ["TopMetal1", 2125.08, 900.00], ["TopMetal1", 2125.08, 1000.00], ["TopMetal1", 2125.08, 1100.00], ["TopMetal1", 2125.08, 1200.00],
    ["TopMetal1", 2185.08, 100.00], ["TopMetal1", 2185.08, 200.00], ["TopMetal1", 2185.08, 300.00], ["TopMetal1", 2185.08, 400.00],
    ["TopMetal1", 2185.08, 500.00], ["TopMetal1", 2185.08, 600.00], ["TopMetal1", 2185.08, 700.00], ["TopMetal1", 2185.08, 800.00],
    ["TopMetal1", 2185.08, 900.00], ["TopMetal1", 2185.08, 1000.00], ["TopMetal1", 2185.08, 1100.00], ["TopMetal1", 2185.08, 1200.00],
    ["TopMetal1", 2245.08, 100.00], ["TopMetal1", 2245.08, 200.00], ["TopMetal1", 2245.08, 300.00], ["TopMetal1", 2245.08, 400.00],
    ["TopMetal1", 2245.08, 500.00], ["TopMetal1", 2245.08, 600.00], ["TopMetal1", 2245.08, 700.00], ["TopMetal1", 2245.08, 800.00],
    ["TopMetal1", 2245.08, 900.00], ["TopMetal1", 2245.08, 1000.00], ["TopMetal1", 2245.08, 1100.00], ["TopMetal1", 2245.08, 1200.00],
    ["TopMetal1", 2305.08, 100.00], ["TopMetal1", 2305.08, 200.00], ["TopMetal1", 2305.08, 300.00], ["TopMetal1", 2305.08, 400.00],
    ["TopMetal1", 2305.08, 500.00], ["TopMetal1", 2305.08, 600.00], ["TopMetal1", 2305.08, 700.00], ["TopMetal1", 2305.08, 800.00],
    ["TopMetal1", 2305.08, 900.00], ["TopMetal1", 2305.08, 1000.00], ["TopMetal1", 2305.08, 1100.00], ["TopMetal1", 2305.08, 1200.00],
    ["TopMetal1", 2365.08, 100.00], ["TopMetal1", 2365.08, 200.00], ["TopMetal1", 2365.08, 300.00], ["TopMetal1", 2365.08, 400.00],
    ["TopMetal1", 2365.08, 500.00], ["TopMetal1", 2365.08, 600.00], ["TopMetal1", 2365.08, 700.00], ["TopMetal1", 2365.08, 800.00],
    ["TopMetal1", 2365.08, 900.00], ["TopMetal1", 2365.08, 1000.00], ["TopMetal1", 2365.08, 1100.00], ["TopMetal1", 2365.08, 1200.00],
    ["TopMetal1", 2425.08, 100.00], ["TopMetal1", 2425.08, 200.00], ["TopMetal1", 2425.08, 300.00], ["TopMetal1", 2425.08, 400.00],
    ["TopMetal1", 2425.08, 500.00], ["TopMetal1", 2425.08, 600.00], ["TopMetal1", 2425.08, 700.00], ["TopMetal1", 2425.08, 800.00],
    ["TopMetal1", 2425.08, 900.00], ["TopMetal1", 2425.08, 1000.00], ["TopMetal1", 2425.08, 1100.00], ["TopMetal1", 2425.08, 1200.00],
]
# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# As in the base revision, the kit's extra rules are left out as at a
# release and run apart (make drc-extra).
[decks]
extra_rules = false
