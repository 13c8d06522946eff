# ------------------------------------------------------------------------------
# signoff.mk   Sign-off run and the own checks on the final layout
# ------------------------------------------------------------------------------

.PHONY: signoff own-checks own-summary own-checks-selftest own-selftest-slvt own-selftest-uplink \
        own-selftest-sdc own-selftest-abstract own-shift_hops own-selftest-shift-hops \
        own-selftest-gate-copies

# FINAL_ODB can name a copy of an earlier database to run the own checks
# without the flow, for example make own-checks FINAL_ODB=/path/to/4_place.odb.
# The sign-off run itself always reads the files that its configuration names.
FINAL_ODB     ?= $(BUILD)/6_final.odb
FLOORPLAN_ODB ?= $(BUILD)/2_floorplan.odb
SCAN_CHAINS   ?= $(BUILD)/scan_chains.txt
SELFTEST_ODB  ?= $(BUILD)/4_place.odb
OWN_WORK      ?= $(BUILD)/own_checks
OWN_SELFTEST  ?= $(BUILD)/selftest
OWN_SUMMARY   ?= build/signoff/own_checks.txt
SIGNOFF_OUT   ?= build/signoff/full
SIGNOFF_ARGS  ?=
SIGNOFF_JOBS  ?= $(THREADS)

SDC_MODES     := constraints/func.sdc constraints/shift.sdc
CLOCK_CORNERS := slow typical fast
CLOCK_MODES   := func shift

# The clock check and the abstract check (mk/views.mk) read the parasitics
# that the sign-off run extracted from the final layout, one SPEF for each
# corner, so they run after that run.
# FINAL_CLOCK_PARASITICS=placement estimates them instead.
FINAL_CLOCK_PARASITICS ?= spef
SPEF_slow              := $(SIGNOFF_OUT)/parasitics/SS.spef
SPEF_typical           := $(SIGNOFF_OUT)/parasitics/TT.spef
SPEF_fast              := $(SIGNOFF_OUT)/parasitics/FF.spef

CLOCK_RUNS    := $(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),clock_skew_$(corner)_$(mode)))
ABSTRACT_RUNS := $(foreach mode,func shift,$(foreach corner,SS FF,abstract_$(mode)_$(corner)))
OWN_NAMES     := floorplan scan_flush fourstate $(CLOCK_RUNS) slvt_share uplink_stages sdc_clocks crossing_order \
                 shift_hops gate_copies $(ABSTRACT_RUNS)

# ------------------------------------------------------------------------------
# Status of one check
# ------------------------------------------------------------------------------

# Every check writes one row to $(OWN_WORK)/status and never stops the others.
# A failed check whose name is a row of signoff/pending is shown as OPEN.
define own_run
	@mkdir -p $(OWN_WORK)/status
	@rm -f $(OWN_WORK)/status/$(1)
	@{ $(2); } > $(OWN_WORK)/$(1).log 2>&1; status=$$?; \
	  detail="$$(grep -v '^[[:space:]]*$$' $(OWN_WORK)/$(1).log | tail -1 | cut -c1-120)"; \
	  if [ $$status -eq 0 ]; then verdict=PASS; \
	  elif grep -qs '^$(1)[[:space:]]' signoff/pending; then verdict=OPEN; \
	  else verdict=FAIL; fi; \
	  printf '%-24s %-6s %s\n' $(1) $$verdict "$$detail" > $(OWN_WORK)/status/$(1); \
	  cat $(OWN_WORK)/status/$(1); \
	  [ $$verdict != FAIL ]
endef

# A check without a row did not run, which counts as a failure.
define own_summary
	@mkdir -p $(dir $(OWN_SUMMARY))
	@{ echo "Own checks on $(FINAL_ODB)"; echo; \
	  printf '%-24s %-6s %s\n' check result detail; \
	  for name in $(1); do \
	    if [ -f $(OWN_WORK)/status/$$name ]; then cat $(OWN_WORK)/status/$$name; \
	    else printf '%-24s %-6s %s\n' $$name FAIL "did not run"; fi; \
	  done; } > $(OWN_SUMMARY)
	@echo; cat $(OWN_SUMMARY)
	@! awk 'NR > 3 && $$2 == "FAIL" { found = 1 } END { exit !found }' $(OWN_SUMMARY)
