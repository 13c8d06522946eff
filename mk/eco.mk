# ------------------------------------------------------------------------------
# eco.mk   Timing ECO steps on the routed database
# ------------------------------------------------------------------------------

.PHONY: eco patch

eco:   $(BUILD)/6_vt.odb
patch: $(BUILD)/6_patch.odb

ECO_FILES := flow/eco.tcl scripts/eco_route.sh flow/corners.tcl $(COMMON_FILES) constraints/func.sdc constraints/shift.sdc

# ------------------------------------------------------------------------------
# Input stamps
# ------------------------------------------------------------------------------

$(BUILD)/6_2_eco_hold_func.stamp: $(BUILD)/6_route.odb FORCE
	$(call stamp,$< $(ECO_FILES),THREADS=$(THREADS))

$(BUILD)/6_3_eco_hold_shift.stamp: $(BUILD)/6_2_eco_hold_func.odb FORCE
	$(call stamp,$< $(ECO_FILES),THREADS=$(THREADS))

$(BUILD)/6_4_eco_setup.stamp: $(BUILD)/6_3_eco_hold_shift.odb FORCE
	$(call stamp,$< $(ECO_FILES),THREADS=$(THREADS))

$(BUILD)/6_eco.stamp: $(BUILD)/6_4_eco_setup.odb FORCE
	$(call stamp,$< $(ECO_FILES),THREADS=$(THREADS))

# ------------------------------------------------------------------------------
# Steps
# ------------------------------------------------------------------------------

# A repair step first extracts its input in a session of its own, which
# writes the SPEF and no database (see flow/eco.tcl).
define eco_step
$(BUILD)/$(1).odb: $(BUILD)/$(1).stamp | $(REPORTS) $(LOGS)
	@echo "eco        $(2)"
	@ECO_STEP=extract ECO_INPUT=$(3) ECO_SPEF=6_eco_$(2).spef $(OPENROAD_RUN) flow/eco.tcl \
	  > $(LOGS)/$(1)_extract.log 2>&1 || { tail -20 $(LOGS)/$(1)_extract.log; exit 1; }
	@ECO_STEP=$(2) /usr/bin/time -f "%e s" -o $(LOGS)/$(1).time \
	  $(OPENROAD_RUN) flow/eco.tcl > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }
endef

$(eval $(call eco_step,6_2_eco_hold_func,hold_func,6_route.odb))
$(eval $(call eco_step,6_3_eco_hold_shift,hold_shift,6_2_eco_hold_func.odb))
$(eval $(call eco_step,6_4_eco_setup,setup,6_3_eco_hold_shift.odb))

# Routing of every net again, then the extraction that the views and the
# report of the routed ECO use.
$(BUILD)/6_eco.odb: $(BUILD)/6_eco.stamp | $(REPORTS) $(LOGS)
	@echo "eco        route"
	@/usr/bin/time -f "%e s" -o $(LOGS)/6_eco.time \
	  scripts/eco_route.sh $(BUILD) $(LOGS) $(OPENROAD_RUN)
	@ECO_STEP=extract ECO_INPUT=6_eco.odb ECO_SPEF=6_eco.spef ECO_REPORT=6_eco_extracted.rpt \
	  $(OPENROAD_RUN) flow/eco.tcl > $(LOGS)/6_eco_extract.log 2>&1 || { tail -20 $(LOGS)/6_eco_extract.log; exit 1; }
	@grep -h -e '^#' -e '_ps' $(REPORTS)/6_eco_extracted.rpt

# ------------------------------------------------------------------------------
# Threshold-voltage swaps
# ------------------------------------------------------------------------------

# Hold at FF in both modes, setup at SS, and hold again, each step on the
# previous one's database with the routed ECO's parasitics, which the swaps
# leave valid. The result is timed at SS and FF in both modes.
VT_FILES := flow/eco_vt.tcl flow/eco.tcl flow/corners.tcl $(COMMON_FILES) constraints/func.sdc constraints/shift.sdc
VT_STEPS := hold_func hold_shift setup hold_func hold_shift

$(BUILD)/6_vt.stamp: $(BUILD)/6_eco.odb FORCE
	$(call stamp,$< $(BUILD)/6_eco.spef $(VT_FILES),THREADS=$(THREADS))

