# ------------------------------------------------------------------------------
# views.mk   Hand-off views of the block and their own check
# ------------------------------------------------------------------------------

.PHONY: views views-build views-refresh views-rebuilt abstract-selftest own-selftest-abstract integration-figures

# FINAL_ODB, VIEW_DEF and VIEW_GDS can name copies of a finished layout, to
# build the views without the flow, for example
# make views FINAL_ODB=DIR/6_final.odb VIEW_DEF=DIR/6_final.def VIEW_GDS=DIR/6_final.gds.
VIEW_DEF ?= $(BUILD)/6_final.def
VIEW_GDS ?= $(BUILD)/6_final.gds

VIEWS_DIR     := $(BUILD)/views
VIEWS_COMMIT  := views
VIEW_MODES    := func shift
VIEW_CORNERS  := SS FF
VIEW_RUNS     := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
VIEW_SPEF_DIR := $(BUILD)/views/parasitics
VIEW_SPEFS    := $(foreach corner,SS TT FF,$(VIEW_SPEF_DIR)/$(corner).spef)

# Ports cut instead of held by case analysis, by mode
VIEW_CUT_func  :=
VIEW_CUT_shift := scan_en

# The rewritten SDCs are kept for reading, and the parasitics, which make
# would otherwise delete as intermediate files and copy again at the next
# call, rebuilding every timing abstract after them.
.SECONDARY: $(VIEW_SPEFS) $(foreach run,$(VIEW_RUNS),$(VIEWS_DIR)/sdc/$(run).sdc) \
            $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/sdc/slews_$(corner).tcl)

view_mode   = $(firstword $(subst _, ,$(1)))
view_corner = $(lastword $(subst _, ,$(1)))

VIEW_LIBS      := $(foreach run,$(VIEW_RUNS),$(VIEWS_DIR)/$(DESIGN)_$(run).lib)
VIEW_COMMITTED := $(VIEWS_DIR)/$(DESIGN).lef $(VIEW_LIBS) $(VIEWS_DIR)/$(DESIGN)_pins.csv
VIEW_FILES     := $(VIEW_COMMITTED) \
                  $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).odb $(VIEWS_DIR)/$(DESIGN).def \
                  $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).pg.v \
                  $(foreach corner,SS TT FF,$(VIEWS_DIR)/$(DESIGN)_$(corner).spef) \
                  $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc)

# One OpenROAD session at a time, since each reads the whole layout
views:
	@$(MAKE) --no-print-directory -j1 views-build
	@echo "Views in $(VIEWS_DIR):"
	@cd $(VIEWS_DIR) && ls -l $(notdir $(VIEW_FILES))

views-build: $(VIEW_FILES)

# The committed copies are refreshed from the views just built.
views-refresh: $(VIEW_COMMITTED)
	@mkdir -p $(VIEWS_COMMIT)
	cp $^ $(VIEWS_COMMIT)/

# Sign-off's rebuilt check alone, after views-refresh
views-rebuilt: $(VIEW_COMMITTED)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only rebuilt -j $(THREADS) --out build/signoff/rebuilt

# The kit has one set of extraction rules, so the three corners share the
# extraction of the patch stage, the last to change wires. Made the same way, the R12 route read
# sign-off's FF hold figures exactly. The views are then built ahead of the
# sign-off run, whose rebuilt check compares them with the committed ones.
$(VIEW_SPEF_DIR)/%.spef: $(BUILD)/6_patch.odb
	@mkdir -p $(dir $@)
	cp $(BUILD)/6_patch.spef $@

# ------------------------------------------------------------------------------
# Layout and parasitics
# ------------------------------------------------------------------------------

$(VIEWS_DIR):
	@mkdir -p $@

$(VIEWS_DIR)/$(DESIGN).gds: $(VIEW_GDS) | $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).odb: $(FINAL_ODB) | $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).def: $(VIEW_DEF) | $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN)_%.spef: $(VIEW_SPEF_DIR)/%.spef | $(VIEWS_DIR)
	cp $< $@

# The mode SDCs exactly as sign-off reads them
$(VIEWS_DIR)/$(DESIGN)_%.sdc: constraints/%.sdc | $(VIEWS_DIR)
	cp $< $@

# ------------------------------------------------------------------------------
# Abstract, netlists and pins
# ------------------------------------------------------------------------------

