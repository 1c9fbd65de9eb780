source $::env(FLOW_ROOT)/flow/top/setup.tcl

# 20 um given back at the east edge, and 10 um channels
set narrowed 1

# margins of the repair on the routed design, derived in the specification
set eco_setup_margin 30
set eco_hold_margin 20
