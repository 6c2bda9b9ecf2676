# Thirty-four XOR gates, one more than the slice's 33 clusters hold, so the last must find no spare
gates {
  {name x0 kind xor2 inputs {A rst_n B enq_valid} output case_x0 drives {}}
  {name x1 kind xor2 inputs {A rst_n B enq_valid} output case_x1 drives {}}
  {name x2 kind xor2 inputs {A rst_n B enq_valid} output case_x2 drives {}}
  {name x3 kind xor2 inputs {A rst_n B enq_valid} output case_x3 drives {}}
  {name x4 kind xor2 inputs {A rst_n B enq_valid} output case_x4 drives {}}
  {name x5 kind xor2 inputs {A rst_n B enq_valid} output case_x5 drives {}}
  {name x6 kind xor2 inputs {A rst_n B enq_valid} output case_x6 drives {}}
  {name x7 kind xor2 inputs {A rst_n B enq_valid} output case_x7 drives {}}
  {name x8 kind xor2 inputs {A rst_n B enq_valid} output case_x8 drives {}}
  {name x9 kind xor2 inputs {A rst_n B enq_valid} output case_x9 drives {}}
  {name x10 kind xor2 inputs {A rst_n B enq_valid} output case_x10 drives {}}
  {name x11 kind xor2 inputs {A rst_n B enq_valid} output case_x11 drives {}}
  {name x12 kind xor2 inputs {A rst_n B enq_valid} output case_x12 drives {}}
  {name x13 kind xor2 inputs {A rst_n B enq_valid} output case_x13 drives {}}
  {name x14 kind xor2 inputs {A rst_n B enq_valid} output case_x14 drives {}}
  {name x15 kind xor2 inputs {A rst_n B enq_valid} output case_x15 drives {}}
  {name x16 kind xor2 inputs {A rst_n B enq_valid} output case_x16 drives {}}
  {name x17 kind xor2 inputs {A rst_n B enq_valid} output case_x17 drives {}}
  {name x18 kind xor2 inputs {A rst_n B enq_valid} output case_x18 drives {}}
  {name x19 kind xor2 inputs {A rst_n B enq_valid} output case_x19 drives {}}
  {name x20 kind xor2 inputs {A rst_n B enq_valid} output case_x20 drives {}}
  {name x21 kind xor2 inputs {A rst_n B enq_valid} output case_x21 drives {}}
  {name x22 kind xor2 inputs {A rst_n B enq_valid} output case_x22 drives {}}
  {name x23 kind xor2 inputs {A rst_n B enq_valid} output case_x23 drives {}}
  {name x24 kind xor2 inputs {A rst_n B enq_valid} output case_x24 drives {}}
  {name x25 kind xor2 inputs {A rst_n B enq_valid} output case_x25 drives {}}
  {name x26 kind xor2 inputs {A rst_n B enq_valid} output case_x26 drives {}}
  {name x27 kind xor2 inputs {A rst_n B enq_valid} output case_x27 drives {}}
  {name x28 kind xor2 inputs {A rst_n B enq_valid} output case_x28 drives {}}
  {name x29 kind xor2 inputs {A rst_n B enq_valid} output case_x29 drives {}}
  {name x30 kind xor2 inputs {A rst_n B enq_valid} output case_x30 drives {}}
  {name x31 kind xor2 inputs {A rst_n B enq_valid} output case_x31 drives {}}
  {name x32 kind xor2 inputs {A rst_n B enq_valid} output case_x32 drives {}}
  {name x33 kind xor2 inputs {A rst_n B enq_valid} output case_x33 drives {}}
}

registers {}

replaced {}
