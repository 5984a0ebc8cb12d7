# KIT-UPDATE ECO
# Runs on the frozen routed database and writes only under ECO_DIR. Stages are kept by the
# contents of their inputs, as in the Makefile, with logs and times in ECO_DIR.
export ECO_DIR ?= build/eco
export KIT_DIR ?= build/kit
KIT_FILES = $(KIT_DIR)/sg13g2_tech.lef $(KIT_DIR)/dont_use.txt $(KIT_DIR)/rcx/IHP_rcx_patterns.rules \
            $(wildcard $(KIT_DIR)/setRC.tcl)
KIT_COMMON = $(COMMON) flow/kit.tcl flow/spef_scale.tcl flow/sdc_parasitics.tcl $(KIT_FILES)
KIT_OPENROAD = THREADS=$(NUM_CORES) $(OPENROAD)
# The frozen design is built first: its GDS is a prerequisite, and its stages are kept by
# the contents of their inputs, so that a built frozen design is only checked. A database of
# an earlier run whose stage hashes no longer match the scripts is kept as it stands with
# make -o $(FLOW_DIR)/final.gds. The updated kit (make kit) comes first too.
FROZEN_DB = $(FLOW_DIR)/final.odb

# $(call kit_stage,NAME,INPUTS,COMMAND)
define kit_stage
	@mkdir -p $(ECO_DIR)
	@key=$$(sha256sum $(2) | sha256sum | cut -c1-16); \
	if [ -f $@ ] && [ "$$(cat $@.sha 2>/dev/null)" = "$$key" ]; then \
	  echo "$(1): inputs unchanged, $@ kept"; \
	else \
	  rm -f $@.sha; start=$$(date +%s); \
	  { $(3); } 2>&1 | tee $(ECO_DIR)/$(1).log && \
	  echo "$(1) took $$(( $$(date +%s) - start )) s" | tee -a $(ECO_DIR)/$(1).log $(ECO_DIR)/times.log && \
	  echo $$key > $@.sha; \
	fi
endef

.PHONY: kit-eco kit-eco-report kit-eco-report-negative
kit-eco: $(ECO_DIR)/final.gds

# Extraction of the frozen wires, with the platform's rules and with the updated ones.
$(ECO_DIR)/frozen_slow.spef: $(FLOW_DIR)/final.gds $(KIT_DIR)/manifest.txt FORCE
	@test -f $(FROZEN_DB) || { echo "kit-eco: frozen database $(FROZEN_DB) missing" >&2; exit 1; }
	$(call kit_stage,kit_eco_extract,$(FROZEN_DB) flow/kit_eco_extract.tcl $(KIT_COMMON), \
	  ECO_DB=$(FROZEN_DB) ECO_SPEF=$(ECO_DIR)/frozen_platform \
	    ECO_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules \
	    $(KIT_OPENROAD) flow/kit_eco_extract.tcl && \
	  ECO_DB=$(FROZEN_DB) ECO_SPEF=$(ECO_DIR)/frozen $(KIT_OPENROAD) flow/kit_eco_extract.tcl)

$(ECO_DIR)/kit_eco_placed.odb: $(ECO_DIR)/frozen_slow.spef FORCE
	$(call kit_stage,kit_eco_place,$(FROZEN_DB) $< flow/kit_eco.tcl flow/kit_eco_keep.tcl flow/kit_eco_clock.tcl \
	  flow/spef_drop_nets.py $(ECO_DIR)/frozen_fast.spef $(KIT_COMMON),$(KIT_OPENROAD) flow/kit_eco.tcl)

$(ECO_DIR)/kit_eco_routed.odb: $(ECO_DIR)/kit_eco_placed.odb FORCE
	$(call kit_stage,kit_eco_route,$< flow/kit_eco_route.tcl $(KIT_COMMON),$(KIT_OPENROAD) flow/kit_eco_route.tcl)

# Repair rounds on the wires extracted with the updated rules, each from a fresh extraction,
# with only the touched nets rerouted (flow/kit_eco_repair.sh).
$(ECO_DIR)/kit_eco_repaired.odb: $(ECO_DIR)/kit_eco_routed.odb FORCE
	$(call kit_stage,kit_eco_repair,$< flow/kit_eco_repair.sh flow/kit_eco_repair.tcl flow/kit_eco_extract.tcl \
	  flow/kit_eco_clock_check.tcl flow/kit_eco_clock.tcl flow/spef_drop_nets.py $(KIT_COMMON),NUM_CORES=$(NUM_CORES) flow/kit_eco_repair.sh)

