# Router options for the flow scripts

# The tree builder spends skew on timing unless a limit bounds it. It may also copy clock gates,
# which are instances of the RTL and must stay one to one with it.
set CTS_TOOL_ARGS [list -max_skew $CTS_MAX_SKEW -no_gate_clones]

# Hold repair names each buffer it adds holdN.
# It also pads ends that already meet the margin unless told not to. After global routing that
# gave 996 buffers for five ends under the margin.
set HOLD_REPAIR_ARGS {-hold_missed_only}
set HOLD_BUFFER_NAMES {^hold[0-9]+$}

# Have wire estimates foretell extraction
# Clock wires came out of extraction 20 ps faster or slower than the plain estimates.
proc use_extraction_rules {rules} { set_extraction_rules_file $rules }

# Keep nets on a range of routing layers
# The routers and the repairs keep to it, and nets behind new buffers take it over.
proc keep_nets_on_layers {nets layers} {
    if {[llength $nets]} { set_net_routing -layers $layers [get_nets $nets] }
}
