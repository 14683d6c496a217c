# Cluster scan flops

source flow/common/open.tcl
source flow/common/scan_swap.tcl
source flow/cluster/settings.tcl
open_stage 2_power_grid

# Swap, then tie the new flops to the supplies
swap_scan_flops scan_en
global_connect

save_stage 3_scan_swap
