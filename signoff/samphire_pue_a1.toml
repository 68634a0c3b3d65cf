# ----------------------------------------------------------------------------
# samphire_pue_a1.toml : sign-off configuration of the metal-only revision A1
# ----------------------------------------------------------------------------

include = "signoff/samphire_pue_a1.limits.toml"
design  = "a1/design.json"

[files]
synth = "build/a1/synth/samphire_pue.synth.v"
def   = "build/a1/pnr/samphire_pue.final.def"
gds   = "build/a1/pnr/samphire_pue.gds"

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
         "build/a1/src/tb/sram_fault_models.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
         "build/a1/src/tb/sram_fault_models.sv"]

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
# Frozen layout
# ----------------------------------------------------------------------------

# A1 is the base revision's first metal-only respin. It is made on the base's
# routed layout, with its spare cells, and only rewires: every cell of the
# base, fill included, keeps its master and place, and only metal and via
# layers change.
[frozen]
start  = "build/pnr/samphire_pue.final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "a metal-only change keeps the base's front-end masks, its ports, pins and outline, so that A1 takes the base's place in the chip, and its clock tree with every sink"

# ----------------------------------------------------------------------------
# Supply feed points
# ----------------------------------------------------------------------------

# Written by scripts/power_sources.py from build/pnr/samphire_pue.final.def.
# The chip's TopMetal2 straps of each net are assumed every 100 um, and
# each feed point lies where one crosses a TopMetal1 strap of the block.
# Rewrite this table with the script, not by hand.

