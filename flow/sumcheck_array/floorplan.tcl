# Array scan swap

source $::env(SCAN_SWAP_TCL)

# Read the register constraints on the scan flops
source $::env(LEVEL_SDC_FILE)
