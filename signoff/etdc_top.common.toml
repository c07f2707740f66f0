# ==============================================================================
# etdc_top.common.toml    Top-level sign-off settings shared by both runs
# ==============================================================================

include = "signoff/etdc_top.limits.toml"

[vars]
synth_dir = "build/synth"
pnr_dir   = "build/pnr"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = ["tb/sram/etdc_sram_fault.sv", "tb/sram/etdc_queue_watch.sv", "tb/sram/etdc_sram_core.sv", "tb/sram/RM_IHPSG13_1P_256x48_c2_bm_bist.sv"]

[[macro]]
name  = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/sram/etdc_sram_fault.sv", "tb/sram/etdc_queue_watch.sv", "tb/sram/etdc_sram_core.sv", "tb/sram/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

[[macro]]
name = "etdc_part"
lef  = "$pnr_dir/etdc_part/etdc_part.lef"
gds  = "$pnr_dir/etdc_part/final.gds"
lib  = { slow = "$pnr_dir/etdc_part/etdc_part_slow.lib", typical = "$pnr_dir/etdc_part/etdc_part_typ.lib", fast = "$pnr_dir/etdc_part/etdc_part_fast.lib" }

# ------------------------------------------------------------------------------
# Pin orders, outline and scan chains
# ------------------------------------------------------------------------------

# The tables in the integration notes are those that make pin-orders writes
# from the final layouts.
[[rebuilt]]
committed = "doc/pins/sampler_pins.csv"
built     = "build/handoff/pins/sampler_pins.csv"

[[rebuilt]]
committed = "doc/pins/readout_pins.csv"
built     = "build/handoff/pins/readout_pins.csv"

[[rebuilt]]
committed = "doc/pins/outline.csv"
built     = "build/handoff/pins/outline.csv"

[[rebuilt]]
committed = "doc/pins/scan_chains.csv"
built     = "build/handoff/pins/scan_chains.csv"

# ------------------------------------------------------------------------------
# Port budgets beyond the locked ones
# ------------------------------------------------------------------------------

[[timing.port]]
name     = ["frm_start"]
modes    = ["func", "capture", "mbist"]
input_ns = [0.1, 3.6]

[[timing.port]]
name     = ["tms", "tdi", "scan_in"]
input_ns = [0.1, 10.0]

[[timing.port]]
name      = ["tdo", "tdo_en", "scan_out"]
output_ns = [0.0, 10.0]

# In shift mode every functional port is timed against tck.
[[timing.port]]
name     = ["smp_data", "frm_start", "rdo_ready", "ring_din", "ring_shift", "ring_update", "ring_capture"]
modes    = ["shift"]
input_ns = [0.1, 10.0]

[[timing.port]]
name      = ["rdo_data", "rdo_valid", "ring_dout"]
modes     = ["shift"]
output_ns = [0.0, 10.0]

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
from   = ["core_rst_n", "ring_rst_n"]
to     = ["u_part*.core_rst_n", "u_part*.ring_rst_n"]
reason = "each partition releases its own resets through its own two-flop synchronizers, checked in the partition's own run"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_part*.scan_in"]
modes  = ["func", "capture", "mbist"]
reason = "scan data of the partitions' chains moves only in shift mode, where tck clocks every tree"

[[crossing]]
scheme = "other"
from   = ["*"]
to     = ["scan_out"]
modes  = ["func", "capture", "mbist"]
reason = "the last flop of each chain reaches scan_out, which the tester strobes only in shift mode, where tck clocks every tree"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n", "trst_n"]
to     = ["u_core_reset.*", "u_core_ring_reset.*", "u_core_tap_reset.*", "u_ring_reset.*", "u_tck_reset.*"]
modes  = ["func", "mbist"]
reason = "outside pins into the two-flop reset synchronizers of each domain, which release them"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ring_rst_n", "trst_n"]
modes  = ["shift", "capture"]
reason = "in test mode the synchronizers are bypassed and the tester moves the resets with the clocks stopped"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist_ctrl.u_request.toggle_q", "u_ring.u_capture_request.toggle_q", "u_ring.u_capture_ack.toggle_q"]
reason = "toggles of the MBIST request and of the ring capture handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist_ctrl.busy_q", "u_mbist_ctrl.done_q", "u_mbist_ctrl.aborted_q", "u_mbist_ctrl.ignored_q", "u_mbist_ctrl.fail_q", "u_mbist_ctrl.reset_ended_q"]
reason = "MBIST status levels, each synchronized into tck; done rises a core cycle after the fail bits settle"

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

# The five taps a rail on TopMetal2 along the north edge, where the chip's
# supply feeds the block.
sources.VDD = [["TopMetal2", 252.06, 1779.16], ["TopMetal2", 1201.50, 1779.16], ["TopMetal2", 2150.94, 1779.16], ["TopMetal2", 3059.10, 1779.16], ["TopMetal2", 4008.54, 1779.16]]
sources.VSS = [["TopMetal2", 235.06, 1779.16], ["TopMetal2", 1184.50, 1779.16], ["TopMetal2", 2133.94, 1779.16], ["TopMetal2", 3083.38, 1779.16], ["TopMetal2", 4032.82, 1779.16]]


# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next; transparent only while the launching clock is low"
