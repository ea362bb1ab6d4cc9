# ECO 2 cell groups and threshold-voltage flavours, shared by its sessions

set rvt_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef

# The release 1.1 database holds the L and SL libraries only, and read_db
# replaces whatever was read before it, so the R library is added after it.
proc read_eco2_layout {odb} {
    global flavours rvt_lef
    read_db $odb
    read_lef -library $rvt_lef
    set flavours {R L SL}
}

proc flavour_of {master_name} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavour]} {
        return $flavour
    }
    return ""
}

proc twin_name {master_name flavour} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master_name _ASAP7_75t_$flavour twin
    return $twin
}

# Group of every placed instance
# The clock tree is read from the nets that the tree builder marked as clock
# nets: their drivers are the tree's buffers and gates, and loads that are not
# registers or memories are the tree's balancing loads (clkload*). Registers
# that a port path starts or ends at are port registers.
proc cell_groups {} {
    set block [ord::get_db_block]
    set groups [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            set group memory
        } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
            set group physical
        } elseif {[string match ICG* $name]} {
            set group clock_gate
        } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $name]} {
            set group register
        } elseif {[string match hold* [lindex [split [$inst getName] /] end]]} {
            set group hold_buffer
        } else {
            set group logic
        }
        dict set groups [$inst getName] $group
    }

    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            set inst_name [[$iterm getInst] getName]
            set group [dict get $groups $inst_name]
            if {[$iterm isOutputSignal]} {
                if {$group ne "clock_gate"} {
                    dict set groups $inst_name clock_buffer
                }
            } elseif {$group in {logic hold_buffer}} {
                dict set groups $inst_name clock_load
            }
        }
    }

    # Clocks, resets and the test controls start no port path.
    set data_inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {core_clk ring_clk core_rst_n ring_rst_n scan_en scan_mode}} {
            lappend data_inputs $port
        }
    }
    set port_registers {}
    foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        lappend port_registers [[sta::sta_to_db_inst [[get_property $path endpoint] instance]] getName]
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 64 -unique_paths_to_endpoint] {
        set start [sta::sta_to_db_inst [[get_property $path startpoint] instance]]
        if {$start ne "NULL"} {
            lappend port_registers [$start getName]
        }
    }
    foreach name [lsort -unique $port_registers] {
        if {[dict exists $groups $name] && [dict get $groups $name] eq "register"} {
            dict set groups $name port_register
        }
    }
    return $groups
}
