# ============================================================================
# procs.tcl : list files and timing helpers of the ECO scripts
# ============================================================================

# Lines of a list file, blank ones dropped; an empty path gives none
proc read_list {path} {
  if {$path eq ""} {
    return {}
  }
  if {![file exists $path]} {
    fail "$path is missing"
  }
  set fd [open $path]
  set lines [split [string trim [read $fd]] \n]
  close $fd
  return [lsearch -all -inline -not -exact $lines ""]
}

# Unconstrained pins give an infinite arrival or slack
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}
