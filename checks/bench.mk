# Patched copy of the top's bench
#
# The bench in tb/ is kept as it was handed over, and reads ID 0x4D494702 and a
# four-bit ANGLES_TAKEN. The design reads ID 0x4D494703 and ANGLES_TAKEN [28:24]
# (Interface, Registers), so every run of that bench uses a copy under
# BENCH_BUILD with tests/tb/mig_engine_tb.patch applied: the new expectations
# and the tests of the five-bit count. The copy is remade when either changes.
BENCH_BUILD ?= $(PROJECT_ROOT)/build/tb
BENCH_PATCH  = $(PROJECT_ROOT)/tests/tb/mig_engine_tb.patch
BENCH_COPY   = $(BENCH_BUILD)/mig_engine_tb.sv

.PHONY: bench-sources

bench-sources: $(BENCH_COPY)

$(BENCH_COPY): $(PROJECT_ROOT)/tb/mig_engine_tb.sv $(BENCH_PATCH)
	rm -rf $(BENCH_BUILD)
	mkdir -p $(BENCH_BUILD)
	cp $< $(BENCH_BUILD)/mig_engine_tb.sv.orig
	patch -p2 --no-backup-if-mismatch -o $@.tmp $(BENCH_BUILD)/mig_engine_tb.sv.orig < $(BENCH_PATCH)
	rm $(BENCH_BUILD)/mig_engine_tb.sv.orig
	mv $@.tmp $@
