# ==============================================================================
# eco.tcl    Place for ECO steps on the partition database
# ==============================================================================

# Change orders are applied here to a copy of the frozen database, as plain
# commands on the loaded design, after which the stage is saved under a new
# name. None is open.

source [file join [file dirname [info script]] .. lib common.tcl]
