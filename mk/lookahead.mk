# ------------------------------------------------------------------------------
# lookahead.mk   Lookahead test on release 1.3's loader and the mended one
# ------------------------------------------------------------------------------

.PHONY: lookahead-tests lookahead-trees lookahead-old lookahead-old-cases lookahead-new lookahead-width16

LOOKAHEAD_DIR    := build/lookahead
LOOKAHEAD_WIDTH  :=
LOOKAHEAD_CASES  := tests/cases/lookahead
LOOKAHEAD_GEN    := $(LOOKAHEAD_CASES)/gen_lookahead.py
LOOKAHEAD_PATCH  := $(LOOKAHEAD_CASES)/release_1_3_loader.patch
LOOKAHEAD_COPY   := $(PYTHON_EXE) tests/cases/lookahead/design_copy.py
LOOKAHEAD_RUN    := +test=lookahead
LOOKAHEAD_TREES  := release_1_3 mended
LOOKAHEAD_FAILED := expected symbol_lost 1 and packet_dropped 0
LOOKAHEAD_ENTRY  := $(notdir $(wildcard $(LOOKAHEAD_CASES)/*entry*))
LOOKAHEAD_DROP   := $(notdir $(wildcard $(LOOKAHEAD_CASES)/drop_*))

# Copies of rtl/, tb/ and design.json, the release 1.3 one with the loader
# patch. A copy's design.json names its own sources and the lookahead run
# alone, and its configuration is sign-off's with that design.json. git apply
# must not see the project's repository above the copy.
#
# With LOOKAHEAD_WIDTH set, each copy's top takes that IFFT_WIDTH as its
# default, since sign-off's bench may not override parameters, and the copy's
# bench reads cases written for that width from the copy. The repository's
# cases stay at the top's own width. The case names must be the repository's,
# as the checks below list them from there.
lookahead-trees:
	@for tree in $(LOOKAHEAD_TREES); do \
	  folder=$(LOOKAHEAD_DIR)/$$tree; \
	  rm -rf $$folder && mkdir -p $$folder && cp -r rtl tb design.json $$folder/ || exit 1; \
	  $(LOOKAHEAD_COPY) --source $$folder/design.json --prefix $$folder --run '$(LOOKAHEAD_RUN)' \
	    --out $$folder/design_lookahead.json || exit 1; \
	  sed 's|^design *= *"design.json"|design   = "'$$folder'/design_lookahead.json"|' $(SIGNOFF_CONFIG) \
	    > $$folder/$(DESIGN).toml; \
	  grep -q '^design *= *"'$$folder'/design_lookahead.json"' $$folder/$(DESIGN).toml \
	    || { echo "Error: $(SIGNOFF_CONFIG) names no design.json to replace"; exit 1; }; \
	done
	@cd $(LOOKAHEAD_DIR)/release_1_3 && GIT_CEILING_DIRECTORIES=$(abspath $(LOOKAHEAD_DIR)) \
	  git apply --verbose $(abspath $(LOOKAHEAD_PATCH)) \
	  || { echo "Error: $(LOOKAHEAD_PATCH) does not apply"; exit 1; }
ifneq ($(LOOKAHEAD_WIDTH),)

# Top's width default
	@for tree in $(LOOKAHEAD_TREES); do \
	  top=$(LOOKAHEAD_DIR)/$$tree/rtl/$(DESIGN).sv; \
	  sed -i 's/^\(  parameter int IFFT_WIDTH = \)[0-9][0-9]*$$/\1$(LOOKAHEAD_WIDTH)/' $$top; \
	  [ "$$(grep -c 'parameter int IFFT_WIDTH' $$top)" = 1 ] \
	    && grep -q '^  parameter int IFFT_WIDTH = $(LOOKAHEAD_WIDTH)$$' $$top \
	    || { echo "Error: $$top has no single IFFT_WIDTH default to set"; exit 1; }; \
	done

# Case folder of the bench and its design file
	@for tree in $(LOOKAHEAD_TREES); do \
	  folder=$(LOOKAHEAD_DIR)/$$tree; cases=$$folder/tests/cases; \
	  bench=$$folder/tb/$(DESIGN)_tb.sv; design=$$folder/design_lookahead.json; \
	  sed -i 's|{"tests/cases/", name, "/"}|{"'$$cases'/", name, "/"}|' $$bench; \
	  [ "$$(grep -c 'tests/cases' $$bench)" = 1 ] && grep -qF '{"'$$cases'/", name, "/"}' $$bench \
	    || { echo "Error: $$bench has no single case folder to move"; exit 1; }; \
	  sed -i 's|^\( *\)"tests/cases"\(,*\)$$|\1"'$$cases'"\2|' $$design; \
	  ! grep -qF '"tests/cases"' $$design && grep -qF '"'$$cases'"' $$design \
	    || { echo "Error: $$design names no single case folder to move"; exit 1; }; \
	done

# Cases at the new width. Each case's output must differ from the
# repository's, or the width did not reach the generator.
	@names=$$(cd $(LOOKAHEAD_CASES) && ls -d */ | tr -d /); \
	[ -n "$$names" ] || { echo "Error: $(LOOKAHEAD_CASES) holds no cases"; exit 1; }; \
	for tree in $(LOOKAHEAD_TREES); do \
	  folder=$(LOOKAHEAD_DIR)/$$tree; cases=$$folder/tests/cases/lookahead; \
	  $(PYTHON_EXE) $(LOOKAHEAD_GEN) --width $(LOOKAHEAD_WIDTH) --out $$cases > $$folder/cases.log 2>&1 \
	    || { cat $$folder/cases.log; echo "Error: $(LOOKAHEAD_GEN) --width $(LOOKAHEAD_WIDTH) failed"; exit 1; }; \
	  [ "$$(cd $$cases && ls -d */ | tr -d /)" = "$$names" ] \
	    || { echo "Error: $$cases holds other cases than $(LOOKAHEAD_CASES)"; exit 1; }; \
	  for name in $$names; do \
	    diff -I '^//' $(LOOKAHEAD_CASES)/$$name/expected.hex $$cases/$$name/expected.hex > /dev/null; \
	    [ $$? = 1 ] || { echo "Error: $$cases/$$name/expected.hex is missing or as in $(LOOKAHEAD_CASES)"; exit 1; }; \
	  done; \
	  echo "$$folder: IFFT_WIDTH $(LOOKAHEAD_WIDTH), $$(echo $$names | wc -w) cases in $$cases"; \
	done
endif

# Release 1.3 must fail on STATUS, with packet_dropped set by a packet that
# a later command of the lookahead would have taken
lookahead-old: lookahead-trees
	@folder=$(LOOKAHEAD_DIR)/release_1_3; \
	if $(SIGNOFF) run $$folder/$(DESIGN).toml --only design,bench -j $(THREADS) --out $$folder/signoff \
	    > $$folder/signoff.log 2>&1; then \
	  cat $$folder/signoff.log; echo "FAIL: the lookahead test passed release 1.3's loader"; exit 1; \
	fi; \
	log=$$folder/signoff/bench/run.test=lookahead.log; \
	if grep -q '^PASS  *design' $$folder/signoff.log && grep -q '^BENCH FAIL' $$log \
	    && grep -q '$(LOOKAHEAD_FAILED)' $$log; then \
	  grep -m 3 '^ERROR' $$log; \
	  echo "PASS: the lookahead test rejects release 1.3's loader"; \
	else \
	  tail -20 $$folder/signoff.log; \
	  echo "FAIL: release 1.3 failed other than by packet_dropped on a lookahead packet"; exit 1; \
	fi

# The same run past its error limit: every case that loads a later entry
# must fail on release 1.3 with packet_dropped set, and every drop case must
# run there with no error, as on the mended loader.
lookahead-old-cases: lookahead-old
	@folder=$(LOOKAHEAD_DIR)/release_1_3; log=$$folder/every_case.log; \
	command="$$(sed 's/+test=lookahead/& +max_errors=1000000/' $$folder/signoff/bench/run.test=lookahead.log.cmd)"; \
	bash -c "$$command" > $$log 2>&1; \
	grep -q '^BENCH FAIL' $$log || { tail -20 $$log; echo "FAIL: the run on every case gave no verdict"; exit 1; }; \
	expected="lookahead/($$(echo $(LOOKAHEAD_ENTRY) | tr ' ' '|'))[: ]"; missed=""; \
	for name in $(LOOKAHEAD_ENTRY); do \
	  grep -q "^ERROR.*lookahead/$$name: STATUS [0-3][2367abef][0-9a-f] once.*$(LOOKAHEAD_FAILED)" $$log \
	    || missed="$$missed $$name"; \
	done; \
	for name in $(LOOKAHEAD_DROP); do \
	  grep -q "\] case lookahead/$$name:" $$log || missed="$$missed $$name"; \
	done; \
	other=$$(grep '^ERROR' $$log | grep -c -v -E "$$expected"); \
	if [ -n "$(LOOKAHEAD_ENTRY)" ] && [ -n "$(LOOKAHEAD_DROP)" ] && [ -z "$$missed" ] && [ "$$other" = 0 ]; then \
	  echo "PASS: release 1.3 drops the packet in all $(words $(LOOKAHEAD_ENTRY)) entry cases and passes the $(words $(LOOKAHEAD_DROP)) drop cases"; \
	else \
	  grep '^ERROR' $$log | grep -v -E "$$expected" | head -5; \
	  echo "FAIL: release 1.3 did not fail every entry case alone ($$other other errors, cases missed:$${missed:- none})"; exit 1; \
	fi

lookahead-new: lookahead-trees
	@folder=$(LOOKAHEAD_DIR)/mended; \
	if $(SIGNOFF) run $$folder/$(DESIGN).toml --only design,bench -j $(THREADS) --out $$folder/signoff \
	    > $$folder/signoff.log 2>&1 && grep -q '^PASS  *bench' $$folder/signoff.log; then \
	  grep '^PASS  *bench' $$folder/signoff.log; \
	  echo "PASS: the lookahead test passes on the mended loader"; \
	else \
	  tail -20 $$folder/signoff.log; \
	  echo "FAIL: the lookahead test fails on the mended loader"; exit 1; \
	fi

lookahead-tests: lookahead-old-cases lookahead-new

# The same comparison at IFFT_WIDTH 16, in its own folder. Not part of ci.
lookahead-width16:
	@$(MAKE) --no-print-directory lookahead-tests LOOKAHEAD_DIR=build/lookahead16 LOOKAHEAD_WIDTH=16
