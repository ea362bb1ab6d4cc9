# ECO 3's logic, gate by gate, as spare cells will carry it
#
# An input is a pin of release 2.0's netlist (pin:INST/PIN, the net on that
# pin), the output of another gate of the change (gate:NAME) or the REJECTED
# flop's QN (flop). Driver pins name the existing signals, so a buffer that
# repair put after a driver does not matter. A gate with a sink takes that
# existing flop pin over from the net that drove it.

set change_gates {}
set change_sinks [dict create]

proc change_gate {name function inputs {sink ""}} {
    lappend ::change_gates [list $name $function $inputs]
    if {$sink ne ""} {
        dict set ::change_sinks $name $sink
    }
}

# Spare kinds that can carry each function, with the pins that take the
# inputs. The other inputs stay on the cluster's ties: an AOI22 with B1 and B2
# low is a NAND2, an OAI22 with B1 and B2 high is a NOR2, and a MAJ with C low
# is an AND2.
set change_forms {
    nand2 {NAND2x1_ASAP7_75t_L {A B} AOI22x1_ASAP7_75t_L {A1 A2}}
    nor2  {NOR2x1_ASAP7_75t_L {A B} OAI22x1_ASAP7_75t_L {A1 A2}}
    oai22 {OAI22x1_ASAP7_75t_L {A1 A2 B1 B2}}
    and2  {MAJx2_ASAP7_75t_L {A B}}
    inv   {INVx2_ASAP7_75t_L {A}}
}
set change_flop_master SDFHx1_ASAP7_75t_L

# Existing signals
proc status_bit {k} {
    return [format {pin:u_ring/u_status/_%d_/Y} [expr {161 + $k}]]
}
proc status_bit_n {k} {
    return [format {pin:u_ring/u_status/ring_status\[%d\]$_SDFF_PP0_/QN} $k]
}
set ring_reset {pin:u_ring/u_node/_142_/A}
set node_read {pin:u_ring/u_node/_177_/Y}
set address_high_zero {pin:u_ring/u_registers/_186_/Y}
set address_low_zero {pin:u_ring/u_registers/_210_/Y}
set users_not_written {pin:u_ring/u_registers/_285_/Y}
set node_write {pin:u_ring/u_node/_205_/Y}
set address_bit1 {pin:u_ring/u_node/_124_/Y}
set address_bit0_n {pin:u_ring/u_node/access_addr\[0\]$_DFFE_PP_/QN}
set out_data1 {pin:u_ring/u_node/out_data\[1\]$_SDFF_PP0_/D}
set out_data2 {pin:u_ring/u_node/out_data\[2\]$_SDFF_PP0_/D}

# ERRORS, bits 15:0 of the ring's copy
# NOR and NAND levels in turn; a4 is high when any of the 16 bits is set.
for {set k 0} {$k < 8} {incr k} {
    change_gate a1_$k nor2 [list [status_bit [expr {2 * $k}]] [status_bit [expr {2 * $k + 1}]]]
}
for {set k 0} {$k < 4} {incr k} {
    change_gate a2_$k nand2 [list gate:a1_[expr {2 * $k}] gate:a1_[expr {2 * $k + 1}]]
}
for {set k 0} {$k < 2} {incr k} {
    change_gate a3_$k nor2 [list gate:a2_[expr {2 * $k}] gate:a2_[expr {2 * $k + 1}]]
}
change_gate a4 nand2 {gate:a3_0 gate:a3_1}

# ERRORS, bits 31:16
# These start from the flops' QN, so the levels begin with NAND and b4 is
# high when all 16 bits are clear. The two halves then need one inverter.
for {set k 0} {$k < 8} {incr k} {
    change_gate b1_$k nand2 [list [status_bit_n [expr {16 + 2 * $k}]] [status_bit_n [expr {17 + 2 * $k}]]]
}
for {set k 0} {$k < 4} {incr k} {
    change_gate b2_$k nor2 [list gate:b1_[expr {2 * $k}] gate:b1_[expr {2 * $k + 1}]]
}
for {set k 0} {$k < 2} {incr k} {
    change_gate b3_$k nand2 [list gate:b2_[expr {2 * $k}] gate:b2_[expr {2 * $k + 1}]]
}
change_gate b4 nor2 {gate:b3_0 gate:b3_1}
change_gate b4_n inv {gate:b4}
change_gate no_errors nor2 {gate:a4 gate:b4_n}

# Read of STATUS carried out by this node
# The node's own term of its read multiplexer already holds the reset low.
change_gate read_high nand2 [list $node_read $address_high_zero]
change_gate read_low nand2 [list $address_bit1 $address_bit0_n]
change_gate status_read nor2 {gate:read_high gate:read_low}
change_gate status_read_n inv {gate:status_read}

# Bits 1 and 2 ORed into the node's output register
change_gate data1_n inv [list $out_data1]
change_gate data1 oai22 {gate:status_read_n gate:no_errors gate:data1_n gate:data1_n} $out_data1
change_gate data2_n inv [list $out_data2]
change_gate data2 oai22 {gate:status_read_n flop gate:data2_n gate:data2_n} $out_data2

# REJECTED, set by an ignored USERS write and cleared by a read of STATUS or a
# ring reset. The flop holds the flag, so its QN is low while it is set.
change_gate write_low nand2 [list $node_write $address_low_zero]
change_gate write_high nand2 [list $address_high_zero $users_not_written]
change_gate rejected_kept oai22 {gate:write_low gate:write_high flop flop}
change_gate clear_n nor2 [list $ring_reset gate:status_read]
change_gate rejected_next and2 {gate:clear_n gate:rejected_kept} flop:D
