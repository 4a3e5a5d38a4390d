# OWN CHECKS
# What signoff does not judge, run on every level's signed-off layout. Each check fails on a miss or on a
# missing input. own-checks runs them all, each whatever the others gave, and fails if any failed.
.PHONY: own-checks check-flat-timing check-clocks check-cells check-ir check-xprop check-scan

# The clock targets are judged on the arrivals that the flat timing session has just written.
own-checks:
	@failed=0; \
	$(PYTHON) scripts/flat_timing.py || failed=1; \
	$(PYTHON) scripts/clock_targets.py || failed=1; \
	$(OPENROAD_PY) scripts/cell_targets.py || failed=1; \
	$(PYTHON) scripts/ir_sum.py --threads $(THREADS) || failed=1; \
	$(PYTHON) scripts/xprop_sim.py || failed=1; \
	$(PYTHON) scripts/scan_shift_sim.py || failed=1; \
	exit $$failed

check-flat-timing:
	$(PYTHON) scripts/flat_timing.py

check-clocks:
	$(PYTHON) scripts/clock_targets.py --run

check-cells:
	$(OPENROAD_PY) scripts/cell_targets.py

check-ir:
	$(PYTHON) scripts/ir_sum.py --threads $(THREADS)

check-xprop:
	$(PYTHON) scripts/xprop_sim.py

check-scan:
	$(PYTHON) scripts/scan_shift_sim.py

# FULL SIGN-OFF
# Every level to GDS from a clean checkout, then signoff whole on each and the own checks. Hours long.
# The two partitions are built side by side once the coder outline exists, and each is judged while the
# top is built. The top is judged last, since its levels check reads the partitions' verdicts. Each
# level's make runs its stages one at a time, as when it is called alone.
SIGNOFF_LEVELS := coder_part rate_part matane_lane
PARTITION_SIGNOFF_JOBS := 2
.PHONY: signoff layouts signoff-levels layout-outline $(addprefix layout-,$(SIGNOFF_LEVELS)) $(addprefix signoff-,$(SIGNOFF_LEVELS))

layouts: layout-matane_lane

layout-outline:
	$(MAKE) -j1 --no-print-directory LEVEL=coder_part floorplan

layout-coder_part layout-rate_part: layout-%: layout-outline
	$(MAKE) -j1 --no-print-directory LEVEL=$* final routed-views

layout-matane_lane: layout-coder_part layout-rate_part
	$(MAKE) -j1 --no-print-directory LEVEL=matane_lane final

# A level that fails leaves its status for the summary and lets the other levels go on.
signoff-coder_part signoff-rate_part: signoff-%: layout-%
	signoff run signoff/$*.toml -j $(PARTITION_SIGNOFF_JOBS) > build/signoff_$*.log 2>&1; echo $$? > build/signoff_$*.status

signoff-matane_lane: layout-matane_lane signoff-coder_part signoff-rate_part
	signoff run signoff/matane_lane.toml > build/signoff_matane_lane.log 2>&1; echo $$? > build/signoff_matane_lane.status

signoff-levels: $(addprefix signoff-,$(SIGNOFF_LEVELS))

signoff:
	@mkdir -p build
	@rm -f $(foreach level,$(SIGNOFF_LEVELS),build/signoff_$(level).status)
	$(MAKE) -j3 --no-print-directory signoff-levels
	@failed=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  echo "$$level: $$(tail -n 1 build/signoff_$$level.log)"; \
	  [ "$$(cat build/signoff_$$level.status)" = 0 ] || failed=1; \
	done; \
	$(MAKE) --no-print-directory own-checks || failed=1; \
	exit $$failed
