source $::env(FLOW_ROOT)/flow/top/clock.tcl
