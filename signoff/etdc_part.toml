# ==============================================================================
# etdc_part.toml    Sign-off configuration of the partition
# ==============================================================================

include = "signoff/etdc_part.limits.toml"
design  = "designs/etdc_part.json"

[vars]
synth_dir = "build/synth"
pnr_dir   = "build/pnr"

[files]
synth = "$synth_dir/etdc_part/etdc_part.v"
def   = "$pnr_dir/etdc_part/final.def"
gds   = "$pnr_dir/etdc_part/final.gds"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/sram/etdc_sram_fault.sv", "tb/sram/etdc_queue_watch.sv", "tb/sram/etdc_sram_core.sv", "tb/sram/RM_IHPSG13_1P_256x48_c2_bm_bist.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/sram/etdc_sram_fault.sv", "tb/sram/etdc_queue_watch.sv", "tb/sram/etdc_sram_core.sv", "tb/sram/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/etdc_part.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/etdc_part.shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/etdc_part.capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/etdc_part.mbist.sdc"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Shares of the top's register-to-register paths through each pin, and the
# top's own port budgets plus its wiring where a pin is fed straight from a
# top port.
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name     = ["smp_data"]
modes    = ["func", "capture", "mbist"]
input_ns = [0.1, 3.0]

[[timing.port]]
name     = ["frm_start", "evt_credit", "mbist_start"]
modes    = ["func", "capture", "mbist"]
input_ns = [0.1, 3.5]

[[timing.port]]
name      = ["evt_valid", "evt_data", "evt_keep", "evt_frame_end", "pht_count", "pht_start", "pht_valid", "mbist_done", "mbist_fail", "scan_out"]
modes     = ["func", "capture", "mbist"]
output_ns = [0.0, 3.5]

[[timing.port]]
name     = ["scan_in"]
modes    = ["func", "capture", "mbist"]
input_ns = [0.1, 1.0]

[[timing.port]]
name     = ["ring_din", "ring_shift", "ring_update", "ring_capture"]
modes    = ["func", "capture", "mbist"]
input_ns = [0.1, 25.0]

[[timing.port]]
name      = ["ring_dout"]
modes     = ["func", "capture", "mbist"]
output_ns = [0.0, 25.0]

[[timing.port]]
name     = ["smp_data", "scan_in", "ring_shift", "ring_update", "ring_capture"]
modes    = ["shift"]
input_ns = [0.1, 15.0]

[[timing.port]]
name     = ["frm_start", "evt_credit", "mbist_start", "ring_din"]
modes    = ["shift"]
input_ns = [0.1, 20.0]

[[timing.port]]
name      = ["scan_out"]
modes     = ["shift"]
output_ns = [0.0, 15.0]

[[timing.port]]
name      = ["evt_valid", "evt_data", "evt_keep", "evt_frame_end", "pht_count", "pht_start", "pht_valid", "mbist_done", "mbist_fail", "ring_dout"]
modes     = ["shift"]
output_ns = [0.0, 20.0]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["*"]
to     = ["scan_out"]
modes  = ["func", "capture", "mbist"]
reason = "the last flop of each chain reaches scan_out, which the tester strobes only in shift mode, where one test clock drives both clock pins"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func", "mbist"]
reason = "pins fed from the top's reset ports, released through two-flop synchronizers in each domain"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["shift", "capture"]
reason = "in test mode the synchronizers are bypassed and the tester moves the resets with the clocks stopped"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.g_config.u_update.toggle_q", "u_ring.u_capture_request.toggle_q", "u_ring.u_capture_ack.toggle_q"]
reason = "toggles of the ring update and capture handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.g_config.config_ring_q"]
to     = ["u_ring.config_core"]
reason = "ring copies of the configuration, held while the synchronized update pulse loads the core copies"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.snapshot_q"]
to     = ["u_ring.shift_q"]
reason = "status snapshot held in the core domain until the synchronized capture acknowledge loads it"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The window is the queue-fill phase of the workload, which the testbench
# marks with two figures.
[power]
workload = "test=workload"
from_ns  = "fill_start_ns"
to_ns    = "fill_end_ns"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next; transparent only while the launching clock is low"

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# Each own check that judges the partition's layout, run on a built file that
# a script under tests/faults has damaged in the copy.
[[fault]]
name    = "decap_missing_in_square"
build   = "python3 tests/faults/decap_to_fill.py build/pnr/etdc_part/final.def 590 290 700 400"
command = "make check-cells"
says    = "FAIL decap: 1 squares of rows without decap"
needs   = ["build/pnr/etdc_part/final.def"]

[[fault]]
name    = "spare_input_floating"
build   = "python3 tests/faults/spare_untie.py build/pnr/etdc_part/final.def spare_50_2 B"
command = "make check-cells"
says    = "FAIL spares: spare_50_2/B is not tied"
needs   = ["build/pnr/etdc_part/final.def"]

[[fault]]
name    = "bank_off_west_edge"
build   = "python3 tests/faults/move_macro.py build/pnr/etdc_part/5_scan_stitch.def u_bank1.u_macro 20 0"
command = "make check-floorplan-built"
says    = "u_bank1.u_macro off the west edge"
needs   = ["build/pnr/etdc_part/5_scan_stitch.def"]

[[fault]]
name    = "scan_chain_cut"
build   = "python3 tests/faults/tie_pin.py build/pnr/etdc_part/final.v 'u_front.g_channel[7].u_filter.win_q[18]' SCD 0"
command = "make scan-part SCAN_STAGE=final"
says    = "SCAN FAIL: 1 of 4 chains"
needs   = ["build/pnr/etdc_part/final.v"]

[[fault]]
name    = "channel_mouth_blocked"
build   = "python3 tests/faults/mouth_wires.py build/pnr/etdc_part/final.def mouth_strap 590 798 615 818"
command = "make mouth-tracks"
says    = "FAIL mouth tracks: channel 1"
needs   = ["build/pnr/etdc_part/final.def"]
