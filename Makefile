SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export FLOW_DIR ?= build/flow
# The kit-update ECO's folder and the updated kit's (flow/kit.mk, flow/kit_eco.mk).
export ECO_DIR ?= build/eco
export KIT_DIR ?= build/kit
export NUM_CORES := 8
ORFS_WORK := $(CURDIR)/$(FLOW_DIR)/orfs
ORFS_NETLIST := $(ORFS_WORK)/results/ihp-sg13g2/wsb/base/1_2_yosys.v
OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_CORES)
# ORFS is called through a plain name so that make -n prints the synthesis step instead of running it.
ORFS_MAKE := make

# SOURCES
ifeq ($(RTL_FILES),)
  ifneq ($(wildcard design.json),)
    RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
  else
    RTL_FILES := $(shell cat build/rtl/FILES 2>/dev/null)
  endif
endif
COMMON := flow/settings.tcl flow/util.tcl flow/wsb.sdc

# CONTENT HASHES
# Every stage target is visited on each run. Its recipe hashes the contents of the stage's
# inputs, the previous stage's output among them, and runs the stage only when that hash
# differs from the one kept beside the output. Dates play no part.
# $(call stage,NAME,INPUTS,COMMAND)
define stage
	@mkdir -p $(FLOW_DIR)
	@key=$$(sha256sum $(2) | sha256sum | cut -c1-16); \
	if [ -f $@ ] && [ "$$(cat $@.sha 2>/dev/null)" = "$$key" ]; then \
	  echo "$(1): inputs unchanged, $@ kept"; \
	else \
	  rm -f $@.sha; start=$$(date +%s); \
	  { $(3); } 2>&1 | tee $(FLOW_DIR)/$(1).log && \
	  echo "$(1) took $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_DIR)/$(1).log $(FLOW_DIR)/times.log && \
	  echo $$key > $@.sha; \
	fi
endef

.PHONY: all synth floorplan scan pdn global-place place reports ci-flow check-floorplan \
        check-floorplan-negative ci model bench cts global-route route eco antenna-eco finish FORCE
all: place

# SYNTHESIS
synth: $(FLOW_DIR)/synth.v

