# ====================================================================
# checks.mk   own measurements that the sign-off does not make
# ====================================================================

CHECKS        := $(BUILD)/checks
FAULTS        := $(CHECKS)/fault
CHECK_THREADS := 4

CHECK_OPENROAD := openroad -no_init -no_splash -exit -threads $(CHECK_THREADS)
CHECK_ODBPY    := openroad -python -no_splash -exit
CHECK_KLAYOUT   = $(or $(PYTHON_EXE),$(error PYTHON_EXE is not set, so KLayout cannot read the GDS))

.PHONY: own-checks own-checks-fault clock-tree-report clock-tree-report-fault \
        utilization utilization-fault tm2-spacing tm2-spacing-fault \
        idle-power idle-power-fault antenna-strict antenna-strict-fault

own-checks: clock-tree-report utilization tm2-spacing idle-power antenna-strict

own-checks-fault: clock-tree-report-fault utilization-fault tm2-spacing-fault idle-power-fault \
                  antenna-strict-fault

# A file that a check needs must be there, or the check fails.
require_file = @for file in $(1); do \
                 [ -e "$$file" ] || { echo "FAIL: $$file missing ($(2))"; exit 1; }; done

# --------------------------------------------------------------------
# Databases
# --------------------------------------------------------------------

CHECK_FLOORPLAN := $(BUILD)/floorplan/$(TOP).odb
CHECK_FINAL_DB  := $(BUILD)/final/$(TOP).odb
CHECK_FINAL_GDS := $(BUILD)/final/$(TOP).gds
CHECK_STAGE_DBS := $(BUILD)/pdn/$(TOP).odb $(BUILD)/place/$(TOP).odb $(BUILD)/cts/$(TOP).odb \
                   $(BUILD)/route/$(TOP).odb $(CHECK_FINAL_DB)

# The latest database of each kind that exists, unless named on the
# command line
CLOCK_TREE_DB   ?= $(lastword $(wildcard $(BUILD)/cts/$(TOP).odb $(BUILD)/route/$(TOP).odb \
                     $(CHECK_FINAL_DB)))
TM2_LAYOUT      ?= $(or $(wildcard $(CHECK_FINAL_GDS)),$(lastword $(wildcard $(CHECK_STAGE_DBS))))
POWER_DB        ?= $(CHECK_FINAL_DB)
UTILIZATION_DBS := $(wildcard $(filter-out $(BUILD)/pdn/$(TOP).odb,$(CHECK_STAGE_DBS)))

# Extracted parasitics belong to the final database only: the flow's own
# SPEF first, else the one that the last sign-off run extracted.
signoff_spef = $(BUILD)/signoff/$(TOP)/parasitics/$(1).spef
final_spef   = $(if $(filter $(CHECK_FINAL_DB),$(2)),$(firstword $(wildcard \
                 $(BUILD)/final/$(TOP)_$(1).spef $(call signoff_spef,$(1)) $(BUILD)/final/$(TOP).spef)))

# --------------------------------------------------------------------
# Clock tree: insertion delay and skew behind each OCC
# --------------------------------------------------------------------

CHECK_SLOW := slow_1p08V_125C
CHECK_FAST := fast_1p32V_m40C

