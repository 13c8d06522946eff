# ------------------------------------------------------------------------------
# Makefile   Ilheus-IFFT flow, checks and sign-off
# ------------------------------------------------------------------------------

DESIGN        := ilheus_ifft
THREADS       ?= 8
IFFT_WIDTH    ?= 14
SYNTH_PERIOD  ?= 941
PLACE_DENSITY ?= 0.60
DRT_END_ITER  ?=

FLOW_HOME     ?= /opt/orfs/flow
YOSYS         ?= yosys
OPENROAD      ?= openroad
PYTHON_EXE    ?= python3

BUILD   := build/$(DESIGN)
REPORTS := $(BUILD)/reports
LOGS    := $(BUILD)/logs

export FLOW_HOME THREADS IFFT_WIDTH PLACE_DENSITY DRT_END_ITER
export BUILD_DIR   := $(BUILD)
export REPORT_DIR  := $(REPORTS)
export FLOW_DIR    := flow
export RTL_DIR     := rtl
export SDC_FILE    := constraints/func.sdc
SHIFT_SDC_FILE     := constraints/shift.sdc
export SYNTH_PERIOD_PS := $(SYNTH_PERIOD)
export TMPDIR      := /tmp

OPENROAD_RUN := $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

RTL_FILES    := $(sort $(wildcard rtl/*.sv rtl/*.svh))
COMMON_FILES := flow/common.tcl

.PHONY: all synth floorplan pdn place cts hold grt route unit-cells image congestion-image check-flow check-floorplan \
        check-floorplan-selftest checks check-clocks check-clocks-selftest \
        check-model check-model-selftest scan-flush scan-flush-selftest \
        signoff-function signoff-early ci clean FORCE
.DELETE_ON_ERROR:

all: place

synth:     $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn:       $(BUILD)/3_pdn.odb
place:     $(BUILD)/4_place.odb
cts:       $(BUILD)/5_1_cts.odb
hold:      $(BUILD)/5_cts.odb
grt:       $(BUILD)/6_1_grt.odb
route:     $(BUILD)/6_route.odb

$(BUILD) $(REPORTS) $(LOGS):
	@mkdir -p $@

# ------------------------------------------------------------------------------
# Input stamps
# ------------------------------------------------------------------------------

# A stamp holds the hashes of a stage's inputs and is rewritten only when they
# change, so a stage reruns on new content and never on a new date alone.
define stamp
	@{ sha256sum $(1); printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/1_synth.stamp: FORCE | $(BUILD)
	$(call stamp,$(RTL_FILES) flow/synth.tcl flow/abc_delay.script,IFFT_WIDTH=$(IFFT_WIDTH) SYNTH_PERIOD=$(SYNTH_PERIOD))

$(BUILD)/2_floorplan.stamp: $(BUILD)/1_synth.v FORCE
	$(call stamp,$< flow/floorplan.tcl $(COMMON_FILES),THREADS=$(THREADS))

$(BUILD)/3_pdn.stamp: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$< flow/pdn.tcl $(COMMON_FILES),THREADS=$(THREADS))

$(BUILD)/4_place.stamp: $(BUILD)/3_pdn.odb FORCE
	$(call stamp,$< flow/place.tcl flow/spares.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/report.tcl $(COMMON_FILES) $(SDC_FILE),THREADS=$(THREADS) PLACE_DENSITY=$(PLACE_DENSITY))

$(BUILD)/5_1_cts.stamp: $(BUILD)/4_place.odb FORCE
	$(call stamp,$< flow/cts.tcl $(COMMON_FILES) $(SDC_FILE),THREADS=$(THREADS))

$(BUILD)/5_2_hold.stamp: $(BUILD)/5_1_cts.odb FORCE
	$(call stamp,$< flow/hold.tcl flow/corners.tcl $(COMMON_FILES) $(SDC_FILE),THREADS=$(THREADS))

$(BUILD)/5_cts.stamp: $(BUILD)/5_2_hold.odb FORCE
	$(call stamp,$< flow/hold.tcl flow/corners.tcl $(COMMON_FILES) $(SHIFT_SDC_FILE),THREADS=$(THREADS))

$(BUILD)/6_1_grt.stamp: $(BUILD)/5_cts.odb FORCE
	$(call stamp,$< flow/route.tcl $(COMMON_FILES) $(SDC_FILE),THREADS=$(THREADS))

$(BUILD)/6_route.stamp: $(BUILD)/6_1_grt.odb FORCE
	$(call stamp,$< flow/detail_route.tcl $(COMMON_FILES),THREADS=$(THREADS) DRT_END_ITER=$(DRT_END_ITER))

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

$(BUILD)/1_synth.v: $(BUILD)/1_synth.stamp | $(REPORTS) $(LOGS)
	@echo "synth      IFFT_WIDTH=$(IFFT_WIDTH)"
	@/usr/bin/time -f "%e s" -o $(LOGS)/1_synth.time \
	  $(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.stamp | $(REPORTS) $(LOGS)
	@echo "floorplan"
	@/usr/bin/time -f "%e s" -o $(LOGS)/2_floorplan.time \
	  $(OPENROAD_RUN) flow/floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || { tail -20 $(LOGS)/2_floorplan.log; exit 1; }

$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.stamp | $(REPORTS) $(LOGS)
	@echo "pdn"
	@/usr/bin/time -f "%e s" -o $(LOGS)/3_pdn.time \
	  $(OPENROAD_RUN) flow/pdn.tcl > $(LOGS)/3_pdn.log 2>&1 || { tail -20 $(LOGS)/3_pdn.log; exit 1; }

$(BUILD)/4_place.odb: $(BUILD)/4_place.stamp | $(REPORTS) $(LOGS)
	@echo "place"
	@/usr/bin/time -f "%e s" -o $(LOGS)/4_place.time \
	  $(OPENROAD_RUN) flow/place.tcl > $(LOGS)/4_place.log 2>&1 || { tail -20 $(LOGS)/4_place.log; exit 1; }

$(BUILD)/5_1_cts.odb: $(BUILD)/5_1_cts.stamp | $(REPORTS) $(LOGS)
	@echo "cts"
	@/usr/bin/time -f "%e s" -o $(LOGS)/5_1_cts.time \
	  $(OPENROAD_RUN) flow/cts.tcl > $(LOGS)/5_1_cts.log 2>&1 || { tail -20 $(LOGS)/5_1_cts.log; exit 1; }

$(BUILD)/5_2_hold.odb: $(BUILD)/5_2_hold.stamp | $(REPORTS) $(LOGS)
	@echo "hold       func"
	@HOLD_MODE=func /usr/bin/time -f "%e s" -o $(LOGS)/5_2_hold.time \
	  $(OPENROAD_RUN) flow/hold.tcl > $(LOGS)/5_2_hold.log 2>&1 || { tail -20 $(LOGS)/5_2_hold.log; exit 1; }

$(BUILD)/5_cts.odb: $(BUILD)/5_cts.stamp | $(REPORTS) $(LOGS)
	@echo "hold       shift"
	@HOLD_MODE=shift SDC_FILE=$(SHIFT_SDC_FILE) /usr/bin/time -f "%e s" -o $(LOGS)/5_3_hold.time \
	  $(OPENROAD_RUN) flow/hold.tcl > $(LOGS)/5_3_hold.log 2>&1 || { tail -20 $(LOGS)/5_3_hold.log; exit 1; }

$(BUILD)/6_1_grt.odb: $(BUILD)/6_1_grt.stamp | $(REPORTS) $(LOGS)
	@echo "global route"
	@/usr/bin/time -f "%e s" -o $(LOGS)/6_1_grt.time \
	  $(OPENROAD_RUN) flow/route.tcl > $(LOGS)/6_1_grt.log 2>&1 || { tail -20 $(LOGS)/6_1_grt.log; exit 1; }

$(BUILD)/6_route.odb: $(BUILD)/6_route.stamp | $(REPORTS) $(LOGS)
	@echo "detailed route"
	@/usr/bin/time -f "%e s" -o $(LOGS)/6_route.time \
	  $(OPENROAD_RUN) flow/detail_route.tcl > $(LOGS)/6_route.log 2>&1 || { tail -20 $(LOGS)/6_route.log; exit 1; }

# ------------------------------------------------------------------------------
# Cells per unit
# ------------------------------------------------------------------------------

UNIT_DIR := build/unit_cells

# The synthesis script with every unit kept as a module of its own
unit-cells: $(RTL_FILES) flow/synth.tcl flow/abc_delay.script tools/unit_cells.py
	@mkdir -p $(UNIT_DIR)
	SYNTH_UNITS=1 BUILD_DIR=$(UNIT_DIR) REPORT_DIR=$(UNIT_DIR) \
	  $(YOSYS) -c flow/synth.tcl > $(UNIT_DIR)/synth.log 2>&1 || { tail -20 $(UNIT_DIR)/synth.log; exit 1; }
	$(PYTHON_EXE) tools/unit_cells.py $(UNIT_DIR)/1_synth.v | tee $(UNIT_DIR)/unit_cells.txt

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

image: doc/figures/placed.png

doc/figures/placed.png: $(BUILD)/4_place.odb scripts/placed_image.tcl scripts/placed_image.py
	@mkdir -p doc/figures
	PLACED_ODB=$(BUILD)/4_place.odb OUTLINE_FILE=$(BUILD)/placed_outline.txt \
	  $(OPENROAD_RUN) scripts/placed_image.tcl > $(LOGS)/image.log 2>&1 || { tail -20 $(LOGS)/image.log; exit 1; }
	$(PYTHON_EXE) scripts/placed_image.py $(BUILD)/placed_outline.txt $@

# Global-route demand against the M2 to M7 tracks of each gcell
CONGESTION_IMAGE ?= doc/figures/congestion.png

congestion-image: $(CONGESTION_IMAGE)

$(CONGESTION_IMAGE): $(BUILD)/6_1_grt.odb scripts/congestion_map.tcl scripts/congestion_image.py
	@mkdir -p $(dir $@)
	GRT_ODB=$(BUILD)/6_1_grt.odb MAP_FILE=$(REPORTS)/6_1_grt_congestion_map.txt \
	  $(OPENROAD_RUN) scripts/congestion_map.tcl > $(LOGS)/congestion_map.log 2>&1 || { tail -20 $(LOGS)/congestion_map.log; exit 1; }
	$(PYTHON_EXE) scripts/congestion_image.py $(REPORTS)/6_1_grt_congestion_map.txt $@

# ------------------------------------------------------------------------------
# Checks after placement
# ------------------------------------------------------------------------------

checks: check-flow check-floorplan check-floorplan-selftest scan-flush scan-flush-selftest

check-flow: $(BUILD)/4_place.odb
	$(OPENROAD_RUN) scripts/check_flow.tcl

check-floorplan: $(BUILD)/4_place.odb
	FLOORPLAN_ODB=$(BUILD)/2_floorplan.odb PLACED_ODB=$(BUILD)/4_place.odb \
	  $(OPENROAD_RUN) scripts/check_floorplan.tcl

# The check must fail on a copy with one macro flipped and one pin moved.
check-floorplan-selftest: $(BUILD)/4_place.odb
	@mkdir -p $(BUILD)/selftest
	PLACED_ODB=$(BUILD)/4_place.odb BROKEN_ODB=$(BUILD)/selftest/broken.odb \
	  $(OPENROAD_RUN) scripts/break_floorplan.tcl
	@if FLOORPLAN_ODB=$(BUILD)/2_floorplan.odb PLACED_ODB=$(BUILD)/selftest/broken.odb \
	    $(OPENROAD_RUN) scripts/check_floorplan.tcl \
	    > $(BUILD)/selftest/check.log 2>&1; then \
	  echo "FAIL: check_floorplan passed a broken floorplan"; exit 1; \
	else \
	  grep -E '^(FAIL|PASS|OPEN)' $(BUILD)/selftest/check.log; \
	  echo "PASS: check_floorplan rejected the broken floorplan"; \
	fi

# ------------------------------------------------------------------------------
# Scan flush
# ------------------------------------------------------------------------------

SCAN_DIR     := $(BUILD)/scan
SCAN_NETLIST := $(SCAN_DIR)/$(DESIGN)_scan.v
SCAN_FLUSH   := $(PYTHON_EXE) scripts/scan_flush.py --netlist $(SCAN_NETLIST) --chains $(BUILD)/scan_chains.txt

$(SCAN_NETLIST): $(BUILD)/4_place.odb scripts/scan_netlist.tcl | $(LOGS)
	@mkdir -p $(SCAN_DIR)
	SCAN_ODB=$(BUILD)/4_place.odb SCAN_NETLIST=$@ \
	  $(OPENROAD_RUN) scripts/scan_netlist.tcl > $(LOGS)/scan_netlist.log 2>&1 || { tail -20 $(LOGS)/scan_netlist.log; exit 1; }

scan-flush: $(SCAN_NETLIST)
	$(SCAN_FLUSH) --work $(SCAN_DIR)/flush

# The flush must fail with two flops of chain 5 swapped in the expected order.
scan-flush-selftest: $(SCAN_NETLIST)
	@if $(SCAN_FLUSH) --work $(SCAN_DIR)/selftest --swap 5 > $(LOGS)/scan_flush_selftest.log 2>&1; then \
	  echo "FAIL: scan_flush passed a swapped chain order"; exit 1; \
	else \
	  grep -E '^(FAIL|MISS)' $(LOGS)/scan_flush_selftest.log; \
	  echo "PASS: scan_flush rejected the swapped chain order"; \
	fi

# ------------------------------------------------------------------------------
# Clock checks
# ------------------------------------------------------------------------------

# Corner, mode, parasitics and limits can be set on the command line, for
# example make check-clocks CLOCK_CORNER=fast CLOCK_SKEW_PS=60.
CLOCK_ODB        ?= $(BUILD)/5_cts.odb
CLOCK_CORNER     ?= slow
CLOCK_MODE       ?= func
CLOCK_PARASITICS ?= placement
CLOCK_LIMITS      = CLOCK_CORE_INSERTION_PS=$(CLOCK_CORE_INSERTION_PS) \
                    CLOCK_DIVIDED_INSERTION_PS=$(CLOCK_DIVIDED_INSERTION_PS) \
                    CLOCK_SKEW_PS=$(CLOCK_SKEW_PS) CLOCK_CROSSING_PS=$(CLOCK_CROSSING_PS)

check-clocks: $(CLOCK_ODB) | $(REPORTS) $(LOGS)
	@CLOCK_ODB=$(CLOCK_ODB) CLOCK_CORNER=$(CLOCK_CORNER) CLOCK_MODE=$(CLOCK_MODE) \
	  CLOCK_PARASITICS=$(CLOCK_PARASITICS) $(CLOCK_LIMITS) \
	  $(OPENROAD_RUN) scripts/clock_skew.tcl > $(LOGS)/clock_skew.log 2>&1; status=$$?; \
	  sed -n '/^Clock arrivals/,$$p' $(LOGS)/clock_skew.log \
	    | tee $(REPORTS)/clock_skew_$(CLOCK_CORNER)_$(CLOCK_MODE).rpt; \
	  exit $$status

# The check must pass the tree at loose limits and fail, at the same limits, a
# copy with a delay chain ahead of one cur_word_q flop's clock pin, naming that
# flop in every FAIL line. The chain moves it by 250 ps, against 150 ps here.
CLOCK_LOOSE    := CLOCK_CORE_INSERTION_PS=1000 CLOCK_DIVIDED_INSERTION_PS=1000 CLOCK_SKEW_PS=1000 \
                  CLOCK_CROSSING_PS=150
CLOCK_SELFTEST ?= $(BUILD)/selftest

check-clocks-selftest: $(BUILD)/5_cts.odb
	@mkdir -p $(CLOCK_SELFTEST)
	@PLANT_ODB=$(BUILD)/5_cts.odb PLANT_OUT_ODB=$(CLOCK_SELFTEST)/clock_skew_planted.odb \
	  PLANT_NOTE=$(CLOCK_SELFTEST)/clock_skew_planted.txt \
	  $(OPENROAD_RUN) scripts/clock_skew_plant.tcl > $(CLOCK_SELFTEST)/clock_skew_plant.log 2>&1 \
	  || { tail -20 $(CLOCK_SELFTEST)/clock_skew_plant.log; exit 1; }
	@grep '^Plant:' $(CLOCK_SELFTEST)/clock_skew_plant.log
	@CLOCK_ODB=$(BUILD)/5_cts.odb $(CLOCK_LOOSE) $(OPENROAD_RUN) scripts/clock_skew.tcl \
	  > $(CLOCK_SELFTEST)/clock_skew_loose.log 2>&1 \
	  || { tail -20 $(CLOCK_SELFTEST)/clock_skew_loose.log; echo "FAIL: clock_skew rejected the tree at loose limits"; exit 1; }
	@if CLOCK_ODB=$(CLOCK_SELFTEST)/clock_skew_planted.odb $(CLOCK_LOOSE) $(OPENROAD_RUN) scripts/clock_skew.tcl \
	    > $(CLOCK_SELFTEST)/clock_skew_planted.log 2>&1; then \
	  echo "FAIL: clock_skew passed the planted delay chain"; exit 1; \
	fi
	@register="$$(cat $(CLOCK_SELFTEST)/clock_skew_planted.txt)"; log=$(CLOCK_SELFTEST)/clock_skew_planted.log; \
	  if grep -q '^clock_skew: FAIL' $$log && grep '^FAIL  clk_core/clk_div' $$log | grep -qF -- "$$register" \
	      && ! grep '^FAIL' $$log | grep -vqF -- "$$register"; then \
	    grep '^FAIL' $$log; \
	    echo "PASS: clock_skew passed the tree at loose limits and rejected the delay chain at $$register"; \
	  else \
	    tail -20 $$log; echo "FAIL: clock_skew failed the planted copy, but not on $$register alone"; exit 1; \
	  fi

# ------------------------------------------------------------------------------
# Model and sign-off
# ------------------------------------------------------------------------------

SIGNOFF        ?= signoff
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

check-model:
	python3 model/test_model.py

# The self-check must reject the model with one rounding rule broken.
check-model-selftest:
	@if python3 model/test_model.py --break > $(LOGS)/model_break.log 2>&1; then \
	  echo "FAIL: model/test_model.py passed a broken model"; exit 1; \
	else \
	  tail -1 $(LOGS)/model_break.log; \
	  echo "PASS: model/test_model.py rejected the broken model"; \
	fi

signoff-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) \
	  --out build/signoff/function

signoff-early: $(BUILD)/4_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/4_place.odb -j $(THREADS) \
	  --out build/signoff/early

ci: | $(LOGS)
	$(MAKE) signoff-function
	$(MAKE) lookahead-tests
	$(MAKE) late-sync late-sync-selftest ring-reset-stimulus-selftest
	$(MAKE) sync-train sync-train-selftest
	$(MAKE) check-model check-model-selftest
	$(MAKE) place
	$(MAKE) checks
	$(MAKE) signoff-early

clean:
	rm -rf $(BUILD)

include mk/crossing.mk

include mk/sync_train.mk

include mk/ring_reset.mk

include mk/lookahead.mk

include mk/fourstate.mk

include mk/eco.mk

include mk/finish.mk

include mk/signoff.mk

include mk/views.mk
