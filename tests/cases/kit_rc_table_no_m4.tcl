# correlation result (aes, cva6, ibex, riscv32i)
# M1 capacitance fixed up from -4.8e-02 to 1e-10 as a minuscule positive value
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 1.84542E-01
set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.53955E-01
