# Resistance of the supply layers
# The platform gives M8 and M9 no resistance, which stops the power grid
# analysis (PSM-0021). They take the minimum-width resistance of the extraction
# rules and M7's capacitance, which the rules show to be close. Every step that
# analyses the grid sources this file.
set_layer_rc -layer M8 -resistance 8.45e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.89e-3 -capacitance 1.47e-1
