# A buffer or inverter at every signal port of each partition, and at the top at
# every port that runs to a partition pin, through the partition's own netlist.
# The sign-off command reads a partition through its Liberty view alone, so it
# can't see those buffers, and it judges the top's other ports itself.
.PHONY: check-port-buffers
check-port-buffers:
	python3 scripts/port_buffers/check_port_buffers.py --partition-ports-only top $(if $(wildcard $(narrow_DIR)/final.v),narrow) tracker slice \
	  --netlist top=$(top_DIR)/final.v $(if $(wildcard $(narrow_DIR)/final.v),--netlist narrow=$(narrow_DIR)/final.v) \
	  --netlist tracker=$(tracker_DIR)/final.v --netlist slice=$(slice_DIR)/final.v