$(VIEWS_DIR)/$(DESIGN).lef: $(FINAL_ODB) flow/views/abstract_lef.tcl $(COMMON_FILES) | $(VIEWS_DIR) $(LOGS)
	@echo "view       LEF abstract"
	@VIEW_ODB=$(FINAL_ODB) VIEW_OUTPUT=$@ \
	  $(OPENROAD_RUN) flow/views/abstract_lef.tcl > $(LOGS)/views_lef.log 2>&1 || { tail -20 $(LOGS)/views_lef.log; exit 1; }

$(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).pg.v &: $(FINAL_ODB) flow/views/netlist.tcl $(COMMON_FILES) | $(VIEWS_DIR) $(LOGS)
	@echo "view       netlists"
	@VIEW_ODB=$(FINAL_ODB) VIEW_NETLIST=$(VIEWS_DIR)/$(DESIGN).v VIEW_PG_NETLIST=$(VIEWS_DIR)/$(DESIGN).pg.v \
	  $(OPENROAD_RUN) flow/views/netlist.tcl > $(LOGS)/views_netlist.log 2>&1 || { tail -20 $(LOGS)/views_netlist.log; exit 1; }

$(VIEWS_DIR)/$(DESIGN)_pins.csv: $(VIEW_DEF) scripts/views/pin_order.py | $(VIEWS_DIR)
	$(PYTHON_EXE) scripts/views/pin_order.py --def $< --out $@

# ------------------------------------------------------------------------------
# Timing abstracts
# ------------------------------------------------------------------------------

# The transitions that the SDC's driving cell gives each data input, in func
$(VIEWS_DIR)/sdc/slews_%.tcl: $(FINAL_ODB) $(VIEW_SPEFS) constraints/func.sdc flow/views/input_slews.tcl \
                              flow/corners.tcl $(COMMON_FILES) | $(LOGS)
	@mkdir -p $(dir $@)
	@echo "view       input transitions $*"
	@VIEW_CORNER=$* VIEW_SDC=constraints/func.sdc VIEW_ODB=$(FINAL_ODB) VIEW_SPEF=$(VIEW_SPEF_DIR)/$*.spef \
	  VIEW_OUTPUT=$@ $(OPENROAD_RUN) flow/views/input_slews.tcl > $(LOGS)/views_slews_$*.log 2>&1 \
	  || { tail -20 $(LOGS)/views_slews_$*.log; exit 1; }

# The stem is MODE_CORNER, for example func_SS.
$(VIEWS_DIR)/sdc/%.sdc: $(SDC_MODES) scripts/views/views_sdc.py $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/sdc/slews_$(corner).tcl)
	@mkdir -p $(dir $@)
	$(PYTHON_EXE) scripts/views/views_sdc.py --input-slews $(VIEWS_DIR)/sdc/slews_$(call view_corner,$*).tcl --no-load \
	  --clocks-on-source $(addprefix --free ,$(VIEW_CUT_$(call view_mode,$*))) \
	  constraints/$(call view_mode,$*).sdc $@

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DIR)/sdc/%.sdc $(FINAL_ODB) $(VIEW_SPEFS) flow/views/timing_model.tcl \
                              flow/corners.tcl $(COMMON_FILES) | $(LOGS)
	@echo "view       timing abstract $*"
	@VIEW_MODE=$(call view_mode,$*) VIEW_CORNER=$(call view_corner,$*) VIEW_SDC=$< VIEW_ODB=$(FINAL_ODB) \
	  VIEW_SPEF=$(VIEW_SPEF_DIR)/$(call view_corner,$*).spef VIEW_CUT_PORTS="$(VIEW_CUT_$(call view_mode,$*))" \
	  VIEW_OUTPUT=$@ $(OPENROAD_RUN) flow/views/timing_model.tcl > $(LOGS)/views_$*.log 2>&1 \
	  || { tail -20 $(LOGS)/views_$*.log; exit 1; }

# ------------------------------------------------------------------------------
# Own check: abstract against the flat block
# ------------------------------------------------------------------------------

# Each run times the flat block with its SPEF, and the abstract in a wrapper
# under the same budgets, and compares every port's setup and hold slack.
ABSTRACT_WORK         ?= $(OWN_WORK)/abstract
ABSTRACT_TOLERANCE_PS ?= 8

# Hold at an output may read this much better on the abstract, which holds the
# late clock-to-output only (run R12: up to 26.2 ps at SS, 14.5 ps at FF).
ABSTRACT_OUTPUT_HOLD_PS_SS ?= 30
ABSTRACT_OUTPUT_HOLD_PS_FF ?= 16

