# Whole sign-off of both levels and the project's own checks

.PHONY: signoff signoff-slice signoff-engine

# extra options of the sign-off runs, such as --record or --release
SIGNOFF_ARGS ?=

signoff-slice:
	signoff run signoff/slice.toml -j $(NUM_CORES) $(SIGNOFF_ARGS)

# The top's level check reads the slice's run, so the slice goes first.
signoff-engine:
	signoff run signoff/engine.toml -j $(NUM_CORES) $(SIGNOFF_ARGS)

SIGNOFF_STEPS = signoff-slice signoff-engine scan-check reset-check flat-checks \
                slice-floorplan-check engine-floorplan-check slice-spares-routed engine-spares-routed \
                power-ratio review-check review-bad-input

# Build every view first and stop if that fails; then run every step even after
# one fails, and fail at the end if any did.
signoff:
	@start=$$(date +%s); \
	echo "signoff: views"; \
	$(MAKE) --no-print-directory views || { echo "signoff: views FAIL, nothing signed off"; exit 1; }; \
	failed=0; summary=; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "signoff: $$step"; begin=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then result=pass; else result=FAIL; failed=$$((failed + 1)); fi; \
	    line=$$(printf 'signoff: %-22s %-4s %5d s' $$step $$result $$(($$(date +%s) - begin))); \
	    echo "$$line"; summary="$$summary$$line\n"; \
	done; \
	printf "\nsignoff: steps\n$$summary"; \
	echo "signoff: $$failed failed, $$(($$(date +%s) - start)) s in all, at commit $$(git rev-parse --short HEAD)"; \
	test $$failed -eq 0
