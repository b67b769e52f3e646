# ---------------------------------------------------------------------------
# finish_checks.tcl    laypnr wiring check on the finished layout
# ---------------------------------------------------------------------------

# laypnr's check_wiring counts opens, dead ends and rings by metal alone.
# OpenROAD has no such command, so the finish stage sources this file only
# when tools/flow.mk names it.
set wiring_faults [check_wiring -verbose]
