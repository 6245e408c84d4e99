# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of a grid with straps there (PSM-0021). They take the extraction rules'
# sheet figures.
set_layer_rc -layer M8 -resistance 8.4e-03 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-03 -capacitance 1.47030E-01
