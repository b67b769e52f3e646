# ---------------------------------------------------------------------------
# power.tcl    Standard-cell power of a level under one workload
# ---------------------------------------------------------------------------

source checks/design.tcl

set saif_file $::env(POWER_SAIF)
set out       $::env(POWER_OUT)
require_file $saif_file

# ---------------------------------------------------------------------------
# Activity
# ---------------------------------------------------------------------------

# Every cell pin carries the activity of its net from the netlist
# simulation, so nothing is propagated
read_saif -scope [[ord::get_db_block] getName] $saif_file
report_activity_annotation > $out.annotation

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# The instance report computes every instance once, and the design report
# that follows reuses it
report_power -instances [get_cells *] -format json > $out.instances.json
report_power > $out.power.rpt
