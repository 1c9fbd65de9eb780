source $::env(FLOW_ROOT)/flow/top/floorplan.tcl
