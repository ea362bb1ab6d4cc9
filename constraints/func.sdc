# Functional mode, in ps and fF

# Core clock
create_clock -name core_clk -period 889 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM models have a typical view only, so their delays take a wider derate.
foreach macro {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Test controls
# Scan is off in functional use: the flops take D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# The block's timing model is written without the drivers, which it would
# otherwise count into every arc.
if {![info exists ::timing_model_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]
set_load 8 [get_ports {prec_valid prec_data[*] prec_exponent[*] prec_last}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Sounding stream
set_input_delay {*}$core_outside -max 355 [get_ports {srs_valid srs_data[*] srs_last}]
set_input_delay {*}$core_outside -min 0 [get_ports {srs_valid srs_data[*] srs_last}]
set_output_delay {*}$core_outside -max 355 [get_ports srs_ready]
set_output_delay {*}$core_outside -min 0 [get_ports srs_ready]

# Type II stream
set_input_delay {*}$core_outside -max 355 [get_ports {csi_valid csi_data[*] csi_last}]
set_input_delay {*}$core_outside -min 0 [get_ports {csi_valid csi_data[*] csi_last}]
set_output_delay {*}$core_outside -max 355 [get_ports csi_ready]
set_output_delay {*}$core_outside -min 0 [get_ports csi_ready]

# Precoder output
set_input_delay {*}$core_outside -max 445 [get_ports prec_ready]
set_input_delay {*}$core_outside -min 0 [get_ports prec_ready]
set_output_delay {*}$core_outside -max 445 [get_ports {prec_valid prec_data[*] prec_exponent[*] prec_last}]
set_output_delay {*}$core_outside -min 0 [get_ports {prec_valid prec_data[*] prec_exponent[*] prec_last}]

# Scan chain ends
# The chains still run through scan_in and scan_out in this mode, so they get the
# stream budget and need no exception.
# Chains 0 to 6 run on the core clock, chain 7 on the ring clock.
set_input_delay {*}$core_outside -max 355 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_outside -max 355 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$ring_outside -max 355 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 355 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[7]}]

# Register ring
set_input_delay {*}$ring_outside -max 4500 [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$ring_outside -max 4500 [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_data[*] ring_out_frame}]

# Resets
# Both reset pins are asynchronous. Each ends at a two-stage synchronizer of its own
# domain, and ring_rst_n also at the core_clk synchronizer u_ring_reset_seen, which
# holds the core side of both crossings idle until the ring's reset is released.
# We bound the wires to one core period, so that a reset edge settles at the first
# stage of each synchronizer within one cycle of either clock, and drop the hold
# check that an asynchronous pin cannot have.
# The zero input delays only give the pins an arrival in their own domain, so that
# the timer applies the bound.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay 889 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Ring to core crossings
# Every ring-to-core path ends at a synchronizer or at a shadow register loaded only
# after the request has passed one. We bound it to one core period, so that the
# held data has settled before the synchronized request can load it, and drop hold
# between the unrelated clocks.
set_max_delay 889 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Core to ring crossings
# The snapshot and the acknowledge are held for at least two ring cycles before the
# ring samples them, so any bound well under 20 ns is safe. One core period keeps the
# data close in time to its acknowledge and the two directions alike.
set_max_delay 889 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