$(FLOW_DIR)/synth.v: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL file list in design.json or build/rtl/FILES" >&2; exit 1; }
	$(call stage,synth,$(RTL_FILES) flow/config.mk flow/cell_count.awk, \
	  rm -rf $(ORFS_WORK) && \
	  $(ORFS_MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
	    RTL_FILES="$(RTL_FILES)" $(ORFS_NETLIST) && \
	  cp $(ORFS_NETLIST) $@ && \
	  cp $(ORFS_WORK)/reports/ihp-sg13g2/wsb/base/synth_stat.txt $(FLOW_DIR)/synth_stat.txt && \
	  awk -f flow/cell_count.awk $(FLOW_DIR)/synth_stat.txt > $(FLOW_DIR)/synth_cells.rpt && \
	  cat $(FLOW_DIR)/synth_cells.rpt)

# FLOORPLAN, SCAN AND POWER GRID
floorplan: $(FLOW_DIR)/2_floorplan.odb
scan: $(FLOW_DIR)/3_scan_replace.odb
pdn: $(FLOW_DIR)/4_pdn.odb

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/synth.v FORCE
	$(call stage,floorplan,$< flow/floorplan.tcl $(COMMON),$(OPENROAD) flow/floorplan.tcl)

$(FLOW_DIR)/3_scan_replace.odb: $(FLOW_DIR)/2_floorplan.odb FORCE
	$(call stage,scan_replace,$< flow/scan_replace.tcl $(COMMON),$(OPENROAD) flow/scan_replace.tcl)

$(FLOW_DIR)/4_pdn.odb: $(FLOW_DIR)/3_scan_replace.odb FORCE
	$(call stage,pdn,$< flow/pdn.tcl $(COMMON),$(OPENROAD) flow/pdn.tcl)

# PLACEMENT
global-place: $(FLOW_DIR)/5_1_global_place.odb
place: $(FLOW_DIR)/5_place.odb reports

$(FLOW_DIR)/5_1_global_place.odb: $(FLOW_DIR)/4_pdn.odb FORCE
	$(call stage,global_place,$< flow/global_place.tcl $(COMMON),$(OPENROAD) flow/global_place.tcl)

$(FLOW_DIR)/5_place.odb: $(FLOW_DIR)/5_1_global_place.odb FORCE
	$(call stage,place,$< flow/place.tcl $(COMMON),$(OPENROAD) flow/place.tcl)

reports: $(FLOW_DIR)/place.png

$(FLOW_DIR)/place.png: $(FLOW_DIR)/5_place.odb FORCE
	$(call stage,report_place,$< flow/report_place.tcl flow/draw_placement.py $(COMMON), \
	  $(OPENROAD) flow/report_place.tcl && \
	  $(PYTHON_EXE) flow/draw_placement.py $(FLOW_DIR)/place_shapes.txt $@)

# CHECKS
# The flow check reads the SDC once for each mode.
ci-flow: $(FLOW_DIR)/5_1_global_place.odb
	for mode in func shift; do \
	  MODE=$$mode PLACED_DB=$< $(OPENROAD) scripts/check_flow.tcl 2>&1 | tee $(FLOW_DIR)/check_flow_$$mode.log \
	    || exit 1; \
	done

check-floorplan: $(FLOW_DIR)/5_place.odb
	PLACED_DB=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/check_floorplan.log

check-floorplan-negative: $(FLOW_DIR)/5_place.odb
	scripts/check_floorplan_negative.sh $< $(FLOW_DIR)/negative

# OTHER TARGETS
ci:
	scripts/ci.sh

model:
	$(MAKE) -C model

bench:
	@test -x tb/run.sh || { echo "tb/run.sh is missing" >&2; exit 1; }
	tb/run.sh

# CLOCK TREE, ROUTING AND FINISH
cts: $(FLOW_DIR)/6_cts.odb
global-route: $(FLOW_DIR)/7_global_route.odb
route: $(FLOW_DIR)/8_route.odb
eco: $(FLOW_DIR)/9_eco.odb
antenna-eco: $(FLOW_DIR)/9_antenna.odb
finish: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/6_cts.odb: $(FLOW_DIR)/5_place.odb FORCE
	$(call stage,cts,$< flow/cts.tcl $(COMMON),$(OPENROAD) flow/cts.tcl)

$(FLOW_DIR)/7_global_route.odb: $(FLOW_DIR)/6_cts.odb FORCE
	$(call stage,global_route,$< flow/global_route.tcl flow/macro_diodes.tcl $(COMMON),$(OPENROAD) flow/global_route.tcl)

$(FLOW_DIR)/8_route.odb: $(FLOW_DIR)/7_global_route.odb FORCE
	$(call stage,detail_route,$< flow/detail_route.tcl $(COMMON),$(OPENROAD) flow/detail_route.tcl)

# Post-route repair on extracted parasitics, with only the touched nets rerouted, in rounds
# that each start from a fresh extraction (flow/eco.sh).
$(FLOW_DIR)/9_eco.odb: $(FLOW_DIR)/8_route.odb FORCE
	$(call stage,eco,$< flow/eco.sh flow/eco_extract.tcl flow/spef_scale.tcl flow/eco.tcl flow/sdc_parasitics.tcl $(COMMON),flow/eco.sh)

# Antenna margin on the routed design (flow/antenna_eco.tcl): a diode beside each gate within
# a tenth of its antenna limit, and those nets routed again.
$(FLOW_DIR)/9_antenna.odb: $(FLOW_DIR)/9_eco.odb FORCE
	$(call stage,antenna_eco,$< flow/antenna_eco.tcl $(COMMON),$(OPENROAD) flow/antenna_eco.tcl)

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/9_antenna.odb FORCE
	$(call stage,finish,$< flow/finish.tcl $(COMMON),$(OPENROAD) flow/finish.tcl)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb FORCE
	$(call stage,gds,$< flow/gds.sh,flow/gds.sh)

# SIGN-OFF
# The sign-off command judges the final database, GDS and netlists of the frozen design
# (wsb) and of the kit-update ECO (wsb_eco); the own checks beside each measure what it does
# not: the floorplan targets, the clock trees per domain and the scan chains of the frozen
# design, and the banned cells, the frozen layout and the clock trees of the ECO.
# make signoff builds what is missing of both, from synthesis on; make -j2 signoff runs the
# frozen design's sign-off while the ECO is built. Each half runs its sign-off and every own
# check whatever the others give, and writes one line for each to build/signoff_NAME.status.
# make signoff runs both halves whatever one half gives, and ends with a summary of both
# (scripts/signoff_summary.sh), whose status is that of the whole.
# Two sign-off runs side by side have been ended by the out-of-memory killer, so each half's
# `signoff run` waits for a lock (build/signoff.lock): under make -j2 the ECO's sign-off starts
# only when the frozen design's has ended.
.PHONY: signoff signoff-wsb signoff-eco report-final check-final clock-report clock-report-negative scan-sim-final
# The runs record their figures in runs/signoff.csv; SIGNOFF_ARGS= leaves them as they are.
SIGNOFF_ARGS ?= --record
SIGNOFF_WSB_ARGS ?= $(SIGNOFF_ARGS)
SIGNOFF_ECO_ARGS ?= $(SIGNOFF_ARGS)
WSB_OWN_CHECKS := report-final check-final clock-report scan-sim-final xprop-sim antenna-strict
ECO_OWN_CHECKS := check-banned check-frozen-layout kit-eco-report antenna-strict-eco

signoff:
	@rm -f build/signoff_wsb.status build/signoff_wsb_eco.status
	-@$(MAKE) -k signoff-wsb signoff-eco
	@scripts/signoff_summary.sh build/signoff_wsb.status build/signoff_wsb_eco.status

# $(call signoff_half,NAME,SIGNOFF OPTIONS,OWN CHECKS)
define signoff_half
	@mkdir -p build
	@status_file=build/signoff_$(1).status; : > $$status_file; status=0; \
	flock build/signoff.lock signoff run signoff/$(1).toml $(2) 2>&1 | tee build/signoff_$(1).log || status=1; \
	verdict=$$(grep -E '^SIGNOFF ' build/signoff_$(1).log | tail -1); \
	case "$$verdict" in "SIGNOFF PASS "*) ;; *) status=1 ;; esac; \
	echo "$(1) sign-off: $$([ $$status = 0 ] && echo PASS || echo FAIL): $${verdict:-no verdict line}" >> $$status_file; \
	for check in $(3); do \
	  if $(MAKE) $$check; then result=PASS; else result=FAIL; status=1; fi; \
	  echo "$(1) own check $$check: $$result" >> $$status_file; \
	done; \
	cat $$status_file; exit $$status
