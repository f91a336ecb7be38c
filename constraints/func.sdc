source constraints/flow.sdc

# functional mode holds scan enable low
set_case_analysis 0 [get_ports scan_en]
