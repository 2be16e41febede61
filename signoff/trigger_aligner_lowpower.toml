# Trigger aligner release 1.5 sign-off configuration: the low-power base of release 1.4 on the compact outline
include = "signoff/trigger_aligner_lowpower.limits.toml"
name = "trigger_aligner-lowpower"
design = "build/eco/lowpower/design.json"

# Time-outs at three times the tool's own: the register-by-register proof of the filter's
# arithmetic needs about two minutes in a pass whose limit is two minutes
patience = 3

# Layout: the base's synthesized netlist, and its routed DEF and GDS of make lowpower_gds
[files]
synth = "build/lowpower/flow/1_synth/trigger_aligner.v"
def = "build/lowpower/flow/final.def"
gds = "build/lowpower/flow/final.gds"

# The base is laid out afresh inside release 1.4's outline and pins, which release 1.4 kept from
# the compact outline's layout as a metal-only change
[frozen]
start = "build/compact/flow/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "a drop-in base for the chip's four instances: release 1.4's outline, pins and pin order, which are those of the compact outline's layout, stay as they are, so the chip takes the base without a change"

# Functional and scan shift modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros: the kit's views with the project's behavioural models
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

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

# Inhibit cases that release 1.4's bench leaves out: random traffic with INHIBIT, a second transfer
# swept across a boundary's compare, and a write in the first register cycle after a core reset, with
# a rejected tag that matches the candidate in its low 15 bits. Sign-off runs an extra bench in
# coverage and mutants only, and not at a release.
[[extra_bench]]
top = "inhibit_cases_tb"
files = ["build/eco/lowpower/src/model/trigger_aligner_model.sv", "build/eco/lowpower/src/macros/fakeregfile_128x64.sv",
         "build/eco/lowpower/src/macros/fakeram7_64x256.sv", "build/eco/lowpower/src/tb/inhibit_cases_tb.sv"]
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

# Hand-off views of release 1.5: each equals the one that make lowpower_views built
[[rebuilt]]
committed = "views/lowpower/*.lef"
built = "build/lowpower/views/*.lef"

[[rebuilt]]
committed = "views/lowpower/*.lib"
built = "build/lowpower/views/*.lib"

[[rebuilt]]
committed = "views/lowpower/trigger_aligner_*.sdc"
built = "build/lowpower/views/trigger_aligner_*.sdc"
