# Boxes for the picture of ECO 3's region: the spares of the clusters that the
# change uses, each marked used or free, and the existing cells that drive the
# change or take its outputs. Usage: ECO3_FINAL=6_final.odb BOXES_OUT=file openroad -exit eco/eco3_picture_boxes.tcl

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64} {
    read_lef $platform_dir/lef/$master.lef
}
read_db $::env(ECO3_FINAL)
set block [ord::get_db_block]

# Cells on the new nets
set used {}
set existing {}
foreach net [$block getNets] {
    if {![string match eco3_* [$net getName]]} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match spare_* [$inst getName]]} {
            dict set used [$inst getName] 1
        } else {
            dict set existing [$inst getName] 1
        }
    }
}
foreach net [$block getNets] {
    set reads 0
    foreach iterm [$net getITerms] {
        if {[dict exists $used [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
            set reads 1
        }
    }
    if {!$reads || [string match spare_* [$net getName]] || [string match eco3_* [$net getName]]} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && ![string match spare_* [$inst getName]]} {
            dict set existing [$inst getName] 1
        }
    }
}
if {[dict size $used] == 0} {
    puts "ECO3 PICTURE FAIL no spare on a net named eco3_*"
    exit 1
}

set clusters {}
foreach name [dict keys $used] {
    regexp {^spare_(\d+)_} $name -> cluster
    dict set clusters $cluster 1
}

set channel [open $::env(BOXES_OUT) w]
set counts [dict create used 0 free 0 existing 0]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set kind ""
    if {[dict exists $used $name]} {
        set kind used
    } elseif {[regexp {^spare_(\d+)_} $name -> cluster] && [dict exists $clusters $cluster]
              && ![string match TIE* [[$inst getMaster] getName]]} {
        set kind free
    } elseif {[dict exists $existing $name]} {
        set kind existing
    }
    if {$kind eq ""} continue
    set box [$inst getBBox]
    puts $channel "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    dict incr counts $kind
}
close $channel
puts "ECO3 PICTURE boxes: [dict get $counts used] used spares, [dict get $counts free] free spares of the same clusters, [dict get $counts existing] existing cells"
