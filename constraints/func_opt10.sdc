# Functional mode, option 10
set iwf_mode func_opt10
source constraints/iwf_clocks.sdc
source constraints/iwf_ports.sdc
source constraints/iwf_crossings.sdc
