# Clock gate copies, scan chains and the scan enable tree

source [file join [file dirname [info script]] clock_gates.tcl]

source [file join [file dirname [info script]] scan_chains.tcl]

# repair_design skips a net under case analysis, which would leave scan_en driving
# every scan flop unbuffered. The case is lifted while its tree is built.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# New buffers onto the supplies
global_connect
