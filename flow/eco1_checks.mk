# ====================================================================
# eco1_checks.mk   own checks on the final database of ECO 1
# ====================================================================

# The checks of make signoff run in a make of their own with BUILD set
# to $(ECO1), so that their reports land beside the ECO's layout. That
# make takes the layout as it is. It is given -o for each layout file,
# because the base stage rules under $(ECO1) would otherwise rebuild
# them through the whole flow.

.PHONY: eco1-checks

ECO1_DESIGN  := eco/$(TOP)_eco1.json
ECO1_RTL     := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                  $(ECO1_DESIGN) 2>/dev/null)
ECO1_BENCH   := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
                  $(ECO1_DESIGN) 2>/dev/null)
ECO1_CHAINS  := $(ECO1)/edit/scan_chains.json
ECO1_LAYOUT  := $(ECO1_DB) $(ECO1)/final/$(TOP).def $(ECO1)/final/$(TOP).v $(ECO1)/final/$(TOP).gds
ECO1_SPEF    := $(foreach c,$(CHECK_SLOW) typ_1p20V_25C $(CHECK_FAST),$(ECO1)/signoff/$(TOP)/parasitics/$(c).spef)

# ID register of revision 2 (Starflower-SRE interface, section 4.2)
ECO1_ID      := 53520210

# --------------------------------------------------------------------
# Outputs held by date
# --------------------------------------------------------------------

# With the layout assumed old, the scan netlist, the hand-off views and
# the flow's extracted parasitics are never refreshed by date. They are
# removed whenever the layout's content changes.
ECO1_DATED := $(ECO1)/scan_checks/netlist $(ECO1)/views \
              $(foreach c,$(VIEW_CORNERS),$(ECO1)/final/$(c).spef)

$(ECO1)/checks/layout.sha256: FORCE
	$(call require_file,$(ECO1_LAYOUT) $(ECO1_CHAINS),ECO 1 layout)
	$(call stamp,$(ECO1_LAYOUT) $(ECO1_CHAINS),)

$(ECO1)/checks/layout.done: $(ECO1)/checks/layout.sha256
	rm -rf $(ECO1_DATED)
	touch $@

# --------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------

eco1-checks: $(ECO1_SRC)/patched $(ECO1)/checks/layout.done
	$(call require_file,$(ECO1_SPEF),ECO 1 sign-off parasitics)
	$(call require_file,$(BUILD)/floorplan/$(TOP).odb $(BUILD)/final/$(TOP).odb $(OCC_FLOP_LIST),released database)
	@[ -n "$(ECO1_RTL)" ] && [ -n "$(ECO1_BENCH)" ] || \
	  { echo "FAIL: $(ECO1_DESIGN) names no RTL or no bench files"; exit 1; }
	$(call require_file,$(ECO1_RTL) $(ECO1_BENCH),revision 2 sources)
	$(MAKE) -k $(FINAL_CHECKS) BUILD=$(ECO1) $(addprefix -o ,$(ECO1_LAYOUT)) \
	  SCAN_DB=$(ECO1_DB) CLOCK_TREE_DB=$(ECO1_DB) POWER_DB=$(ECO1_DB) CHECK_DB=$(ECO1_DB) \
	  SDF_DB=$(ECO1_DB) SDF_NETLIST=$(ECO1)/final/$(TOP).v TM2_LAYOUT=$(ECO1)/final/$(TOP).gds \
	  DESCRIPTION_NETLIST=$(ECO1)/final/$(TOP).v THROUGHPUT_NETLIST=$(ECO1)/final/$(TOP).v \
	  SCAN_CHAINS=$(ECO1_CHAINS) OCC_FLOP_LIST=$(OCC_FLOP_LIST) \
	  CHECK_FLOORPLAN=$(BUILD)/floorplan/$(TOP).odb CHAINS_FLOORPLAN=$(BUILD)/floorplan/$(TOP).odb \
	  UTILIZATION_DBS="$(BUILD)/final/$(TOP).odb $(ECO1_DB)" \
	  SYNTH_FILES="$(ECO1_RTL)" BENCH_FILES="$(ECO1_BENCH)" POWER_DESIGN=$(ECO1_DESIGN) \
	  XCHECK_FILES="$(ECO1_RTL)" XCHECK_CHIP=$(filter %/$(TOP).sv,$(ECO1_RTL)) XCHECK_ID=$(ECO1_ID)
