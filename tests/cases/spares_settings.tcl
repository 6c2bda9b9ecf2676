# Spare cells of the small layouts that the spare check must pass or fail

set spare_prefix spare_
set spare_mix {
  INVx1_ASAP7_75t_L   1 inv
  NAND2x1_ASAP7_75t_L 1 nand2
  SDFHx1_ASAP7_75t_L  1 reg
}
set spare_ties {TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L}
set spare_clock sched_clk
set spare_sites {{10.0 5.0} {40.0 5.0}}
