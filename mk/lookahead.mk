# ------------------------------------------------------------------------------
# lookahead.mk   Lookahead test on release 1.3's loader and the mended one
# ------------------------------------------------------------------------------

.PHONY: lookahead-tests lookahead-trees lookahead-old lookahead-old-cases lookahead-new

LOOKAHEAD_DIR    := build/lookahead
LOOKAHEAD_PATCH  := tests/cases/lookahead/release_1_3_loader.patch
LOOKAHEAD_COPY   := $(PYTHON_EXE) tests/cases/lookahead/design_copy.py
LOOKAHEAD_RUN    := +test=lookahead
LOOKAHEAD_TREES  := release_1_3 mended
LOOKAHEAD_FAILED := expected symbol_lost 1 and packet_dropped 0
LOOKAHEAD_ENTRY  := $(notdir $(wildcard tests/cases/lookahead/*entry*))
LOOKAHEAD_DROP   := $(notdir $(wildcard tests/cases/lookahead/drop_*))

# Copies of rtl/, tb/ and design.json, the release 1.3 one with the loader
# patch. A copy's design.json names its own sources and the lookahead run
# alone, and its configuration is sign-off's with that design.json. git apply
# must not see the project's repository above the copy.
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