endef

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The clock and shift-hop checks read the run's parasitics, so they follow
# it. OWN_JOBS runs the others beside the sign-off run.
OWN_JOBS  ?= 1
OWN_LATE  := $(CLOCK_RUNS) shift_hops
OWN_EARLY := $(filter-out $(OWN_LATE),$(OWN_NAMES))

signoff: $(BUILD)/6_final.gds $(BUILD)/6_final.odb
	@$(MAKE) --no-print-directory views
	@rm -rf $(OWN_WORK)/status
	-@$(MAKE) --no-print-directory -j$(OWN_JOBS) -k own-signoff_run $(addprefix own-,$(OWN_EARLY))
	-@$(MAKE) --no-print-directory -j$(OWN_JOBS) -k $(addprefix own-,$(OWN_LATE))
	$(call own_summary,signoff_run $(OWN_NAMES))

# The summary alone, from the rows that checks run one by one have left
own-summary:
	$(call own_summary,signoff_run $(OWN_NAMES))

own-checks:
	@rm -rf $(OWN_WORK)/status
	-@$(MAKE) --no-print-directory -j1 -k $(addprefix own-,$(OWN_NAMES))
	$(call own_summary,$(OWN_NAMES))

# The command exits 0 on SIGNOFF OPEN as well, so the row takes its verdict line.
own-signoff_run:
	@mkdir -p $(OWN_WORK)/status
	@$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) > $(OWN_WORK)/signoff_run.log 2>&1; \
	  status=$$?; verdict_line="$$(grep '^SIGNOFF ' $(OWN_WORK)/signoff_run.log | tail -1)"; \
	  case "$$status $$verdict_line" in \
	    "0 SIGNOFF PASS"*) verdict=PASS ;; \
	    "0 SIGNOFF OPEN"*) verdict=OPEN ;; \
	    *) verdict=FAIL ;; \
	  esac; \
	  printf '%-24s %-6s %s\n' signoff_run $$verdict "$${verdict_line:-exit $$status, no verdict line}" \
	    > $(OWN_WORK)/status/signoff_run; \
	  cat $(OWN_WORK)/status/signoff_run; \
	  [ $$verdict != FAIL ]

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

own-floorplan: $(FINAL_ODB)
	$(call own_run,floorplan,FLOORPLAN_ODB=$(FLOORPLAN_ODB) PLACED_ODB=$(FINAL_ODB) \
	  $(OPENROAD_RUN) scripts/check_floorplan.tcl)

own-scan_flush: $(FINAL_ODB)
	$(call own_run,scan_flush,mkdir -p $(OWN_WORK)/scan && \
	  SCAN_ODB=$(FINAL_ODB) SCAN_NETLIST=$(OWN_WORK)/scan/$(DESIGN)_scan.v \
	    $(OPENROAD_RUN) scripts/scan_netlist.tcl && \
	  $(PYTHON_EXE) scripts/scan_flush.py --netlist $(OWN_WORK)/scan/$(DESIGN)_scan.v \
	    --chains $(SCAN_CHAINS) --work $(OWN_WORK)/scan/flush)

own-fourstate: $(FINAL_ODB)
	$(call own_run,fourstate,$(MAKE) --no-print-directory fourstate FOURSTATE_ODB=$(FINAL_ODB))

own-clock_skew_%: $(FINAL_ODB)
	$(call own_run,clock_skew_$*,CLOCK_ODB=$(FINAL_ODB) CLOCK_CORNER=$(word 1,$(subst _, ,$*)) \
	  CLOCK_MODE=$(word 2,$(subst _, ,$*)) CLOCK_PARASITICS=$(FINAL_CLOCK_PARASITICS) \
	  CLOCK_SPEF=$(SPEF_$(word 1,$(subst _, ,$*))) $(CLOCK_LIMITS) \
	  $(OPENROAD_RUN) scripts/clock_skew.tcl)

