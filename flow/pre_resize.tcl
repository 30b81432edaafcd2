# Scan enable tree
# scan_en is held constant by case analysis in both modes, and repair_design passes a constant net by, which
# left its six thousand loads on one buffer. The constant is lifted for this stage's repair only; the next
# stage reads the SDC again.
unset_case_analysis [get_ports scan_en]
