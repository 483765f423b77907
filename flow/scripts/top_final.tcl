# M8 AND M9 RESISTANCE
# The platform gives the two mesh layers no resistance, and the drop analysis
# of the final report stops on them (PSM-0021). They take the values of the
# extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