[power]
sources.VDD = [
    ["TopMetal1", 55.08, 50.00], ["TopMetal1", 55.08, 150.00], ["TopMetal1", 55.08, 250.00], ["TopMetal1", 55.08, 350.00],
    ["TopMetal1", 55.08, 450.00], ["TopMetal1", 55.08, 550.00], ["TopMetal1", 55.08, 650.00], ["TopMetal1", 55.08, 750.00],
    ["TopMetal1", 115.08, 50.00], ["TopMetal1", 115.08, 150.00], ["TopMetal1", 115.08, 250.00], ["TopMetal1", 115.08, 350.00],
    ["TopMetal1", 115.08, 450.00], ["TopMetal1", 115.08, 550.00], ["TopMetal1", 115.08, 650.00], ["TopMetal1", 115.08, 750.00],
    ["TopMetal1", 175.08, 50.00], ["TopMetal1", 175.08, 150.00], ["TopMetal1", 175.08, 250.00], ["TopMetal1", 175.08, 350.00],
    ["TopMetal1", 175.08, 450.00], ["TopMetal1", 175.08, 550.00], ["TopMetal1", 175.08, 650.00], ["TopMetal1", 175.08, 750.00],
    ["TopMetal1", 235.08, 50.00], ["TopMetal1", 235.08, 150.00], ["TopMetal1", 235.08, 250.00], ["TopMetal1", 235.08, 350.00],
    ["TopMetal1", 235.08, 450.00], ["TopMetal1", 235.08, 550.00], ["TopMetal1", 235.08, 650.00], ["TopMetal1", 235.08, 750.00],
    ["TopMetal1", 295.08, 50.00], ["TopMetal1", 295.08, 150.00], ["TopMetal1", 295.08, 250.00], ["TopMetal1", 295.08, 350.00],
    ["TopMetal1", 295.08, 450.00], ["TopMetal1", 295.08, 550.00], ["TopMetal1", 295.08, 650.00], ["TopMetal1", 295.08, 750.00],
    ["TopMetal1", 355.08, 50.00], ["TopMetal1", 355.08, 150.00], ["TopMetal1", 355.08, 250.00], ["TopMetal1", 355.08, 350.00],
    ["TopMetal1", 355.08, 450.00], ["TopMetal1", 355.08, 550.00], ["TopMetal1", 355.08, 650.00], ["TopMetal1", 355.08, 750.00],
    ["TopMetal1", 415.08, 50.00], ["TopMetal1", 415.08, 150.00], ["TopMetal1", 415.08, 250.00], ["TopMetal1", 415.08, 350.00],
    ["TopMetal1", 415.08, 450.00], ["TopMetal1", 415.08, 550.00], ["TopMetal1", 415.08, 650.00], ["TopMetal1", 415.08, 750.00],
    ["TopMetal1", 475.08, 50.00], ["TopMetal1", 475.08, 150.00], ["TopMetal1", 475.08, 250.00], ["TopMetal1", 475.08, 350.00],
    ["TopMetal1", 475.08, 450.00], ["TopMetal1", 475.08, 550.00], ["TopMetal1", 475.08, 650.00], ["TopMetal1", 475.08, 750.00],
    ["TopMetal1", 535.08, 50.00], ["TopMetal1", 535.08, 150.00], ["TopMetal1", 535.08, 250.00], ["TopMetal1", 535.08, 350.00],
    ["TopMetal1", 535.08, 450.00], ["TopMetal1", 535.08, 550.00], ["TopMetal1", 535.08, 650.00], ["TopMetal1", 535.08, 750.00],
    ["TopMetal1", 595.08, 50.00], ["TopMetal1", 595.08, 150.00], ["TopMetal1", 595.08, 250.00], ["TopMetal1", 595.08, 350.00],
    ["TopMetal1", 595.08, 450.00], ["TopMetal1", 595.08, 550.00], ["TopMetal1", 595.08, 650.00], ["TopMetal1", 595.08, 750.00],
    ["TopMetal1", 655.08, 50.00], ["TopMetal1", 655.08, 150.00], ["TopMetal1", 655.08, 250.00], ["TopMetal1", 655.08, 350.00],
    ["TopMetal1", 655.08, 450.00], ["TopMetal1", 655.08, 550.00], ["TopMetal1", 655.08, 650.00], ["TopMetal1", 655.08, 750.00],
    ["TopMetal1", 715.08, 50.00], ["TopMetal1", 715.08, 150.00], ["TopMetal1", 715.08, 250.00], ["TopMetal1", 715.08, 350.00],
    ["TopMetal1", 715.08, 450.00], ["TopMetal1", 715.08, 550.00], ["TopMetal1", 715.08, 650.00], ["TopMetal1", 715.08, 750.00],
    ["TopMetal1", 775.08, 50.00], ["TopMetal1", 775.08, 150.00], ["TopMetal1", 775.08, 250.00], ["TopMetal1", 775.08, 350.00],
    ["TopMetal1", 775.08, 450.00], ["TopMetal1", 775.08, 550.00], ["TopMetal1", 775.08, 650.00], ["TopMetal1", 775.08, 750.00],
    ["TopMetal1", 835.08, 50.00], ["TopMetal1", 835.08, 150.00], ["TopMetal1", 835.08, 250.00], ["TopMetal1", 835.08, 350.00],
    ["TopMetal1", 835.08, 450.00], ["TopMetal1", 835.08, 550.00], ["TopMetal1", 835.08, 650.00], ["TopMetal1", 835.08, 750.00],
    ["TopMetal1", 895.08, 50.00], ["TopMetal1", 895.08, 150.00], ["TopMetal1", 895.08, 250.00], ["TopMetal1", 895.08, 350.00],
    ["TopMetal1", 895.08, 450.00], ["TopMetal1", 895.08, 550.00], ["TopMetal1", 895.08, 650.00], ["TopMetal1", 895.08, 750.00],
    ["TopMetal1", 955.08, 50.00], ["TopMetal1", 955.08, 150.00], ["TopMetal1", 955.08, 250.00], ["TopMetal1", 955.08, 350.00],
    ["TopMetal1", 955.08, 450.00], ["TopMetal1", 955.08, 550.00], ["TopMetal1", 955.08, 650.00], ["TopMetal1", 955.08, 750.00],
    ["TopMetal1", 1015.08, 50.00], ["TopMetal1", 1015.08, 150.00], ["TopMetal1", 1015.08, 250.00], ["TopMetal1", 1015.08, 350.00],
    ["TopMetal1", 1015.08, 450.00], ["TopMetal1", 1015.08, 550.00], ["TopMetal1", 1015.08, 650.00], ["TopMetal1", 1015.08, 750.00],
    ["TopMetal1", 1075.08, 50.00], ["TopMetal1", 1075.08, 150.00], ["TopMetal1", 1075.08, 250.00], ["TopMetal1", 1075.08, 350.00],
    ["TopMetal1", 1075.08, 450.00], ["TopMetal1", 1075.08, 550.00], ["TopMetal1", 1075.08, 650.00], ["TopMetal1", 1075.08, 750.00],
    ["TopMetal1", 1135.08, 50.00], ["TopMetal1", 1135.08, 150.00], ["TopMetal1", 1135.08, 250.00], ["TopMetal1", 1135.08, 350.00],
    ["TopMetal1", 1135.08, 450.00], ["TopMetal1", 1135.08, 550.00], ["TopMetal1", 1135.08, 650.00], ["TopMetal1", 1135.08, 750.00],
    ["TopMetal1", 1195.08, 50.00], ["TopMetal1", 1195.08, 150.00], ["TopMetal1", 1195.08, 250.00], ["TopMetal1", 1195.08, 350.00],
    ["TopMetal1", 1195.08, 450.00], ["TopMetal1", 1195.08, 550.00], ["TopMetal1", 1195.08, 650.00], ["TopMetal1", 1195.08, 750.00],
    ["TopMetal1", 1255.08, 50.00], ["TopMetal1", 1255.08, 150.00], ["TopMetal1", 1255.08, 250.00], ["TopMetal1", 1255.08, 350.00],
    ["TopMetal1", 1255.08, 450.00], ["TopMetal1", 1255.08, 550.00], ["TopMetal1", 1255.08, 650.00], ["TopMetal1", 1255.08, 750.00],
    ["TopMetal1", 1315.08, 50.00], ["TopMetal1", 1315.08, 150.00], ["TopMetal1", 1315.08, 250.00], ["TopMetal1", 1315.08, 350.00],
    ["TopMetal1", 1315.08, 450.00], ["TopMetal1", 1315.08, 550.00], ["TopMetal1", 1315.08, 650.00], ["TopMetal1", 1315.08, 750.00],
    ["TopMetal1", 1375.08, 50.00], ["TopMetal1", 1375.08, 150.00], ["TopMetal1", 1375.08, 250.00], ["TopMetal1", 1375.08, 350.00],
    ["TopMetal1", 1375.08, 450.00], ["TopMetal1", 1375.08, 550.00], ["TopMetal1", 1375.08, 650.00], ["TopMetal1", 1375.08, 750.00],
    ["TopMetal1", 1435.08, 50.00], ["TopMetal1", 1435.08, 150.00], ["TopMetal1", 1435.08, 250.00], ["TopMetal1", 1435.08, 350.00],
    ["TopMetal1", 1435.08, 450.00], ["TopMetal1", 1435.08, 550.00], ["TopMetal1", 1435.08, 650.00], ["TopMetal1", 1435.08, 750.00],
    ["TopMetal1", 1495.08, 50.00], ["TopMetal1", 1495.08, 150.00], ["TopMetal1", 1495.08, 250.00], ["TopMetal1", 1495.08, 350.00],
    ["TopMetal1", 1495.08, 450.00], ["TopMetal1", 1495.08, 550.00], ["TopMetal1", 1495.08, 650.00], ["TopMetal1", 1495.08, 750.00],
    ["TopMetal1", 1555.08, 50.00], ["TopMetal1", 1555.08, 150.00], ["TopMetal1", 1555.08, 250.00], ["TopMetal1", 1555.08, 350.00],
    ["TopMetal1", 1555.08, 450.00], ["TopMetal1", 1555.08, 550.00], ["TopMetal1", 1555.08, 650.00], ["TopMetal1", 1555.08, 750.00],
    ["TopMetal1", 1615.08, 50.00], ["TopMetal1", 1615.08, 150.00], ["TopMetal1", 1615.08, 250.00], ["TopMetal1", 1615.08, 350.00],
    ["TopMetal1", 1615.08, 450.00], ["TopMetal1", 1615.08, 550.00], ["TopMetal1", 1615.08, 650.00], ["TopMetal1", 1615.08, 750.00],
    ["TopMetal1", 1675.08, 50.00], ["TopMetal1", 1675.08, 150.00], ["TopMetal1", 1675.08, 250.00], ["TopMetal1", 1675.08, 350.00],
    ["TopMetal1", 1675.08, 450.00], ["TopMetal1", 1675.08, 550.00], ["TopMetal1", 1675.08, 650.00], ["TopMetal1", 1675.08, 750.00],
    ["TopMetal1", 1735.08, 50.00], ["TopMetal1", 1735.08, 150.00], ["TopMetal1", 1735.08, 250.00], ["TopMetal1", 1735.08, 350.00],
    ["TopMetal1", 1735.08, 450.00], ["TopMetal1", 1735.08, 550.00], ["TopMetal1", 1735.08, 650.00], ["TopMetal1", 1735.08, 750.00],
    ["TopMetal1", 1795.08, 50.00], ["TopMetal1", 1795.08, 150.00], ["TopMetal1", 1795.08, 250.00], ["TopMetal1", 1795.08, 350.00],
    ["TopMetal1", 1795.08, 450.00], ["TopMetal1", 1795.08, 550.00], ["TopMetal1", 1795.08, 650.00], ["TopMetal1", 1795.08, 750.00],
    ["TopMetal1", 1855.08, 50.00], ["TopMetal1", 1855.08, 150.00], ["TopMetal1", 1855.08, 250.00], ["TopMetal1", 1855.08, 350.00],
    ["TopMetal1", 1855.08, 450.00], ["TopMetal1", 1855.08, 550.00], ["TopMetal1", 1855.08, 650.00], ["TopMetal1", 1855.08, 750.00],
    ["TopMetal1", 1915.08, 50.00], ["TopMetal1", 1915.08, 150.00], ["TopMetal1", 1915.08, 250.00], ["TopMetal1", 1915.08, 350.00],
    ["TopMetal1", 1915.08, 450.00], ["TopMetal1", 1915.08, 550.00], ["TopMetal1", 1915.08, 650.00], ["TopMetal1", 1915.08, 750.00],
    ["TopMetal1", 1975.08, 50.00], ["TopMetal1", 1975.08, 150.00], ["TopMetal1", 1975.08, 250.00], ["TopMetal1", 1975.08, 350.00],
    ["TopMetal1", 1975.08, 450.00], ["TopMetal1", 1975.08, 550.00], ["TopMetal1", 1975.08, 650.00], ["TopMetal1", 1975.08, 750.00],
    ["TopMetal1", 2035.08, 50.00], ["TopMetal1", 2035.08, 150.00], ["TopMetal1", 2035.08, 250.00], ["TopMetal1", 2035.08, 350.00],
    ["TopMetal1", 2035.08, 450.00], ["TopMetal1", 2035.08, 550.00], ["TopMetal1", 2035.08, 650.00], ["TopMetal1", 2035.08, 750.00],
    ["TopMetal1", 2095.08, 50.00], ["TopMetal1", 2095.08, 150.00], ["TopMetal1", 2095.08, 250.00], ["TopMetal1", 2095.08, 350.00],
    ["TopMetal1", 2095.08, 450.00], ["TopMetal1", 2095.08, 550.00], ["TopMetal1", 2095.08, 650.00], ["TopMetal1", 2095.08, 750.00],
    ["TopMetal1", 2155.08, 50.00], ["TopMetal1", 2155.08, 150.00], ["TopMetal1", 2155.08, 250.00], ["TopMetal1", 2155.08, 350.00],
    ["TopMetal1", 2155.08, 450.00], ["TopMetal1", 2155.08, 550.00], ["TopMetal1", 2155.08, 650.00], ["TopMetal1", 2155.08, 750.00],
    ["TopMetal1", 2215.08, 50.00], ["TopMetal1", 2215.08, 150.00], ["TopMetal1", 2215.08, 250.00], ["TopMetal1", 2215.08, 350.00],
    ["TopMetal1", 2215.08, 450.00], ["TopMetal1", 2215.08, 550.00], ["TopMetal1", 2215.08, 650.00], ["TopMetal1", 2215.08, 750.00],
    ["TopMetal1", 2275.08, 50.00], ["TopMetal1", 2275.08, 150.00], ["TopMetal1", 2275.08, 250.00], ["TopMetal1", 2275.08, 350.00],
    ["TopMetal1", 2275.08, 450.00], ["TopMetal1", 2275.08, 550.00], ["TopMetal1", 2275.08, 650.00], ["TopMetal1", 2275.08, 750.00],
    ["TopMetal1", 2335.08, 50.00], ["TopMetal1", 2335.08, 150.00], ["TopMetal1", 2335.08, 250.00], ["TopMetal1", 2335.08, 350.00],
    ["TopMetal1", 2335.08, 450.00], ["TopMetal1", 2335.08, 550.00], ["TopMetal1", 2335.08, 650.00], ["TopMetal1", 2335.08, 750.00],
    ["TopMetal1", 2395.08, 50.00], ["TopMetal1", 2395.08, 150.00], ["TopMetal1", 2395.08, 250.00], ["TopMetal1", 2395.08, 350.00],
    ["TopMetal1", 2395.08, 450.00], ["TopMetal1", 2395.08, 550.00], ["TopMetal1", 2395.08, 650.00], ["TopMetal1", 2395.08, 750.00],
    ["TopMetal1", 2455.08, 50.00], ["TopMetal1", 2455.08, 150.00], ["TopMetal1", 2455.08, 250.00], ["TopMetal1", 2455.08, 350.00],
    ["TopMetal1", 2455.08, 450.00], ["TopMetal1", 2455.08, 550.00], ["TopMetal1", 2455.08, 650.00], ["TopMetal1", 2455.08, 750.00],
    ["TopMetal1", 2515.08, 50.00], ["TopMetal1", 2515.08, 150.00], ["TopMetal1", 2515.08, 250.00], ["TopMetal1", 2515.08, 350.00],
    ["TopMetal1", 2515.08, 450.00], ["TopMetal1", 2515.08, 550.00], ["TopMetal1", 2515.08, 650.00], ["TopMetal1", 2515.08, 750.00],
    ["TopMetal1", 2575.08, 50.00], ["TopMetal1", 2575.08, 150.00], ["TopMetal1", 2575.08, 250.00], ["TopMetal1", 2575.08, 350.00],
    ["TopMetal1", 2575.08, 450.00], ["TopMetal1", 2575.08, 550.00], ["TopMetal1", 2575.08, 650.00], ["TopMetal1", 2575.08, 750.00],
    ["TopMetal1", 2635.08, 50.00], ["TopMetal1", 2635.08, 150.00], ["TopMetal1", 2635.08, 250.00], ["TopMetal1", 2635.08, 350.00],
    ["TopMetal1", 2635.08, 450.00], ["TopMetal1", 2635.08, 550.00], ["TopMetal1", 2635.08, 650.00], ["TopMetal1", 2635.08, 750.00],
    ["TopMetal1", 2695.08, 50.00], ["TopMetal1", 2695.08, 150.00], ["TopMetal1", 2695.08, 250.00], ["TopMetal1", 2695.08, 350.00],
    ["TopMetal1", 2695.08, 450.00], ["TopMetal1", 2695.08, 550.00], ["TopMetal1", 2695.08, 650.00], ["TopMetal1", 2695.08, 750.00],
    ["TopMetal1", 2755.08, 50.00], ["TopMetal1", 2755.08, 150.00], ["TopMetal1", 2755.08, 250.00], ["TopMetal1", 2755.08, 350.00],
    ["TopMetal1", 2755.08, 450.00], ["TopMetal1", 2755.08, 550.00], ["TopMetal1", 2755.08, 650.00], ["TopMetal1", 2755.08, 750.00],
    ["TopMetal1", 2815.08, 50.00], ["TopMetal1", 2815.08, 150.00], ["TopMetal1", 2815.08, 250.00], ["TopMetal1", 2815.08, 350.00],
    ["TopMetal1", 2815.08, 450.00], ["TopMetal1", 2815.08, 550.00], ["TopMetal1", 2815.08, 650.00], ["TopMetal1", 2815.08, 750.00],
    ["TopMetal1", 2875.08, 50.00], ["TopMetal1", 2875.08, 150.00], ["TopMetal1", 2875.08, 250.00], ["TopMetal1", 2875.08, 350.00],
    ["TopMetal1", 2875.08, 450.00], ["TopMetal1", 2875.08, 550.00], ["TopMetal1", 2875.08, 650.00], ["TopMetal1", 2875.08, 750.00],
    ["TopMetal1", 2935.08, 50.00], ["TopMetal1", 2935.08, 150.00], ["TopMetal1", 2935.08, 250.00], ["TopMetal1", 2935.08, 350.00],
    ["TopMetal1", 2935.08, 450.00], ["TopMetal1", 2935.08, 550.00], ["TopMetal1", 2935.08, 650.00], ["TopMetal1", 2935.08, 750.00],
    ["TopMetal1", 2995.08, 50.00], ["TopMetal1", 2995.08, 150.00], ["TopMetal1", 2995.08, 250.00], ["TopMetal1", 2995.08, 350.00],
    ["TopMetal1", 2995.08, 450.00], ["TopMetal1", 2995.08, 550.00], ["TopMetal1", 2995.08, 650.00], ["TopMetal1", 2995.08, 750.00],
    ["TopMetal1", 3055.08, 50.00], ["TopMetal1", 3055.08, 150.00], ["TopMetal1", 3055.08, 250.00], ["TopMetal1", 3055.08, 350.00],
    ["TopMetal1", 3055.08, 450.00], ["TopMetal1", 3055.08, 550.00], ["TopMetal1", 3055.08, 650.00], ["TopMetal1", 3055.08, 750.00],
    ["TopMetal1", 3115.08, 50.00], ["TopMetal1", 3115.08, 150.00], ["TopMetal1", 3115.08, 250.00], ["TopMetal1", 3115.08, 350.00],
    ["TopMetal1", 3115.08, 450.00], ["TopMetal1", 3115.08, 550.00], ["TopMetal1", 3115.08, 650.00], ["TopMetal1", 3115.08, 750.00],
    ["TopMetal1", 3175.08, 50.00], ["TopMetal1", 3175.08, 150.00], ["TopMetal1", 3175.08, 250.00], ["TopMetal1", 3175.08, 350.00],
    ["TopMetal1", 3175.08, 450.00], ["TopMetal1", 3175.08, 550.00], ["TopMetal1", 3175.08, 650.00], ["TopMetal1", 3175.08, 750.00],
    ["TopMetal1", 3235.08, 50.00], ["TopMetal1", 3235.08, 150.00], ["TopMetal1", 3235.08, 250.00], ["TopMetal1", 3235.08, 350.00],
    ["TopMetal1", 3235.08, 450.00], ["TopMetal1", 3235.08, 550.00], ["TopMetal1", 3235.08, 650.00], ["TopMetal1", 3235.08, 750.00],
    ["TopMetal1", 3295.08, 50.00], ["TopMetal1", 3295.08, 150.00], ["TopMetal1", 3295.08, 250.00], ["TopMetal1", 3295.08, 350.00],
    ["TopMetal1", 3295.08, 450.00], ["TopMetal1", 3295.08, 550.00], ["TopMetal1", 3295.08, 650.00], ["TopMetal1", 3295.08, 750.00],
    ["TopMetal1", 3355.08, 50.00], ["TopMetal1", 3355.08, 150.00], ["TopMetal1", 3355.08, 250.00], ["TopMetal1", 3355.08, 350.00],
    ["TopMetal1", 3355.08, 450.00], ["TopMetal1", 3355.08, 550.00], ["TopMetal1", 3355.08, 650.00], ["TopMetal1", 3355.08, 750.00],
    ["TopMetal1", 3415.08, 50.00], ["TopMetal1", 3415.08, 150.00], ["TopMetal1", 3415.08, 250.00], ["TopMetal1", 3415.08, 350.00],
    ["TopMetal1", 3415.08, 450.00], ["TopMetal1", 3415.08, 550.00], ["TopMetal1", 3415.08, 650.00], ["TopMetal1", 3415.08, 750.00],
    ["TopMetal1", 3475.08, 50.00], ["TopMetal1", 3475.08, 150.00], ["TopMetal1", 3475.08, 250.00], ["TopMetal1", 3475.08, 350.00],
    ["TopMetal1", 3475.08, 450.00], ["TopMetal1", 3475.08, 550.00], ["TopMetal1", 3475.08, 650.00], ["TopMetal1", 3475.08, 750.00],
    ["TopMetal1", 3535.08, 50.00], ["TopMetal1", 3535.08, 150.00], ["TopMetal1", 3535.08, 250.00], ["TopMetal1", 3535.08, 350.00],
    ["TopMetal1", 3535.08, 450.00], ["TopMetal1", 3535.08, 550.00], ["TopMetal1", 3535.08, 650.00], ["TopMetal1", 3535.08, 750.00],
    ["TopMetal1", 3595.08, 50.00], ["TopMetal1", 3595.08, 150.00], ["TopMetal1", 3595.08, 250.00], ["TopMetal1", 3595.08, 350.00],
    ["TopMetal1", 3595.08, 450.00], ["TopMetal1", 3595.08, 550.00], ["TopMetal1", 3595.08, 650.00], ["TopMetal1", 3595.08, 750.00],
    ["TopMetal1", 3655.08, 50.00], ["TopMetal1", 3655.08, 150.00], ["TopMetal1", 3655.08, 250.00], ["TopMetal1", 3655.08, 350.00],
    ["TopMetal1", 3655.08, 450.00], ["TopMetal1", 3655.08, 550.00], ["TopMetal1", 3655.08, 650.00], ["TopMetal1", 3655.08, 750.00],
]
sources.VSS = [
    ["TopMetal1", 25.08, 100.00], ["TopMetal1", 25.08, 200.00], ["TopMetal1", 25.08, 300.00], ["TopMetal1", 25.08, 400.00],
    ["TopMetal1", 25.08, 500.00], ["TopMetal1", 25.08, 600.00], ["TopMetal1", 25.08, 700.00], ["TopMetal1", 25.08, 800.00],
    ["TopMetal1", 85.08, 100.00], ["TopMetal1", 85.08, 200.00], ["TopMetal1", 85.08, 300.00], ["TopMetal1", 85.08, 400.00],
    ["TopMetal1", 85.08, 500.00], ["TopMetal1", 85.08, 600.00], ["TopMetal1", 85.08, 700.00], ["TopMetal1", 85.08, 800.00],
    ["TopMetal1", 145.08, 100.00], ["TopMetal1", 145.08, 200.00], ["TopMetal1", 145.08, 300.00], ["TopMetal1", 145.08, 400.00],
    ["TopMetal1", 145.08, 500.00], ["TopMetal1", 145.08, 600.00], ["TopMetal1", 145.08, 700.00], ["TopMetal1", 145.08, 800.00],
    ["TopMetal1", 205.08, 100.00], ["TopMetal1", 205.08, 200.00], ["TopMetal1", 205.08, 300.00], ["TopMetal1", 205.08, 400.00],
    ["TopMetal1", 205.08, 500.00], ["TopMetal1", 205.08, 600.00], ["TopMetal1", 205.08, 700.00], ["TopMetal1", 205.08, 800.00],
    ["TopMetal1", 265.08, 100.00], ["TopMetal1", 265.08, 200.00], ["TopMetal1", 265.08, 300.00], ["TopMetal1", 265.08, 400.00],
    ["TopMetal1", 265.08, 500.00], ["TopMetal1", 265.08, 600.00], ["TopMetal1", 265.08, 700.00], ["TopMetal1", 265.08, 800.00],
    ["TopMetal1", 325.08, 100.00], ["TopMetal1", 325.08, 200.00], ["TopMetal1", 325.08, 300.00], ["TopMetal1", 325.08, 400.00],
    ["TopMetal1", 325.08, 500.00], ["TopMetal1", 325.08, 600.00], ["TopMetal1", 325.08, 700.00], ["TopMetal1", 325.08, 800.00],
    ["TopMetal1", 385.08, 100.00], ["TopMetal1", 385.08, 200.00], ["TopMetal1", 385.08, 300.00], ["TopMetal1", 385.08, 400.00],
    ["TopMetal1", 385.08, 500.00], ["TopMetal1", 385.08, 600.00], ["TopMetal1", 385.08, 700.00], ["TopMetal1", 385.08, 800.00],
    ["TopMetal1", 445.08, 100.00], ["TopMetal1", 445.08, 200.00], ["TopMetal1", 445.08, 300.00], ["TopMetal1", 445.08, 400.00],
    ["TopMetal1", 445.08, 500.00], ["TopMetal1", 445.08, 600.00], ["TopMetal1", 445.08, 700.00], ["TopMetal1", 445.08, 800.00],
    ["TopMetal1", 505.08, 100.00], ["TopMetal1", 505.08, 200.00], ["TopMetal1", 505.08, 300.00], ["TopMetal1", 505.08, 400.00],
    ["TopMetal1", 505.08, 500.00], ["TopMetal1", 505.08, 600.00], ["TopMetal1", 505.08, 700.00], ["TopMetal1", 505.08, 800.00],
    ["TopMetal1", 565.08, 100.00], ["TopMetal1", 565.08, 200.00], ["TopMetal1", 565.08, 300.00], ["TopMetal1", 565.08, 400.00],
    ["TopMetal1", 565.08, 500.00], ["TopMetal1", 565.08, 600.00], ["TopMetal1", 565.08, 700.00], ["TopMetal1", 565.08, 800.00],
    ["TopMetal1", 625.08, 100.00], ["TopMetal1", 625.08, 200.00], ["TopMetal1", 625.08, 300.00], ["TopMetal1", 625.08, 400.00],
    ["TopMetal1", 625.08, 500.00], ["TopMetal1", 625.08, 600.00], ["TopMetal1", 625.08, 700.00], ["TopMetal1", 625.08, 800.00],
    ["TopMetal1", 685.08, 100.00], ["TopMetal1", 685.08, 200.00], ["TopMetal1", 685.08, 300.00], ["TopMetal1", 685.08, 400.00],
    ["TopMetal1", 685.08, 500.00], ["TopMetal1", 685.08, 600.00], ["TopMetal1", 685.08, 700.00], ["TopMetal1", 685.08, 800.00],
    ["TopMetal1", 745.08, 100.00], ["TopMetal1", 745.08, 200.00], ["TopMetal1", 745.08, 300.00], ["TopMetal1", 745.08, 400.00],
    ["TopMetal1", 745.08, 500.00], ["TopMetal1", 745.08, 600.00], ["TopMetal1", 745.08, 700.00], ["TopMetal1", 745.08, 800.00],
    ["TopMetal1", 805.08, 100.00], ["TopMetal1", 805.08, 200.00], ["TopMetal1", 805.08, 300.00], ["TopMetal1", 805.08, 400.00],
    ["TopMetal1", 805.08, 500.00], ["TopMetal1", 805.08, 600.00], ["TopMetal1", 805.08, 700.00], ["TopMetal1", 805.08, 800.00],
    ["TopMetal1", 865.08, 100.00], ["TopMetal1", 865.08, 200.00], ["TopMetal1", 865.08, 300.00], ["TopMetal1", 865.08, 400.00],
    ["TopMetal1", 865.08, 500.00], ["TopMetal1", 865.08, 600.00], ["TopMetal1", 865.08, 700.00], ["TopMetal1", 865.08, 800.00],
    ["TopMetal1", 925.08, 100.00], ["TopMetal1", 925.08, 200.00], ["TopMetal1", 925.08, 300.00], ["TopMetal1", 925.08, 400.00],
    ["TopMetal1", 925.08, 500.00], ["TopMetal1", 925.08, 600.00], ["TopMetal1", 925.08, 700.00], ["TopMetal1", 925.08, 800.00],
    ["TopMetal1", 985.08, 100.00], ["TopMetal1", 985.08, 200.00], ["TopMetal1", 985.08, 300.00], ["TopMetal1", 985.08, 400.00],
    ["TopMetal1", 985.08, 500.00], ["TopMetal1", 985.08, 600.00], ["TopMetal1", 985.08, 700.00], ["TopMetal1", 985.08, 800.00],
    ["TopMetal1", 1045.08, 100.00], ["TopMetal1", 1045.08, 200.00], ["TopMetal1", 1045.08, 300.00], ["TopMetal1", 1045.08, 400.00],
    ["TopMetal1", 1045.08, 500.00], ["TopMetal1", 1045.08, 600.00], ["TopMetal1", 1045.08, 700.00], ["TopMetal1", 1045.08, 800.00],
    ["TopMetal1", 1105.08, 100.00], ["TopMetal1", 1105.08, 200.00], ["TopMetal1", 1105.08, 300.00], ["TopMetal1", 1105.08, 400.00],
    ["TopMetal1", 1105.08, 500.00], ["TopMetal1", 1105.08, 600.00], ["TopMetal1", 1105.08, 700.00], ["TopMetal1", 1105.08, 800.00],
    ["TopMetal1", 1165.08, 100.00], ["TopMetal1", 1165.08, 200.00], ["TopMetal1", 1165.08, 300.00], ["TopMetal1", 1165.08, 400.00],
    ["TopMetal1", 1165.08, 500.00], ["TopMetal1", 1165.08, 600.00], ["TopMetal1", 1165.08, 700.00], ["TopMetal1", 1165.08, 800.00],
    ["TopMetal1", 1225.08, 100.00], ["TopMetal1", 1225.08, 200.00], ["TopMetal1", 1225.08, 300.00], ["TopMetal1", 1225.08, 400.00],
    ["TopMetal1", 1225.08, 500.00], ["TopMetal1", 1225.08, 600.00], ["TopMetal1", 1225.08, 700.00], ["TopMetal1", 1225.08, 800.00],
    ["TopMetal1", 1285.08, 100.00], ["TopMetal1", 1285.08, 200.00], ["TopMetal1", 1285.08, 300.00], ["TopMetal1", 1285.08, 400.00],
    ["TopMetal1", 1285.08, 500.00], ["TopMetal1", 1285.08, 600.00], ["TopMetal1", 1285.08, 700.00], ["TopMetal1", 1285.08, 800.00],
    ["TopMetal1", 1345.08, 100.00], ["TopMetal1", 1345.08, 200.00], ["TopMetal1", 1345.08, 300.00], ["TopMetal1", 1345.08, 400.00],
    ["TopMetal1", 1345.08, 500.00], ["TopMetal1", 1345.08, 600.00], ["TopMetal1", 1345.08, 700.00], ["TopMetal1", 1345.08, 800.00],
    ["TopMetal1", 1405.08, 100.00], ["TopMetal1", 1405.08, 200.00], ["TopMetal1", 1405.08, 300.00], ["TopMetal1", 1405.08, 400.00],
    ["TopMetal1", 1405.08, 500.00], ["TopMetal1", 1405.08, 600.00], ["TopMetal1", 1405.08, 700.00], ["TopMetal1", 1405.08, 800.00],
    ["TopMetal1", 1465.08, 100.00], ["TopMetal1", 1465.08, 200.00], ["TopMetal1", 1465.08, 300.00], ["TopMetal1", 1465.08, 400.00],
    ["TopMetal1", 1465.08, 500.00], ["TopMetal1", 1465.08, 600.00], ["TopMetal1", 1465.08, 700.00], ["TopMetal1", 1465.08, 800.00],
    ["TopMetal1", 1525.08, 100.00], ["TopMetal1", 1525.08, 200.00], ["TopMetal1", 1525.08, 300.00], ["TopMetal1", 1525.08, 400.00],
    ["TopMetal1", 1525.08, 500.00], ["TopMetal1", 1525.08, 600.00], ["TopMetal1", 1525.08, 700.00], ["TopMetal1", 1525.08, 800.00],
    ["TopMetal1", 1585.08, 100.00], ["TopMetal1", 1585.08, 200.00], ["TopMetal1", 1585.08, 300.00], ["TopMetal1", 1585.08, 400.00],
    ["TopMetal1", 1585.08, 500.00], ["TopMetal1", 1585.08, 600.00], ["TopMetal1", 1585.08, 700.00], ["TopMetal1", 1585.08, 800.00],
    ["TopMetal1", 1645.08, 100.00], ["TopMetal1", 1645.08, 200.00], ["TopMetal1", 1645.08, 300.00], ["TopMetal1", 1645.08, 400.00],
    ["TopMetal1", 1645.08, 500.00], ["TopMetal1", 1645.08, 600.00], ["TopMetal1", 1645.08, 700.00], ["TopMetal1", 1645.08, 800.00],
    ["TopMetal1", 1705.08, 100.00], ["TopMetal1", 1705.08, 200.00], ["TopMetal1", 1705.08, 300.00], ["TopMetal1", 1705.08, 400.00],
    ["TopMetal1", 1705.08, 500.00], ["TopMetal1", 1705.08, 600.00], ["TopMetal1", 1705.08, 700.00], ["TopMetal1", 1705.08, 800.00],
    ["TopMetal1", 1765.08, 100.00], ["TopMetal1", 1765.08, 200.00], ["TopMetal1", 1765.08, 300.00], ["TopMetal1", 1765.08, 400.00],
    ["TopMetal1", 1765.08, 500.00], ["TopMetal1", 1765.08, 600.00], ["TopMetal1", 1765.08, 700.00], ["TopMetal1", 1765.08, 800.00],
    ["TopMetal1", 1825.08, 100.00], ["TopMetal1", 1825.08, 200.00], ["TopMetal1", 1825.08, 300.00], ["TopMetal1", 1825.08, 400.00],
    ["TopMetal1", 1825.08, 500.00], ["TopMetal1", 1825.08, 600.00], ["TopMetal1", 1825.08, 700.00], ["TopMetal1", 1825.08, 800.00],
    ["TopMetal1", 1885.08, 100.00], ["TopMetal1", 1885.08, 200.00], ["TopMetal1", 1885.08, 300.00], ["TopMetal1", 1885.08, 400.00],
    ["TopMetal1", 1885.08, 500.00], ["TopMetal1", 1885.08, 600.00], ["TopMetal1", 1885.08, 700.00], ["TopMetal1", 1885.08, 800.00],
    ["TopMetal1", 1945.08, 100.00], ["TopMetal1", 1945.08, 200.00], ["TopMetal1", 1945.08, 300.00], ["TopMetal1", 1945.08, 400.00],
    ["TopMetal1", 1945.08, 500.00], ["TopMetal1", 1945.08, 600.00], ["TopMetal1", 1945.08, 700.00], ["TopMetal1", 1945.08, 800.00],
    ["TopMetal1", 2005.08, 100.00], ["TopMetal1", 2005.08, 200.00], ["TopMetal1", 2005.08, 300.00], ["TopMetal1", 2005.08, 400.00],
    ["TopMetal1", 2005.08, 500.00], ["TopMetal1", 2005.08, 600.00], ["TopMetal1", 2005.08, 700.00], ["TopMetal1", 2005.08, 800.00],
    ["TopMetal1", 2065.08, 100.00], ["TopMetal1", 2065.08, 200.00], ["TopMetal1", 2065.08, 300.00], ["TopMetal1", 2065.08, 400.00],
    ["TopMetal1", 2065.08, 500.00], ["TopMetal1", 2065.08, 600.00], ["TopMetal1", 2065.08, 700.00], ["TopMetal1", 2065.08, 800.00],
    ["TopMetal1", 2125.08, 100.00], ["TopMetal1", 2125.08, 200.00], ["TopMetal1", 2125.08, 300.00], ["TopMetal1", 2125.08, 400.00],
    ["TopMetal1", 2125.08, 500.00], ["TopMetal1", 2125.08, 600.00], ["TopMetal1", 2125.08, 700.00], ["TopMetal1", 2125.08, 800.00],
    ["TopMetal1", 2185.08, 100.00], ["TopMetal1", 2185.08, 200.00], ["TopMetal1", 2185.08, 300.00], ["TopMetal1", 2185.08, 400.00],
    ["TopMetal1", 2185.08, 500.00], ["TopMetal1", 2185.08, 600.00], ["TopMetal1", 2185.08, 700.00], ["TopMetal1", 2185.08, 800.00],
    ["TopMetal1", 2245.08, 100.00], ["TopMetal1", 2245.08, 200.00], ["TopMetal1", 2245.08, 300.00], ["TopMetal1", 2245.08, 400.00],
    ["TopMetal1", 2245.08, 500.00], ["TopMetal1", 2245.08, 600.00], ["TopMetal1", 2245.08, 700.00], ["TopMetal1", 2245.08, 800.00],
    ["TopMetal1", 2305.08, 100.00], ["TopMetal1", 2305.08, 200.00], ["TopMetal1", 2305.08, 300.00], ["TopMetal1", 2305.08, 400.00],
    ["TopMetal1", 2305.08, 500.00], ["TopMetal1", 2305.08, 600.00], ["TopMetal1", 2305.08, 700.00], ["TopMetal1", 2305.08, 800.00],
    ["TopMetal1", 2365.08, 100.00], ["TopMetal1", 2365.08, 200.00], ["TopMetal1", 2365.08, 300.00], ["TopMetal1", 2365.08, 400.00],
    ["TopMetal1", 2365.08, 500.00], ["TopMetal1", 2365.08, 600.00], ["TopMetal1", 2365.08, 700.00], ["TopMetal1", 2365.08, 800.00],
    ["TopMetal1", 2425.08, 100.00], ["TopMetal1", 2425.08, 200.00], ["TopMetal1", 2425.08, 300.00], ["TopMetal1", 2425.08, 400.00],
    ["TopMetal1", 2425.08, 500.00], ["TopMetal1", 2425.08, 600.00], ["TopMetal1", 2425.08, 700.00], ["TopMetal1", 2425.08, 800.00],
    ["TopMetal1", 2485.08, 100.00], ["TopMetal1", 2485.08, 200.00], ["TopMetal1", 2485.08, 300.00], ["TopMetal1", 2485.08, 400.00],
    ["TopMetal1", 2485.08, 500.00], ["TopMetal1", 2485.08, 600.00], ["TopMetal1", 2485.08, 700.00], ["TopMetal1", 2485.08, 800.00],
    ["TopMetal1", 2545.08, 100.00], ["TopMetal1", 2545.08, 200.00], ["TopMetal1", 2545.08, 300.00], ["TopMetal1", 2545.08, 400.00],
    ["TopMetal1", 2545.08, 500.00], ["TopMetal1", 2545.08, 600.00], ["TopMetal1", 2545.08, 700.00], ["TopMetal1", 2545.08, 800.00],
    ["TopMetal1", 2605.08, 100.00], ["TopMetal1", 2605.08, 200.00], ["TopMetal1", 2605.08, 300.00], ["TopMetal1", 2605.08, 400.00],
    ["TopMetal1", 2605.08, 500.00], ["TopMetal1", 2605.08, 600.00], ["TopMetal1", 2605.08, 700.00], ["TopMetal1", 2605.08, 800.00],
    ["TopMetal1", 2665.08, 100.00], ["TopMetal1", 2665.08, 200.00], ["TopMetal1", 2665.08, 300.00], ["TopMetal1", 2665.08, 400.00],
    ["TopMetal1", 2665.08, 500.00], ["TopMetal1", 2665.08, 600.00], ["TopMetal1", 2665.08, 700.00], ["TopMetal1", 2665.08, 800.00],
    ["TopMetal1", 2725.08, 100.00], ["TopMetal1", 2725.08, 200.00], ["TopMetal1", 2725.08, 300.00], ["TopMetal1", 2725.08, 400.00],
    ["TopMetal1", 2725.08, 500.00], ["TopMetal1", 2725.08, 600.00], ["TopMetal1", 2725.08, 700.00], ["TopMetal1", 2725.08, 800.00],
    ["TopMetal1", 2785.08, 100.00], ["TopMetal1", 2785.08, 200.00], ["TopMetal1", 2785.08, 300.00], ["TopMetal1", 2785.08, 400.00],
    ["TopMetal1", 2785.08, 500.00], ["TopMetal1", 2785.08, 600.00], ["TopMetal1", 2785.08, 700.00], ["TopMetal1", 2785.08, 800.00],
    ["TopMetal1", 2845.08, 100.00], ["TopMetal1", 2845.08, 200.00], ["TopMetal1", 2845.08, 300.00], ["TopMetal1", 2845.08, 400.00],
    ["TopMetal1", 2845.08, 500.00], ["TopMetal1", 2845.08, 600.00], ["TopMetal1", 2845.08, 700.00], ["TopMetal1", 2845.08, 800.00],
    ["TopMetal1", 2905.08, 100.00], ["TopMetal1", 2905.08, 200.00], ["TopMetal1", 2905.08, 300.00], ["TopMetal1", 2905.08, 400.00],
    ["TopMetal1", 2905.08, 500.00], ["TopMetal1", 2905.08, 600.00], ["TopMetal1", 2905.08, 700.00], ["TopMetal1", 2905.08, 800.00],
    ["TopMetal1", 2965.08, 100.00], ["TopMetal1", 2965.08, 200.00], ["TopMetal1", 2965.08, 300.00], ["TopMetal1", 2965.08, 400.00],
    ["TopMetal1", 2965.08, 500.00], ["TopMetal1", 2965.08, 600.00], ["TopMetal1", 2965.08, 700.00], ["TopMetal1", 2965.08, 800.00],
    ["TopMetal1", 3025.08, 100.00], ["TopMetal1", 3025.08, 200.00], ["TopMetal1", 3025.08, 300.00], ["TopMetal1", 3025.08, 400.00],
    ["TopMetal1", 3025.08, 500.00], ["TopMetal1", 3025.08, 600.00], ["TopMetal1", 3025.08, 700.00], ["TopMetal1", 3025.08, 800.00],
    ["TopMetal1", 3085.08, 100.00], ["TopMetal1", 3085.08, 200.00], ["TopMetal1", 3085.08, 300.00], ["TopMetal1", 3085.08, 400.00],
    ["TopMetal1", 3085.08, 500.00], ["TopMetal1", 3085.08, 600.00], ["TopMetal1", 3085.08, 700.00], ["TopMetal1", 3085.08, 800.00],
    ["TopMetal1", 3145.08, 100.00], ["TopMetal1", 3145.08, 200.00], ["TopMetal1", 3145.08, 300.00], ["TopMetal1", 3145.08, 400.00],
    ["TopMetal1", 3145.08, 500.00], ["TopMetal1", 3145.08, 600.00], ["TopMetal1", 3145.08, 700.00], ["TopMetal1", 3145.08, 800.00],
    ["TopMetal1", 3205.08, 100.00], ["TopMetal1", 3205.08, 200.00], ["TopMetal1", 3205.08, 300.00], ["TopMetal1", 3205.08, 400.00],
    ["TopMetal1", 3205.08, 500.00], ["TopMetal1", 3205.08, 600.00], ["TopMetal1", 3205.08, 700.00], ["TopMetal1", 3205.08, 800.00],
    ["TopMetal1", 3265.08, 100.00], ["TopMetal1", 3265.08, 200.00], ["TopMetal1", 3265.08, 300.00], ["TopMetal1", 3265.08, 400.00],
    ["TopMetal1", 3265.08, 500.00], ["TopMetal1", 3265.08, 600.00], ["TopMetal1", 3265.08, 700.00], ["TopMetal1", 3265.08, 800.00],
    ["TopMetal1", 3325.08, 100.00], ["TopMetal1", 3325.08, 200.00], ["TopMetal1", 3325.08, 300.00], ["TopMetal1", 3325.08, 400.00],
    ["TopMetal1", 3325.08, 500.00], ["TopMetal1", 3325.08, 600.00], ["TopMetal1", 3325.08, 700.00], ["TopMetal1", 3325.08, 800.00],
    ["TopMetal1", 3385.08, 100.00], ["TopMetal1", 3385.08, 200.00], ["TopMetal1", 3385.08, 300.00], ["TopMetal1", 3385.08, 400.00],
    ["TopMetal1", 3385.08, 500.00], ["TopMetal1", 3385.08, 600.00], ["TopMetal1", 3385.08, 700.00], ["TopMetal1", 3385.08, 800.00],
    ["TopMetal1", 3445.08, 100.00], ["TopMetal1", 3445.08, 200.00], ["TopMetal1", 3445.08, 300.00], ["TopMetal1", 3445.08, 400.00],
    ["TopMetal1", 3445.08, 500.00], ["TopMetal1", 3445.08, 600.00], ["TopMetal1", 3445.08, 700.00], ["TopMetal1", 3445.08, 800.00],
    ["TopMetal1", 3505.08, 100.00], ["TopMetal1", 3505.08, 200.00], ["TopMetal1", 3505.08, 300.00], ["TopMetal1", 3505.08, 400.00],
    ["TopMetal1", 3505.08, 500.00], ["TopMetal1", 3505.08, 600.00], ["TopMetal1", 3505.08, 700.00], ["TopMetal1", 3505.08, 800.00],
    ["TopMetal1", 3565.08, 100.00], ["TopMetal1", 3565.08, 200.00], ["TopMetal1", 3565.08, 300.00], ["TopMetal1", 3565.08, 400.00],
    ["TopMetal1", 3565.08, 500.00], ["TopMetal1", 3565.08, 600.00], ["TopMetal1", 3565.08, 700.00], ["TopMetal1", 3565.08, 800.00],
    ["TopMetal1", 3625.08, 100.00], ["TopMetal1", 3625.08, 200.00], ["TopMetal1", 3625.08, 300.00], ["TopMetal1", 3625.08, 400.00],
    ["TopMetal1", 3625.08, 500.00], ["TopMetal1", 3625.08, 600.00], ["TopMetal1", 3625.08, 700.00], ["TopMetal1", 3625.08, 800.00],
]

# ----------------------------------------------------------------------------
# Size of the change
# ----------------------------------------------------------------------------

# A metal-only change adds, removes, moves and resizes no cell. The frozen
# check holds the same on every layer below the metals.
[[goal]]
figure = "a1_cells_changed"
value  = "cells_added + cells_removed + cells_moved + cells_resized"
max    = 0

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# As in the base revision: the kit's extra rules were clean on the first full
# pass and are left out as at a release.
[decks]
extra_rules = false
