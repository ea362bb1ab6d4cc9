# ECO 3's change with one more gate, on a pin that release 2.0 does not have
source eco/eco3_change.tcl
change_gate stray nor2 {pin:u_ring/u_node/_9999_/Y gate:a4}
