# Top metal RC

# Give M8 and M9 the sheet resistance of M7 (0.4 ohm a square), since the platform sets
# none and the drop analysis stops with PSM-0021 without it
set_layer_rc -layer M8 -resistance 1.0e-2 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 1.0e-2 -capacitance 1.47030E-01
