include = "signoff/mmse_precoder.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/mmse_precoder/base/1_2_yosys.v"
odb = "build/pnr/6_final.odb"
gds = "build/pnr/6_final.gds"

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
to = ["u_ring_reset.stage1", "u_ring_reset_seen.stage1"]
modes = ["func"]
reason = "the ring reset pin passes a two-stage synchronizer on ring_clk, and one on core_clk that idles the core side of both handshakes while the pin is low"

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

# internal invariants behind the surviving mutants
[[fault]]
patch = "tests/faults/fusion_read_dropped.patch"
command = "tests/unit/invariants/run.sh"
says = "invariant fusion_samples_bank_word_two_cycles_after_its_read"

[[fault]]
patch = "tests/faults/chain_slot_kept.patch"
command = "tests/unit/invariants/run.sh"
says = "invariant chain_pass_begins_at_slot_zero"

[[fault]]
patch = "tests/faults/idle_lane_column2.patch"
command = "tests/unit/invariants/run.sh"
says = "invariant coefficient_port1_never_reads_column2_in_precoder_pass"

# STATUS bits 1 and 2 undone, each alone
[[fault]]
patch = "tests/faults/errors_bit_undone.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/rejected_bit_undone.patch"
fails = "bench"

# Newton seed table one lower in every entry
[[fault]]
patch = "tests/faults/seed_rounded_down.patch"
fails = "bench"

# the core trusts the ring's power-up state again
[[fault]]
patch = "tests/faults/ring_reset_unseen.patch"
command = "tests/unit/power_up/run.sh"
says = "power-up: input ready before the ring domain had left its first reset"

# SUBBANDS_HI read from the live snapshot again
[[fault]]
patch = "tests/faults/subbands_fold_undone.patch"
command = "tests/unit/invariants/run.sh test=subbands"
says = "SUBBANDS_HI after the next subband: 01ff, expected 00ff"

# goals of revision B, set before its first run (specification, "Revision B", Goals)
# the margin that a metal-only fix can spend
[[goal]]
figure = "setup_slack_ns"
min = 0.020

# release 1.1's +2.15 ps
[[goal]]
figure = "hold_slack_ns"
min = 0.00215

# release 1.2's 0.9996 mW plus the spares' 0.0009 mW
[[goal]]
figure = "leakage_power_mw"
max = 1.0005

# release 1.1's figure
[[goal]]
figure = "power_mw"
max = 56.601

# hand-off views, taken from the layout of run signoff-20
[[rebuilt]]
committed = "views/mmse_precoder.lef"
built = "build/pnr/views/mmse_precoder.lef"

[[rebuilt]]
committed = "views/mmse_precoder_*.lib"
built = "build/pnr/views/mmse_precoder_*.lib"
