# Trial change of the top's metal-only ECO: bits 0 and 1 of the configuration queue's reservation count
# (u_config.used_q), which counts up on a hand-over, down a cycle after a pop, and feeds the compare that
# gives room. Its up and down step and reset are rebuilt from spares, and bit 1 moves onto a spare register.
#
# Nets of the kit-update ECO's netlist that the change reads (the registers hold QN, the complement):
#   _08364_  QN of used_q[0], and _28088_ its inverse
#   _08365_  QN of used_q[1], and _28090_ its inverse
#   _28084_  count up, _28085_ count down
#   net5535  the core's reset, high out of reset
# Bit 0 becomes run & (u0 ^ (up | down)) and bit 1 run & (u1 ^ (up & u0 | down & !u0)). The seven cells that
# made them before are replaced; the gates drive the nets that those cells drove.

gates {
  {name still kind nor2 inputs {A _28084_ B _28085_} output _28087_ drives {}}
  {name sum0 kind xnor2 inputs {A _28088_ B _28087_} output _28086_ drives {}}
  {name run kind buf inputs {A net5535} output meco_run drives {}}
  {name next0_n kind nand2 inputs {A meco_run B _28086_} output meco_next0_n drives {}}
  {name next0 kind inv inputs {A meco_next0_n} output _28089_ drives {}}
  {name flip1_n kind aoi22 inputs {A1 _28084_ A2 _28088_ B1 _28085_ B2 _08364_} output _28091_ drives {}}
  {name sum1_n kind xor2 inputs {A _28090_ B _28091_} output _28092_ drives {}}
  {name reset kind inv inputs {A meco_run} output _28093_ drives {}}
  {name next1 kind aoi21 inputs {A1 _28092_ A2 meco_run B _28093_} output _28094_ drives {}}
}

registers {
  {name bit1 replaces u_config.used_q\[1\]$_SDFFE_PP0P_ d _28094_ take_name 0}
}

replaced {_48815_ _48816_ _48818_ _48820_ _48821_ _48822_ _48823_}
