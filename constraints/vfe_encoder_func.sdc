# Encoder partition, functional mode

source constraints/vfe_encoder.sdc

# Scan enable held off
set_case_analysis 0 [get_ports scan_en]
