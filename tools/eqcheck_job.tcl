# ============================================================================
# eqcheck_job.tcl : writes an eqcheck job of a netlist against the RTL
# ============================================================================

# Words: work folder (holding in/ref.v from gatesyn ref), netlist, hints folder, threads, Liberty files
lassign $argv work_dir netlist hints_dir threads
set liberty_files [lrange $argv 4 end]

# Netlist without the scan outputs
# The RTL ties scan_out low and the layout drives it from the chains, so the port is taken off both
# designs and compared nowhere; the bench's scan shift run covers the chains.
set source [open $netlist r]
set text [read $source]
close $source
set header_end [string first ";" $text [string first "module pme" $text]]
set header [string range $text 0 $header_end]
if {![regsub {,\s*scan_out\s*} $header {} header]} {
  error "$netlist: no port scan_out in the header of module pme"
}
set body [string range $text [expr {$header_end + 1}] end]
if {![regsub {\moutput(\s+\[15:0\]\s+scan_out\s*;)} $body {wire\1} body]} {
  error "$netlist: no declaration of output scan_out"
}
set copy [open $work_dir/in/net.v w]
puts -nonewline $copy $header$body
close $copy

# Unknowns of the RTL
# Where the reference holds an x (an undriven net, a read past the end of an array, a case without a
# default), the RTL leaves the value free, so the netlist may take any value there.
set golden_x free
set source [open $work_dir/in/ref.findings r]
foreach line [split [read $source] "\n"] {
  if {[lindex $line 0] in {x undriven full_case parallel_case}} {
    puts "reference finding: $line"
    set golden_x dont_care
  }
}
close $source

# Job
# Registers pair freely (mode replace); the one clock is the core clock pin, from which the AXI clock
# gate derives its output. Scan enable is held low, so scan flops act as plain flops.
set quoted [lmap file $liberty_files { format "'%s'" [file normalize $file] }]
set job [open $work_dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: 'pme'"
puts $job "verilog_design2_top: 'pme'"
puts $job "liberty_files: \[[join $quoted {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \['core_clk'\]"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['[file normalize $hints_dir]'\]"
puts $job "threads: $threads"
puts $job "budget_wall_s: 3600"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job