# Reset pins are bounded without clock insertion, which no arc can hold.
ABSTRACT_UNCOMPARED := core_rst_n ring_rst_n ul_rst_n

ABSTRACT_WRAPPER      = ABSTRACT_STEP=wrapper ABSTRACT_MODE=$(call view_mode,$(1)) \
                        ABSTRACT_CORNER=$(call view_corner,$(1)) ABSTRACT_WORK=$(2) \
                        ABSTRACT_LIB=$(3) ABSTRACT_LEF=$(VIEWS_DIR)/$(DESIGN).lef \
                        ABSTRACT_NETLIST=$(VIEWS_DIR)/$(DESIGN).v \
                        ABSTRACT_SLEWS=$(VIEWS_DIR)/sdc/slews_$(call view_corner,$(1)).tcl \
                        ABSTRACT_WRAPPER_SDC=tests/cases/abstract/wrapper_$(call view_mode,$(1)).sdc \
                        ABSTRACT_TOLERANCE_PS=$(ABSTRACT_TOLERANCE_PS) \
                        ABSTRACT_OUTPUT_HOLD_PS=$(ABSTRACT_OUTPUT_HOLD_PS_$(call view_corner,$(1))) \
                        ABSTRACT_UNCOMPARED="$(ABSTRACT_UNCOMPARED)" \
                        $(OPENROAD_RUN) scripts/check_abstract.tcl

# Both sides get the transitions of the specified driver at the data inputs
# and an ideal edge at the clock ports, the conditions the abstract is
# written for. The driver's own delay into the pin is the chip's to time.
$(ABSTRACT_WORK)/%/flat.sdc: $(SDC_MODES) scripts/views/views_sdc.py $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/sdc/slews_$(corner).tcl)
	@mkdir -p $(dir $@)
	$(PYTHON_EXE) scripts/views/views_sdc.py --input-slews $(VIEWS_DIR)/sdc/slews_$(call view_corner,$*).tcl \
	  $(addprefix --free ,$(VIEW_CUT_$(call view_mode,$*))) constraints/$(call view_mode,$*).sdc $@

$(ABSTRACT_WORK)/%/flat.tsv: $(ABSTRACT_WORK)/%/flat.sdc $(FINAL_ODB) $(VIEW_SPEFS) scripts/check_abstract.tcl \
                             flow/corners.tcl $(COMMON_FILES)
	@ABSTRACT_STEP=flat ABSTRACT_MODE=$(call view_mode,$*) ABSTRACT_CORNER=$(call view_corner,$*) \
	  ABSTRACT_WORK=$(dir $@) ABSTRACT_SDC=$< ABSTRACT_ODB=$(FINAL_ODB) \
	  ABSTRACT_SPEF=$(VIEW_SPEF_DIR)/$(call view_corner,$*).spef \
	  $(OPENROAD_RUN) scripts/check_abstract.tcl > $(dir $@)flat.log 2>&1 || { tail -20 $(dir $@)flat.log; exit 1; }

.SECONDARY: $(foreach run,$(VIEW_RUNS),$(ABSTRACT_WORK)/$(run)/flat.sdc $(ABSTRACT_WORK)/$(run)/flat.tsv)

own-abstract_%: $(ABSTRACT_WORK)/%/flat.tsv $(VIEWS_DIR)/$(DESIGN)_%.lib $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v \
                $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/sdc/slews_$(corner).tcl)
	$(call own_run,abstract_$*,$(call ABSTRACT_WRAPPER,$*,$(ABSTRACT_WORK)/$*,$(VIEWS_DIR)/$(DESIGN)_$*.lib))

# The check must fail on a copy of the func SS abstract with the clock-to-output
# arc of one port made 30 ps slower, and name that port.
ABSTRACT_BROKEN_PORT := m_axis_tdata[5]

own-selftest-abstract: abstract-selftest