# Delay cells for the register inputs that the rounds leave under their hold margin, on a
# fresh extraction of the repaired database (flow/kit_eco_hold.tcl).
$(ECO_DIR)/kit_eco_hold.odb: $(ECO_DIR)/kit_eco_repaired.odb FORCE
	$(call kit_stage,kit_eco_hold,$< flow/kit_eco_hold.tcl flow/kit_eco_extract.tcl flow/spef_drop_nets.py $(KIT_COMMON), \
	  ECO_DB=$< ECO_SPEF=$(ECO_DIR)/hold_before $(KIT_OPENROAD) flow/kit_eco_extract.tcl && \
	  ECO_SPEF=$(ECO_DIR)/hold_before $(KIT_OPENROAD) flow/kit_eco_hold.tcl)

$(ECO_DIR)/final.odb: $(ECO_DIR)/kit_eco_hold.odb FORCE
	$(call kit_stage,kit_eco_finish,$< flow/kit_eco_finish.tcl $(KIT_COMMON),$(KIT_OPENROAD) flow/kit_eco_finish.tcl)

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb FORCE
	$(call kit_stage,kit_eco_gds,$< flow/gds.sh,FLOW_DIR=$(ECO_DIR) flow/gds.sh)

# Extracted timing of the result in both modes, and the clock trees per domain.
kit-eco-report: $(ECO_DIR)/final.gds
	ECO_DB=$(ECO_DIR)/final.odb ECO_SPEF=$(ECO_DIR)/final $(KIT_OPENROAD) flow/kit_eco_extract.tcl \
	  2>&1 | tee $(ECO_DIR)/kit_eco_extract_final.log
	status=0; \
	for mode in func shift; do \
	  MODE=$$mode ECO_DB=$(ECO_DIR)/final.odb ECO_SPEF=$(ECO_DIR)/final $(KIT_OPENROAD) flow/kit_eco_report.tcl \
	    2>&1 | tee $(ECO_DIR)/kit_eco_report_$$mode.log || status=1; \
	done; \
	CORNERS=typ ECO_DB=$(ECO_DIR)/final.odb ECO_SPEF=$(ECO_DIR)/final $(KIT_OPENROAD) flow/kit_eco_report.tcl \
	  2>&1 | tee $(ECO_DIR)/kit_eco_report_typ.log || status=1; \
	for corner in slow fast; do \
	  CLOCK_DB=$(ECO_DIR)/final.odb CLOCK_RULES=$(KIT_DIR)/rcx/IHP_rcx_patterns.rules CORNER=$$corner \
	    $(KIT_OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(ECO_DIR)/clock_report_$$corner.log || status=1; \
	done; \
	exit $$status

# The report must reject the frozen database, which holds the banned cells.
kit-eco-report-negative: $(ECO_DIR)/frozen_slow.spef
	@if CORNERS=typ ECO_DB=$(FROZEN_DB) ECO_SPEF=$(ECO_DIR)/frozen $(KIT_OPENROAD) flow/kit_eco_report.tcl \
	  > $(ECO_DIR)/kit_eco_report_negative.log 2>&1; then \
	  echo "kit-eco-report-negative: the frozen database passed, FAIL"; exit 1; \
	fi; grep -E '^banned final total|^kit ECO report' $(ECO_DIR)/kit_eco_report_negative.log && \
	  echo "kit-eco-report-negative: rejected, PASS"

# NET KEEPING
# The landing procedures on boxes of known outcome, and on three broken copies that the test
# must reject: a partial cover taken as whole, a mirrored pin not flipped, a pin without landings kept.
.PHONY: kit-eco-keep-test kit-eco-keep-test-negative
kit-eco-keep-test:
	tclsh tests/unit/kit_eco_keep_test.tcl

KEEP_MUTANTS = 's/if {!$$inside} { return 0 }/if {0} { return 0 }/' \
  's/MX   { lappend boxes \[list \[expr {$$ox + $$x0}\] \[expr {$$oy - $$y1}\]/MX   { lappend boxes [list [expr {$$ox + $$x0}] [expr {$$oy + $$y0 - 0}]/' \
  's/if {!\[llength $$landings\]} { return 0 }/if {0} { return 0 }/'
kit-eco-keep-test-negative:
	@mkdir -p build/kit_eco_keep_negative
	@status=0; index=0; for mutant in $(KEEP_MUTANTS); do \
	  index=$$((index + 1)); copy=build/kit_eco_keep_negative/mutant_$$index.tcl; \
	  sed "$$mutant" flow/kit_eco_keep.tcl > $$copy; \
	  if cmp -s $$copy flow/kit_eco_keep.tcl; then echo "mutant $$index: no change made, FAIL"; status=1; continue; fi; \
	  if KEEP_SCRIPT=$$copy tclsh tests/unit/kit_eco_keep_test.tcl > $$copy.log 2>&1; then \
	    echo "mutant $$index: passed the test, FAIL"; status=1; \
	  else echo "mutant $$index: rejected ($$(grep -c '^FAIL' $$copy.log) failures), PASS"; fi; \
	done; exit $$status
