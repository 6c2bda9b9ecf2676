# Trial change of the slice's metal-only ECO: bits 5 and 6 of the frame's cycle count (u_frame.unit_cycle),
# whose increment and synchronous reset are rebuilt from spares, and bit 6 moved onto a spare register.
#
# Nets of the kit-update ECO's netlist that the change reads (the registers hold QN, the complement):
#   _07627_  QN of unit_cycle[5]
#   _07628_  QN of unit_cycle[6]
#   _20542_  low when unit_cycle[4:0] are all one, the carry into bit 5 inverted
#   net1013  the unit's reset, high out of reset
#   net1012  its complement
# Bit 5 becomes rst_n & (c5 ^ k5) and bit 6 rst_n & (c6 ^ (c5 & k5)), where k5 is the carry into bit 5.
# The four cells that made them before (_72909_ to _72912_) are replaced.

gates {
  {name c5 kind inv inputs {A _07627_} output meco_c5 drives {}}
  {name k5 kind inv inputs {A _20542_} output meco_k5 drives {}}
  {name reset kind buf inputs {A net1012} output meco_reset drives {}}
  {name k6n kind nand2 inputs {A meco_c5 B meco_k5} output meco_k6n drives {}}
  {name k6 kind nor2 inputs {A _07627_ B _20542_} output _40763_ drives {}}
  {name sum5n kind xor2 inputs {A _07627_ B meco_k5} output meco_sum5n drives {}}
  {name next5 kind aoi21 inputs {A1 meco_sum5n A2 net1013 B meco_reset} output _40764_ drives {}}
  {name c6 kind inv inputs {A _07628_} output _40765_ drives {}}
  {name sum6n kind oai22 inputs {A1 _07628_ A2 meco_k6n B1 _40765_ B2 _40763_} output meco_sum6n drives {}}
  {name next6 kind nor2 inputs {A meco_sum6n B meco_reset} output _40766_ drives {}}
}

registers {
  {name bit6 replaces u_frame.unit_cycle\[6\]$_SDFF_PP0_ d _40766_ take_name 0}
}

replaced {_72909_ _72910_ _72911_ _72912_}
