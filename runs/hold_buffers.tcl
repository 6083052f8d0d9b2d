# ============================================================================
# hold_buffers.tcl    Hold buffers of a database by cell and first load
# ============================================================================
# ODB=<database> FLOW=<its folder> openroad -exit -no_init runs/hold_buffers.tcl
source flow/back.tcl
load_stage $::env(ODB)
set masters [dict create]
set kinds [dict create]
foreach inst [[block] getInsts] {
    if {![string match hold* [$inst getName]]} continue
    dict incr masters [[$inst getMaster] getName]
    # what the buffer drives, first load
    set out ""
    foreach it [$inst getITerms] { if {[$it isOutputSignal]} { set out [$it getNet] } }
    set k other
    foreach it [$out getITerms] {
        if {![$it isInputSignal]} continue
        set m [[$it getMTerm] getName]
        set n [[$it getInst] getName]
        if {[string match hold* $n]} { set k chain } elseif {$m eq "SI"} { set k SI } elseif {[string match *flit_q* $n]} { set k flit } elseif {[[[$it getInst] getMaster] isBlock]} { set k sram } else { set k "D $m" }
        break
    }
    dict incr kinds $k
}
dict for {k v} $masters { puts "master $k $v" }
dict for {k v} $kinds { puts "drives $k $v" }
