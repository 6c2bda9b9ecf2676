# laypnr's own steps for the metal-only ECO, sourced by flow/common/metal_eco.tcl through METAL_ECO_HOOKS

# The route mends antennas with metal bridges alone and runs without timing, because the router's other
# antenna cures add cells, which a change of the metal layers can't
proc metal_eco_route {bottom top drc_report} {
  detailed_route -output_drc $drc_report -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1 \
    -bridge_antennas -no_timing
}

proc wiring_faults {} {
  return [check_wiring]
}
