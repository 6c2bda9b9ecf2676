# A register of the ingress buffer, which is clocked through a clock gate: no spare register shares its
# clock, so the change must fail
gates {}

registers {
  {name gated replaces u_ingress.buffer_data\[0\]\[9\]$_SDFFE_PP0P_ d rst_n take_name 0}
}

replaced {}
