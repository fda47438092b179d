source $::env(ORFS_VARS)
source $::env(SETTINGS)
source $::env(PLATFORM_TCL)
set build $::env(BUILD)
set level $::env(LEVEL)

# The router's grid is not kept in the database, so the routed guides of
# 5_1_grt.odb are routed again here with the route stage's layer adjustments.
read_db $build/5_1_grt.odb
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-$max_layer 0.15
global_route -congestion_iterations 50 -verbose

# picture, in a session started with -gui
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_heatmap Routing rebuild
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -width 1600 \
  $build/${level}_congestion.png
