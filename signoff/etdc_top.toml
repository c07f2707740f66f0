# ==============================================================================
# etdc_top.toml    Sign-off configuration of the top level
# ==============================================================================

include = "signoff/etdc_top.common.toml"
design  = "design.json"

[files]
synth = "$synth_dir/etdc_top/etdc_top.v"
def   = "$pnr_dir/etdc_top/final.def"
gds   = "$pnr_dir/etdc_top/final.gds"

# With the extra rules the top's DRC had not finished after 37 minutes (run
# SO1-T), so the top runs the main rules, as a release run does above 10,000
# cells. The partition runs both sets, and etdc_top-extra.toml runs the extra
# rules once on the top's release GDS.
[decks]
extra_rules = false

# The rebuilt partition holds release 1.1's instances, masters, places and
# orientations exactly.
[[rebuilt]]
committed = "eco/base/etdc_part.digest"
built     = "build/digest/etdc_part.digest"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/etdc_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/etdc_top.shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/etdc_top.capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/etdc_top.mbist.sdc"]

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# Each own check that judges the top's layout, or both levels together, run on
# a built file or report that a script under tests/faults has damaged in the
# copy. The copy leaves out what the sign-off writes below its run folders,
# so flat timing reads the flow's own netlists and extraction, and the total
# drop reads the partition's report with a fixed top report. Flat timing runs
# shift mode at the slow corner only, to stay short.
[[fault]]
name    = "decap_share_low"
build   = "python3 tests/faults/decap_to_fill.py build/pnr/etdc_top/final.def 0 0 2400 1880"
command = "make check-cells-top"
says    = "FAIL decap: share"
needs   = ["build/pnr/etdc_top/final.def"]

[[fault]]
name    = "spare_groups_lost"
build   = "python3 tests/faults/spare_drop.py build/pnr/etdc_top/final.def 1040 0 1200 50"
command = "make check-cells-top"
says    = "cells beyond 100 um of a whole group"
needs   = ["build/pnr/etdc_top/final.def"]

[[fault]]
name    = "partition_off_band"
build   = "python3 tests/faults/move_macro.py build/pnr/etdc_top/6_detail_place.def u_part1 0 20"
command = "make check-floorplan-top-built"
says    = "partition 1 not on the sampler band"
needs   = ["build/pnr/etdc_top/6_detail_place.def"]

# The partition's capacitances in fF taken as pF
[[fault]]
name    = "partition_capacitance_unit"
build   = "python3 tests/faults/spef_scale.py build/pnr/etdc_part/final.spef --capacitance 1000"
command = "make flat-timing-built FLAT_MODES=shift FLAT_CORNERS=slow"
says    = "1 with negative slack"
needs   = ["build/pnr/etdc_part/final.v", "build/pnr/etdc_top/final.v",
           "build/pnr/etdc_part/final.spef", "build/pnr/etdc_top/final.spef"]

[[fault]]
name    = "top_drop_high"
build   = "python3 tests/faults/ir_report_drop.py tests/faults/ir_top_report.json VSS 1.6"
command = "python3 scripts/ir_total.py --part build/signoff/etdc_part/report.json --top tests/faults/ir_top_report.json"
says    = "IR TOTAL FAIL: VSS over 2 %"

[[fault]]
name    = "scan_chain_cut"
build   = "python3 tests/faults/tie_pin.py build/pnr/etdc_top/final.v 'u_readout.rdo_data[56]' SCD 0"
command = "make scan-top SCAN_STAGE=final"
says    = "SCAN FAIL: 1 of 20 chains"
needs   = ["build/pnr/etdc_part/final.v", "build/pnr/etdc_top/final.v"]

[[fault]]
name    = "core_reset_lost"
build   = "python3 tests/faults/tie_pin.py build/pnr/etdc_top/final.v u_core_reset.stage_q RESET_B 1"
command = "make xprop-netlist SCAN_STAGE=final"
says    = "unknown samples"
needs   = ["build/pnr/etdc_part/final.v", "build/pnr/etdc_top/final.v"]

# Two neighbouring whole groups used as well leave cells beyond the reach of
# the spare target.
[[fault]]
name    = "spare_groups_used"
build   = "python3 tests/faults/spare_use.py build/pnr/etdc_top/final.def 162 218"
command = "make check-cells-top"
says    = "cells beyond 100 um of a whole group"
needs   = ["build/pnr/etdc_top/final.def"]
