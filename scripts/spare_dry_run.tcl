# Dry run of ECO 1 on spares: each holding flop of SUBBANDS_HI mapped to the
# nearest free spare flop of the chosen area, with that spare's leaf and chain
#
# Usage: CHECK_DB=final.odb [SPARE_DOMAIN=ring_clk] openroad -exit scripts/spare_dry_run.tcl
# The run passes when every holding flop finds a spare of its own whose clock
# pin is on a ring_clk leaf and which sits on the ring's chain.

source flow/clock_domain.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64} {
    read_lef $platform_dir/lef/$master.lef
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_domain [expr {[info exists ::env(SPARE_DOMAIN)] ? $::env(SPARE_DOMAIN) : "ring_clk"}]
set ring_chain 7

# Chain of every scan flop, walked from its scan_in buffer (flow/scan_order.tcl)
source flow/scan_order.tcl
set chain_of [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
    if {[$block findNet scan_in_buffered_$chain] eq "NULL"} {
        puts "SPARE DRY RUN FAIL no net scan_in_buffered_$chain"
        exit 1
    }
    foreach flop [scan_chain_flops $block $chain] {
        dict set chain_of [$flop getName] $chain
    }
}

# Holding flops and spare flops
set holding {}
set spares {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_ring/u_registers/subbands_high* $name] && [[$inst getMaster] isSequential]} {
        lappend holding $inst
    } elseif {[string match spare_*_flop_* $name]} {
        if {[clock_port [[$inst findITerm CLK] getNet]] eq $spare_domain} {
            lappend spares $inst
        }
    }
}
if {[llength $holding] != 8} {
    puts "SPARE DRY RUN FAIL found [llength $holding] holding flops of SUBBANDS_HI, expected 8"
    exit 1
}
puts "[llength $spares] spare flops on $spare_domain"

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Nearest free spare for each holding flop
set failures 0
set taken {}
puts [format "%-44s %-22s %9s %-34s %-8s %s" "holding flop" "spare" "distance" "spare clock leaf" "domain" "chain"]
foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $holding] {
    lassign [centre $flop] fx fy
    set best ""
    foreach spare $spares {
        if {$spare in $taken} continue
        lassign [centre $spare] sx sy
        set distance [expr {(abs($sx - $fx) + abs($sy - $fy)) / $dbu}]
        if {$best eq "" || $distance < $best_distance} {
            set best $spare
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        puts "[$flop getName]: no free spare flop left"
        incr failures
        continue
    }
    lappend taken $best
    set leaf [[$best findITerm CLK] getNet]
    set domain [clock_port $leaf]
    set chain [expr {[dict exists $chain_of [$best getName]] ? [dict get $chain_of [$best getName]] : "none"}]
    puts [format "%-44s %-22s %6.1f um %-34s %-8s %s" [$flop getName] [$best getName] $best_distance [$leaf getName] $domain $chain]
    if {$domain ne "ring_clk" || $chain ne $ring_chain} {
        incr failures
    }
}

if {$failures > 0} {
    puts "SPARE DRY RUN FAIL $failures of 8 holding flops have no spare on a ring_clk leaf and chain $ring_chain"
    exit 1
}
puts "SPARE DRY RUN PASS 8 holding flops on ring-area spares, each on a ring_clk leaf and chain $ring_chain"
