# Array scan swap

source $::env(SCAN_SWAP_TCL)
