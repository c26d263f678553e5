# Scan shift mode
set iwf_mode scan_shift
source constraints/iwf_clocks.sdc
source constraints/iwf_ports.sdc
source constraints/iwf_crossings.sdc
