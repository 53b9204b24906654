# DESIGN
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]

# GLOBAL ROUTE
# Same layers and adjustment as the platform's own global route, so the map reads like the flow's
if {$::env(ROUTE)} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_global_routing_layer_adjustment M2-$::env(MAX_LAYER) 0.25
    set_routing_layers -signal M2-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)
    set_thread_count 8
    global_route -congestion_report_file $::env(CONGESTION_RPT) -allow_congestion -congestion_iterations 30 -verbose
}

# PLACEMENT DENSITY
# Standard cells vanish below a pixel at this size, so the density map stands for them
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_heatmap Placement GridX 3
gui::set_heatmap Placement GridY 3
gui::set_heatmap Placement ShowLegend 1
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::set_heatmap Placement rebuild
save_image -area $area -width $::env(WIDTH) $::env(PNG)

# CONGESTION
if {$::env(ROUTE)} {
    gui::set_display_controls "Heat Maps/Placement Density" visible false
    gui::set_heatmap Routing ShowLegend 1
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing rebuild
    save_image -area $area -width $::env(CONGESTION_WIDTH) $::env(CONGESTION_PNG)
}
