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
