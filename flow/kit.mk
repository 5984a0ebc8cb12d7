# KIT UPDATE
# The update is written to run-time copies under $(KIT_DIR). The installed kit is only read.
KIT_DIR ?= build/kit
ECO_DIR ?= build/eco
FROZEN_DIR ?= $(FLOW_DIR)
KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
export KIT_LIBERTY := $(foreach corner,$(KIT_CORNERS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$(corner).lib)
export KIT_LEF := $(KIT_PLATFORM)/lef/sg13g2_tech.lef
# The flow extracts with the platform's rules and sign-off with the kit's. The two files
# have the same name and contents, and the script stops if they ever differ.
export KIT_RULES := $(KIT_PLATFORM)/IHP_rcx_patterns.rules \
  $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export KIT_SET_RC := $(KIT_PLATFORM)/setRC.tcl

.PHONY: kit kit-negative check-banned check-banned-negative check-frozen-layout check-frozen-layout-negative
kit: $(KIT_DIR)/manifest.txt

$(KIT_DIR)/manifest.txt: FORCE
	$(call stage,kit,scripts/kit_update.py flow/kit.mk $(KIT_LIBERTY) $(KIT_LEF) $(KIT_RULES) $(KIT_SET_RC), \
	  python3 scripts/kit_update.py --out $(KIT_DIR) --liberty $(KIT_LIBERTY) --lef $(KIT_LEF) \
	    --rules $(KIT_RULES) --set-rc $(KIT_SET_RC))

kit-negative: $(KIT_DIR)/manifest.txt
	scripts/kit_negative.sh $(KIT_DIR) build/kit_negative

# BANNED CELLS
check-banned: $(KIT_DIR)/manifest.txt
	BANNED_LIST=$(KIT_DIR)/dont_use.txt CHECK_ODB=$(ECO_DIR)/final.odb CHECK_NETLIST=$(ECO_DIR)/final.v \
	  $(OPENROAD) scripts/check_banned.tcl 2>&1 | tee build/check_banned.log

# The frozen database still holds the banned buffers and flip-flops, so the check must fail there.
check-banned-negative: $(KIT_DIR)/manifest.txt
	@mkdir -p build
	@if BANNED_LIST=$(KIT_DIR)/dont_use.txt CHECK_ODB=$(FROZEN_DIR)/final.odb CHECK_NETLIST=$(FROZEN_DIR)/final.v \
	  $(OPENROAD) scripts/check_banned.tcl > build/check_banned_negative.log 2>&1; then \
	  cat build/check_banned_negative.log; \
	  echo "check-banned-negative: the frozen database passed, FAIL"; exit 1; \
	fi; \
	grep -E '^(FAIL|PASS|ERROR)' build/check_banned_negative.log; \
	grep -qE '^FAIL +sg13g2_buf_8 ' build/check_banned_negative.log && \
	  echo "check-banned-negative: rejected, PASS"

# FROZEN MACROS AND GRID
# Sign-off's frozen check cannot hold the macros or the supply wiring alone, so this
# comparison of the two databases stands in for it.
check-frozen-layout:
	scripts/check_frozen_layout.sh $(FROZEN_DIR)/final.odb $(ECO_DIR)/final.odb build/frozen_layout

check-frozen-layout-negative:
	scripts/check_frozen_layout_negative.sh $(FROZEN_DIR)/final.odb build/frozen_layout_negative
