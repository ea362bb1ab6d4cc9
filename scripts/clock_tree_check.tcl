# Insertion delay and core-domain skew of the routed tree, at one corner

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set max_insertion [expr {[info exists ::env(MAX_INSERTION_PS)] ? $::env(MAX_INSERTION_PS) : 350}]
set max_skew [expr {[info exists ::env(MAX_SKEW_PS)] ? $::env(MAX_SKEW_PS) : 80}]

source flow/setup.tcl
use_flavours {R L SL}
foreach file [list $pnr_dir/6_final.odb $pnr_dir/6_final.spef] {
    if {![file exists $file]} {
        puts "FAIL no $file"
        exit 1
    }
}
read_corner $corner
read_layout $pnr_dir/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $pnr_dir/6_final.spef

# The tree's own delay is judged, so the OCV derates of the constraints are
# taken off here.
unset_timing_derate

# Clock pins of registers, and of the memories on the core clock
proc clock_arrivals {clock} {
    set arrivals {}
    foreach register [all_registers -clock $clock] {
        foreach pin [get_pins -of_objects $register -filter "direction == input"] {
            if {![get_property $pin is_clock]} continue
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival eq "" || $arrival eq "INF"} continue
            lappend arrivals [list $arrival [get_full_name $pin]]
        }
    }
    if {$clock eq "core_clk"} {
        foreach inst [[ord::get_db_block] getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            foreach iterm [$inst getITerms] {
                if {![regexp {clk$} [[$iterm getMTerm] getName]]} continue
                set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
            }
        }
    }
    return [lsort -real -index 0 $arrivals]
}

set failures 0
foreach clock {core_clk ring_clk} {
    set arrivals [clock_arrivals $clock]
    if {[llength $arrivals] == 0} {
        puts "FAIL $clock reaches no register"
        incr failures
        continue
    }
    lassign [lindex $arrivals 0] earliest earliest_pin
    lassign [lindex $arrivals end] latest latest_pin
    puts [format "%s %s: %d clock pins, insertion %.1f to %.1f ps, skew %.1f ps" \
        $corner $clock [llength $arrivals] $earliest $latest [expr {$latest - $earliest}]]
    puts "  earliest $earliest_pin"
    puts "  latest $latest_pin"
    if {$latest > $max_insertion} {
        puts [format "FAIL %s insertion delay %.1f ps over %s ps" $clock $latest $max_insertion]
        incr failures
    }
    if {$clock eq "core_clk" && $latest - $earliest > $max_skew} {
        puts [format "FAIL core_clk skew %.1f ps over %s ps" [expr {$latest - $earliest}] $max_skew]
        incr failures
    }
}

if {$failures > 0} {
    exit 1
}
puts "PASS clock tree at $corner"
