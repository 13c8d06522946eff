# ------------------------------------------------------------------------------
# ring_reset.mk   Twiddle request across ring resets
# ------------------------------------------------------------------------------

.PHONY: late-sync late-sync-selftest late-sync-netlist ring-reset-stimulus-selftest

LATE_SYNC_DIR := build/late_sync
LATE_SYNC     := $(PYTHON_EXE) scripts/late_sync.py --jobs 4
LATE_NETLIST  ?= $(BUILD)/views/$(DESIGN).v

# Each synchronizer on time and late
late-sync:
	@mkdir -p $(LATE_SYNC_DIR)
	$(LATE_SYNC) --root . --work $(LATE_SYNC_DIR)/rtl

late-sync-netlist: $(LATE_NETLIST)
	@mkdir -p $(LATE_SYNC_DIR)
	$(LATE_SYNC) --root . --netlist $(LATE_NETLIST) --work $(LATE_SYNC_DIR)/netlist

# The mask one flip-flop shallower must fail, in the runs where the toggle's
# synchronizer resolves late and the mask's on time, and only there
LATE_SHALLOW := tests/cases/late_sync/shallow_mask.patch

late-sync-selftest:
	rm -rf $(LATE_SYNC_DIR)/shallow
	mkdir -p $(LATE_SYNC_DIR)/shallow
	cp -r design.json rtl tb tests $(LATE_SYNC_DIR)/shallow/
	cd $(LATE_SYNC_DIR)/shallow && GIT_CEILING_DIRECTORIES=$(abspath $(LATE_SYNC_DIR)) git apply $(abspath $(LATE_SHALLOW))
	@if $(LATE_SYNC) --root $(LATE_SYNC_DIR)/shallow --work $(LATE_SYNC_DIR)/late_shallow \
	    > $(LATE_SYNC_DIR)/late_shallow.log 2>&1; then \
	  cat $(LATE_SYNC_DIR)/late_shallow.log; echo "FAIL: the sweep passed a mask one flip-flop shallower"; exit 1; \
	fi
	@grep -E '^[0-9]+ +[0-9.]+ ' $(LATE_SYNC_DIR)/late_shallow.log | awk '{ print $$3, $$5 }' | sort | uniq -c
	@echo "PASS: the late-synchronizer sweep rejects a mask one flip-flop shallower"

# A ring reset with clk_core stopped must be rejected as stimulus. The bench
# binary is the one that signoff-function built.
RING_BENCH := build/signoff/function/bench/obj/bench

ring-reset-stimulus-selftest:
	@test -x $(RING_BENCH) || { echo "FAIL: no bench binary at $(RING_BENCH), run make signoff-function"; exit 1; }
	@mkdir -p $(LATE_SYNC_DIR)
	@$(RING_BENCH) +verilator+seed+1 +test=reset_ring +stop_core_in_ring_reset +period_ns=0.94118 \
	  > $(LATE_SYNC_DIR)/stimulus_selftest.log 2>&1; \
	  grep -E '^(ERROR|BENCH)' $(LATE_SYNC_DIR)/stimulus_selftest.log
	@grep -q 'clk_core must run through every ring reset' $(LATE_SYNC_DIR)/stimulus_selftest.log \
	  && grep -q '^BENCH FAIL' $(LATE_SYNC_DIR)/stimulus_selftest.log \
	  || { echo "FAIL: a ring reset with clk_core stopped was not rejected"; exit 1; }
	@echo "PASS: the stimulus check rejected a ring reset with clk_core stopped"
