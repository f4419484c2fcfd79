# Porgy-VFE top level, 1.2 GHz grade, functional mode

source constraints/porgy_vfe_1200.sdc

# Scan enable held off
set_case_analysis 0 [get_ports scan_en]
