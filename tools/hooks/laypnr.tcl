# laypnr's own steps, sourced by flow/common/stage.tcl through PNR_HOOKS

# Estimates foretell extraction from the rules
proc use_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

# Nets of ports under case analysis, such as scan_en, keep all their loads
# unless named (RSZ-9702)
proc repair_design_all {args} {
  repair_design -case_ports {*}$args
}

# Sizing only, a few cells a step and each timed
proc repair_setup_sizing {margin} {
  repair_timing -setup -setup_margin $margin -few_cells -skip_buffering
}

# Leaves of the clock tree aim at this slew at the registers
proc leaf_slew_options {slew} {
  return [list -max_slew $slew]
}

# finish_route mends the markers in place and returns those left
proc mend_route {report} {
  finish_route
}
