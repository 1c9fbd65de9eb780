source $::env(FLOW_ROOT)/flow/top/setup.tcl

# 20 um given back at the east edge, and 10 um channels
set narrowed 1
