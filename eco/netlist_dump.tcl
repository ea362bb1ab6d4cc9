# Flat dump of a synthesized netlist, one line a cell, for eco/cone_patch.py
# Lines: "cell NAME MASTER KIND PIN:DIRECTION:NET ..." and "port NAME DIRECTION NET".

source flow/setup.tcl
read_views
read_verilog $::env(DUMP_NETLIST)
link_design mmse_precoder

set block [ord::get_db_block]
set output [open $::env(DUMP_OUT) w]

foreach bterm [$block getBTerms] {
    puts $output [list port [$bterm getName] [$bterm getIoType] [[$bterm getNet] getName]]
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master isSequential]} {
        set kind register
    } else {
        set kind gate
    }
    set line [list cell [$inst getName] [$master getName] $kind]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        lappend line [list [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]]
    }
    puts $output $line
}
close $output
utl::report "Netlist dump: [llength [$block getInsts]] cells, [llength [$block getBTerms]] ports"
