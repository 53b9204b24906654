# SCAN FLOPS
# Plain flops become SDFH here, by the project's own odb script, because the stock DFT flow adds no
# lockup latch. Until that script exists the netlist goes on without scan.
if {[file exists $::env(SCAN_SWAP_TCL)]} {
    source $::env(SCAN_SWAP_TCL)
} else {
    puts "post_floorplan: no scan swap script at $::env(SCAN_SWAP_TCL), flops stay unscanned"
}
