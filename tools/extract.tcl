# ---------------------------------------------------------------------------
# extract.tcl    laypnr extraction of a routed level
# ---------------------------------------------------------------------------

# laypnr's extract_parasitics refuses a layout with shorts or opens
# (RCX-0577). Where the router left markers, -allow_connection_faults keeps
# the result, so that a dirty route still gets its timing, SPEF and GDS.
# The markers stand in the stage's drc_count. flow/route.tcl and
# flow/finish.tcl source this file when tools/flow.mk names it.
set extract_options [list -ext_model_file $platform/rcx_patterns.rules]
if {$drc_count > 0} {
    puts "extraction: $drc_count router markers, connection faults kept"
    lappend extract_options -allow_connection_faults
}
extract_parasitics {*}$extract_options