CHECK_LIBERTY_$(CHECK_SLOW) := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                               $(IO_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                               $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
# The SRAMs' fast view is characterized at -55 C.
CHECK_LIBERTY_$(CHECK_FAST) := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                               $(IO_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                               $(foreach m,$(MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

OCC_FLOP_LIST := $(BUILD)/scan/scan.rpt

# $(1) corner, $(2) database, $(3) SPEF or empty, $(4) report
clock_tree_run = CORNER=$(1) INPUT_DB=$(2) SPEF="$(3)" LIBERTY="$(CHECK_LIBERTY_$(1))" \
  SDC_FILE=$(SDC_FUNC) SCAN_REPORT=$(OCC_FLOP_LIST) REPORT=$(4) \
  $(CHECK_OPENROAD) scripts/clock_tree_report.tcl > $(basename $(4)).log 2>&1

clock-tree-report:
	$(call require_file,$(or $(CLOCK_TREE_DB),$(BUILD)/cts/$(TOP).odb),no database with a clock tree)
	$(call require_file,$(OCC_FLOP_LIST),OCC flop list)
	@mkdir -p $(CHECKS)
	@status=0; \
	 for corner in $(CHECK_SLOW) $(CHECK_FAST); do rm -f $(CHECKS)/clock_tree_$$corner.rpt; done; \
	 $(call clock_tree_run,$(CHECK_SLOW),$(CLOCK_TREE_DB),$(call final_spef,$(CHECK_SLOW),$(CLOCK_TREE_DB)),$(CHECKS)/clock_tree_$(CHECK_SLOW).rpt) || status=1; \
	 $(call clock_tree_run,$(CHECK_FAST),$(CLOCK_TREE_DB),$(call final_spef,$(CHECK_FAST),$(CLOCK_TREE_DB)),$(CHECKS)/clock_tree_$(CHECK_FAST).rpt) || status=1; \
	 for corner in $(CHECK_SLOW) $(CHECK_FAST); do \
	   cat $(CHECKS)/clock_tree_$$corner.rpt 2>/dev/null || { tail -5 $(CHECKS)/clock_tree_$$corner.log; status=1; }; \
	 done; exit $$status

# The check must reject a copy with twelve delay cells in front of one bank.
clock-tree-report-fault:
	$(call require_file,$(or $(CLOCK_TREE_DB),$(BUILD)/cts/$(TOP).odb),no database with a clock tree)
	@mkdir -p $(FAULTS)
	$(CHECK_ODBPY) scripts/damage_checks.py clock $(CLOCK_TREE_DB) $(FAULTS)/clock.odb
	@if $(call clock_tree_run,$(CHECK_SLOW),$(FAULTS)/clock.odb,,$(FAULTS)/clock_tree.rpt); then \
	   cat $(FAULTS)/clock_tree.rpt; echo "FAIL: the delayed bank passed"; exit 1; \
	 elif ! grep -q '^latest .*u_bank_00.u_macro/A_CLK' $(FAULTS)/clock_tree.rpt || \
	      ! grep -q '^FAIL: clk_core .* skew' $(FAULTS)/clock_tree.rpt; then \
	   cat $(FAULTS)/clock_tree.rpt; echo "FAIL: the check stopped without naming the delayed bank"; exit 1; \
	 else grep -E '^(latest|FAIL)' $(FAULTS)/clock_tree.rpt; echo "PASS: the delayed bank was rejected"; fi

# --------------------------------------------------------------------
# Core utilization
# --------------------------------------------------------------------

utilization:
	$(call require_file,$(CHECK_FLOORPLAN),floorplan database)
	@mkdir -p $(CHECKS)
	$(CHECK_ODBPY) scripts/utilization.py --floorplan $(CHECK_FLOORPLAN) $(UTILIZATION_DBS) \
	  2>&1 | tee $(CHECKS)/utilization.rpt

# The check must reject a floorplan with one bank removed.
utilization-fault:
	$(call require_file,$(CHECK_FLOORPLAN),floorplan database)
	@mkdir -p $(FAULTS)
	$(CHECK_ODBPY) scripts/damage_checks.py utilization $(CHECK_FLOORPLAN) $(FAULTS)/utilization.odb
	@if $(CHECK_ODBPY) scripts/utilization.py --floorplan $(FAULTS)/utilization.odb \
	     > $(FAULTS)/utilization.log 2>&1; then \
	   cat $(FAULTS)/utilization.log; echo "FAIL: the floorplan without a bank passed"; exit 1; \
	 elif ! grep -q '^FAIL: floorplan utilization' $(FAULTS)/utilization.log; then \
	   cat $(FAULTS)/utilization.log; echo "FAIL: the check stopped without judging the utilization"; exit 1; \
	 else grep '^FAIL' $(FAULTS)/utilization.log; echo "PASS: the floorplan without a bank was rejected"; fi

# --------------------------------------------------------------------
# TopMetal2 spacing
# --------------------------------------------------------------------

# KLayout reads a GDS, OpenROAD's Python a database.
tm2_reader     = $(if $(filter %.odb,$(1)),$(CHECK_ODBPY),$(CHECK_KLAYOUT))
TM2_FAULT_COPY = $(FAULTS)/tm2$(suffix $(TM2_LAYOUT))

tm2-spacing:
	$(call require_file,$(or $(TM2_LAYOUT),$(CHECK_FINAL_GDS)),layout with a power grid)
	@mkdir -p $(CHECKS)
	$(call tm2_reader,$(TM2_LAYOUT)) scripts/tm2_spacing.py $(TM2_LAYOUT) 2>&1 | tee $(CHECKS)/tm2_spacing.rpt

# The check must reject a copy with a wide line 4 um beside the ring.
tm2-spacing-fault:
	$(call require_file,$(or $(TM2_LAYOUT),$(CHECK_FINAL_GDS)),layout with a power grid)
	@mkdir -p $(FAULTS)
	$(call tm2_reader,$(TM2_LAYOUT)) scripts/damage_checks.py tm2 $(TM2_LAYOUT) $(TM2_FAULT_COPY)
	@if $(call tm2_reader,$(TM2_LAYOUT)) scripts/tm2_spacing.py $(TM2_FAULT_COPY) > $(FAULTS)/tm2.log 2>&1; then \
	   cat $(FAULTS)/tm2.log; echo "FAIL: the narrow gap passed"; exit 1; \
	 elif ! grep -q '^FAIL: violation [0-9]*: 4.000 um apart over 100.0 um' $(FAULTS)/tm2.log; then \
	   cat $(FAULTS)/tm2.log; echo "FAIL: the check stopped without naming the narrow gap"; exit 1; \
	 else grep '^FAIL' $(FAULTS)/tm2.log; echo "PASS: the narrow gap was rejected"; fi

# --------------------------------------------------------------------
# Antennas in the GDS, with the SRAMs' metal and gates
# --------------------------------------------------------------------

# The sign-off's antenna check (check_antennas) reads an SRAM's abstract,
# which gives its inputs' gate area and none of its own metal, and the
# kit's antenna deck counts a gate as protected once any diode or driver
# diffusion is on its net, through whatever metal joins it. This check
# runs the kit's deck, edited as it is read so that a diode or driver
# protects a gate only from the metal layer that joins it upward, on the
# final GDS with the SRAMs' layout in it (about 10 minutes on the full
# chip). KLayout takes a relative report path from the GDS's folder, so
# both paths are given whole. scripts/antenna_strict.py reads its markers: a gate's ratio may
# stand up to 1.1 times the rule's limit (220 on metal), and any marker
# over that, or of another rule, fails.
ANTENNA_DECKS   := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_THREADS ?= $(CHECK_THREADS)
ANTENNA_GDS     ?= $(CHECK_FINAL_GDS)
antenna_deck = sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/' \
                 -e 's/area(\#{var})/area(d) > 0.16 ? 0 : &/' \
                 -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(1); \
               grep -q '"d" => diode, var =>' $(1) && grep -q "'has_diode', 0)" $(1) && \
                 grep -Fq 'area(d) > 0.16 ? 0 : area(' $(1) || \
                 { echo "FAIL: the kit's antenna deck did not take the edit"; exit 1; }

antenna-strict:
	$(call require_file,$(ANTENNA_GDS) $(CHECK_FINAL_DB) $(ANTENNA_DECKS)/antenna.drc,final GDS and database)
	@mkdir -p $(CHECKS)
	@$(call antenna_deck,$(CHECKS)/antenna_strict.drc)
	@rm -f $(CHECKS)/antenna_strict.lyrdb
	klayout -b -r $(CHECKS)/antenna_strict.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(TOP) \
	  -rd report=$(abspath $(CHECKS)/antenna_strict.lyrdb) -rd threads=$(ANTENNA_THREADS) \
	  > $(CHECKS)/antenna_strict.log 2>&1 || { tail -20 $(CHECKS)/antenna_strict.log; exit 1; }
	@status=0; $(CHECK_ODBPY) scripts/antenna_strict.py $(CHECKS)/antenna_strict.lyrdb \
	  $(CHECKS)/antenna_strict.rpt $(CHECK_FINAL_DB) || status=$$?; \
	 head -40 $(CHECKS)/antenna_strict.rpt; exit $$status

# The check must reject an inverter whose input climbs to a Metal3 plate
# of about 414 times its gate area (scripts/antenna_probe.py).
antenna-strict-fault:
	@mkdir -p $(FAULTS)
	@$(call antenna_deck,$(FAULTS)/antenna_strict.drc)
	klayout -b -r scripts/antenna_probe.py \
	  -rd cells=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	  -rd output=$(FAULTS)/antenna_probe.gds > $(FAULTS)/antenna_probe.log 2>&1 || \
	  { cat $(FAULTS)/antenna_probe.log; exit 1; }
	@rm -f $(FAULTS)/antenna_probe.lyrdb
	klayout -b -r $(FAULTS)/antenna_strict.drc -rd input=$(abspath $(FAULTS)/antenna_probe.gds) -rd topcell=probe \
	  -rd report=$(abspath $(FAULTS)/antenna_probe.lyrdb) -rd threads=1 > $(FAULTS)/antenna_deck.log 2>&1 || \
	  { tail -20 $(FAULTS)/antenna_deck.log; exit 1; }
	@status=0; $(CHECK_ODBPY) scripts/antenna_strict.py $(FAULTS)/antenna_probe.lyrdb \
	   $(FAULTS)/antenna_probe.rpt - > $(FAULTS)/antenna_strict.log 2>&1 || status=$$?; \
	 cat $(FAULTS)/antenna_probe.rpt 2>/dev/null; \
	 if [ $$status -ne 1 ]; then \
	   cat $(FAULTS)/antenna_strict.log; echo "FAIL: the probe's Metal3 plate was not failed (exit $$status)"; exit 1; \
	 elif ! grep -Eq '^Ant.b +Metal3 +4[01][0-9][.][0-9] +200 .* FAIL' $(FAULTS)/antenna_probe.rpt; then \
	   echo "FAIL: the check stopped without naming the probe's ratio on Metal3"; exit 1; \
	 else echo "PASS: the probe's Metal3 plate was rejected"; fi

# --------------------------------------------------------------------
# Idle power
# --------------------------------------------------------------------

POWER_WORK  := $(CHECKS)/power
POWER_SPEF  ?= $(call final_spef,typ_1p20V_25C,$(POWER_DB))
BENCH_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)
# The simulation takes its bench from design.json unless this names another file.
POWER_DESIGN ?=
POWER_SIM   := scripts/idle_power.py scripts/idle_power_models.v scripts/idle_power_top.sv \
               $(filter %_pkg.sv,$(SYNTH_FILES)) $(BENCH_FILES) $(POWER_DESIGN)

# Both windows are simulated once for each netlist and bench.
$(POWER_WORK)/inputs.sha256: FORCE
	$(call stamp,$(wildcard $(POWER_DB) $(POWER_SIM)),$(POWER_DB))

$(POWER_WORK)/windows.done: $(POWER_WORK)/inputs.sha256
	$(call require_file,$(POWER_DB),final database)
	@rm -f $@
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/idle_power.py simulate --db $(POWER_DB) \
	  --work $(POWER_WORK)$(if $(POWER_DESIGN), --design $(POWER_DESIGN))
	@touch $@

idle-power: $(POWER_WORK)/windows.done
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/idle_power.py measure --db $(POWER_DB) \
	  $(if $(POWER_SPEF),--spef $(POWER_SPEF)) --work $(POWER_WORK) 2>&1 | tee $(CHECKS)/idle_power.rpt

# The check must reject the workload's activity offered as the idle one.
idle-power-fault: $(POWER_WORK)/windows.done
	@mkdir -p $(FAULTS)
	@if PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/idle_power.py measure --db $(POWER_DB) \
	     $(if $(POWER_SPEF),--spef $(POWER_SPEF)) --work $(FAULTS) \
	     --workload $(POWER_WORK)/workload.vcd --idle $(POWER_WORK)/workload.vcd \
	     > $(FAULTS)/idle_power.log 2>&1; then \
	   cat $(FAULTS)/idle_power.log; echo "FAIL: full load offered as idle passed"; exit 1; \
	 elif ! grep -q '^FAIL: idle standard-cell power is 100.00% of full load' $(FAULTS)/idle_power.log; then \
	   cat $(FAULTS)/idle_power.log; echo "FAIL: the check stopped without judging the ratio"; exit 1; \
	 else grep '^FAIL' $(FAULTS)/idle_power.log; echo "PASS: full load offered as idle was rejected"; fi

# --------------------------------------------------------------------
# Workload throughput on the RTL and the final netlist
# --------------------------------------------------------------------

.PHONY: throughput throughput-fault

THROUGHPUT         := $(CHECKS)/throughput
THROUGHPUT_NETLIST ?= $(BUILD)/final/$(TOP).v
THROUGHPUT_BENCH   := $(filter %_pkg.sv,$(SYNTH_FILES)) $(BENCH_FILES)

# Each bench builds on two threads and runs on one.
THROUGHPUT_VERILATOR := verilator --binary --timing -j 2 --timescale 1ns/1ps --top-module sre_chip_tb \
                        -o bench -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY

# bench build: folder, Verilator options and files
define throughput_build
	@rm -rf $(1)/obj; mkdir -p $(1)
	/usr/bin/time -f '%e' -o $(1)/build_time.txt $(THROUGHPUT_VERILATOR) --Mdir $(1)/obj $(2) \
	  > $(1)/build.log 2>&1 || { grep -A3 '%Error' $(1)/build.log | head -40; exit 1; }
endef

$(THROUGHPUT)/rtl/obj/bench: $(SYNTH_FILES) $(BENCH_FILES) $(SCAN_MODELS)
	$(call throughput_build,$(THROUGHPUT)/rtl,$(SCAN_MODELS) $(SYNTH_FILES) $(BENCH_FILES))

$(THROUGHPUT)/netlist/inputs.sha256: FORCE
	$(call require_file,$(THROUGHPUT_NETLIST),final netlist)
	$(call stamp,$(THROUGHPUT_NETLIST),)

$(THROUGHPUT)/netlist/obj/bench: $(THROUGHPUT)/netlist/inputs.sha256 $(CELL_MODELS) $(SCAN_MODELS) \
                                 $(THROUGHPUT_BENCH) scripts/scan_netlist.py
	$(PYTHON) scripts/scan_netlist.py models $(THROUGHPUT_NETLIST) $(THROUGHPUT)/netlist/stubs.v \
	  $(CELL_MODELS) $(SCAN_MODELS)
	$(call throughput_build,$(THROUGHPUT)/netlist,-DLIBERTY_CELLS $(CELL_MODELS) $(SCAN_MODELS) \
	  $(THROUGHPUT)/netlist/stubs.v $(THROUGHPUT_NETLIST) $(THROUGHPUT_BENCH))

throughput: $(THROUGHPUT)/rtl/obj/bench $(THROUGHPUT)/netlist/obj/bench
	$(PYTHON) scripts/throughput.py run $(THROUGHPUT)/rtl/obj/bench $(THROUGHPUT)/rtl/workload.log
	$(PYTHON) scripts/throughput.py run $(THROUGHPUT)/netlist/obj/bench $(THROUGHPUT)/netlist/workload.log
	$(PYTHON) scripts/throughput.py judge --rtl $(THROUGHPUT)/rtl/workload.log \
	  --netlist $(THROUGHPUT)/netlist/workload.log | tee $(CHECKS)/throughput.rpt

# The check must reject a netlist run that is stopped once the settings
# are loaded, as a run killed before the stroke would be.
throughput-fault: $(THROUGHPUT)/rtl/obj/bench $(THROUGHPUT)/netlist/obj/bench
	@mkdir -p $(FAULTS)
	$(PYTHON) scripts/throughput.py run $(THROUGHPUT)/rtl/obj/bench $(FAULTS)/throughput_rtl.log
	$(PYTHON) scripts/throughput.py run $(THROUGHPUT)/netlist/obj/bench $(FAULTS)/throughput_netlist.log \
	  --stop-after 'setting frames echoed'
	@if $(PYTHON) scripts/throughput.py judge --rtl $(FAULTS)/throughput_rtl.log \
	     --netlist $(FAULTS)/throughput_netlist.log > $(FAULTS)/throughput.log 2>&1; then \
	   cat $(FAULTS)/throughput.log; echo "FAIL: the run cut short passed"; exit 1; \
	 elif ! grep -q '^FAIL: netlist: no FIGURE pixels_per_cycle' $(FAULTS)/throughput.log; then \
	   cat $(FAULTS)/throughput.log; echo "FAIL: the check stopped without judging the cut run"; exit 1; \
	 else grep '^FAIL' $(FAULTS)/throughput.log; echo "PASS: the run cut short was rejected"; fi
