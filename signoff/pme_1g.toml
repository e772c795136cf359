# ============================================================================
# pme_1g.toml : sign-off configuration of the page-migration engine, 1 GHz grade
# ============================================================================

include = "signoff/pme_1g.limits.toml"
name    = "pme-1g"
design  = "design.json"

[files]
synth = "build/pme_1g/synth/pme.v"
def   = "build/pme_1g/final/pme.def"
gds   = "build/pme_1g/final/pme.gds"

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
sdc  = ["constraints/1g/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/1g/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/1g/bist.sdc"]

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

# Release 1.0's routed layout, as the flow builds it: the grade takes the same place in the chip
[frozen]
start  = "build/pme/final/pme.def"
keep   = ["ports", "pins", "pin_order", "outline"]
layers = ["M9"]
reason = "the 1 GHz grade drops into the place of release 1.1 in both bins of the chip: same die and core, ports, pin shapes and order, and M9 supply straps; everything inside the outline may change"

# The workload runs at the grade's core period: the bench's clock is 1.111 ns unless told
[power]
workload = "test=workload +period_ns=1.000"
