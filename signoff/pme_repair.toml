# ============================================================================
# pme_repair.toml : sign-off configuration of the logic repairs, 900 MHz grade
# ============================================================================

include = "signoff/pme.limits.toml"
name    = "pme-repair"
design  = "build/repair/src/design.json"

# The repaired RTL's netlist at the grade's constraints, and its new layout with the spare cells
[files]
synth = "build/pme_repair/synth/pme.v"
def   = "build/pme_repair_spare/final/pme.def"
gds   = "build/pme_repair_spare/final/pme.gds"

# SRAM macros, with the project's behavioural models
[[macro]]
name  = "fakeregfile_128x64"
model = ["build/repair/src/tb/pme_fault_pkg.sv", "build/repair/src/tb/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["build/repair/src/tb/pme_fault_pkg.sv", "build/repair/src/tb/fakeram_256x64.sv"]

# Modes, set by the static test pins
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/repair/shift.sdc"]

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

# The runs of the pause and of the repairs: the sign-off reads twelve runs of
# design.json, all of them the released ones, so these count in coverage and
# mutants
[[extra_bench]]
top       = "pme_tb"
files     = ["build/repair/src/tb/pme_fault_pkg.sv", "build/repair/src/tb/pme_ref_pkg.sv", "build/repair/src/tb/pme_desc_driver.sv", "build/repair/src/tb/pme_acc_source.sv", "build/repair/src/tb/pme_mmu_model.sv", "build/repair/src/tb/pme_acc_sink.sv", "build/repair/src/tb/pme_tier_model.sv", "build/repair/src/tb/pme_axi_agent.sv", "build/repair/src/tb/pme_port_check.sv", "build/repair/src/tb/pme_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=pause", "+test=quiet", "+test=reset_sequence", "+test=bist_queued", "+test=core_reset_replies", "+test=axi_reset_pause", "+test=bist_queue_hold", "+test=release_fields", "+test=replay_rate"]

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

# Release 1.4's routed layout of the grade, as the flow builds it
[frozen]
start  = "build/pme_spare/final/pme.def"
keep   = ["ports", "pins", "pin_order", "outline"]
layers = ["M9"]
reason = "release 1.5 is laid out anew in the place of release 1.4 in both bins of the chip: same die and core, ports, pin shapes and order, and M9 supply straps; everything inside the outline may change"

