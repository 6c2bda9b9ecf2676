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

# Steps that a router may take its own way, through a file that the make
# include names (PNR_HOOKS): wire estimates from the extraction rules
# (OpenROAD takes the RC table alone), a design repair that also buffers
# nets under case analysis (scan_en), setup repair by sizing alone, a slew
# aim for the clock tree's leaves (OpenROAD's builder takes the libraries'),
# and a pass that mends the detailed route's markers.
proc use_extraction_rules {rules} {}

proc leaf_slew_options {slew} {
  return {}
}

proc repair_design_all {args} {
  repair_design {*}$args
}

proc repair_setup_sizing {margin} {
  repair_timing -setup -setup_margin $margin -skip_buffering -skip_gate_cloning
}

proc mend_route {report} {
  set handle [open $report]
  set markers [regexp -all {violation type} [read $handle]]
  close $handle
  return $markers
}

if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
