# M8 and M9 resistance for the top's grid

# The platform gives M8 and M9 no resistance, which stops the power grid analysis (PSM-0021).
# The values are the extraction rules' for a minimum-width wire, in the units of the other layers.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
