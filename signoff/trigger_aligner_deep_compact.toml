# Trigger aligner release 1.7 sign-off configuration: the deep derivative of release 1.6 on a compact outline
include = "signoff/trigger_aligner_deep_compact.limits.toml"
name = "trigger_aligner-deep-compact"
design = "build/deep/design.json"

# Time-outs at three times the tool's own: the register-by-register proof of the filter's
# arithmetic needs about two minutes in a pass whose limit is two minutes
patience = 3

# Layout: the synthesized netlist, and the routed DEF and GDS of make deep_compact_gds
[files]
synth = "build/deep_compact/flow/1_synth/trigger_aligner.v"
def = "build/deep_compact/flow/final.def"
gds = "build/deep_compact/flow/final.gds"

# The chip wires every instance to release 1.6's pins, so each pin keeps its edge and its place in
# the order along it, while the outline and the pins' positions are the compact derivative's own
[frozen]
start = "build/deep/flow/final.def"
keep = ["pin_order"]
reason = "release 1.6's final DEF: a chip that takes the compact derivative in place of release 1.6 keeps its pin order on every edge"

# Functional and scan shift modes
[[mode]]
name = "func"
sdc = ["constraints/deep/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/deep/shift.sdc"]

# Macros: the kit's views with the project's behavioural models
[[macro]]
name = "fakeram_256x64"
model = ["deep/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# Scan is stitched after placement, and stitched again after the clock tree
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement and again by clock tree leaf once the tree is built, and scan_en is 0 in functional mode"

[power]
workload = "test=workload"

# Hand-off views: the committed copies must equal those that make deep_compact_views and
# deep_compact_netlist_view write from the final database
[[rebuilt]]
committed = "views/deep_compact/*.lef"
built = "build/deep_compact/views/*.lef"

[[rebuilt]]
committed = "views/deep_compact/*.lib"
built = "build/deep_compact/views/*.lib"

[[rebuilt]]
committed = "views/deep_compact/trigger_aligner_*.sdc"
built = "build/deep_compact/views/trigger_aligner_*.sdc"

[[rebuilt]]
committed = "views/deep_compact/trigger_aligner.v.gz"
built = "build/deep_compact/views/trigger_aligner.v.gz"

# The derivative's own cases: every bank at the least and the greatest delay, D swept over one rotation
# of 16 rows at every lane offset near both ends, delay moves with rows waiting in the write buffer,
# the buffer at its bound, boundaries close to a move, each reset alone in mid-traffic, and shift mode
# with moving inputs before a reset. Sign-off runs an extra bench in coverage and mutants only, and not
# at a release.
[[extra_bench]]
top = "deep_cases_tb"
files = ["build/deep/src/model/trigger_aligner_model.sv", "build/deep/src/macros/fakeram_256x64.sv",
         "build/deep/src/macros/fakeram7_64x256.sv", "build/deep/src/tb/deep_cases_tb.sv"]
plusargs = ["+test=banks", "+test=sweep_low", "+test=sweep_high", "+test=moves", "+test=bound", "+test=close_sync",
            "+test=core_reset_refill", "+test=reg_reset_running", "+test=shift_moving"]

# Release 1.5's inhibit cases, which the derivative carries unchanged
[[extra_bench]]
top = "inhibit_cases_tb"
files = ["build/deep/src/model/trigger_aligner_model.sv", "build/deep/src/macros/fakeram_256x64.sv",
         "build/deep/src/macros/fakeram7_64x256.sv", "build/deep/src/tb/inhibit_cases_tb.sv"]
plusargs = ["+test=random +seed=1", "+test=random +seed=2", "+test=sweep", "+test=core_reset", "+test=tags"]

# Scan ports in the functional mode, where they carry no data: the budgets of the north inputs and
# the east outputs, which the scan ports of both clocks meet or exceed
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.490]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.400]

# Clock-domain crossings: resets, handshake controls, and the data that the handshakes hold
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.meta_q"]
reason = "the core reset pin reaches only the first stage of its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_reset_sync.meta_q"]
reason = "the register reset pin reaches only the first stage of its two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.settings_request_q", "u_register_port.switch_request_q", "u_register_port.commit_request_q", "u_register_port.status_acknowledge_q", "u_register_port.settings_acknowledge_q", "u_register_port.switch_acknowledge_q", "u_register_port.commit_acknowledge_q", "u_register_port.status_request_q", "u_sample_input.core_reset_q"]
reason = "four-phase request and acknowledge flops of the four handshakes, and the core reset state for the register domain, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.settings_transfer_q"]
to = ["u_register_port.received_q"]
gated_by = ["u_register_port.u_settings_request_sync.sync_q"]
reason = "the settings group is held while its request is up and taken by the core when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.switch_set_transfer_q", "u_register_port.switch_pass_transfer_q"]
gated_by = ["u_register_port.u_switch_request_sync.sync_q"]
reason = "the set number of a switch is held while its request is up and read by the core in the read slot while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.commit_set_transfer_q", "u_register_port.g_staging[*].staging_q"]
gated_by = ["u_register_port.u_commit_request_sync.sync_q"]
reason = "the staging row and its set number are held while the commit request is up and written by the core in the commit slot while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.status_transfer_q"]
to = ["u_register_port.status_copy_q"]
gated_by = ["u_register_port.u_status_request_sync.sync_q"]
reason = "the status snapshot is held while its request is up and copied by the register domain when the synchronized request rises"