own-slvt_share: $(FINAL_ODB)
	$(call own_run,slvt_share,CHECK_ODB=$(FINAL_ODB) $(OPENROAD_RUN) scripts/check_slvt.tcl)

own-uplink_stages: $(FINAL_ODB)
	$(call own_run,uplink_stages,CHECK_ODB=$(FINAL_ODB) $(OPENROAD_RUN) scripts/check_uplink.tcl)

# Copies of a clock gate with their gate's sources, and SRAM clock pins
# below their RTL gate, never a copy, as sign-off's rtl check needs.
own-gate_copies: $(FINAL_ODB)
	$(call own_run,gate_copies,CHECK_ODB=$(FINAL_ODB) CHECK_REF_ODB=$(FLOORPLAN_ODB) \
	  $(OPENROAD_RUN) scripts/check_gate_copies.tcl)

own-sdc_clocks: $(FINAL_ODB)
	$(call own_run,sdc_clocks,$(PYTHON_EXE) scripts/check_sdc_clocks.py --odb $(FINAL_ODB) \
	  --work $(OWN_WORK)/sdc_clocks $(SDC_MODES))

own-crossing_order:
	$(call own_run,crossing_order,$(MAKE) --no-print-directory crossing-order)

# Shift hold at both corners on the sign-off SPEF. The sign-off view of the
# constraints must clock every register and time every scan hop.
SHIFT_HOPS = HOPS_ODB=$(FINAL_ODB) $(OPENROAD_RUN) scripts/check_shift_hops.tcl

own-shift_hops: $(FINAL_ODB)
	$(call own_run,shift_hops,HOPS_CHAINS=$(SCAN_CHAINS) HOPS_CORNER=slow HOPS_SPEF=$(SPEF_slow) $(SHIFT_HOPS) && \
	  HOPS_CHAINS=$(SCAN_CHAINS) HOPS_CORNER=fast HOPS_SPEF=$(SPEF_fast) $(SHIFT_HOPS))

# ------------------------------------------------------------------------------
# Self-tests
# ------------------------------------------------------------------------------

own-checks-selftest: check-floorplan-selftest scan-flush-selftest check-clocks-selftest \
                     fourstate-selftest own-selftest-slvt own-selftest-uplink own-selftest-sdc \
                     crossing-order-selftest own-selftest-abstract own-selftest-shift-hops \
                     own-selftest-gate-copies

# The check must name each fault that break_gate_copies.tcl plants in a
# copy of the final database (the copies exist only after the tree).
own-selftest-gate-copies: $(FINAL_ODB)
	@mkdir -p $(OWN_SELFTEST)
	@CHECK_ODB=$(FINAL_ODB) BROKEN_ODB=$(OWN_SELFTEST)/gate_copies_broken.odb \
	  BROKEN_FAULTS=$(OWN_SELFTEST)/gate_copies_faults.txt \
	  $(OPENROAD_RUN) scripts/break_gate_copies.tcl > $(OWN_SELFTEST)/gate_copies_break.log 2>&1 \
	  || { tail -20 $(OWN_SELFTEST)/gate_copies_break.log; exit 1; }
	@if CHECK_ODB=$(OWN_SELFTEST)/gate_copies_broken.odb CHECK_REF_ODB=$(FLOORPLAN_ODB) \
	    $(OPENROAD_RUN) scripts/check_gate_copies.tcl > $(OWN_SELFTEST)/gate_copies_check.log 2>&1; then \
	  echo "FAIL: check_gate_copies passed a broken copy"; exit 1; \
	fi
	@while IFS= read -r fault; do \
	  grep -qF "FAIL  $$fault" $(OWN_SELFTEST)/gate_copies_check.log \
	    || { tail -20 $(OWN_SELFTEST)/gate_copies_check.log; echo "FAIL: check_gate_copies missed $$fault"; exit 1; }; \
	done < $(OWN_SELFTEST)/gate_copies_faults.txt
	@grep '^FAIL' $(OWN_SELFTEST)/gate_copies_check.log
	@echo "PASS: check_gate_copies rejected the three planted faults"

