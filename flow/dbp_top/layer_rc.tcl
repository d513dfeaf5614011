# upper supply layers
# The platform gives M8 and M9 no resistance, and the drop analysis of the final report stops on a grid that uses
# them. These are the extraction rules' values per um of minimum width.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
