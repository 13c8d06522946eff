# ------------------------------------------------------------------------------
# finish.mk   Fill, final database, GDS and routed picture
# ------------------------------------------------------------------------------

FILL_DECAP         ?= 0
GDS_ALLOW_UNROUTED ?= 0
ROUTED_IMAGE       ?= doc/figures/routed.png

KIT_DIR     := $(FLOW_HOME)/platforms/asap7
KIT_TECH    := $(KIT_DIR)/KLayout/asap7.lyt
KIT_LAYOUTS := $(foreach flavour,L R SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# The kit ships no layout for its fake memories. They are streamed as empty
# cells with their LEF outline, which sign-off takes as black boxes.
BLACK_BOXES := fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64 fakeregfile_32x46

export FILL_DECAP

# A database copied in from elsewhere is finished without rebuilding the
# stages before it by marking it old, for example
# make BUILD=DIR -o DIR/6_eco.odb GDS_ALLOW_UNROUTED=1 final gds.
.PHONY: final gds routed-image

final:        $(BUILD)/6_final.odb
gds:          $(BUILD)/6_final.gds
routed-image: $(ROUTED_IMAGE)

# ------------------------------------------------------------------------------
# Input stamps
# ------------------------------------------------------------------------------

$(BUILD)/6_final.stamp: $(BUILD)/6_patch.odb FORCE
	$(call stamp,$< flow/finish.tcl $(COMMON_FILES),FILL_DECAP=$(FILL_DECAP))

$(BUILD)/6_gds.stamp: $(BUILD)/6_final.odb FORCE
	$(call stamp,$(BUILD)/6_final.def $(BUILD)/6_final.lefs scripts/def2gds.py,GDS_ALLOW_UNROUTED=$(GDS_ALLOW_UNROUTED) $(BLACK_BOXES))

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.lefs &: $(BUILD)/6_final.stamp | $(REPORTS) $(LOGS)
	@echo "finish     FILL_DECAP=$(FILL_DECAP)"
	@/usr/bin/time -f "%e s" -o $(LOGS)/6_final.time \
	  $(OPENROAD_RUN) flow/finish.tcl > $(LOGS)/6_final.log 2>&1 || { tail -20 $(LOGS)/6_final.log; exit 1; }

# A placed test database has no signal routing, and the stream refuses it
# unless GDS_ALLOW_UNROUTED=1 is given.
$(BUILD)/6_final.gds: $(BUILD)/6_gds.stamp | $(REPORTS) $(LOGS)
	@echo "gds"
	@/usr/bin/time -f "%e s" -o $(LOGS)/6_gds.time \
	  $(PYTHON_EXE) scripts/def2gds.py --def $(BUILD)/6_final.def --lefs $(BUILD)/6_final.lefs \
	    --tech $(KIT_TECH) --gds $(KIT_LAYOUTS) --black-box $(BLACK_BOXES) --top $(DESIGN) \
	    --out $@ --report $(REPORTS)/6_final_gds.rpt $(if $(filter 1,$(GDS_ALLOW_UNROUTED)),--allow-unrouted) \
	    > $(LOGS)/6_gds.log 2>&1 || { grep -v '^Warning' $(LOGS)/6_gds.log | tail -20; exit 1; }

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

$(ROUTED_IMAGE): $(BUILD)/6_final.gds scripts/routed_image.py
	@mkdir -p $(dir $@)
	$(PYTHON_EXE) scripts/routed_image.py $< $@ --top $(DESIGN) --macro $(BLACK_BOXES)
