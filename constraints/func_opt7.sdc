# Functional mode, option 7
set iwf_mode func_opt7
source constraints/iwf_clocks.sdc
source constraints/iwf_ports.sdc
source constraints/iwf_crossings.sdc
