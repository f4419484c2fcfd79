# Porgy-VFE top level, functional mode

source constraints/porgy_vfe.sdc

# Scan enable held off
set_case_analysis 0 [get_ports scan_en]
