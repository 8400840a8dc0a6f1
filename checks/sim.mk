# Simulation checks

include $(PROJECT_ROOT)/tools/simulate.mk

.PHONY: reset-check reset-check-rtl reset-check-synth reset-check-routed reset-bad-input

reset-check: reset-check-rtl reset-check-synth reset-check-routed

reset-check-rtl:
	bash $(PROJECT_ROOT)/checks/reset_sim.sh rtl

reset-check-synth:
	bash $(PROJECT_ROOT)/checks/reset_sim.sh synth

reset-check-routed:
	bash $(PROJECT_ROOT)/checks/reset_sim.sh routed

reset-bad-input:
	bash $(PROJECT_ROOT)/tests/reset/bad_input.sh

.PHONY: scan-check scan-bad-input

scan-check:
	bash $(PROJECT_ROOT)/checks/scan_shift.sh

scan-bad-input:
	bash $(PROJECT_ROOT)/tests/scan/bad_input.sh

.PHONY: power-ratio power-bad-input

power-ratio:
	bash $(PROJECT_ROOT)/checks/power_ratio.sh

power-bad-input:
	bash $(PROJECT_ROOT)/checks/power_bad_input.sh

# Review bench on both netlists: it is an extra bench, which the sign-off
# command runs at RTL alone.
.PHONY: review-check review-check-synth review-check-routed review-bad-input

review-check: review-check-synth review-check-routed

review-check-synth:
	bash $(PROJECT_ROOT)/checks/review_gates.sh synth

review-check-routed:
	bash $(PROJECT_ROOT)/checks/review_gates.sh routed

review-bad-input:
	bash $(PROJECT_ROOT)/tests/bench/gates_bad_input.sh
