# Bench runs at the other accepted lane counts
# Each count builds the bench with the design at that count and runs the framing,
# workload, backpressure and APB tests against the model. These runs are outside CI
# and the sign-off's runs. Every count runs even when one fails, and the target fails
# if any did.
LANE_COUNTS := 3 5 6
LANES_WORK := $(BUILD)/lanes

.PHONY: lanes
lanes:
	@failed=""; \
	for lanes in $(LANE_COUNTS); do \
	  tclsh scripts/lanes_bench.tcl $$lanes $(LANES_WORK)/lanes_$$lanes || failed="$$failed $$lanes"; \
	done; \
	if [ -n "$$failed" ]; then echo "Bench failed at lane counts:$$failed"; exit 1; fi; \
	echo "Bench passed at $(LANE_COUNTS) lanes"
