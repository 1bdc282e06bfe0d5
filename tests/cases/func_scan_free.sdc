# Functional constraints with scan_en left free

source constraints/func.sdc
unset_case_analysis [get_ports scan_en]