$(BUILD)/6_vt.odb: $(BUILD)/6_vt.stamp | $(REPORTS) $(LOGS)
	@rm -f $(REPORTS)/6_vt_swaps.txt
	@input=6_eco.odb; index=1; \
	for step in $(VT_STEPS); do \
	  echo "vt         $$step"; \
	  output=6_5_vt_$$index.odb; \
	  VT_STEP=$$step VT_INPUT=$$input VT_OUTPUT=$$output \
	    $(OPENROAD_RUN) flow/eco_vt.tcl > $(LOGS)/6_5_vt_$$index.log 2>&1 \
	    || { tail -20 $(LOGS)/6_5_vt_$$index.log; exit 1; }; \
	  grep -h '^Pass' $(LOGS)/6_5_vt_$$index.log; \
	  input=$$output; index=$$((index + 1)); \
	done; \
	mv $(BUILD)/$$input $@
	@for timing in slow:func fast:func fast:shift slow:shift; do \
	  corner=$${timing%:*}; mode=$${timing#*:}; \
	  ECO_STEP=time ECO_INPUT=6_vt.odb ECO_SPEF=6_eco.spef ECO_CORNER=$$corner ECO_MODE=$$mode \
	    $(OPENROAD_RUN) flow/eco.tcl > $(LOGS)/6_vt_time_$${corner}_$$mode.log 2>&1 \
	    || { tail -20 $(LOGS)/6_vt_time_$${corner}_$$mode.log; exit 1; }; \
	done
	@grep -h -e '^#' -e '_ps' $(REPORTS)/6_eco_timed_*.rpt

# ------------------------------------------------------------------------------
# Patch: hold at FF once more, and routing of the touched nets only
# ------------------------------------------------------------------------------

# After the swaps, the grid SRAMs' and the crossing clock gates' clock pins
# are delayed towards their divided-clock drivers' arrival at SS (DR-34),
# slew at SS is repaired to 10% under the limit and clock pin slew at TT to
# 10% under sign-off's 60 ps, each step on flow/eco.tcl's extraction of its
# input; the nets on the cells that those steps add are routed
# (route_first), and hold at FF in func and in shift is repaired again with
# a margin of 15 ps on the extraction of that routed database; then the
# hold buffers' nets are routed (see flow/patch.tcl). Only nets on added
# cells are routed again. The extraction of the result, 6_patch.spef, is
# the one that the views use; the result is timed at SS and FF in both
# modes into reports/patch.
#
# A routing session that stops with DRT-1231 is run again with the reported
# pin's net unrouted too, at most this many sessions in all.
PATCH_ROUTE_ATTEMPTS := 4

PATCH_FILES := flow/patch.tcl flow/eco.tcl flow/corners.tcl $(COMMON_FILES) constraints/func.sdc constraints/shift.sdc

$(BUILD)/6_6_patch_crossing.stamp: $(BUILD)/6_vt.odb FORCE
	$(call stamp,$< $(PATCH_FILES),THREADS=$(THREADS))

$(BUILD)/6_7_patch_slew.stamp: $(BUILD)/6_6_patch_crossing.odb FORCE
	$(call stamp,$< $(PATCH_FILES),THREADS=$(THREADS))

$(BUILD)/6_7_patch_clock_slew.stamp: $(BUILD)/6_7_patch_slew.odb FORCE
	$(call stamp,$< $(PATCH_FILES),THREADS=$(THREADS))

$(BUILD)/6_7_patch_route_first.stamp: $(BUILD)/6_7_patch_clock_slew.odb FORCE
	$(call stamp,$< $(PATCH_FILES),THREADS=$(THREADS))

$(BUILD)/6_8_patch_hold_func.stamp: $(BUILD)/6_7_patch_route_first.odb FORCE
	$(call stamp,$< $(PATCH_FILES),THREADS=$(THREADS))

$(BUILD)/6_9_patch_hold_shift.stamp: $(BUILD)/6_8_patch_hold_func.odb FORCE
	$(call stamp,$< $(PATCH_FILES),THREADS=$(THREADS))

$(BUILD)/6_patch.stamp: $(BUILD)/6_9_patch_hold_shift.odb FORCE
	$(call stamp,$< $(PATCH_FILES),THREADS=$(THREADS))

define patch_step
$(BUILD)/$(1).odb: $(BUILD)/$(1).stamp | $(REPORTS) $(LOGS)
	@echo "patch      $(2)"
	@ECO_STEP=extract ECO_INPUT=$(3) ECO_SPEF=6_patch_$(2).spef $(OPENROAD_RUN) flow/eco.tcl \
	  > $(LOGS)/$(1)_extract.log 2>&1 || { tail -20 $(LOGS)/$(1)_extract.log; exit 1; }
	@PATCH_STEP=$(2) PATCH_SPEF=6_patch_$(2).spef /usr/bin/time -f "%e s" -o $(LOGS)/$(1).time \
	  $(OPENROAD_RUN) flow/patch.tcl > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }
	@grep -h -e '_ps' -e 'slew_violations' -e 'buffers_added' $(REPORTS)/6_patch_$(2).rpt
