source $::env(FLOW_ROOT)/flow/top/trim.tcl
