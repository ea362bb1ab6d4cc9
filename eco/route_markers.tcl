# Count of the markers in a detailed router's violation report
# Each marker starts with a line "violation type: ...". A report that cannot
# be read is an error, never a zero.

proc route_markers {report_file} {
    if {![file readable $report_file]} {
        error "no router report $report_file"
    }
    set markers 0
    set report [open $report_file]
    while {[gets $report line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $report
    return $markers
}

# Standalone: tclsh eco/route_markers.tcl REPORT exits 1 when the report
# holds a marker or cannot be read.
if {[info exists argv0] && [file tail $argv0] eq "route_markers.tcl"} {
    if {[catch {route_markers [lindex $argv 0]} markers]} {
        puts stderr "ECO 1 routing: $markers"
        exit 1
    }
    puts "ECO 1 routing left $markers markers"
    exit [expr {$markers > 0}]
}
