# Final report

# The platform gives M8 and M9, the top's mesh, no resistance, which stops
# the flow's own drop analysis. They take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
