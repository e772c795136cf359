# ============================================================================
# pme_eco.toml : sign-off configuration of the hold-cell ECO
# ============================================================================

include = ["signoff/pme.limits.toml", "signoff/pme_eco.except.toml"]
name    = "pme-eco"
design  = "design.json"

# The ECO changes no logic, so the synthesized netlist of release 1.0 stands
[files]
synth = "build/pme/synth/pme.v"
def   = "build/pme_eco/final/pme.def"
gds   = "build/pme_eco/final/pme.gds"

# SRAM macros, with the project's behavioural models
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/pme_fault_pkg.sv", "tb/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/pme_fault_pkg.sv", "tb/fakeram_256x64.sv"]

# Modes, set by the static test pins
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after the floorplan; the RTL carries the scan ports only"

# Reset synchronizers
[[crossing]]
scheme = "synchroniser"
from   = ["core_rst_n", "axi_rst_n"]
modes  = ["func", "bist"]
reason = "asynchronous reset pins, each released through a two-flop synchronizer in its own clock domain"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "axi_rst_n"]
modes  = ["shift"]
reason = "in scan shift every flop behind the synchronizers loads its scan input; the synchronizers are not scanned and no chain ends on a first stage"

# Netlist structure
[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp", "s_axi_rresp"]
reason = "the register block answers every transfer with OKAY (interface specification, section 9)"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the registers are 32-bit words, so the byte offset within a word is not decoded"

[[allow]]
what   = "unread_input"
names  = ["tiera_wdone_tag[0]", "tiera_wdone_tag[1]", "tiera_wdone_tag[2]", "tiera_wdone_tag[3]", "tiera_wdone_tag[4]", "tiera_wdone_tag[5]", "tiera_wdone_tag[6]", "tierb_wdone_tag[0]", "tierb_wdone_tag[1]", "tierb_wdone_tag[2]", "tierb_wdone_tag[3]", "tierb_wdone_tag[4]", "tierb_wdone_tag[5]", "tierb_wdone_tag[6]"]
reason = "write completions return in write order on each tier (interface specification, section 7), so the copy engine counts them and reads only the epoch bit of their tag"

# Release 1.0's routed layout, as the flow builds it
[frozen]
start  = "build/pme/final/pme.def"
keep   = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree", "placement"]
layers = ["M8", "M9"]
reason = "the ECO removes hold cells that no endpoint needs and puts one delay cell in place of some chains of two or three"

# Targets of the ECO
[[goal]]
figure = "cells_recovered"
value  = "cells_removed - cells_added"
min    = 1000

[[goal]]
figure = "cell_area_um2"
max    = 8510

[[goal]]
figure = "power_mw"
max    = 120.11
