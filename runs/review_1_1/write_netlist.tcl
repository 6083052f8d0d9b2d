# ============================================================================
# write_netlist.tcl    Tree-stage netlist for the shift simulation
# ============================================================================

# ODB is a tree-stage database, NETLIST the Verilog to write
read_db $::env(ODB)
write_verilog $::env(NETLIST)

# Clock gates and their test enable
set block [ord::get_db_block]
set gates 0
set off {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [$net getName] ne "scan_en"} { lappend off [$inst getName] }
}
puts "clock gates: $gates, test enable not on scan_en: [llength $off] [lrange $off 0 9]"
