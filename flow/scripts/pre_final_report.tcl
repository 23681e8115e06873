# M8 and M9 resistance
# The platform gives the top's M8 and M9 straps no resistance, which stops the grid
# analysis. The values are the extraction rules' sheet figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
