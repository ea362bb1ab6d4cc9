include = "signoff/mmse_precoder.limits.toml"
design = "build/eco3/design.json"

# The ECO layout, and the patched RTL synthesised with release 2.0's settings
[files]
synth = "build/eco3/flow/results/asap7/mmse_precoder/base/1_2_yosys.v"
odb = "build/eco3/pnr/6_final.odb"
gds = "build/eco3/pnr/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# clocks and resets, driven like every input
[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "ring_clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "core_rst_n"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "ring_rst_n"
driver = "BUFx4_ASAP7_75t_L"

# scan chain ends in functional mode, at the stream budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# scan shift at 100 MHz: chain ends and functional ports get 2 ns of the tester
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "srs_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "csi_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "prec_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.5]
load_ff = 4.0

# scan chains, stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched on the placed design, and the RTL ties scan_out low"

# resets and clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1"]
modes = ["func"]
reason = "the core reset pin passes a two-stage synchronizer on core_clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1"]
modes = ["func"]
reason = "the ring reset pin passes a two-stage synchronizer on ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_config.ack", "u_ring.u_config.reload", "u_ring.u_config.request", "u_ring.u_status.ack", "u_ring.u_status.request"]
reason = "four-phase request and acknowledge of the configuration and status handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_config.hold_users", "u_ring.u_config.hold_scale", "u_ring.u_config.hold_marked"]
reason = "configuration held on the ring side and loaded after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_status.latched"]
reason = "status snapshot held on the core side and sampled after the synchronized acknowledge"

# ECO 3's two bits, each undone in the patched RTL
[[fault]]
patch = "eco/faults/errors_bit_undone.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/rejected_bit_undone.patch"
fails = "bench"

# goals of ECO 3, set from the dry run before its first run (specification, "ECO 3", Goals)
# a metal-only change: no cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# twice the dry run's count of nets that gain or lose a pin
[[goal]]
figure = "nets_rerouted"
max = 212

# release 2.0's 21.0 ps less the 6 ps that the ECO may spend near the ring
[[goal]]
figure = "setup_slack_ns"
min = 0.015

# release 1.1's +2.15 ps, as for revision B
[[goal]]
figure = "hold_slack_ns"
min = 0.00215

# revision B's goals
[[goal]]
figure = "leakage_power_mw"
max = 1.0005

[[goal]]
figure = "power_mw"
max = 56.601

# Release 2.0's routed layout is the start, and only wires and vias may change.
[frozen]
start = "build/pnr/6_final.odb"
keep = ["ports", "pins", "outline", "placement", "base_layers", "clock_tree"]

# hand-off views of the ECO layout
[[rebuilt]]
committed = "views/eco3/mmse_precoder.lef"
built = "build/eco3/pnr/views/mmse_precoder.lef"

[[rebuilt]]
committed = "views/eco3/mmse_precoder_*.lib"
built = "build/eco3/pnr/views/mmse_precoder_*.lib"
