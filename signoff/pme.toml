# ============================================================================
# pme.toml : sign-off configuration of the page-migration engine
# ============================================================================

include = "signoff/pme.limits.toml"
design  = "design.json"

[files]
synth = "build/pme/synth/pme.v"
def   = "build/pme/final/pme.def"
gds   = "build/pme/final/pme.gds"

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
