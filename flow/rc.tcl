# Wire values for estimates before extraction

# The LEF gives a minimum Metal3 wire 0.52 ohm and 0.09 fF a micron, without vias or
# neighbours; placed estimates take about three times the resistance and twice the
# capacitance, so that they err on the slow side of extraction
set_wire_rc -signal -resistance 1.5e-3 -capacitance 1.8e-4
set_wire_rc -clock -resistance 1.2e-3 -capacitance 1.6e-4
