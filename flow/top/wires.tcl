# Top wire values for estimates

# Price horizontal signal wires as the long-leg buses are routed: of their
# tracks about 65% lie on M6 (over the north half of the slices and in the
# north strip), 23% on M4 and 12% on M2. Vertical wires are priced as M5,
# which carries the short leg's long runs and the jogs into the slices.
set h_resistance [expr {0.65 * 1.18619e-02 + 0.23 * 2.03083e-02 + 0.12 * 4.62311e-02}]
set h_capacitance [expr {0.65 * 1.76146e-01 + 0.23 * 1.89434e-01 + 0.12 * 1.84542e-01}]
set_wire_rc -signal -h_resistance $h_resistance -h_capacitance $h_capacitance \
  -v_resistance 1.93005e-02 -v_capacitance 1.71593e-01

# Price clock wires as the trunk layer
set_wire_rc -clock -layer $::env(TOP_CLOCK_WIRE_LAYER)

# Give M8 and M9 the extraction rules' resistance, which the platform
# leaves at zero, so that reports on the mesh can run
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
