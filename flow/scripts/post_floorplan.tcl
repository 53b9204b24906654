# SCAN FLOPS
# Plain flops become SDFH here, by the project's own odb script, because the stock DFT flow adds no
# lockup latch.
source $::env(SCAN_SWAP_TCL)