abstract-selftest: $(ABSTRACT_WORK)/func_SS/flat.tsv $(VIEWS_DIR)/$(DESIGN)_func_SS.lib $(VIEWS_DIR)/$(DESIGN).lef \
                   $(VIEWS_DIR)/$(DESIGN).v
	@mkdir -p $(OWN_SELFTEST)/abstract
	@cp $(ABSTRACT_WORK)/func_SS/flat.tsv $(ABSTRACT_WORK)/func_SS/insertion.tcl $(OWN_SELFTEST)/abstract/
	@$(PYTHON_EXE) scripts/views/break_abstract.py --port '$(ABSTRACT_BROKEN_PORT)' --delta 30 \
	  $(VIEWS_DIR)/$(DESIGN)_func_SS.lib $(OWN_SELFTEST)/abstract/broken.lib
	@if $(call ABSTRACT_WRAPPER,func_SS,$(OWN_SELFTEST)/abstract,$(OWN_SELFTEST)/abstract/broken.lib) \
	    > $(OWN_SELFTEST)/abstract/check.log 2>&1; then \
	  echo "FAIL: check_abstract passed an abstract with a changed arc"; exit 1; \
	elif grep -qF 'FAIL  $(ABSTRACT_BROKEN_PORT) setup' $(OWN_SELFTEST)/abstract/misses.txt; then \
	  grep -F 'FAIL  $(ABSTRACT_BROKEN_PORT)' $(OWN_SELFTEST)/abstract/misses.txt; \
	  echo "PASS: check_abstract rejected the abstract with the changed arc of $(ABSTRACT_BROKEN_PORT)"; \
	else \
	  tail -20 $(OWN_SELFTEST)/abstract/check.log; \
	  echo "FAIL: check_abstract did not name $(ABSTRACT_BROKEN_PORT)"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Figures of the integration notes
# ------------------------------------------------------------------------------

# INTEGRATION_BUILD can name a finished build elsewhere (ilheus_ifft/ and
# signoff/full/ beneath it), which is only read. Point INTEGRATION_WORK away
# from it then, for the pin load sessions' outputs.
INTEGRATION_BUILD ?= build
INTEGRATION_WORK  ?= $(INTEGRATION_BUILD)/$(DESIGN)/integration
INTEGRATION_RUN   ?=
INTEGRATION_ARGS  ?=
INTEGRATION_VIEWS  = $(INTEGRATION_BUILD)/$(DESIGN)/views

# The build's files are named in the recipe, not as prerequisites, so that
# make never rebuilds a view inside a finished build.
integration-figures:
	@test -n "$(INTEGRATION_RUN)" || { echo "Error: INTEGRATION_RUN names the run, for example INTEGRATION_RUN=R24"; exit 1; }
	@mkdir -p $(INTEGRATION_WORK)
	@for corner in SS FF; do \
	  echo "pin loads  $$corner"; \
	  PORTS_STEP=flat PORTS_CORNER=$$corner PORTS_WORK=$(INTEGRATION_WORK) \
	    PORTS_ODB=$(INTEGRATION_BUILD)/$(DESIGN)/6_final.odb PORTS_SPEF=$(INTEGRATION_VIEWS)/parasitics/$$corner.spef \
	    PORTS_SLEWS=$(INTEGRATION_VIEWS)/sdc/slews_$$corner.tcl \
	    $(OPENROAD_RUN) scripts/port_loads.tcl > $(INTEGRATION_WORK)/port_loads_flat_$$corner.log 2>&1 \
	    || { tail -5 $(INTEGRATION_WORK)/port_loads_flat_$$corner.log; exit 1; }; \
	  PORTS_STEP=abstract PORTS_CORNER=$$corner PORTS_WORK=$(INTEGRATION_WORK) \
	    PORTS_LIB=$(INTEGRATION_VIEWS)/$(DESIGN)_func_$$corner.lib PORTS_LEF=$(INTEGRATION_VIEWS)/$(DESIGN).lef \
	    PORTS_NETLIST=$(INTEGRATION_VIEWS)/$(DESIGN).v \
	    $(OPENROAD_RUN) scripts/port_loads.tcl > $(INTEGRATION_WORK)/port_loads_abstract_$$corner.log 2>&1 \
	    || { tail -5 $(INTEGRATION_WORK)/port_loads_abstract_$$corner.log; exit 1; }; \
	  tail -1 $(INTEGRATION_WORK)/port_loads_abstract_$$corner.log; \
	done
	@$(PYTHON_EXE) scripts/integration_figures.py --build $(INTEGRATION_BUILD) --run $(INTEGRATION_RUN) \
	  --ports $(INTEGRATION_WORK) $(INTEGRATION_ARGS) > $(INTEGRATION_WORK)/figures.rst
	@cat $(INTEGRATION_WORK)/figures.rst
