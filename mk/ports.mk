# a buffer or inverter at every signal port of each level, and at the top through
# the partitions' own netlists; it reads the routed netlists and never builds them
.PHONY: check-port-buffers
check-port-buffers:
	python3 scripts/port_buffers/check_port_buffers.py top $(if $(wildcard $(narrow_DIR)/final.v),narrow) tracker slice \
	  --netlist top=$(top_DIR)/final.v $(if $(wildcard $(narrow_DIR)/final.v),--netlist narrow=$(narrow_DIR)/final.v) \
	  --netlist tracker=$(tracker_DIR)/final.v --netlist slice=$(slice_DIR)/final.v
