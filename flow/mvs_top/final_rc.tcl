# -----------------------------------------------------------------------------
# final_rc.tcl  Resistance of M8 and M9 for the final report (PRE_FINAL_REPORT_TCL)
# -----------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, and the final report's drop
# analysis of the top's mesh, which reaches M9, stops on that (PSM-0021, top
# run 13). The values are those of the kit's extraction rules for these layers.

set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
