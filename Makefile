# tool command lines first, then the stages of each level and the project's own checks
include tools/tools.mk
include flow/corr_slice.mk
include flow/rxbb.mk
include flow/rxbb_handoff.mk
include scripts/timing.mk
include scripts/path_classes.mk
include scripts/checks.mk
include scripts/switch.mk
include scripts/rate_mux_reset.mk
include scripts/rate_mux_proof.mk
include scripts/latency.mk
include scripts/antenna.mk
include scripts/delay_line.mk
include scripts/bench.mk
include scripts/tap_memory_reset.mk
include scripts/records.mk

.PHONY: ci cases signoff views

# every check a landing must pass
ci:
	scripts/ci.sh

# bench cases from the reference model
cases:
	python3 model/gen_cases.py

# both levels to GDS, the sign-off command on each, and the project's own checks
signoff:
	scripts/signoff.sh

# hand-off views: the slice's abstract and timing models, the top's GDS, LEF, Liberty, netlist, SPEF
# and SDC
views: corr_slice-views rxbb-handoff
