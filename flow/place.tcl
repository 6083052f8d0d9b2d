# ============================================================================
# place.tcl    Global placement, scan stitching and detailed placement
# ============================================================================

source flow/open.tcl
source flow/scan.tcl
read_db $build_dir/2_floorplan.odb
read_constraints merged
source $rc_script
set_dont_use $dont_use
set_thread_count $place_threads
# A trial may set its own target density; the flow's is in settings.tcl.
if {[info exists ::env(PLACE_DENSITY)]} {
    set place_density $::env(PLACE_DENSITY)
}

# Synthesis buffers go; repair buffers the nets again from placement.
remove_buffers

# ----------------------------------------------------------------------------
# Pins against a first placement
# ----------------------------------------------------------------------------
global_placement -skip_io -density $place_density
source flow/pins.tcl
place_pins -hor_layers $pin_layers_hor -ver_layers $pin_layers_ver

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
stitch_scan_chains

# ----------------------------------------------------------------------------
# Ports and electrical repair
# ----------------------------------------------------------------------------
buffer_ports
estimate_parasitics -placement
repair_design
write_db $build_dir/3_1_place_global.odb

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

global_connect
check_supplies
check_unconstrained
report_worst_slack -max
report_tns
report_design_area
write_db $build_dir/3_place.odb