endef

$(eval $(call patch_step,6_6_patch_crossing,crossing,6_vt.odb))
$(eval $(call patch_step,6_7_patch_slew,slew,6_6_patch_crossing.odb))
$(eval $(call patch_step,6_7_patch_clock_slew,clock_slew,6_7_patch_slew.odb))
$(eval $(call patch_step,6_8_patch_hold_func,hold_func,6_7_patch_route_first.odb))
$(eval $(call patch_step,6_9_patch_hold_shift,hold_shift,6_8_patch_hold_func.odb))

# Routing of the nets without wire: $(1) the database, $(2) the step. A
# session that stops with DRT-1231 is run again with the reported pin's
# net unrouted too.
define patch_route
	@echo "patch      $(2)"
	@rm -f $(BUILD)/$(1)_unroute.txt $(LOGS)/$(1)_attempt_*.log
	@attempt=1; while :; do \
	  status=0; PATCH_STEP=$(2) PATCH_UNROUTE_PINS=$(BUILD)/$(1)_unroute.txt \
	    /usr/bin/time -f "%e s" -o $(LOGS)/$(1).time \
	    $(OPENROAD_RUN) flow/patch.tcl > $(LOGS)/$(1).log 2>&1 || status=$$?; \
	  [ $$status -eq 0 ] && break; \
	  if [ $$status -ne 3 ] || [ $$attempt -ge $(PATCH_ROUTE_ATTEMPTS) ]; then \
	    tail -20 $(LOGS)/$(1).log; echo "patch      $(2) failed (attempt $$attempt, exit $$status)"; exit 1; fi; \
	  pin=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $(LOGS)/$(1).log | head -1); \
	  if [ -z "$$pin" ]; then tail -20 $(LOGS)/$(1).log; echo "patch      $(2): DRT-1231 without a pin in the log"; exit 1; fi; \
	  echo "patch      $(2) attempt $$attempt: DRT-1231 on $$pin, its net's wire goes too"; \
	  cp $(LOGS)/$(1).log $(LOGS)/$(1)_attempt_$$attempt.log; \
	  printf '%s\n' "$$pin" >> $(BUILD)/$(1)_unroute.txt; \
	  attempt=$$((attempt + 1)); \
	done
	@grep -h -e 'nets_routed' -e 'drc_violations' $(REPORTS)/6_patch_$(2).rpt
endef

$(BUILD)/6_7_patch_route_first.odb: $(BUILD)/6_7_patch_route_first.stamp | $(REPORTS) $(LOGS)
	$(call patch_route,6_7_patch_route_first,route_first)

$(BUILD)/6_patch.odb: $(BUILD)/6_patch.stamp | $(REPORTS) $(LOGS)
	$(call patch_route,6_patch,route)
	@ECO_STEP=extract ECO_INPUT=6_patch.odb ECO_SPEF=6_patch.spef \
	  $(OPENROAD_RUN) flow/eco.tcl > $(LOGS)/6_patch_extract.log 2>&1 || { tail -20 $(LOGS)/6_patch_extract.log; exit 1; }
	@mkdir -p $(REPORTS)/patch
	@for timing in slow:func fast:func fast:shift slow:shift; do \
	  corner=$${timing%:*}; mode=$${timing#*:}; \
	  REPORT_DIR=$(REPORTS)/patch ECO_STEP=time ECO_INPUT=6_patch.odb ECO_SPEF=6_patch.spef \
	    ECO_CORNER=$$corner ECO_MODE=$$mode \
	    $(OPENROAD_RUN) flow/eco.tcl > $(LOGS)/6_patch_time_$${corner}_$$mode.log 2>&1 \
	    || { tail -20 $(LOGS)/6_patch_time_$${corner}_$$mode.log; exit 1; }; \
	done
	@grep -h -e '^#' -e '_ps' $(REPORTS)/patch/6_eco_timed_*.rpt
