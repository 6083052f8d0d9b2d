# ============================================================================
# finish.tcl    Fill, net names and the finished database of the routed block
# ============================================================================

source flow/back.tcl
set_thread_count $back_threads
load_stage $build_dir/5_3_eco.odb
routing_layers

# The cell ECO on the routed block (flow/eco.tcl) comes before this stage and
# writes 5_3_eco.odb; its record is runs/eco.rst.

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fill only: decaps placed after routing can break spacing to wires.
filler_placement $fill_cells
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Net names apart from instance names
# ----------------------------------------------------------------------------
# An output register keeps its port's name (m_axi_wstrb[57]), and so does the
# port's net. In a SPEF, the net's internal node m_axi_wstrb[57]:10 then reads
# as pin 10 of that register (STA-1652), and 699 port nets lost their wiring
# in the first sign-off run. Each net named like an instance takes a name of
# its own; wiring, pins and connections stay as they are.
# Instance names carry escapes (m_axi_wstrb\[57\]) that net names lack, so
# both are compared without them.
set inst_names [dict create]
foreach inst [[block] getInsts] {
    dict set inst_names [string map {\\ {}} [$inst getName]] 1
}
set renamed 0
foreach net [[block] getNets] {
    set name [$net getName]
    if {![dict exists $inst_names [string map {\\ {}} $name]]} continue
    set base "[regsub -all {[\\\[\]]+} $name _]net"
    set new $base
    set suffix 0
    while {[[block] findNet $new] ne "NULL" || [dict exists $inst_names $new]} {
        set new "${base}_[incr suffix]"
    }
    $net rename $new
    incr renamed
}
puts "nets: $renamed renamed apart from instances"
# The ECO stage renamed these nets already, so none may be left here.
set shared 0
foreach net [[block] getNets] {
    if {[dict exists $inst_names [string map {\\ {}} [$net getName]]]} { incr shared }
}
if {$shared > 0} {
    error "finish: $shared nets still share an instance's name"
}

# ----------------------------------------------------------------------------
# Final database, DEF and netlist
# ----------------------------------------------------------------------------
write_db      $build_dir/6_1_finish.odb
write_def     $build_dir/6_1_finish.def
write_verilog -remove_cells [physical_cells] $build_dir/6_1_finish.v
report_design_area

# The GDS is streamed by the ECO stage (flow/eco_swap.tcl), which writes the
# final database.

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------
# Extraction drops the router's patches, so it comes after the database is
# written.
extract $build_dir/6_1_finish.spef
foreach corner [list [lindex $slow_corner 0] [lindex $fast_corner 0]] {
    read_spef -corner $corner $build_dir/6_1_finish.spef
}
report_clocks "final, extracted"
report_slack "final, extracted"
