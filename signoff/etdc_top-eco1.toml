# ==============================================================================
# etdc_top-eco1.toml    Sign-off of the top after its metal-only change
# ==============================================================================

# Release 1.2 is release 1.1's top with the full-frame count joined in by a
# metal-only change. The design is the patched copy that make writes into
# the build, and the start of the change is the rebuilt base.
include = "signoff/etdc_top.common.toml"
name    = "etdc_top-eco1"
design  = "build/eco/design.json"

[files]
synth = "build/eco/synth/etdc_top/etdc_top.v"
def   = "$pnr_dir/etdc_top_eco/final.def"
gds   = "$pnr_dir/etdc_top_eco/final.gds"

# The main rules alone, as for the base; etdc_top-extra.toml runs the extra
# rules on this GDS.
[decks]
extra_rules = false

# ------------------------------------------------------------------------------
# Change
# ------------------------------------------------------------------------------

# Only metal and vias may differ from the rebuilt base: the same instances in
# the same places, fill cells included, and the same pins and outline. The
# spare cells keep their names, so no cell counts as added or removed.
[frozen]
start  = "$pnr_dir/etdc_top/final.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change on spare cells, as for a block whose base masks are fixed"

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

# The rebuilt base of each level, and the changed top, hold release 1.1's
# instances, masters, places and orientations exactly.
[[rebuilt]]
committed = "eco/base/etdc_top.digest"
built     = "build/eco/digest/etdc_top.digest"

[[rebuilt]]
committed = "eco/base/etdc_part.digest"
built     = "build/eco/digest/etdc_part.digest"

[[rebuilt]]
committed = "eco/base/etdc_top.digest"
built     = "build/eco/digest/etdc_top_eco.digest"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# Each mode adds the change's own exceptions, which the plan writes by the
# names of the spare cells that it takes: the paths from the full-frame count
# to its next value and saturation flag take two cycles, because a count
# follows the previous one by at least a frame of 256 cycles, which an RTL
# assertion of the patched design checks in every run of the bench.
[[mode]]
name = "func"
sdc  = ["constraints/etdc_top.func.sdc", "$pnr_dir/etdc_top_eco/eco.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/etdc_top.shift.sdc", "$pnr_dir/etdc_top_eco/eco.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/etdc_top.capture.sdc", "$pnr_dir/etdc_top_eco/eco.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/etdc_top.mbist.sdc", "$pnr_dir/etdc_top_eco/eco.sdc"]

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
build   = "python3 tests/faults/decap_to_fill.py build/pnr/etdc_top_eco/final.def 0 0 2400 1880"
command = "make check-cells-top"
says    = "FAIL decap: share"
needs   = ["build/pnr/etdc_top_eco/final.def"]

[[fault]]
name    = "spare_groups_lost"
build   = "python3 tests/faults/spare_drop.py build/pnr/etdc_top_eco/final.def 1000 0 1240 50"
command = "make check-cells-top"
says    = "cells beyond 100 um of a whole group"
needs   = ["build/pnr/etdc_top_eco/final.def"]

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
needs   = ["build/pnr/etdc_part/final.v", "build/pnr/etdc_top_eco/final.v",
           "build/pnr/etdc_part/final.spef", "build/pnr/etdc_top_eco/final.spef"]

[[fault]]
name    = "top_drop_high"
build   = "python3 tests/faults/ir_report_drop.py tests/faults/ir_top_report.json VSS 1.6"
command = "python3 scripts/ir_total.py --part build/signoff/etdc_part/report.json --top tests/faults/ir_top_report.json"
says    = "IR TOTAL FAIL: VSS over 2 %"

[[fault]]
name    = "scan_chain_cut"
build   = "python3 tests/faults/tie_pin.py build/pnr/etdc_top_eco/final.v 'u_readout.rdo_data[56]' SCD 0"
command = "make scan-top SCAN_STAGE=final"
says    = "SCAN FAIL: 1 of 20 chains"
needs   = ["build/pnr/etdc_part/final.v", "build/pnr/etdc_top_eco/final.v"]

[[fault]]
name    = "core_reset_lost"
build   = "python3 tests/faults/tie_pin.py build/pnr/etdc_top_eco/final.v u_core_reset.stage_q RESET_B 1"
command = "make xprop-netlist SCAN_STAGE=final"
says    = "unknown samples"
needs   = ["build/pnr/etdc_part/final.v", "build/pnr/etdc_top_eco/final.v"]

# Two neighbouring whole groups used as well leave cells beyond the reach of
# the spare target.
[[fault]]
name    = "spare_groups_used"
build   = "python3 tests/faults/spare_use.py build/pnr/etdc_top_eco/final.def 162 218"
command = "make check-cells-top"
says    = "cells beyond 100 um of a whole group"
needs   = ["build/pnr/etdc_top_eco/final.def"]

# A shape on Activ in the changed top's GDS, which the base lacks
[[fault]]
name    = "front_end_shape_added"
build   = "python3 tests/faults/gds_add_shape.py build/pnr/etdc_top_eco/final.gds 2000 900 2002 901"
command = "make check-base-xor"
says    = "1/0 1 shapes"
needs   = ["build/pnr/etdc_top_eco/final.gds", "build/pnr/etdc_top/final.gds"]
