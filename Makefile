# ====================================================================
# Makefile   implementation flow of sre_chip
# ====================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

TOP     := sre_chip
BUILD   := build
THREADS ?= 10
PYTHON  ?= python3

export TMPDIR  := /tmp

# --------------------------------------------------------------------
# Kit views
# --------------------------------------------------------------------

export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR            := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
IO_DIR              := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io

MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist \
          RM_IHPSG13_2P_256x32_c2_bm_bist \
          RM_IHPSG13_2P_512x32_c2_bm_bist

export TECH_LEF   := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEFS  := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                     $(PLATFORM_DIR)/lef/sg13g2_io.lef \
                     $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
                     $(foreach m,$(MACROS),$(SRAM_DIR)/lef/$(m).lef)
export STD_LIB    := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export MACRO_LIBS := $(IO_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                     $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export RC_TCL     := $(PLATFORM_DIR)/setRC.tcl

# --------------------------------------------------------------------
# Design
# --------------------------------------------------------------------

# RTL in the order of design.json, else the package first
SYNTH_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || \
                 echo rtl/sre_pkg.sv $(filter-out rtl/sre_pkg.sv,$(sort $(wildcard rtl/*.sv))))

MODES    := func shift capture
SDC_DIR  := constraints
SDC_FUNC := $(SDC_DIR)/$(TOP)_func.sdc
SDC_ALL  := $(wildcard $(SDC_DIR)/*.sdc $(SDC_DIR)/*.tcl)

# --------------------------------------------------------------------
# Settings by stage
# --------------------------------------------------------------------

# synthesis
export CLOCK_PERIOD_PS := 8474
export DONT_USE_CELLS  := sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold \
                          sg13g2_dfrbp_2 sg13g2_tiehi sg13g2_tielo

# floorplan
export CORE_UTILIZATION := 53
export STRIP_HEIGHT     := 160
export HALO_PIN_SIDE    := 40
export HALO_OTHER_SIDE  := 10
export SIGNAL_LAYERS    := Metal1-Metal5

# placement
export PLACE_DENSITY    := 0.52

SYNTH_SETTINGS     := $(CLOCK_PERIOD_PS) $(DONT_USE_CELLS)
FLOORPLAN_SETTINGS := $(CORE_UTILIZATION) $(STRIP_HEIGHT) $(HALO_PIN_SIDE) \
                      $(HALO_OTHER_SIDE) $(SIGNAL_LAYERS)
PLACE_SETTINGS     := $(PLACE_DENSITY) $(SIGNAL_LAYERS)

# --------------------------------------------------------------------
# Tools
# --------------------------------------------------------------------

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
ODBPY    := openroad -python -no_splash -exit
YOSYS    := yosys

# Each stage records its own run time beside its reports.
timed = /usr/bin/time -f '%e' -a -o $(BUILD)/$(1)/time.txt

# Content stamp: the checksums of a stage's inputs and settings, rewritten
# only when they change, so that make compares content and not dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all synth floorplan scan pdn place ci ci-flow ci-function ci-model ci-early check-floorplan \
        check-floorplan-fault mutant-proofs mutant-proofs-fault clean FORCE

all: place

# --------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------

synth: $(BUILD)/synth/$(TOP).v

$(BUILD)/synth/inputs.sha256: FORCE
	$(call stamp,$(SYNTH_FILES) flow/synth.tcl scripts/synth_report.py,$(SYNTH_SETTINGS))

$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha256
	@rm -f $(@D)/time.txt
	STAGE_DIR=$(@D) SYNTH_FILES="$(SYNTH_FILES)" \
	  $(call timed,synth) $(YOSYS) -c flow/synth.tcl > $(@D)/yosys.log 2>&1 || \
	  { tail -20 $(@D)/yosys.log; exit 1; }
	$(PYTHON) scripts/synth_report.py $(@D)/stat.json > $(@D)/cells.rpt
	@cat $(@D)/cells.rpt

# --------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------

floorplan: $(BUILD)/floorplan/$(TOP).odb

FLOORPLAN_INPUTS := $(BUILD)/synth/$(TOP).v flow/views.tcl flow/floorplan.tcl \
                    flow/floorplan_finish.tcl scripts/pad_ring.py \
                    scripts/place_macros.py scripts/regions.py

$(BUILD)/floorplan/inputs.sha256: $(BUILD)/synth/$(TOP).v FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS))

$(BUILD)/floorplan/$(TOP).odb: $(BUILD)/floorplan/inputs.sha256
	@rm -f $(@D)/time.txt
	STAGE_DIR=$(@D) NETLIST=$(BUILD)/synth/$(TOP).v \
	  $(call timed,floorplan) $(OPENROAD) -log $(@D)/init.log flow/floorplan.tcl
	$(call timed,floorplan) $(ODBPY) scripts/pad_ring.py $(@D)/init.odb $(@D)/pads.odb \
	  > $(@D)/pads.log 2>&1 || { cat $(@D)/pads.log; exit 1; }
	$(call timed,floorplan) $(ODBPY) scripts/place_macros.py $(@D)/pads.odb $(@D)/macros.odb \
	  > $(@D)/macros.log 2>&1 || { cat $(@D)/macros.log; exit 1; }
	$(call timed,floorplan) $(ODBPY) scripts/regions.py $(@D)/macros.odb $(@D)/regions.odb \
	  > $(@D)/regions.log 2>&1 || { cat $(@D)/regions.log; exit 1; }
	STAGE_DIR=$(@D) $(call timed,floorplan) $(OPENROAD) -log $(@D)/finish.log \
	  flow/floorplan_finish.tcl
	@cat $(@D)/floorplan.rpt

# --------------------------------------------------------------------
# Scan flop replacement
# --------------------------------------------------------------------

scan: $(BUILD)/scan/$(TOP).odb

$(BUILD)/scan/inputs.sha256: $(BUILD)/floorplan/$(TOP).odb FORCE
	$(call stamp,$(BUILD)/floorplan/$(TOP).odb scripts/scan_replace.py,)

$(BUILD)/scan/$(TOP).odb: $(BUILD)/scan/inputs.sha256
	@mkdir -p $(@D); rm -f $(@D)/time.txt
	$(call timed,scan) $(ODBPY) scripts/scan_replace.py $(BUILD)/floorplan/$(TOP).odb $@ \
	  $(@D)/scan.rpt > $(@D)/scan.log 2>&1 || { cat $(@D)/scan.log; exit 1; }
	@cat $(@D)/scan.rpt

# --------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------

pdn: $(BUILD)/pdn/$(TOP).odb

$(BUILD)/pdn/inputs.sha256: $(BUILD)/scan/$(TOP).odb FORCE
	$(call stamp,$(BUILD)/scan/$(TOP).odb flow/views.tcl flow/pdn.tcl,)

$(BUILD)/pdn/$(TOP).odb: $(BUILD)/pdn/inputs.sha256
	@rm -f $(@D)/time.txt
	STAGE_DIR=$(@D) INPUT_DB=$(BUILD)/scan/$(TOP).odb \
	  $(call timed,pdn) $(OPENROAD) -log $(@D)/pdn.log flow/pdn.tcl

# --------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------

PLACE_MODES := $(foreach m,$(MODES),$(if $(wildcard $(SDC_DIR)/$(TOP)_$(m).sdc),$(m)))

place: $(BUILD)/place/$(TOP).odb $(BUILD)/place/$(TOP).png \
       $(foreach m,$(PLACE_MODES),$(BUILD)/place/timing_$(m).rpt)
	@for mode in $(filter-out $(PLACE_MODES),$(MODES)); do \
	   echo "note: no constraints for mode $$mode, not timed"; done
	@for mode in $(PLACE_MODES); do head -4 $(BUILD)/place/timing_$$mode.rpt; done

$(BUILD)/place/global.sha256: $(BUILD)/pdn/$(TOP).odb FORCE
	$(call stamp,$(BUILD)/pdn/$(TOP).odb flow/views.tcl flow/global_place.tcl,$(PLACE_SETTINGS))

$(BUILD)/place/global.odb: $(BUILD)/place/global.sha256
	@rm -f $(@D)/time.txt
	STAGE_DIR=$(@D) INPUT_DB=$(BUILD)/pdn/$(TOP).odb \
	  $(call timed,place) $(OPENROAD) -log $(@D)/global.log flow/global_place.tcl

PLACE_INPUTS := $(BUILD)/place/global.odb scripts/scan_stitch.py scripts/scan_domains.py \
                scripts/fanout_tree.py flow/place.tcl $(SDC_ALL)

$(BUILD)/place/inputs.sha256: $(BUILD)/place/global.odb FORCE
	$(call stamp,$(PLACE_INPUTS),$(PLACE_SETTINGS))

# Chains are stitched over the global placement, so that detailed
# placement legalizes the lockup latches and output gates with the rest.
$(BUILD)/place/$(TOP).odb: $(BUILD)/place/inputs.sha256
	$(call timed,place) $(ODBPY) scripts/scan_stitch.py $(BUILD)/place/global.odb \
	  $(@D)/stitched.odb --report $(@D)/scan_chains.rpt --chains $(@D)/scan_chains.json \
	  > $(@D)/stitch.log 2>&1 || { cat $(@D)/stitch.log; exit 1; }
	@head -6 $(@D)/scan_chains.rpt
	$(call timed,place) $(ODBPY) scripts/fanout_tree.py $(@D)/stitched.odb $(@D)/buffered.odb \
	  $(@D)/fanout_tree.rpt > $(@D)/fanout_tree.log 2>&1 || { cat $(@D)/fanout_tree.log; exit 1; }
	@head -1 $(@D)/fanout_tree.rpt
	STAGE_DIR=$(@D) INPUT_DB=$(@D)/buffered.odb SDC_FILE=$(SDC_FUNC) \
	  $(call timed,place) $(OPENROAD) -log $(@D)/place.log flow/place.tcl

# Timing of one mode at the slow corner with 5% OCV
$(BUILD)/place/timing_%.rpt: $(BUILD)/place/$(TOP).odb flow/timing.tcl $(SDC_DIR)/$(TOP)_%.sdc $(SDC_ALL)
	STAGE_DIR=$(@D) INPUT_DB=$< MODE=$* SDC_FILE=$(SDC_DIR)/$(TOP)_$*.sdc \
	  $(OPENROAD) -log $(@D)/timing_$*.log flow/timing.tcl

$(BUILD)/place/$(TOP).png: $(BUILD)/place/$(TOP).odb scripts/layout_image.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/layout_image.py \
	  -rd def=$(@D)/$(TOP).def -rd image=$@ -rd lefs="$(TECH_LEF) $(CELL_LEFS)" \
	  > $(@D)/image.log 2>&1 || { cat $(@D)/image.log; exit 1; }

# --------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------

# Through global placement, with the constraint and grid checks
ci-flow: $(BUILD)/place/ci.rpt

$(BUILD)/place/ci.rpt: $(BUILD)/place/global.odb flow/ci_checks.tcl $(SDC_ALL)
	STAGE_DIR=$(@D) INPUT_DB=$< SDC_FILE=$(SDC_FUNC) \
	  $(OPENROAD) -log $(@D)/ci.log flow/ci_checks.tcl

CHECK_DB := $(BUILD)/place/$(TOP).odb

check-floorplan: $(CHECK_DB) $(BUILD)/floorplan/$(TOP).odb
	$(ODBPY) scripts/check_floorplan.py --floorplan $(BUILD)/floorplan/$(TOP).odb $(CHECK_DB)

# The check must reject a copy with one macro turned.
check-floorplan-fault: $(CHECK_DB) $(BUILD)/floorplan/$(TOP).odb
	@mkdir -p $(BUILD)/fault
	$(ODBPY) scripts/damage_floorplan.py $(CHECK_DB) $(BUILD)/fault/$(TOP).odb
	@if $(ODBPY) scripts/check_floorplan.py --floorplan $(BUILD)/floorplan/$(TOP).odb \
	     $(BUILD)/fault/$(TOP).odb > $(BUILD)/fault/check.log 2>&1; then \
	   cat $(BUILD)/fault/check.log; echo "FAIL: the damaged floorplan passed"; exit 1; \
	 elif ! grep -q '^FAIL: macro u_bank_01 is MX' $(BUILD)/fault/check.log; then \
	   cat $(BUILD)/fault/check.log; echo "FAIL: the check stopped without naming the turned bank"; exit 1; \
	 else grep '^FAIL' $(BUILD)/fault/check.log; echo "PASS: the damaged floorplan was rejected"; fi

# Proofs that the mutants no bench run can catch change no output; the
# fault target proves a real change in each place and must find it
mutant-proofs:
	$(PYTHON) scripts/mutant_equiv.py --work $(BUILD)/mutant_proofs

mutant-proofs-fault:
	$(PYTHON) scripts/mutant_equiv.py --fault --work $(BUILD)/mutant_proofs_fault

# Function checks of the sign-off tool (lock, design, bench, coverage,
# mutants), the model's tests, and the early sign-off of the placed
# database in every mode and corner
ci-function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/function -j $(THREADS)

ci-model:
	$(PYTHON) -m pytest -q model

ci-early: $(CHECK_DB)
	signoff run signoff/$(TOP).toml --early $(CHECK_DB) --out $(BUILD)/signoff/early -j $(THREADS)

ci: ci-model ci-function ci-flow ci-early check-floorplan check-floorplan-fault mutant-proofs mutant-proofs-fault \
    check-chains-fault xcheck xcheck-fault utilization utilization-fault antenna-strict-fault ci-eco1

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/scan $(BUILD)/pdn \
	       $(BUILD)/place $(BUILD)/fault

# --------------------------------------------------------------------
# Back-end settings
# --------------------------------------------------------------------

export MACROS

# clock tree and repair. Clock wires stay on Metal4 and Metal5, which
# pass over the SRAMs and have a quarter of Metal2's resistance.
export CLOCK_LAYERS := Metal4-Metal5
export SETUP_MARGIN := 0.0
export HOLD_MARGIN  := 0.04
# A new hold cell drives at most half the delay cells' 300 fF limit on
# the estimate, else a buffer follows it (repair.tcl)
export HOLD_LOAD_FF     := 150
export HOLD_LOAD_BUFFER := sg13g2_buf_4
# The electrical round after the ECO's rerouting puts this buffer
# behind each driver of a net over its load or slew limit
# (eco_electrical.tcl)
export ECO_LOAD_BUFFER := sg13g2_buf_8
# On the routed layout's failing setup paths, a driver over this slew
# and load gets this buffer behind it (repair.tcl, slew_buffers)
export SLEW_BUFFER    := sg13g2_buf_4
export SLEW_BUFFER_NS := 0.6
export SLEW_BUFFER_FF := 20
# Late ECO round: input-port hold slack kept at the fast and typical
# corners, the delay cell put ahead of such a register pin, and at most
# that many cells a pin (port_hold.tcl)
export PORT_HOLD_MARGIN := 0.05
export PORT_HOLD_CELL   := sg13g2_dlygate4sd1_1
export PORT_HOLD_CELLS  := 3
export CLOCK_SKEW_TARGET := 0.15
# clk_core at the tree stage; the route stage balances it again to the
# target above on global-route parasitics
export CLOCK_CORE_SKEW_TARGET := 0.15
# Domains whose tree is a distribution below the main gate (clock_tree.py);
# empty keeps the merging builder everywhere
CLOCK_DISTRIBUTION ?=
# Domains whose tree goes round the SRAMs, with their clock gates moved
# past an SRAM that stands between them and their loads (clock_tree.py:
# the clk_core main gate and the fetch gates s2 and s4). Release 1.4's
# tree is CLOCK_AROUND= CLOCK_RULE=0.
CLOCK_AROUND ?= clk_core,clk_mod,clk_in,clk_ring
# 1 routes the upper clock nets at double width and spacing (route.tcl),
# whose wires the ECO then holds (rule_wires.tcl)
export CLOCK_RULE ?= 1

# Repair after the functional setup repair, one session each, as
# mode:corner:kind
REPAIR_PASSES := shift:slow:setup capture:slow:setup func:fast:outputs \
                 func:slow:hold shift:slow:hold capture:slow:hold \
                 func:fast:hold shift:fast:hold capture:fast:hold

# routing: capacity kept back per layer, antenna repair, router passes
export ROUTE_ADJUSTMENTS  := Metal1 0.8 Metal2 0.4 Metal3 0.3 Metal4 0.0 Metal5 0.0
export ANTENNA_ITERATIONS := 3
export ANTENNA_MARGIN     := 30
export ROUTE_ITERATIONS   := 64
export ANTENNA_ROUNDS     := 1
# further rounds while a net under the clock rule is over (route_detail.tcl)
export ANTENNA_ROUNDS_RULE := 2
export ECO_ANTENNA_ROUNDS := 3
# via round: Via1 spacing for the nets rerouted off a via pair (cut_spacing.tcl)
export ECO_VIA1_SPACING   := 0.23
export RCX_RULES          := $(PLATFORM_DIR)/rcx_patterns.rules

# final: plain fill cells, no decap
export FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

TIMING_CORNERS := slow fast
VIEW_CORNERS   := slow typ fast
ROUTE_SETTINGS := $(ROUTE_ADJUSTMENTS) $(ANTENNA_ITERATIONS) $(ANTENNA_MARGIN) $(ANTENNA_ROUNDS) $(ANTENNA_ROUNDS_RULE) $(CLOCK_RULE) $(CLOCK_SKEW_TARGET) \
                  $(ROUTE_ITERATIONS) $(SIGNAL_LAYERS) $(CLOCK_LAYERS)
CTS_SETTINGS   := $(CLOCK_LAYERS) $(SETUP_MARGIN) $(HOLD_MARGIN) $(CLOCK_SKEW_TARGET) $(CLOCK_CORE_SKEW_TARGET) \
                  $(CLOCK_DISTRIBUTION) $(CLOCK_AROUND) $(SIGNAL_LAYERS) \
                  $(REPAIR_PASSES)

# --------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------

.PHONY: cts route final gds views signoff

cts: $(BUILD)/cts/$(TOP).odb \
     $(foreach m,$(MODES),$(foreach c,$(TIMING_CORNERS),$(BUILD)/cts/timing_$(m)_$(c).rpt))
	@for report in $(BUILD)/cts/timing_*.rpt; do head -5 $$report; done

$(BUILD)/cts/inputs.sha256: $(BUILD)/place/$(TOP).odb FORCE
	$(call stamp,$(BUILD)/place/$(TOP).odb scripts/clock_tree.py flow/corners.tcl \
	  flow/clock_report.tcl flow/clock_balance.tcl flow/cts.tcl flow/cts_test.tcl flow/repair.tcl flow/output_delay.tcl \
	  $(SDC_ALL),$(CTS_SETTINGS))

$(BUILD)/cts/$(TOP).odb: $(BUILD)/cts/inputs.sha256
	@rm -f $(@D)/time.txt $(@D)/repair_*.rpt
	$(call timed,cts) $(ODBPY) scripts/clock_tree.py $(BUILD)/place/$(TOP).odb $(@D)/tree.odb \
	  $(@D)/tree.rpt --distribute "$(CLOCK_DISTRIBUTION)" --around "$(CLOCK_AROUND)" > $(@D)/tree.log 2>&1 || \
	  { cat $(@D)/tree.log; exit 1; }
	STAGE_DIR=$(@D) INPUT_DB=$(@D)/tree.odb OUTPUT_DB=$(@D)/repair.odb SDC_FILE=$(SDC_FUNC) \
	  CORNERS=slow $(call timed,cts) $(OPENROAD) -log $(@D)/cts.log flow/cts.tcl
	STAGE_DIR=$(@D) INPUT_DB=$(@D)/repair.odb OUTPUT_DB=$(@D)/repair.odb \
	  SDC_FILE=$(SDC_DIR)/$(TOP)_shift.sdc CORNERS=slow $(call timed,cts) \
	  $(OPENROAD) -log $(@D)/cts_test.log flow/cts_test.tcl
	for pass in $(REPAIR_PASSES); do \
	  read -r mode corner kind <<< "$${pass//:/ }"; \
	  STAGE_DIR=$(@D) INPUT_DB=$(@D)/repair.odb SDC_FILE=$(SDC_DIR)/$(TOP)_$$mode.sdc \
	    MODE=$$mode CORNERS=$$corner REPAIR=$$kind $(call timed,cts) \
	    $(OPENROAD) -log $(@D)/repair_$${mode}_$${corner}_$$kind.log flow/repair.tcl; \
	done
	mv $(@D)/repair.odb $@
	@cat $(@D)/repair_*.rpt

# Timing of one mode at one corner after a stage: stage, corner, SPEF
define stage_timing
$(BUILD)/$(1)/timing_%_$(2).rpt: $(BUILD)/$(1)/$(TOP).odb $(3) flow/stage_timing.tcl \
                                 flow/corners.tcl flow/clock_report.tcl $(SDC_ALL)
	STAGE_DIR=$$(@D) INPUT_DB=$$< MODE=$$* CORNERS=$(2) SDC_FILE=$(SDC_DIR)/$(TOP)_$$*.sdc \
	  $(if $(3),SPEF_FILE=$(3)) $(OPENROAD) -log $$(@D)/timing_$$*_$(2).log flow/stage_timing.tcl
endef

$(foreach c,$(TIMING_CORNERS),$(eval $(call stage_timing,cts,$(c),)))

# --------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------

route: $(BUILD)/route/$(TOP).odb $(BUILD)/route/route.rpt \
       $(foreach m,$(MODES),$(foreach c,$(TIMING_CORNERS),$(BUILD)/route/timing_$(m)_$(c).rpt))
	@cat $(BUILD)/route/route.rpt
	@for report in $(BUILD)/route/timing_*.rpt; do head -5 $$report; done

$(BUILD)/route/inputs.sha256: $(BUILD)/cts/$(TOP).odb FORCE
	$(call stamp,$(BUILD)/cts/$(TOP).odb flow/route.tcl flow/macro_diodes.tcl flow/route_detail.tcl flow/corners.tcl flow/clock_report.tcl flow/clock_balance.tcl \
	  $(SDC_ALL),$(ROUTE_SETTINGS))

$(BUILD)/route/$(TOP).odb: $(BUILD)/route/inputs.sha256
	@rm -f $(@D)/time.txt
	STAGE_DIR=$(@D) INPUT_DB=$(BUILD)/cts/$(TOP).odb SDC_FILE=$(SDC_FUNC) CORNERS=slow \
	  $(call timed,route) $(OPENROAD) -log $(@D)/route.log flow/route.tcl
	STAGE_DIR=$(@D) INPUT_DB=$(@D)/global.odb SDC_FILE=$(SDC_FUNC) CORNERS=slow \
	  $(call timed,route) $(OPENROAD) -log $(@D)/route_detail.log flow/route_detail.tcl

$(BUILD)/route/route.rpt: $(BUILD)/route/$(TOP).odb scripts/route_report.py
	$(PYTHON) scripts/route_report.py $(@D) route.log route_detail.log > $@.new
	mv $@.new $@

# Extracted parasitics at one corner
$(BUILD)/route/%.spef: $(BUILD)/route/$(TOP).odb flow/extract.tcl
	INPUT_DB=$< CORNERS=$* SPEF_FILE=$@ $(OPENROAD) -log $(@D)/extract_$*.log flow/extract.tcl

$(foreach c,$(TIMING_CORNERS),$(eval $(call stage_timing,route,$(c),$(BUILD)/route/$(c).spef)))

# --------------------------------------------------------------------
# ECO repair of the routed layout
# --------------------------------------------------------------------

# Antenna rounds in a session of their own, where those of a routing
# session stopped (eco_route.tcl writes antenna_stopped): $(1) names the
# log, $(2) adds settings.
eco_antenna = if [ -f $(@D)/antenna_stopped ]; then \
	  STAGE_DIR=$(@D) INPUT_DB=$(@D)/rerouted.odb OUTPUT_DB=$(@D)/rerouted.odb CORNERS=slow ANTENNA_ONLY=1 $(2) \
	    $(call timed,eco) $(OPENROAD) -log $(@D)/route_antenna_$(1).log flow/eco_route.tcl; \
	fi

# Repair on the routed layout's extracted parasitics, one session a pass
# as mode:corner:kind, then the changed nets are routed again. A hold
# pass at the fast corner also loads the slow one, to keep setup there;
# residual passes repair hold alone at their corner (repair.tcl). Slew
# passes put a buffer behind a weak driver of a long wire on a path that
# still fails setup after sizing (slew_buffer.tcl).
ECO_PASSES := func:slow:setup capture:slow:setup shift:slow:setup \
              func:slow:slew capture:slow:slew shift:slow:slew func:fast:outputs \
              func:slow:hold shift:slow:hold capture:slow:hold \
              func:fast:hold shift:fast:hold capture:fast:hold \
              func:fast:residual shift:fast:residual capture:fast:residual

# Late round: the rerouting moves setup and hold by a few tens of
# picoseconds, and the typical corner is not repaired before it. On the
# rerouted layout's extracted parasitics, setup is sized and slew-
# buffered again at the slow corner, hold is repaired at the fast and
# typical corners (guarded by the slow one, then alone), and the nets
# that this changes are routed once more. On the scratch build of the
# run record 'Release 1.2 trial' the input ports scan_in[1] and
# host_data[6] missed hold by 0.016 to 0.040 ns at those corners after
# the first round. Hold from input ports ends the round (port_hold.tcl):
# a delay cell goes right ahead of each register pin that a port reaches
# with less than PORT_HOLD_MARGIN, since repair_timing mends those paths
# on an estimate of the pad's net that the routing does not keep.
ECO_LATE_CORNERS := slow typ fast
# The late round's setup passes keep this much slack on the flow's
# extraction, for the last routing and for sign-off's extraction: on the
# scratch build of the run record 'Release 1.2 trial' setup read 0.000
# ns at the end of the round, -0.018 ns after its routing and -0.009 ns
# (without the input-port step) in sign-off.
ECO_LATE_SETUP_MARGIN := 0.05
# The late round's hold and residual passes keep this much hold slack.
# In the clean run of 13c5372 they left every endpoint at 0.041 ns or
# more on the flow's extraction (HOLD_MARGIN 0.04), and after the last
# routing the flow read +0.001 ns and sign-off -0.009 ns at the fast
# corner on one SRAM data input (u_warp_table A_DIN[24]): 0.050 ns lost
# between the round and sign-off, so 0.08 ns leaves 0.03 ns.
ECO_LATE_HOLD_MARGIN := 0.08
ECO_LATE_PASSES := func:slow:setup capture:slow:setup func:slow:slew capture:slow:slew \
                   func:fast:hold shift:fast:hold capture:fast:hold \
                   func:typ:hold shift:typ:hold capture:typ:hold \
                   func:fast:residual shift:fast:residual capture:fast:residual \
                   func:typ:residual shift:typ:residual capture:typ:residual \
                   func:fast:ports shift:fast:ports capture:fast:ports \
                   func:typ:ports shift:typ:ports capture:typ:ports

# Closing rounds after the last routing. Each is read on the flow's
# extraction with these margins, derived in the run record 'ECO closing
# rounds': against sign-off's extraction, the flow's hold slack read up
# to 0.026 ns high at the fast corner and its setup slack up to 0.044 ns
# high at the slow corner, on every endpoint under 0.1 ns of the ECO
# results of 424a07e's clean run and of the main-gate scratch build. A
# delay cell goes ahead of a hold endpoint only where the slow corner
# leaves HOLD_CELL_SETUP_NEED of setup slack (the cell's own delay there
# is about 0.3 ns).
ECO_CLOSE_ROUNDS := 2
export CLOSE_HOLD_MARGIN    := 0.03
export CLOSE_SETUP_MARGIN   := 0.05
export HOLD_CELL_SETUP_NEED := 0.5

# Closing rounds: each reads the rerouted result at every mode and
# corner, repairs what is under the closing margins, routes the
# changed nets and reads again (eco_check.tcl, eco_close.py,
# eco_close_fix.tcl). close.rpt names what is still under them.
define eco_close_rounds
	rm -rf $(@D)/close; mkdir -p $(@D)/close
	round=0; while :; do \
	  round=$$((round + 1)); dir=$(@D)/close/round_$$round; mkdir -p $$dir; \
	  for corner in $(ECO_LATE_CORNERS); do \
	    INPUT_DB=$(@D)/rerouted.odb CORNERS=$$corner SPEF_FILE=$$dir/$$corner.spef \
	      $(call timed,eco) $(OPENROAD) -log $$dir/extract_$$corner.log flow/extract.tcl; \
	  done; \
	  for mode in $(MODES); do \
	    pids=; \
	    for corner in $(ECO_LATE_CORNERS); do \
	      nets=0; [ $$mode = func ] && [ $$corner = slow ] && nets=1; \
	      INPUT_DB=$(@D)/rerouted.odb MODE=$$mode CORNERS=$$corner SDC_FILE=$(SDC_DIR)/$(TOP)_$$mode.sdc \
	        SPEF_FILE=$$dir/$$corner.spef CHECK_FILE=$$dir/check_$${mode}_$$corner.txt \
	        CHECK_NETS=$$nets CHECK_ANTENNA=$$nets $(call timed,eco) \
	        $(OPENROAD) -log $$dir/check_$${mode}_$$corner.log flow/eco_check.tcl > /dev/null & \
	      pids="$$pids $$!"; \
	    done; \
	    for pid in $$pids; do wait $$pid; done; \
	  done; \
	  items=$$($(PYTHON) scripts/eco_close.py $(STD_LIB) $$dir $$dir/items.rpt); \
	  cat $$dir/items.rpt; \
	  cp $$dir/items.rpt $(@D)/close.rpt; \
	  if [ $$items -eq 0 ] || [ $$round -gt $(ECO_CLOSE_ROUNDS) ]; then break; fi; \
	  cp $(@D)/rerouted.odb $(@D)/repair.odb; \
	  if [ -s $$dir/load_pins.txt ]; then \
	    STAGE_DIR=$$dir INPUT_DB=$(@D)/rerouted.odb OUTPUT_DB=$(@D)/repair.odb CORNERS=slow \
	      SDC_FILE=$(SDC_FUNC) SPEF_FILE=$$dir/slow.spef PINS_FILE=$$dir/load_pins.txt \
	      BUFFER_PREFIX=close_load_$$round $(call timed,eco) \
	      $(OPENROAD) -log $$dir/electrical.log flow/eco_electrical.tcl; \
	  fi; \
	  for mode in $$(cat $$dir/setup_modes.txt); do \
	    $(call timed,eco) $(ODBPY) scripts/eco_nets.py spef $(@D)/rerouted.odb $(@D)/repair.odb \
	      $$dir/slow.spef $(@D)/pass.spef >> $(@D)/eco_nets.log 2>&1; \
	    STAGE_DIR=$$dir INPUT_DB=$(@D)/repair.odb SDC_FILE=$(SDC_DIR)/$(TOP)_$$mode.sdc MODE=$$mode \
	      CORNERS=slow REPAIR=setup SETUP_MARGIN=$(CLOSE_SETUP_MARGIN) SPEF_FILE=$(@D)/pass.spef \
	      $(call timed,eco) $(OPENROAD) -log $$dir/repair_$${mode}_setup.log flow/repair.tcl; \
	  done; \
	  if [ -s $$dir/hold_pins.txt ] || [ -s $$dir/antenna_pins.txt ]; then \
	    $(call timed,eco) $(ODBPY) scripts/eco_nets.py spef $(@D)/rerouted.odb $(@D)/repair.odb \
	      $$dir/slow.spef $(@D)/pass.spef >> $(@D)/eco_nets.log 2>&1; \
	    STAGE_DIR=$$dir INPUT_DB=$(@D)/repair.odb CORNERS=slow SDC_FILE=$(SDC_FUNC) \
	      SPEF_FILE=$(@D)/pass.spef CLOSE_ROUND=$$round CLOSE_DIR=$$dir $(call timed,eco) \
	      $(OPENROAD) -log $$dir/fix.log flow/eco_close_fix.tcl; \
	  fi; \
	  $(call timed,eco) $(ODBPY) scripts/eco_nets.py unroute $(@D)/rerouted.odb $(@D)/repair.odb \
	    $(@D)/unrouted.odb $$dir/eco_nets.rpt >> $(@D)/eco_nets.log 2>&1; \
	  rm -f $(@D)/repair.odb $(@D)/pass.spef; \
	  if ! awk '/^cells (added|removed)/ {n += $$NF} END {exit n == 0}' $$dir/eco_nets.rpt; then \
	    echo "closing round $$round changed no cell"; rm -f $(@D)/unrouted.odb; break; \
	  fi; \
	  cp $(@D)/steps.rpt $$dir/steps_before.rpt; \
	  STAGE_DIR=$(@D) INPUT_DB=$(@D)/unrouted.odb OUTPUT_DB=$(@D)/rerouted.odb CORNERS=slow \
	    $(call timed,eco) $(OPENROAD) -log $$dir/route.log flow/eco_route.tcl; \
	  $(call eco_antenna,close_$$round); \
	  rm -f $(@D)/unrouted.odb; \
	  $(call timed,eco) $(ODBPY) scripts/via_pairs.py $(@D)/rerouted.odb $$dir/via_pairs.rpt \
	    --unroute $(@D)/unrouted.odb > $$dir/via_pairs.log 2>&1 || { cat $$dir/via_pairs.log; exit 1; }; \
	  if [ -f $(@D)/unrouted.odb ]; then \
	    STAGE_DIR=$(@D) INPUT_DB=$(@D)/unrouted.odb OUTPUT_DB=$(@D)/rerouted.odb CORNERS=slow \
	      VIA1_SPACING=$(ECO_VIA1_SPACING) $(call timed,eco) \
	      $(OPENROAD) -log $$dir/route_vias.log flow/eco_route.tcl; \
	    $(call eco_antenna,close_vias_$$round,VIA1_SPACING=$(ECO_VIA1_SPACING)); \
	    rm -f $(@D)/unrouted.odb; \
	  fi; \
	done
	@echo "ECO closing rounds: $$(head -1 $(@D)/close.rpt) after the last reading (close.rpt)"
endef

.PHONY: eco
eco: $(BUILD)/eco/$(TOP).odb $(BUILD)/eco/route.rpt
	@cat $(BUILD)/eco/eco_nets.rpt $(BUILD)/eco/route.rpt $(BUILD)/eco/close.rpt

$(BUILD)/eco/inputs.sha256: $(BUILD)/route/$(TOP).odb FORCE
	$(call stamp,$(BUILD)/route/$(TOP).odb flow/repair.tcl flow/output_trim.tcl flow/extract.tcl flow/corners.tcl \
	  flow/eco_session.tcl flow/macro_diodes.tcl flow/slew_buffer.tcl flow/port_hold.tcl flow/eco_route.tcl flow/rule_wires.tcl flow/cut_spacing.tcl scripts/via_pairs.py flow/eco_metrics.tcl flow/eco_electrical.tcl flow/eco_check.tcl flow/eco_close_fix.tcl scripts/eco_nets.py scripts/eco_accept.py scripts/eco_close.py $(STD_LIB) $(SDC_ALL), \
	  $(ECO_PASSES) $(ECO_LATE_CORNERS) $(ECO_LATE_PASSES) $(ECO_LATE_SETUP_MARGIN) $(ECO_LATE_HOLD_MARGIN) $(SLEW_BUFFER) $(SLEW_BUFFER_NS) $(SLEW_BUFFER_FF) $(PORT_HOLD_MARGIN) $(PORT_HOLD_CELL) $(PORT_HOLD_CELLS) $(ECO_ANTENNA_ROUNDS) $(ECO_VIA1_SPACING) $(ECO_CLOSE_ROUNDS) $(CLOSE_HOLD_MARGIN) $(CLOSE_SETUP_MARGIN) $(HOLD_CELL_SETUP_NEED) $(HOLD_LOAD_FF) $(HOLD_LOAD_BUFFER) $(ECO_LOAD_BUFFER) $(ROUTE_SETTINGS))

$(BUILD)/eco/$(TOP).odb: $(BUILD)/eco/inputs.sha256
	@rm -f $(@D)/time.txt $(@D)/repair_*.rpt $(@D)/slew_buffer_*.rpt $(@D)/steps_first.rpt $(@D)/eco_nets_electrical.rpt $(@D)/electrical_round.txt $(@D)/eco_nets_late.rpt $(@D)/steps_before_late.rpt
	for corner in $(TIMING_CORNERS); do \
	  INPUT_DB=$(BUILD)/route/$(TOP).odb CORNERS=$$corner SPEF_FILE=$(@D)/routed_$$corner.spef \
	    $(call timed,eco) $(OPENROAD) -log $(@D)/extract_$$corner.log flow/extract.tcl; \
	done
	cp $(BUILD)/route/$(TOP).odb $(@D)/repair.odb
	rm -f $(@D)/eco_nets.log
	for pass in $(ECO_PASSES); do \
	  read -r mode corner kind <<< "$${pass//:/ }"; \
	  $(call timed,eco) $(ODBPY) scripts/eco_nets.py spef $(BUILD)/route/$(TOP).odb $(@D)/repair.odb \
	    $(@D)/routed_$$corner.spef $(@D)/pass.spef >> $(@D)/eco_nets.log 2>&1 || \
	    { tail -5 $(@D)/eco_nets.log; exit 1; }; \
	  guard=; \
	  if [ $$kind = hold ] && [ $$corner != slow ]; then \
	    $(call timed,eco) $(ODBPY) scripts/eco_nets.py spef $(BUILD)/route/$(TOP).odb $(@D)/repair.odb \
	      $(@D)/routed_slow.spef $(@D)/pass_slow.spef >> $(@D)/eco_nets.log 2>&1 || \
	      { tail -5 $(@D)/eco_nets.log; exit 1; }; \
	    guard=SETUP_SPEF_FILE=$(@D)/pass_slow.spef; \
	  fi; \
	  script=flow/repair.tcl; [ $$kind = slew ] && script=flow/slew_buffer.tcl; \
	  env $$guard STAGE_DIR=$(@D) INPUT_DB=$(@D)/repair.odb SDC_FILE=$(SDC_DIR)/$(TOP)_$$mode.sdc \
	    MODE=$$mode CORNERS=$$corner REPAIR=$$kind SPEF_FILE=$(@D)/pass.spef \
	    $(call timed,eco) $(OPENROAD) -log $(@D)/repair_$${mode}_$${corner}_$$kind.log $$script; \
	done
	$(call timed,eco) $(ODBPY) scripts/eco_nets.py unroute $(BUILD)/route/$(TOP).odb $(@D)/repair.odb \
	  $(@D)/unrouted.odb $(@D)/eco_nets.rpt >> $(@D)/eco_nets.log 2>&1 || { tail -5 $(@D)/eco_nets.log; exit 1; }
	STAGE_DIR=$(@D) INPUT_DB=$(@D)/unrouted.odb OUTPUT_DB=$(@D)/rerouted.odb CORNERS=slow \
	  $(call timed,eco) $(OPENROAD) -log $(@D)/route.log flow/eco_route.tcl
	$(call eco_antenna,first)
	rm -f $(@D)/repair.odb $(@D)/unrouted.odb $(@D)/pass.spef $(@D)/pass_slow.spef
	@cat $(@D)/repair_*.rpt $(@D)/slew_buffer_*.rpt
	INPUT_DB=$(@D)/rerouted.odb CORNERS=slow SPEF_FILE=$(@D)/rerouted_slow.spef \
	  $(call timed,eco) $(OPENROAD) -log $(@D)/extract_electrical.log flow/extract.tcl
	STAGE_DIR=$(@D) INPUT_DB=$(@D)/rerouted.odb OUTPUT_DB=$(@D)/electrical.odb CORNERS=slow \
	  SDC_FILE=$(SDC_FUNC) SPEF_FILE=$(@D)/rerouted_slow.spef \
	  $(call timed,eco) $(OPENROAD) -log $(@D)/electrical.log flow/eco_electrical.tcl
	if [ "$$(cat $(@D)/electrical_round.txt)" -gt 0 ]; then \
	  cp $(@D)/steps.rpt $(@D)/steps_first.rpt; \
	  $(call timed,eco) $(ODBPY) scripts/eco_nets.py unroute $(@D)/rerouted.odb $(@D)/electrical.odb \
	    $(@D)/unrouted.odb $(@D)/eco_nets_electrical.rpt >> $(@D)/eco_nets.log 2>&1 || \
	    { tail -5 $(@D)/eco_nets.log; exit 1; }; \
	  STAGE_DIR=$(@D) INPUT_DB=$(@D)/unrouted.odb OUTPUT_DB=$(@D)/rerouted.odb CORNERS=slow \
	    $(call timed,eco) $(OPENROAD) -log $(@D)/route_electrical.log flow/eco_route.tcl; \
	  $(call eco_antenna,electrical); \
	fi
	rm -f $(@D)/electrical.odb $(@D)/unrouted.odb
	for corner in $(ECO_LATE_CORNERS); do \
	  INPUT_DB=$(@D)/rerouted.odb CORNERS=$$corner SPEF_FILE=$(@D)/late_$$corner.spef \
	    $(call timed,eco) $(OPENROAD) -log $(@D)/extract_late_$$corner.log flow/extract.tcl; \
	done
	cp $(@D)/rerouted.odb $(@D)/repair.odb
	rm -rf $(@D)/late; mkdir -p $(@D)/late
	for pass in $(ECO_LATE_PASSES); do \
	  read -r mode corner kind <<< "$${pass//:/ }"; \
	  $(call timed,eco) $(ODBPY) scripts/eco_nets.py spef $(@D)/rerouted.odb $(@D)/repair.odb \
	    $(@D)/late_$$corner.spef $(@D)/pass.spef >> $(@D)/eco_nets.log 2>&1 || \
	    { tail -5 $(@D)/eco_nets.log; exit 1; }; \
	  guard=; \
	  if [ $$kind = hold ]; then \
	    $(call timed,eco) $(ODBPY) scripts/eco_nets.py spef $(@D)/rerouted.odb $(@D)/repair.odb \
	      $(@D)/late_slow.spef $(@D)/pass_slow.spef >> $(@D)/eco_nets.log 2>&1 || \
	      { tail -5 $(@D)/eco_nets.log; exit 1; }; \
	    guard=SETUP_SPEF_FILE=$(@D)/pass_slow.spef; \
	  fi; \
	  script=flow/repair.tcl; [ $$kind = slew ] && script=flow/slew_buffer.tcl; \
	  [ $$kind = ports ] && script=flow/port_hold.tcl; \
	  margin=; [ $$kind = setup ] || [ $$kind = slew ] && margin=SETUP_MARGIN=$(ECO_LATE_SETUP_MARGIN); \
	  [ $$kind = hold ] || [ $$kind = residual ] && margin=HOLD_MARGIN=$(ECO_LATE_HOLD_MARGIN); \
	  env $$guard $$margin STAGE_DIR=$(@D)/late INPUT_DB=$(@D)/repair.odb SDC_FILE=$(SDC_DIR)/$(TOP)_$$mode.sdc \
	    MODE=$$mode CORNERS=$$corner REPAIR=$$kind SPEF_FILE=$(@D)/pass.spef \
	    $(call timed,eco) $(OPENROAD) -log $(@D)/late/repair_$${mode}_$${corner}_$$kind.log $$script; \
	done
	# The resizer takes the wires off the nets of the cells that it
	# changes, so the count of changed cells, not that of nets unrouted
	# here, decides whether the router runs.
	$(call timed,eco) $(ODBPY) scripts/eco_nets.py unroute $(@D)/rerouted.odb $(@D)/repair.odb \
	  $(@D)/unrouted.odb $(@D)/eco_nets_late.rpt >> $(@D)/eco_nets.log 2>&1 || { tail -5 $(@D)/eco_nets.log; exit 1; }
	if awk '/^cells (added|removed)/ {n += $$NF} END {exit n == 0}' $(@D)/eco_nets_late.rpt; then \
	  cp $(@D)/steps.rpt $(@D)/steps_before_late.rpt; \
	  STAGE_DIR=$(@D) INPUT_DB=$(@D)/unrouted.odb OUTPUT_DB=$(@D)/rerouted.odb CORNERS=slow \
	    $(call timed,eco) $(OPENROAD) -log $(@D)/route_late.log flow/eco_route.tcl; \
	  $(call eco_antenna,late); \
	fi
	rm -f $(@D)/repair.odb $(@D)/unrouted.odb $(@D)/pass.spef $(@D)/pass_slow.spef $(@D)/late_*.spef
	$(call timed,eco) $(ODBPY) scripts/via_pairs.py $(@D)/rerouted.odb $(@D)/via_pairs.rpt \
	  --unroute $(@D)/unrouted.odb > $(@D)/via_pairs.log 2>&1 || { cat $(@D)/via_pairs.log; exit 1; }
	if [ -f $(@D)/unrouted.odb ]; then \
	  cp $(@D)/steps.rpt $(@D)/steps_before_vias.rpt; \
	  STAGE_DIR=$(@D) INPUT_DB=$(@D)/unrouted.odb OUTPUT_DB=$(@D)/rerouted.odb CORNERS=slow \
	    VIA1_SPACING=$(ECO_VIA1_SPACING) $(call timed,eco) \
	    $(OPENROAD) -log $(@D)/route_vias.log flow/eco_route.tcl; \
	  $(call eco_antenna,vias,VIA1_SPACING=$(ECO_VIA1_SPACING)); \
	  rm -f $(@D)/unrouted.odb; \
	fi
	$(eco_close_rounds)
	for corner in $(TIMING_CORNERS); do \
	  INPUT_DB=$(@D)/rerouted.odb CORNERS=$$corner SPEF_FILE=$(@D)/rerouted_$$corner.spef \
	    $(call timed,eco) $(OPENROAD) -log $(@D)/extract_rerouted_$$corner.log flow/extract.tcl; \
	  for stage in routed rerouted; do \
	    db=$(@D)/rerouted.odb; [ $$stage = routed ] && db=$(BUILD)/route/$(TOP).odb; \
	    INPUT_DB=$$db CORNERS=$$corner SDC_FILE=$(SDC_FUNC) SPEF_FILE=$(@D)/$${stage}_$$corner.spef \
	      METRICS_FILE=$(@D)/metrics_$${stage}_$$corner.txt $(call timed,eco) \
	      $(OPENROAD) -log $(@D)/metrics_$${stage}_$$corner.log flow/eco_metrics.tcl; \
	  done; \
	done
	if $(PYTHON) scripts/eco_accept.py $(@D)/accept.rpt \
	     $(@D)/metrics_routed_slow.txt $(@D)/metrics_rerouted_slow.txt \
	     $(@D)/metrics_routed_fast.txt $(@D)/metrics_rerouted_fast.txt; then \
	  mv $(@D)/rerouted.odb $@; \
	else \
	  [ $$? -eq 3 ] && cp $(BUILD)/route/$(TOP).odb $@; \
	fi
	@cat $(@D)/accept.rpt

$(BUILD)/eco/route.rpt: $(BUILD)/eco/$(TOP).odb scripts/route_report.py
	$(PYTHON) scripts/route_report.py $(@D) > $@.new
	mv $@.new $@

$(foreach c,$(TIMING_CORNERS),$(eval $(call stage_timing,eco,$(c),$(BUILD)/eco/$(c).spef)))

$(BUILD)/eco/%.spef: $(BUILD)/eco/$(TOP).odb flow/extract.tcl
	INPUT_DB=$< CORNERS=$* SPEF_FILE=$@ $(OPENROAD) -log $(@D)/extract_$*.log flow/extract.tcl

# --------------------------------------------------------------------
# Final database, GDS and picture
# --------------------------------------------------------------------

final: $(BUILD)/final/$(TOP).odb $(BUILD)/final/$(TOP).gds $(BUILD)/final/$(TOP).png \
       $(BUILD)/final/via_pairs.rpt \
       $(foreach m,$(MODES),$(foreach c,$(TIMING_CORNERS),$(BUILD)/final/timing_$(m)_$(c).rpt))
	@cat $(BUILD)/final/fill.rpt $(BUILD)/final/via_pairs.rpt
	@for report in $(BUILD)/final/timing_*.rpt; do head -5 $$report; done

gds: $(BUILD)/final/$(TOP).gds

# Via1 cuts of two nets that face each other across 0.22 um or less,
# which the LVS extraction's Magic reading joins (via_pairs.py); a
# layout report, read before sign-off
$(BUILD)/final/via_pairs.rpt: $(BUILD)/final/$(TOP).odb scripts/via_pairs.py
	$(ODBPY) scripts/via_pairs.py $< $@.new > $(@D)/via_pairs.log 2>&1 || { cat $(@D)/via_pairs.log; exit 1; }
	mv $@.new $@

$(BUILD)/final/inputs.sha256: $(BUILD)/eco/$(TOP).odb FORCE
	$(call stamp,$(BUILD)/eco/$(TOP).odb flow/final.tcl,$(FILL_CELLS))

$(BUILD)/final/$(TOP).odb: $(BUILD)/final/inputs.sha256
	@rm -f $(@D)/time.txt
	STAGE_DIR=$(@D) INPUT_DB=$(BUILD)/eco/$(TOP).odb \
	  $(call timed,final) $(OPENROAD) -log $(@D)/final.log flow/final.tcl

$(BUILD)/final/$(TOP).def $(BUILD)/final/$(TOP).v: $(BUILD)/final/$(TOP).odb

GDS_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
             $(IO_DIR)/gds/sg13g2_io.gds $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
             $(foreach m,$(MACROS),$(SRAM_DIR)/gds/$(m).gds)
KIT_KLAYOUT := env PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
               klayout -n sg13g2 -zz
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts

# Seal ring over the whole die, streamed design, then fill inside the ring
$(BUILD)/final/$(TOP).gds: $(BUILD)/final/$(TOP).def scripts/stream_gds.py scripts/fill_gds.py
	read -r width height <<< "$$(awk '/^DIEAREA/ {print $$7 / 1000, $$8 / 1000}' $<)"; \
	  $(call timed,final) $(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py \
	  -rd width=$$width -rd height=$$height -rd output=$(@D)/sealring.gds \
	  > $(@D)/sealring.log 2>&1 || { cat $(@D)/sealring.log; exit 1; }
	$(call timed,final) klayout -zz -r scripts/stream_gds.py -rd def=$< \
	  -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS)" -rd gds="$(GDS_VIEWS)" -rd seal=$(@D)/sealring.gds \
	  -rd top=$(TOP) -rd output=$(@D)/stream.gds > $(@D)/stream.log 2>&1 || \
	  { tail -20 $(@D)/stream.log; exit 1; }
	$(call timed,final) klayout -zz -r scripts/fill_gds.py -rd input=$(@D)/stream.gds -rd top=$(TOP) \
	  -rd output=$@ -rd report=$(@D)/fill.rpt > $(@D)/fill.log 2>&1 || \
	  { tail -20 $(@D)/fill.log; exit 1; }
	rm $(@D)/stream.gds

$(BUILD)/final/$(TOP).png: $(BUILD)/final/$(TOP).def scripts/route_image.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/route_image.py -rd def=$< -rd image=$@ \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS)" > $(@D)/image.log 2>&1 || { cat $(@D)/image.log; exit 1; }

$(BUILD)/final/%.spef: $(BUILD)/final/$(TOP).odb flow/extract.tcl
	INPUT_DB=$< CORNERS=$* SPEF_FILE=$@ $(OPENROAD) -log $(@D)/extract_$*.log flow/extract.tcl

$(foreach c,$(TIMING_CORNERS),$(eval $(call stage_timing,final,$(c),$(BUILD)/final/$(c).spef)))

# --------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------

views: $(BUILD)/views/$(TOP).gds $(BUILD)/views/$(TOP).lef $(BUILD)/views/$(TOP).v \
       $(foreach c,$(VIEW_CORNERS),$(BUILD)/views/$(TOP)_$(c).lib $(BUILD)/views/$(TOP)_$(c).spef) \
       $(foreach m,$(MODES),$(BUILD)/views/$(TOP)_$(m).sdc) $(BUILD)/views/$(TOP)_pads.csv
	@ls -l $(BUILD)/views

$(BUILD)/views/$(TOP).gds: $(BUILD)/final/$(TOP).gds
	@mkdir -p $(@D)
	cp $< $@

# The SDC of each mode as the tool reads it, with the port budgets inline
$(BUILD)/views/$(TOP)_%.sdc: $(BUILD)/final/$(TOP).odb $(SDC_DIR)/$(TOP)_%.sdc $(SDC_ALL) \
                              flow/write_sdc.tcl
	@mkdir -p $(@D)
	INPUT_DB=$< CORNERS=slow SDC_FILE=$(SDC_DIR)/$(TOP)_$*.sdc OUTPUT_SDC=$@ \
	  $(OPENROAD) -log $(@D)/write_sdc_$*.log flow/write_sdc.tcl

$(BUILD)/views/$(TOP)_pads.csv: $(BUILD)/final/$(TOP).odb scripts/pad_order.py
	@mkdir -p $(@D)
	$(ODBPY) scripts/pad_order.py $< $@

$(BUILD)/views/$(TOP).v: $(BUILD)/final/$(TOP).v
	@mkdir -p $(@D)
	cp $< $@

$(BUILD)/views/$(TOP)_%.spef: $(BUILD)/final/%.spef
	@mkdir -p $(@D)
	cp $< $@

# Each Liberty view in its own session; the typical one brings the LEF.
$(BUILD)/views/$(TOP)_%.lib: $(BUILD)/final/$(TOP).odb $(BUILD)/final/%.spef flow/timing_model.tcl \
                              flow/corners.tcl $(SDC_ALL)
	@mkdir -p $(@D)
	INPUT_DB=$< CORNERS=$* SPEF_FILE=$(BUILD)/final/$*.spef SDC_FILE=$(SDC_FUNC) LIBERTY_FILE=$@ \
	  $(if $(filter typ,$*),LEF_FILE=$(@D)/$(TOP).lef) \
	  $(OPENROAD) -log $(@D)/timing_model_$*.log flow/timing_model.tcl

$(BUILD)/views/$(TOP).lef: $(BUILD)/views/$(TOP)_typ.lib

# --------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------

# The whole sign-off run first, since the own checks read its extracted
# parasitics, then every own check on the final database. Each part runs
# even when another fails, and the target fails if any did. The run
# writes its figures to runs/signoff.csv, which is committed with its
# records, so that later runs are compared with it.
SIGNOFF_FLAGS ?= --record
FINAL_DB     := $(BUILD)/final/$(TOP).odb
FINAL_CHECKS := scan-checks own-checks own-checks-fault scan-description scan-description-fault \
                throughput throughput-fault views views-check views-check-fault picture \
                capture-pulses-sdf capture-pulses-sdf-fault

# Revision 2 follows: its ECO on the final database, its sign-off and the
# same own checks on its final database (flow/eco1.mk).
signoff: $(BUILD)/synth/$(TOP).v $(FINAL_DB) $(BUILD)/final/$(TOP).gds $(BUILD)/final/via_pairs.rpt
	@status=0; \
	 signoff run signoff/$(TOP).toml -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	 $(MAKE) -k $(FINAL_CHECKS) SCAN_DB=$(FINAL_DB) CLOCK_TREE_DB=$(FINAL_DB) \
	   POWER_DB=$(FINAL_DB) || status=1; \
	 $(MAKE) eco1 eco1-except || status=1; \
	 $(MAKE) eco1-signoff || status=1; \
	 $(MAKE) -k eco1-checks eco1-picture || status=1; \
	 for report in $(BUILD)/signoff/$(TOP)/report.json $(BUILD)/eco1/signoff/$(TOP)/report.json; do \
	   if [ ! -f $$report ]; then echo "FAIL: $$report missing (that sign-off did not run)"; status=1; continue; fi; \
	   $(PYTHON) -c 'import json, sys; r = json.load(open(sys.argv[1])); print("sign-off verdict:", r["name"], r["verdict"])' \
	     $$report || status=1; \
	 done; \
	 exit $$status

# --------------------------------------------------------------------
# Project checks
# --------------------------------------------------------------------

include flow/test.mk
include flow/checks.mk
include flow/views.mk
include flow/eco1.mk
include flow/eco1_checks.mk
