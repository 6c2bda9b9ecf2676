# Stage inputs, outputs and shared steps

set out $::env(PNR_OUT)
set reports $::env(PNR_REPORTS)
file mkdir [file dirname $out] $reports
set_thread_count $::env(PNR_THREADS)

proc save_stage {} {
  write_db $::out.odb
  write_def $::out.def
}

# After the tree, give built = 1: the SDC then counts port budgets from the
# registers' mean clock arrival and propagates the clocks.
proc read_stage {{built 0}} {
  set ::clock_tree_built $built
  read_db $::env(PNR_IN)
  read_sdc $::env(PNR_SDC)
  set_wire_values
}
