# Kit views, corners and paths shared by the stages

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set pnr_dir $::env(PNR)
set macro_masters {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64}
set flavours {L SL}

# Flavour stage rule
# Every path through a swapped cell keeps its region's band of setup slack in
# func at SS, and a cell belongs to the first region whose pattern matches its
# name. The 21 ps band is the 20 ps setup aim plus the step of about 1 ps
# between the flow's timing and sign-off's. The control logic keeps 55 ps, one
# spare gate at SS and its detour to the nearest cluster, since metal-only
# fixes are likeliest there.
set flavour_regions {
    control {u_ring/* u_sequencer/* u_inversion/u_sequencer/* u_inversion/u_read_queue/*} 55
    other   {*} 21
}
set flavour_slew_limit 300
set flavour_hold_floor 2.15

proc flavour_region {inst_name} {
    global flavour_regions
    foreach {region patterns band} $flavour_regions {
        foreach pattern $patterns {
            if {[string match $pattern $inst_name]} {
                return [list $region $band]
            }
        }
    }
    utl::error FLW 150 "no flavour region matches $inst_name"
}

# Flavours of a session after the flavour stage
# Stages up to detailed routing keep L and SL, so that no repair picks an RVT
# cell. From the flavour stage on, a layout can hold RVT cells, and every
# session that reads it calls this with {R L SL} before it reads any view.
proc use_flavours {list} {
    global flavours
    set flavours $list
}

proc read_views {} {
    global platform_dir macro_masters flavours
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavour $flavours {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach master $macro_masters {
        read_lef $platform_dir/lef/$master.lef
    }
}

# Database of a stage, with the LEF library of every flavour in use
# read_db replaces the libraries that read_lef read before it, and a database
# written before the flavour stage holds the L and SL libraries only, so each
# flavour that the database lacks is added to it here.
proc read_layout {odb} {
    global platform_dir flavours
    read_db $odb
    foreach flavour $flavours {
        if {[[ord::get_db] findMaster INVx1_ASAP7_75t_$flavour] eq "NULL"} {
            read_lef -library $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
        }
    }
}

# Liberty of one corner (SS or FF), every flavour in use and the memories
proc corner_libraries {corner} {
    global lib_dir macro_masters flavours
    set files {}
    foreach flavour $flavours {
        set vt ${flavour}VT
        foreach group {AO OA SIMPLE} {
            lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
        }
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach master $macro_masters {
        lappend files $lib_dir/$master.lib
    }
    return $files
}

proc read_corner {corner} {
    foreach file [corner_libraries $corner] {
        read_liberty $file
    }
}

proc read_corners {corners} {
    define_corners {*}[string tolower $corners]
    foreach corner $corners {
        foreach file [corner_libraries $corner] {
            read_liberty -corner [string tolower $corner] $file
        }
    }
}

# Parasitic estimates
proc set_wire_parasitics {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    # The platform's clock wire (51 ohm/um) is pessimistic for a tree on M5.
    set_wire_rc -clock -layer M5
}

# Via resistance for extraction
# The technology LEF has none, so extracted wires would miss every cut's
# resistance. The platform's estimates name them per cut layer (in kohm), and we
# give the same values to the extractor.
proc set_via_resistance {} {
    global platform_dir
    set tech [ord::get_db_tech]
    set rc_file [open $platform_dir/setRC.tcl]
    set count 0
    foreach line [split [read $rc_file] \n] {
        if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
            [$tech findLayer $via] setResistance [expr {$kohm * 1000.0}]
            incr count
        }
    }
    close $rc_file
    if {$count == 0} {
        utl::error FLW 104 "no via resistance found in $platform_dir/setRC.tcl"
    }
}

# The flow times scan_en and scan_mode free, so that repair also covers the
# shift paths. Sign-off holds them per mode by case analysis. Free, they need a
# budget: we let them arrive with the clock edge and reach every flop within the
# functional period.
proc read_flow_constraints {{hold_pessimism 10}} {
    read_sdc constraints/func.sdc
    set test_controls [get_ports {scan_en scan_mode}]
    unset_case_analysis $test_controls
    set_input_delay -clock core_clk 0 $test_controls
    set_flow_hold_pessimism $hold_pessimism
}

# Hold on long wires into the input ports' registers and the memories
# The global-route estimate takes the platform's layer resistance and
# capacitance, which read long wires slower than the extraction rules do:
# srs_data[19] crosses 72 um on M4 and M5 from its input buffer, and read +13.0
# ps of hold at global route against -0.9 ps routed and extracted (signoff-4).
# Over the 3,000 worst hold endpoints, input-port paths lost up to 13.9 ps that
# way and memory inputs up to 7.5 ps. Both kinds start from a budget with no
# clock-to-output delay in hand, so the flow repairs their hold 10 ps tighter
# than the specification asks, up to global route. The ECO stage reads
# extracted wires and the specification's figures, as sign-off does.
proc set_flow_hold_pessimism {margin} {
    global core_outside ring_outside
    if {$margin == 0} {
        return
    }
    set core_inputs [get_ports {srs_valid srs_data[*] srs_last csi_valid csi_data[*] csi_last prec_ready
        scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
    set ring_inputs [get_ports {ring_in_data[*] ring_in_frame scan_in[7]}]
    set_input_delay {*}$core_outside -min [expr {-$margin}] $core_inputs
    set_input_delay {*}$ring_outside -min [expr {-$margin}] $ring_inputs
    set uncertainty [expr {8 + $margin}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[regexp {clk$} [[$iterm getMTerm] getName]]} {
                set_clock_uncertainty -hold $uncertainty [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
}

# Cells that repair may not pick, and the spare gates, which it may not touch
# The spare flops stay touchable: their pins sit on scan_en and the clock
# nets, and a dont_touch load stops the buffering of the whole net (RSZ-3006).
proc set_flow_dont_use {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*}
    set spares [get_cells -quiet spare_*]
    set gates {}
    foreach cell $spares {
        if {![string match *_flop_* [get_name $cell]]} {
            lappend gates $cell
        }
    }
    if {[llength $gates] > 0} {
        set_dont_touch $gates
    }
}