# The check must fail on a copy with about half of its cells swapped to SLVT.
own-selftest-slvt: $(SELFTEST_ODB)
	@mkdir -p $(OWN_SELFTEST)
	@CHECK_ODB=$(SELFTEST_ODB) BROKEN_ODB=$(OWN_SELFTEST)/slvt_broken.odb \
	  $(OPENROAD_RUN) scripts/break_slvt.tcl > $(OWN_SELFTEST)/slvt_break.log 2>&1 \
	  || { tail -20 $(OWN_SELFTEST)/slvt_break.log; exit 1; }
	@if CHECK_ODB=$(OWN_SELFTEST)/slvt_broken.odb $(OPENROAD_RUN) scripts/check_slvt.tcl \
	    > $(OWN_SELFTEST)/slvt_check.log 2>&1; then \
	  echo "FAIL: check_slvt passed a layout with about half SLVT"; exit 1; \
	elif grep -q '^FAIL  slvt_share .* SLVT of' $(OWN_SELFTEST)/slvt_check.log; then \
	  grep '^FAIL' $(OWN_SELFTEST)/slvt_check.log; \
	  echo "PASS: check_slvt rejected the SLVT-heavy copy"; \
	else \
	  tail -20 $(OWN_SELFTEST)/slvt_check.log; echo "FAIL: check_slvt self-test ended before the count"; exit 1; \
	fi

# The check must name each of the four faults that break_uplink.tcl plants.
UPLINK_FAULTS := 'ul_out_data\[5\]: 1 stages' 'ul_out_data\[9\]: 3 stages' \
                 'ul_out_data\[13\]: .* D: 2 sources' 'ul_out_valid: .* D: valid path holds 0 reset'

own-selftest-uplink: $(SELFTEST_ODB)
	@mkdir -p $(OWN_SELFTEST)
	@CHECK_ODB=$(SELFTEST_ODB) BROKEN_ODB=$(OWN_SELFTEST)/uplink_broken.odb \
	  $(OPENROAD_RUN) scripts/break_uplink.tcl > $(OWN_SELFTEST)/uplink_break.log 2>&1 \
	  || { tail -20 $(OWN_SELFTEST)/uplink_break.log; exit 1; }
	@if CHECK_ODB=$(OWN_SELFTEST)/uplink_broken.odb $(OPENROAD_RUN) scripts/check_uplink.tcl \
	    > $(OWN_SELFTEST)/uplink_check.log 2>&1; then \
	  echo "FAIL: check_uplink passed a broken uplink"; exit 1; \
	fi
	@for fault in $(UPLINK_FAULTS); do \
	  grep -q "^FAIL  $$fault" $(OWN_SELFTEST)/uplink_check.log \
	    || { tail -20 $(OWN_SELFTEST)/uplink_check.log; echo "FAIL: check_uplink missed $$fault"; exit 1; }; \
	done
	@grep '^FAIL' $(OWN_SELFTEST)/uplink_check.log
	@echo "PASS: check_uplink rejected all four planted faults"

# Each bad case must fail with its own finding, and the good case must pass.
SDC_BAD_CASES := false_path:'cuts clk_core -> clk_div4  \[OpenSTA' \
                 hold_cut:'(hold only) cuts clk_div2 -> clk_core  \[OpenSTA' \
                 clock_groups:'separates clk_core from clk_div2,clk_div4  \[OpenSTA' \
                 port_cut:'cuts clk_core -> clk_div4  \[OpenSTA' \
                 multicycle:'names no RTL enable' \
                 unread:'set_clock_gating_check is not read'

