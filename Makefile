# tool command lines first, then the stages of each level and the project's own checks
include tools/tools.mk
include flow/corr_slice.mk
include flow/rxbb.mk
include scripts/timing.mk
include scripts/checks.mk
include scripts/switch.mk

.PHONY: ci cases

# every check a landing must pass
ci:
	scripts/ci.sh

# bench cases from the reference model
cases:
	python3 model/gen_cases.py
