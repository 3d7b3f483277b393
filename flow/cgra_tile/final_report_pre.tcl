# M8 and M9 resistance for the final report's drop analysis (PRE_FINAL_REPORT_TCL)

# The platform leaves both at zero, which stops the analysis (PSM-0021). The
# values are the extraction rules' figures for the two layers.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
