// =============================================================================
// etdc.vlt    Lint waivers for the RTL and SRAM models
// =============================================================================

`verilator_config

// Every waiver names one rule at one line of one file. A waiver no longer
// applies once its line moves, and the moved warning must then be reviewed
// and its waiver updated. Note that a moved line can land on another waiver
// of the same rule (lines 70 and 71 of the top). Files are matched by path
// pattern, so the sources must be given to the linter with absolute paths.

// -----------------------------------------------------------------------------
// Reset nets read by assertions
// -----------------------------------------------------------------------------

// The data reset is read by the disable iff of the merge's assertions, which
// synthesis drops, so the netlist uses it as an asynchronous reset only.
lint_off -rule SYNCASYNCNET -file "*/rtl/etdc_top.sv" -lines 71

// The path reset is read by the disable iff of the compaction's assertions,
// which synthesis drops, so the netlist uses it as an asynchronous reset only.
lint_off -rule SYNCASYNCNET -file "*/rtl/etdc_part.sv" -lines 65

// -----------------------------------------------------------------------------
// Core reset read as data
// -----------------------------------------------------------------------------

// The MBIST controller reads the synchronized core reset as data through a
// two-flop synchronizer on the TAP reset, to flag starts written during a
// core reset and to mark runs that a core reset ended.
lint_off -rule SYNCASYNCNET -file "*/rtl/etdc_top.sv" -lines 70

// -----------------------------------------------------------------------------
// Top ports and pins
// -----------------------------------------------------------------------------

// Scan chains 0 to 3 of the top are stitched by the flow after placement, so
// their inputs have no load in the RTL.
lint_off -rule UNUSEDSIGNAL -file "*/rtl/etdc_top.sv" -lines 38

// The top's ring slice carries status only, and its configuration output is
// a constant 0 that is left open on purpose.
lint_off -rule PINCONNECTEMPTY -file "*/rtl/etdc_top.sv" -lines 514

// -----------------------------------------------------------------------------
// SRAM models
// -----------------------------------------------------------------------------

// The models are simulation code and are never synthesized. The watch window
// is a small positive constant compared with a 64-bit cycle distance.
lint_off -rule WIDTHEXPAND -file "*/tb/sram/etdc_queue_watch.sv" -lines 61
lint_off -rule WIDTHEXPAND -file "*/tb/sram/etdc_queue_watch.sv" -lines 65

// The partition number only indexes a four-entry array, so its upper bits
// are never read.
lint_off -rule UNUSEDSIGNAL -file "*/tb/sram/etdc_queue_watch.sv" -lines 32

// The edge counter is a model-only cycle count that starts at 0 and is
// updated at once so the write check sees the current cycle.
lint_off -rule PROCASSINIT -file "*/tb/sram/etdc_sram_core.sv" -lines 72
lint_off -rule BLKSEQ -file "*/tb/sram/etdc_sram_core.sv" -lines 75
