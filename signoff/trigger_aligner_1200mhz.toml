# Trigger aligner release 1.2 sign-off configuration: the 1.2 GHz grade
include = "signoff/trigger_aligner_1200mhz.limits.toml"
name = "trigger_aligner-1200mhz"
design = "build/1200mhz/design.json"

# Time-outs at three times the tool's own: the register-by-register proof of the filter's
# arithmetic needs about two minutes in a pass whose limit is two minutes
patience = 3

# Layout: the grade's synthesized netlist, and its routed DEF and GDS of make grade_gds
[files]
synth = "build/1200mhz/flow/1_synth/trigger_aligner.v"
def = "build/1200mhz/flow/final.def"
gds = "build/1200mhz/flow/final.gds"

# The grade is laid out afresh, and keeps only the outline and the pins of release 1.1, which the
# base layout has from the same floorplan and pin order
[frozen]
start = "build/flow/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the 1.2 GHz grade replaces release 1.1 in the chip's floorplan, so its views must fit the same place and pins, which release 1.1 took unchanged from the base layout"

# Functional and scan shift modes
[[mode]]
name = "func"
sdc = ["constraints/1200mhz/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1200mhz/shift.sdc"]

# Macros: the kit's views with the project's behavioural models
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement, and scan_en is 0 in functional mode"

[power]
workload = "test=workload"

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

# Hand-off views of the grade: each equals the one that make grade_views built
[[rebuilt]]
committed = "views/1200mhz/*.lef"
built = "build/1200mhz/views/*.lef"

[[rebuilt]]
committed = "views/1200mhz/*.lib"
built = "build/1200mhz/views/*.lib"

[[rebuilt]]
committed = "views/1200mhz/trigger_aligner_*.sdc"
built = "build/1200mhz/views/trigger_aligner_*.sdc"
