# HAND-OFF VIEWS
ECO_DIR ?= build/eco
VIEWS_THREADS := 2
VIEWS_OPENROAD := THREADS=$(VIEWS_THREADS) openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS)
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES := func shift
RCX_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
# The ECO database is extracted with the kit update's rules (12% more capacitance on Metal1
# to Metal5), which the kit-update script writes into its copy of the kit.
ECO_RCX_RULES ?= $(KIT_DIR)/rcx/IHP_rcx_patterns.rules
VIEW_FILES := wsb.gds wsb.lef wsb.v wsb_pg.v $(foreach corner,$(VIEW_CORNERS),wsb_$(corner).lib wsb_$(corner).spef) \
              $(foreach mode,$(VIEW_MODES),wsb_$(mode).sdc)

# MODEL SDC
# write_timing_model adds the delay of each input's driving cell to the arcs that start at that
# input, while the top times its own drivers into the pin capacitances that the model gives. On
# r19 at the slow corner the driving cell of the SDC put 0.16 to 0.26 ns on every clock
# insertion, 0.19 to 0.26 ns on every clock-to-output and 0.12 to 0.24 ns on the data inputs'
# checks, which makes hold at the top look better by as much. The model is therefore written from a copy of the
# SDC without set_driving_cell.
VIEW_MODEL_SDC := build/wsb_model.sdc

$(VIEW_MODEL_SDC): flow/wsb.sdc FORCE
	@mkdir -p $(dir $@)
	grep -q '^set_driving_cell ' $<
	grep -v '^set_driving_cell ' $< > $@

# $(call view_stage,DIR,NAME,INPUTS,COMMAND): hashes and times as the flow's stage macro, with
# the log and the hash under DIR/views/logs.
define view_stage
	@mkdir -p $(1)/views/logs
	@for input in $(3); do test -f $$input || { echo "$(2): $$input missing" >&2; exit 1; }; done
	@key=$$(sha256sum $(3) | sha256sum | cut -c1-16); \
	if [ -f $@ ] && [ "$$(cat $(1)/views/logs/$(notdir $@).sha 2>/dev/null)" = "$$key" ]; then \
	  echo "$(2): inputs unchanged, $@ kept"; \
	else \
	  rm -f $(1)/views/logs/$(notdir $@).sha; start=$$(date +%s); \
	  { $(4); } 2>&1 | tee $(1)/views/logs/$(2).log && \
	  echo "$(2) took $$(( $$(date +%s) - start )) s" | tee -a $(1)/views/logs/$(2).log $(1)/views/times.log && \
	  echo $$key > $(1)/views/logs/$(notdir $@).sha; \
	fi
endef

# $(call view_rules,DIR,RCX_RULES)
# The databases are taken as they stand: no view rebuilds the flow's stages, but each view's
# hash covers the database it was made from.
define view_rules
$(1)/views/wsb.gds: FORCE
	$$(call view_stage,$(1),gds,$(1)/final.gds,cp $(1)/final.gds $$@)

$(1)/views/wsb.lef: flow/views_lef.tcl FORCE
	$$(call view_stage,$(1),lef,$(1)/final.odb flow/views_lef.tcl flow/settings.tcl, \
	  VIEW_DB=$(1)/final.odb VIEW_LEF=$$@ $(VIEWS_OPENROAD) flow/views_lef.tcl)

$(1)/views/wsb.v: flow/views_netlist.tcl FORCE
	$$(call view_stage,$(1),netlist,$(1)/final.odb flow/views_netlist.tcl flow/settings.tcl flow/util.tcl, \
	  VIEW_DB=$(1)/final.odb VIEW_NETLIST=$$@ VIEW_POWER_PINS=0 $(VIEWS_OPENROAD) flow/views_netlist.tcl)

$(1)/views/wsb_pg.v: flow/views_netlist.tcl FORCE
	$$(call view_stage,$(1),netlist_pg,$(1)/final.odb flow/views_netlist.tcl flow/settings.tcl flow/util.tcl, \
	  VIEW_DB=$(1)/final.odb VIEW_NETLIST=$$@ VIEW_POWER_PINS=1 $(VIEWS_OPENROAD) flow/views_netlist.tcl)

$(1)/views/wsb_%.spef: flow/views_spef.tcl flow/views_corners.tcl FORCE
	@test -f "$(2)" || { echo "extraction rules '$(2)' not found; ECO_RCX_RULES names the kit update's" >&2; exit 1; }
	$$(call view_stage,$(1),spef_$$*,$(1)/final.odb $$(filter-out FORCE,$$^) $(2) flow/settings.tcl, \
	  VIEW_DB=$(1)/final.odb VIEW_CORNER=$$* VIEW_RCX_RULES=$(2) VIEW_SPEF=$$@ $(VIEWS_OPENROAD) flow/views_spef.tcl)

$(1)/views/wsb_%.lib: $(1)/views/wsb_%.spef $(VIEW_MODEL_SDC) flow/views_liberty.tcl flow/views_corners.tcl FORCE
	$$(call view_stage,$(1),liberty_$$*,$(1)/final.odb $$(filter-out FORCE,$$^) flow/settings.tcl flow/util.tcl, \
	  VIEW_DB=$(1)/final.odb VIEW_CORNER=$$* VIEW_SPEF=$$< VIEW_SDC=$(VIEW_MODEL_SDC) VIEW_LIB=$$@ \
	    $(VIEWS_OPENROAD) flow/views_liberty.tcl)

$(1)/views/wsb_%.sdc: $(1)/views/wsb_slow_1p08V_125C.spef flow/wsb.sdc flow/views_sdc.tcl FORCE
	$$(call view_stage,$(1),sdc_$$*,$(1)/final.odb $$(filter-out FORCE,$$^) flow/settings.tcl flow/util.tcl \
	  flow/views_corners.tcl, \
	  VIEW_DB=$(1)/final.odb VIEW_CORNER=slow_1p08V_125C VIEW_MODE=$$* VIEW_SPEF=$$< VIEW_SDC=$$@ \
	    $(VIEWS_OPENROAD) flow/views_sdc.tcl)
endef

$(eval $(call view_rules,$(FLOW_DIR),$(RCX_RULES)))
$(eval $(call view_rules,$(ECO_DIR),$(ECO_RCX_RULES)))

# TARGETS AND CHECK
.PHONY: views views-flow views-eco check-views-negative
views: views-flow views-eco

views-flow: $(addprefix $(FLOW_DIR)/views/,$(VIEW_FILES))
	scripts/check_views.tcl $(FLOW_DIR)/views 2>&1 | tee $(FLOW_DIR)/views/logs/check.log

views-eco: $(addprefix $(ECO_DIR)/views/,$(VIEW_FILES))
	scripts/check_views.tcl $(ECO_DIR)/views 2>&1 | tee $(ECO_DIR)/views/logs/check.log

# The check must reject a views folder without the typical Liberty, and one with the fast
# Liberty in its place.
check-views-negative:
	scripts/check_views_negative.sh $(FLOW_DIR)/views $(FLOW_DIR)/views_negative
