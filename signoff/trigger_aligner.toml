# Trigger aligner sign-off configuration
include = "signoff/trigger_aligner.limits.toml"
design = "design.json"

# Time-outs at three times the tool's own: the register-by-register proof of the filter's
# arithmetic needs about two minutes in a pass whose limit is two minutes
patience = 3

# Layout: the synthesized netlist, and the routed DEF and GDS of make gds
[files]
synth = "build/flow/1_synth/trigger_aligner.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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

# Hand-off views kept in the repository: each equals the one that make views just built
[[rebuilt]]
committed = "views/*.lef"
built = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"

[[rebuilt]]
committed = "views/trigger_aligner_*.sdc"
built = "build/views/trigger_aligner_*.sdc"

# Own checks of signoff.mk on bad inputs. Each build damages a file of the layout, the views or a
# test case inside the fault's own copy of the project. THREADS is 1 because sign-off runs a fault
# per core.
[[fault]]
name = "scan_shift"
build = "python3 tests/faults/scan_shift.py build/flow/final.v"
command = "make scan_shift FINAL_NETLIST=build/flow/final.v SCAN_DIR=build/flow/scan"
says = "scan shift: FAIL, simulator exit 1, SCAN FAIL"
needs = ["build/flow/final.v", "build/flow/scan/*"]

[[fault]]
name = "four_state"
build = "python3 tests/faults/four_state.py build/flow/final.v"
command = "make four_state FINAL_NETLIST=build/flow/final.v"
says = "FOUR STATE FAIL"
needs = ["build/flow/final.v"]

[[fault]]
name = "four_state_rtl"
patch = "tests/faults/four_state_rtl.patch"
command = "make four_state_rtl"
says = "FOUR STATE FAIL"

[[fault]]
name = "bank_timing"
build = "python3 tests/faults/bank_timing.py build/views/trigger_aligner_SS.spef"
command = "make bank_timing THREADS=1 FINAL_DB=build/flow/final.def BANK_PARASITICS=build/views/trigger_aligner_SS.spef"
says = "bank timing: bank 5 read slack -"
needs = ["build/flow/final.def", "build/views/trigger_aligner_SS.spef"]

[[fault]]
name = "utilization"
build = "python3 tests/faults/utilization.py build/flow/2_1_floorplan.def"
command = "make utilization THREADS=1 FLOORPLAN_DB=build/flow/2_1_floorplan.def"
says = "% is not 52.0 %"
needs = ["build/flow/2_1_floorplan.def"]

[[fault]]
name = "slvt_share"
build = "sh tests/faults/slvt_share.sh build/flow/final.v"
command = "make slvt_share FINAL_NETLIST=build/flow/final.v"
says = "% SLVT, more than 32 %"
needs = ["build/flow/final.v"]

[[fault]]
name = "reserved_tracks"
build = "python3 tests/faults/reserved_tracks.py build/flow/final.gds"
command = "make reserved_tracks FINAL_DEF=build/flow/final.def FINAL_GDS=build/flow/final.gds"
says = "reserved tracks: FAIL, 1 M7 shapes on reserved tracks"
needs = ["build/flow/final.def", "build/flow/final.gds"]

[[fault]]
name = "power_ir"
build = "python3 tests/faults/power_ir.py tests/cases/power_ir"
command = "make power_ir SIGNOFF_DIR=tests/cases/power_ir"
says = "power and ir: VSS drops 3.4 %, more than 3 %"

[[fault]]
name = "view_check"
build = "sh tests/faults/view_check.sh build/views/trigger_aligner.lef"
command = "make view_check THREADS=1 VIEW_DIR=build/views FINAL_DEF=build/flow/final.def"
says = "view layout: FAIL, 4 problems on the reserved tracks"
needs = ["build/flow/final.def", "build/views/trigger_aligner.v", "build/views/trigger_aligner_*.spef", "build/views/trigger_aligner_*.lib"]
