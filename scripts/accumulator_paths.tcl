# Worst accumulator-loop path of every lane on the routed layout, at one corner

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

source flow/setup.tcl
use_flavours {R L SL}
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$pnr_dir/reports"}]
foreach file [list $pnr_dir/6_final.odb $pnr_dir/6_final.spef] {
    if {![file exists $file]} {
        puts "FAIL no $file"
        exit 1
    }
}
read_corners [list $corner]
read_layout $pnr_dir/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef -corner [string tolower $corner] $pnr_dir/6_final.spef
suppress_message STA 1010
set block [ord::get_db_block]

# Accumulator registers by lane, I and Q apart
# Each accumulator's flops feed back into themselves through the 40-bit add
# and its select.
set loops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[regexp {^(u_lanes/[^/]*lane[^/]*)/accumulator_(re|im)\\\[} [$inst getName] -> lane part]} {
        set key [list [string map {\\ ""} $lane] [dict get {re I im Q} $part]]
        dict lappend loops $key [string map {\\ ""} [$inst getName]]
    }
}
if {[dict size $loops] == 0} {
    puts "FAIL no accumulator registers found"
    exit 1
}

file mkdir $report_dir
set table_file $report_dir/accumulator_table_[string tolower $corner].txt
set table [open $table_file w]
puts $table "# accumulator loops at $corner, $pnr_dir/6_final.odb of\
    [clock format [file mtime $pnr_dir/6_final.odb] -format {%Y-%m-%d %H:%M}]"
puts $table "lane accumulator check slack_ps levels rvt lvt slvt start_register end_register"

set failures 0
set worst [dict create]
puts "lane accumulator corner check slack_ps levels cells_RVT/LVT/SLVT startpoint endpoint"
foreach key [lsort -dictionary [dict keys $loops]] {
    lassign $key lane part
    set registers [get_cells [dict get $loops $key]]
    set data_pins [get_pins -of_objects $registers -filter "name == D"]
    foreach delay {max min} {
        set check [expr {$delay eq "max" ? "setup" : "hold"}]
        set ends [find_timing_paths -from $registers -to $data_pins -path_delay $delay -group_path_count 1]
        if {![llength $ends]} {
            puts "FAIL $lane $part $corner $check: no loop path"
            incr failures
            continue
        }
        set end [lindex $ends 0]
        set start_register [get_full_name [[get_property $end startpoint] instance]]
        set end_register [get_full_name [[get_property $end endpoint] instance]]

        # Cells of the path, both registers included
        set mix [dict create R 0 L 0 SL 0]
        set seen {}
        set levels 0
        foreach point [get_property $end points] {
            set inst [[get_property $point pin] instance]
            if {$inst in $seen} continue
            lappend seen $inst
            if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_full_name [$inst cell]] -> flavour]} {
                dict incr mix $flavour
            }
            if {[get_full_name $inst] ni [list $start_register $end_register]} {
                incr levels
            }
        }

        set slack [get_property $end slack]
        puts [format "%s %s %s %s %.1f %d %d/%d/%d %s %s" $lane $part $corner $check $slack $levels \
            [dict get $mix R] [dict get $mix L] [dict get $mix SL] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        puts $table [format "%s %s %s %.1f %d %d %d %d %s %s" $lane $part $check $slack $levels \
            [dict get $mix R] [dict get $mix L] [dict get $mix SL] $start_register $end_register]
        if {![dict exists $worst $check] || $slack < [lindex [dict get $worst $check] 0]} {
            dict set worst $check [list $slack $lane $part $start_register [get_full_name [get_property $end endpoint]]]
        }
        if {$slack < 0} {
            puts "FAIL $lane $part $corner $check slack [format %.1f $slack] ps"
            incr failures
        }
    }
}
close $table

# Full reports of the worst lane's setup and hold loop paths
set path_file $report_dir/accumulator_path_[string tolower $corner].txt
close [open $path_file w]
dict for {check found} $worst {
    lassign $found slack lane part start_register end_pin
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set output [open $path_file a]
    puts $output "Worst $check loop at $corner: $lane, $part accumulator, slack [format %.1f $slack] ps"
    close $output
    report_checks -from [get_cells $start_register] -to [get_pins $end_pin] -path_delay $delay \
        -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $path_file
}
puts "Loop table in $table_file, worst paths in $path_file"

if {$failures > 0} {
    exit 1
}
puts "PASS accumulator loops at $corner"
