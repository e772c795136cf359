# ============================================================================
# mutant_proof_job.tcl : writes an eqcheck job for the BIST mutant proof
# ============================================================================

# Words: work folder, job (synthesis or reset), golden, candidate, threads, Liberty files
# Golden and candidate are paths below the work folder, as eqcheck reads them from there.
lassign $argv work_dir job golden candidate threads
set liberty_files [lrange $argv 5 end]
set quoted [lmap file $liberty_files { format "'%s'" [file normalize $file] }]

set out [open $work_dir/$job.yaml w]
puts $out "input_paths:"
puts $out "  - \['$golden', '$golden.boxes'\]"
puts $out "  - \['$candidate', '$golden.boxes'\]"
puts $out "verilog_design1_top: 'pme_bist'"
puts $out "verilog_design2_top: 'pme_bist'"
puts $out "liberty_files: \[[join $quoted {, }]\]"
puts $out "coarse_cells: true"
puts $out "golden_x: free"
puts $out "clock: \['clk'\]"

# Claim
# synthesis: the copy's netlist against the copy's own RTL, as the flow's equivalence step.
# reset: the netlist against the original RTL after one tick of the synchronous reset. Registers
# pair freely because drain_last loads other values in the two designs.
switch -- $job {
  synthesis {
    puts $out "mode: replace"
    puts $out "hints: \['in/stages'\]"
  }
  reset {
    puts $out "mode: reset"
    puts $out "registers: free"
    puts $out "reset: {rst_n: 0}"
    puts $out "reset_cycles: 1"
  }
  default {
    error "unknown job $job: synthesis or reset"
  }
}

puts $out "threads: $threads"
puts $out "budget_wall_s: 900"
puts $out "report_json: $job.json"
puts $out "log_file: $job.log"
close $out
