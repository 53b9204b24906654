# SCAN CHAINS
# Chains are stitched by location once the cells have a first placement
if {[file exists $::env(SCAN_STITCH_TCL)]} {
    source $::env(SCAN_STITCH_TCL)
} else {
    puts "post_global_place_skip_io: no scan stitch script at $::env(SCAN_STITCH_TCL), no chain is stitched"
}