own-selftest-sdc: $(SELFTEST_ODB)
	@mkdir -p $(OWN_SELFTEST)/sdc_clocks
	@for case in $(SDC_BAD_CASES); do \
	  name=$${case%%:*}; finding=$${case#*:}; log=$(OWN_SELFTEST)/sdc_$$name.log; \
	  if $(PYTHON_EXE) scripts/check_sdc_clocks.py --odb $(SELFTEST_ODB) --work $(OWN_SELFTEST)/sdc_clocks \
	      tests/cases/sdc_bad/$$name.sdc > $$log 2>&1; then \
	    echo "FAIL: check_sdc_clocks passed tests/cases/sdc_bad/$$name.sdc"; exit 1; \
	  elif grep -q -- "$$finding" $$log; then \
	    grep -m 1 -- "$$finding" $$log; \
	  else \
	    tail -20 $$log; echo "FAIL: check_sdc_clocks failed $$name.sdc without the expected finding"; exit 1; \
	  fi; \
	done
	@$(PYTHON_EXE) scripts/check_sdc_clocks.py --odb $(SELFTEST_ODB) --work $(OWN_SELFTEST)/sdc_clocks \
	  tests/cases/sdc_good/multicycle.sdc > $(OWN_SELFTEST)/sdc_good.log 2>&1 \
	  || { tail -20 $(OWN_SELFTEST)/sdc_good.log; echo "FAIL: check_sdc_clocks rejected a multicycle path that names its enable"; exit 1; }
	@tail -1 $(OWN_SELFTEST)/sdc_good.log
	@echo "PASS: check_sdc_clocks rejected six bad constraint files and passed the good one"

# The check must fail with the clock gates' SE held at 1, as R12 read shift
# mode, and on a chain file with two flops of chain 0 swapped, and pass on
# the committed constraints. All three read the fast corner.
SHIFT_HOPS_FAST = HOPS_CORNER=fast HOPS_SPEF=$(SPEF_fast) $(SHIFT_HOPS)

own-selftest-shift-hops: $(FINAL_ODB)
	@mkdir -p $(OWN_SELFTEST)
	@if HOPS_CHAINS=$(SCAN_CHAINS) HOPS_SDC=tests/cases/shift_hops/gate_se_held.sdc $(SHIFT_HOPS_FAST) \
	    > $(OWN_SELFTEST)/shift_hops_gates.log 2>&1; then \
	  echo "FAIL: check_shift_hops passed with the gates' SE held at 1"; exit 1; \
	elif grep -q '^FAIL  shift_hops  fast  [1-9][0-9]* register clock pins without a clock' $(OWN_SELFTEST)/shift_hops_gates.log; then \
	  grep '^FAIL' $(OWN_SELFTEST)/shift_hops_gates.log; \
	else \
	  tail -20 $(OWN_SELFTEST)/shift_hops_gates.log; echo "FAIL: check_shift_hops self-test ended before the count"; exit 1; \
	fi
	@awk '$$1 == 0 && $$2 == 2 { $$2 = 3; print; next } $$1 == 0 && $$2 == 3 { $$2 = 2; print; next } { print }' \
	  $(SCAN_CHAINS) > $(OWN_SELFTEST)/shift_hops_swapped.txt
	@if HOPS_CHAINS=$(OWN_SELFTEST)/shift_hops_swapped.txt $(SHIFT_HOPS_FAST) \
	    > $(OWN_SELFTEST)/shift_hops_swapped.log 2>&1; then \
	  echo "FAIL: check_shift_hops passed a chain file with two flops swapped"; exit 1; \
	elif grep -q '^FAIL  shift_hops  fast  0 register clock pins without a clock, 3 of' $(OWN_SELFTEST)/shift_hops_swapped.log; then \
	  grep '^FAIL' $(OWN_SELFTEST)/shift_hops_swapped.log; \
	else \
	  tail -20 $(OWN_SELFTEST)/shift_hops_swapped.log; echo "FAIL: check_shift_hops missed the swapped flops"; exit 1; \
	fi
	@HOPS_CHAINS=$(SCAN_CHAINS) $(SHIFT_HOPS_FAST) > $(OWN_SELFTEST)/shift_hops_good.log 2>&1 \
	  || { tail -20 $(OWN_SELFTEST)/shift_hops_good.log; echo "FAIL: check_shift_hops rejected the committed constraints"; exit 1; }
	@tail -1 $(OWN_SELFTEST)/shift_hops_good.log
	@echo "PASS: check_shift_hops rejected the gates' SE held at 1 and the swapped chains, and passed the committed ones"