endef

signoff-wsb: $(FLOW_DIR)/final.gds $(TB_NEXT)
	$(call signoff_half,wsb,-D flow=$(FLOW_DIR) $(SIGNOFF_WSB_ARGS),$(WSB_OWN_CHECKS))

signoff-eco: $(ECO_DIR)/final.gds $(TB_NEXT)
	$(call signoff_half,wsb_eco,-D flow=$(FLOW_DIR) -D eco=$(ECO_DIR) -D kit=$(KIT_DIR) $(SIGNOFF_ECO_ARGS),$(ECO_OWN_CHECKS))

# ANTENNAS IN THE GDS
# Sign-off's antenna check and the kit's deck both pass a gate whose diode or driver joins it
# only through a higher metal, and OpenROAD's checks do not see the metal and gates inside the
# SRAMs. scripts/antenna_strict.sh runs a stricter run-time copy of the kit's deck on the
# whole GDS (about half an hour); scripts/antenna_strict_negative.sh shows it failing.
.PHONY: antenna-strict antenna-strict-eco antenna-strict-negative
antenna-strict: $(FLOW_DIR)/final.gds
	scripts/antenna_strict.sh $< wsb build/antenna_strict/wsb

antenna-strict-eco: $(ECO_DIR)/final.gds
	scripts/antenna_strict.sh $< wsb build/antenna_strict/wsb_eco

antenna-strict-negative:
	scripts/antenna_strict_negative.sh build/antenna_strict/negative

report-final: $(FLOW_DIR)/routed.png

$(FLOW_DIR)/routed.png: $(FLOW_DIR)/final.gds FORCE
	$(call stage,report_final,$< $(FLOW_DIR)/final.odb flow/report_final.tcl flow/sdc_parasitics.tcl flow/draw_layout.py $(COMMON), \
	  $(OPENROAD) flow/report_final.tcl && \
	  $(PYTHON_EXE) flow/draw_layout.py $< $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp $@)

check-final: $(FLOW_DIR)/final.odb
	PLACED_DB=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/check_final.log

clock-report: $(FLOW_DIR)/final.odb
	for corner in slow fast; do \
	  CLOCK_DB=$< CORNER=$$corner $(OPENROAD) scripts/clock_report.tcl 2>&1 \
	    | tee $(FLOW_DIR)/clock_report_$$corner.log || exit 1; \
	done

# The clock report must reject a database without a tree: the placed one.
clock-report-negative: $(FLOW_DIR)/5_place.odb
	@if CLOCK_DB=$< CORNER=slow $(OPENROAD) scripts/clock_report.tcl > $(FLOW_DIR)/clock_report_negative.log 2>&1; then \
	  echo "clock-report-negative: the placed database passed, FAIL"; exit 1; \
	fi; grep -E '^clock .*FAIL' $(FLOW_DIR)/clock_report_negative.log && echo "clock-report-negative: rejected, PASS"

scan-sim-final: $(FLOW_DIR)/final.odb
	SCAN_DB=$< SCAN_OUT=build/scan_sim_final scripts/scan_sim.sh

FORCE:

include flow/kit.mk
include flow/kit_eco.mk

# DFT AND RESET SIMULATION
# These read build/flow/5_place.odb and the RTL only, and write under build/scan_sim and build/xprop.
.PHONY: scan-sim scan-sim-negative xprop-sim xprop-sim-negative

scan-sim:
	scripts/scan_sim.sh

scan-sim-negative:
	scripts/scan_sim_negative.sh

xprop-sim:
	scripts/xprop.sh

xprop-sim-negative:
	scripts/xprop_negative.sh

# HAND-OFF VIEWS
include flow/views.mk
