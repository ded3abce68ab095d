# ====================================================================
# test.mk   scan flush, capture pulse and four-state checks
# ====================================================================

.PHONY: scan-checks scan-flush scan-flush-fault capture-pulses capture-pulses-fault \
        xcheck xcheck-fault check-chains-fault

scan-checks: scan-flush scan-flush-fault capture-pulses capture-pulses-fault \
             xcheck xcheck-fault check-chains-fault

# The netlist is written from SCAN_DB unless SCAN_NETLIST names another.
SCAN_DB      ?= $(BUILD)/place/$(TOP).odb
SCAN_CHAINS  ?= $(BUILD)/place/scan_chains.json
SCAN_RUN     ?= $(BUILD)/scan_checks
SCAN_NETLIST ?= $(SCAN_RUN)/netlist/$(TOP).v

SCAN_MODELS  := tests/scan/cell_models.v tests/scan/sram_models.v
CELL_MODELS  := $(SCAN_RUN)/models/liberty_cells.v
XCHECK_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

SCAN_OPENROAD := openroad -no_init -no_splash -exit -threads 1
SIM_TIMEOUT   := timeout 1800
VERILATOR     := verilator --binary --timing -j 4 --timescale 1ns/1ps \
                 -DLIBERTY_CELLS -DSRAM_BLACK_BOX -Wno-lint -Wno-style -Wno-ZERODLY
IVERILOG      := iverilog -g2012

# --------------------------------------------------------------------
# Gate netlist and cell models
# --------------------------------------------------------------------

$(SCAN_RUN)/netlist/$(TOP).v: $(SCAN_DB) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	INPUT_DB=$< NETLIST=$@ $(SCAN_OPENROAD) -log $(@D)/write.log scripts/write_netlist.tcl

# Liberty gives every cell but the clock gate, whose model is our own.
$(CELL_MODELS): $(STD_LIB)
	@mkdir -p $(@D)
	$(YOSYS) -q -l $(@D)/yosys.log \
	  -p 'read_liberty -ignore_miss_func $(STD_LIB); write_verilog -noattr $@'

# Verilator build of a bench on a netlist: run folder, netlist, bench
define verilate
	@mkdir -p $(1)
	$(PYTHON) scripts/scan_netlist.py models $(2) $(1)/stubs.v $(CELL_MODELS) $(SCAN_MODELS)
	$(PYTHON) scripts/scan_netlist.py probes $(2) $(1)/probes.svh
	@rm -rf $(1)/obj
	/usr/bin/time -f '%e' -o $(1)/build_time.txt \
	  $(VERILATOR) --top-module $(3) -I$(1) --Mdir $(1)/obj -o $(3) \
	  $(CELL_MODELS) $(SCAN_MODELS) $(1)/stubs.v $(2) tests/scan/$(3).sv \
	  > $(1)/build.log 2>&1 || { grep -A3 '%Error' $(1)/build.log | head -40; exit 1; }
endef

# A bench run whose log must end on the verdict: folder, binary, arguments, verdict
define simulate
	$(SIM_TIMEOUT) /usr/bin/time -f '%e' -o $(1)/run_time.txt $(2) $(3) > $(1)/sim.log 2>&1 || \
	  { grep -v '^- ' $(1)/sim.log | tail -20; echo "FAIL: $(4) did not pass"; exit 1; }
	@grep -q '^$(4): PASS' $(1)/sim.log || { tail -20 $(1)/sim.log; echo "FAIL: no verdict"; exit 1; }
endef

# A fault run must fail with the expected message: folder, binary, arguments, pattern
define expect_failure
	@if $(SIM_TIMEOUT) $(2) $(3) > $(1)/sim.log 2>&1; then \
	   grep -v '^- ' $(1)/sim.log | tail -20; echo "FAIL: the check passed on a damaged input"; exit 1; \
	 elif ! grep -qE '$(4)' $(1)/sim.log; then \
	   tail -20 $(1)/sim.log; echo "FAIL: the check failed for another reason"; exit 1; \
	 else grep -E 'FAIL' $(1)/sim.log | grep -v '^%'; echo "PASS: the damaged input was rejected"; fi
endef

# --------------------------------------------------------------------
# Scan flush
# --------------------------------------------------------------------

FLUSH     := $(SCAN_RUN)/flush
FLUSH_BAD := $(SCAN_RUN)/flush_fault

$(FLUSH)/obj/scan_flush_tb: $(SCAN_NETLIST) $(CELL_MODELS) $(SCAN_MODELS) \
                            tests/scan/scan_flush_tb.sv scripts/scan_netlist.py
	$(call verilate,$(FLUSH),$(SCAN_NETLIST),scan_flush_tb)

scan-flush: $(FLUSH)/obj/scan_flush_tb $(SCAN_DB)
	$(PYTHON) scripts/scan_netlist.py lengths $(SCAN_CHAINS) $(FLUSH)/lengths.args
	$(call simulate,$(FLUSH),$<,$$(cat $(FLUSH)/lengths.args),scan-flush)
	@grep -E '^(chain|scan_out|scan-flush)' $(FLUSH)/sim.log
	@echo "build $$(cat $(FLUSH)/build_time.txt) s, run $$(cat $(FLUSH)/run_time.txt) s"

# The tails of chains 0 and 1 are swapped, which changes both lengths.
$(FLUSH_BAD)/$(TOP).v: $(SCAN_NETLIST) $(SCAN_CHAINS) scripts/scan_netlist.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_netlist.py cut $(SCAN_NETLIST) $(SCAN_CHAINS) $@

$(FLUSH_BAD)/obj/scan_flush_tb: $(FLUSH_BAD)/$(TOP).v $(CELL_MODELS) $(SCAN_MODELS) \
                                tests/scan/scan_flush_tb.sv scripts/scan_netlist.py
	$(call verilate,$(FLUSH_BAD),$<,scan_flush_tb)

scan-flush-fault: $(FLUSH_BAD)/obj/scan_flush_tb
	$(PYTHON) scripts/scan_netlist.py lengths $(SCAN_CHAINS) $(FLUSH_BAD)/lengths.args
	$(call expect_failure,$(FLUSH_BAD),$<,$$(cat $(FLUSH_BAD)/lengths.args),^chain 0: .*FAIL)

# --------------------------------------------------------------------
# Capture pulses
# --------------------------------------------------------------------

CAPTURE     := $(SCAN_RUN)/capture
CAPTURE_BAD := $(SCAN_RUN)/capture_fault

$(CAPTURE)/obj/capture_pulses_tb: $(SCAN_NETLIST) $(CELL_MODELS) $(SCAN_MODELS) \
                                  tests/scan/capture_pulses_tb.sv scripts/scan_netlist.py
	$(call verilate,$(CAPTURE),$(SCAN_NETLIST),capture_pulses_tb)

capture-pulses: $(CAPTURE)/obj/capture_pulses_tb
	$(call simulate,$(CAPTURE),$<,,capture-pulses)
	@grep -E '^capture' $(CAPTURE)/sim.log
	@echo "build $$(cat $(CAPTURE)/build_time.txt) s, run $$(cat $(CAPTURE)/run_time.txt) s"

# The clk_core pulse gate stays open one pad-clock cycle longer.
$(CAPTURE_BAD)/$(TOP).v: $(SCAN_NETLIST) scripts/scan_netlist.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_netlist.py pulse $(SCAN_NETLIST) $@

$(CAPTURE_BAD)/obj/capture_pulses_tb: $(CAPTURE_BAD)/$(TOP).v $(CELL_MODELS) $(SCAN_MODELS) \
                                      tests/scan/capture_pulses_tb.sv scripts/scan_netlist.py
	$(call verilate,$(CAPTURE_BAD),$<,capture_pulses_tb)

capture-pulses-fault: $(CAPTURE_BAD)/obj/capture_pulses_tb
	$(call expect_failure,$(CAPTURE_BAD),$<,,^capture clk_core: .* 3 to 3 pulses.*FAIL)

# --------------------------------------------------------------------
# Four-state RTL check
# --------------------------------------------------------------------

XCHECK     := $(SCAN_RUN)/xcheck
XCHECK_BAD := $(SCAN_RUN)/xcheck_fault

# Another revision names its own top file and ID register value (hex).
XCHECK_CHIP ?= rtl/sre_chip.sv
XCHECK_ID   ?=
XCHECK_ARGS := $(if $(XCHECK_ID),+id=$(XCHECK_ID))

# Icarus notes always_* processes that it makes sensitive to whole
# vectors. That changes no result, so the notes are counted, not failed.
$(XCHECK)/xcheck_tb.vvp: $(XCHECK_FILES) $(SCAN_MODELS) tests/scan/xcheck_tb.sv
	@mkdir -p $(@D)
	$(IVERILOG) -s xcheck_tb -o $@ $(XCHECK_FILES) $(SCAN_MODELS) tests/scan/xcheck_tb.sv \
	  > $(@D)/compile.log 2>&1 || { grep -v 'sorry: constant selects' $(@D)/compile.log; exit 1; }
	@echo "$$(grep -c 'sorry: constant selects' $(@D)/compile.log) sensitivity notes from Icarus"

xcheck: $(XCHECK)/xcheck_tb.vvp
	$(call simulate,$(XCHECK),vvp -n $<,$(XCHECK_ARGS),xcheck)
	@grep -E '^(read|xcheck)' $(XCHECK)/sim.log

# The ring_frame_out pad loses its core-side driver.
$(XCHECK_BAD)/sre_chip.sv: $(XCHECK_CHIP)
	@mkdir -p $(@D)
	sed 's/\.c2p (ring_frame_out_c2p)/.c2p ()/' $< > $@
	@! cmp -s $< $@ || { echo "FAIL: the ring_frame_out pad was not found in $<"; rm $@; exit 1; }

$(XCHECK_BAD)/xcheck_tb.vvp: $(XCHECK_BAD)/sre_chip.sv $(XCHECK_FILES) $(SCAN_MODELS) tests/scan/xcheck_tb.sv
	$(IVERILOG) -s xcheck_tb -o $@ $(filter-out $(XCHECK_CHIP),$(XCHECK_FILES)) $< \
	  $(SCAN_MODELS) tests/scan/xcheck_tb.sv > $(@D)/compile.log 2>&1 || \
	  { grep -v 'sorry: constant selects' $(@D)/compile.log; exit 1; }

xcheck-fault: $(XCHECK_BAD)/xcheck_tb.vvp
	$(call expect_failure,$(XCHECK_BAD),vvp -n $<,$(XCHECK_ARGS),^ring_frame_out is z)

# --------------------------------------------------------------------
# Chain part of the floorplan check
# --------------------------------------------------------------------

CHAINS_BAD       := $(SCAN_RUN)/chains_fault
CHAINS_FLOORPLAN ?= $(BUILD)/floorplan/$(TOP).odb
CHAINS_ARGS      := --floorplan $(CHAINS_FLOORPLAN) $(CHAINS_BAD)/$(TOP).odb

# One link of chain 2 is cut in a copy of the placed database.
check-chains-fault: $(CHECK_DB) $(CHAINS_FLOORPLAN)
	@mkdir -p $(CHAINS_BAD)
	$(ODBPY) scripts/damage_chains.py $(CHECK_DB) $(CHAINS_BAD)/$(TOP).odb
	$(call expect_failure,$(CHAINS_BAD),$(ODBPY) scripts/check_floorplan.py,$(CHAINS_ARGS),^FAIL: chain 2 stitched)

# --------------------------------------------------------------------
# scan_en synchronizer input
# --------------------------------------------------------------------

.PHONY: capture-sync-fault
scan-checks: capture-sync-fault

SYNC_BAD := $(SCAN_RUN)/capture_sync_fault

# The clk_mod synchronizer takes the clk_core first stage for scan_en.
$(SYNC_BAD)/$(TOP).v: $(SCAN_NETLIST) scripts/scan_netlist.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_netlist.py sync $(SCAN_NETLIST) $@

$(SYNC_BAD)/obj/capture_pulses_tb: $(SYNC_BAD)/$(TOP).v $(CELL_MODELS) $(SCAN_MODELS) \
                                   tests/scan/capture_pulses_tb.sv scripts/scan_netlist.py
	$(call verilate,$(SYNC_BAD),$<,capture_pulses_tb)

capture-sync-fault: $(SYNC_BAD)/obj/capture_pulses_tb
	$(call expect_failure,$(SYNC_BAD),$<,,^capture scan_en sync clk_mod: .*FAIL)

# --------------------------------------------------------------------
# Scan description for the tester
# --------------------------------------------------------------------

.PHONY: scan-description scan-description-fault

# The final netlist without physical cells, unless named on the command line
DESCRIPTION_NETLIST  ?= $(BUILD)/final/$(TOP).v
DESCRIPTION          := $(BUILD)/test
DESCRIPTION_BAD      := $(DESCRIPTION)/fault
DESCRIPTION_BAD_ARGS := --netlist $(DESCRIPTION_BAD)/$(TOP).v --chains $(SCAN_CHAINS) \
                        --out $(DESCRIPTION_BAD)/$(TOP)_scan.json

scan-description:
	@mkdir -p $(DESCRIPTION); rm -f $(DESCRIPTION)/$(TOP)_scan.json
	$(PYTHON) scripts/scan_description.py --netlist $(DESCRIPTION_NETLIST) --chains $(SCAN_CHAINS) \
	  --out $(DESCRIPTION)/$(TOP)_scan.json | tee $(DESCRIPTION)/scan_description.rpt

# Cells 500 and 501 of chain 2 change places in a copy of the netlist.
scan-description-fault:
	@mkdir -p $(DESCRIPTION_BAD)
	$(PYTHON) scripts/scan_netlist.py swap $(DESCRIPTION_NETLIST) $(SCAN_CHAINS) $(DESCRIPTION_BAD)/$(TOP).v
	$(call expect_failure,$(DESCRIPTION_BAD),$(PYTHON) scripts/scan_description.py,$(DESCRIPTION_BAD_ARGS),^FAIL: chain 2: cell 500 )

# --------------------------------------------------------------------
# Capture pulses with the delays of the final database
# --------------------------------------------------------------------

.PHONY: capture-pulses-sdf capture-pulses-sdf-fault

CAPTURE_SDF     := $(SCAN_RUN)/capture_sdf
CAPTURE_SDF_BAD := $(SCAN_RUN)/capture_sdf_fault
SDF_DB          ?= $(BUILD)/final/$(TOP).odb
SDF_NETLIST     ?= $(BUILD)/final/$(TOP).v
SDF_CORNERS     := slow fast

.PRECIOUS: $(CAPTURE_SDF)/$(TOP)_%.sdf $(CAPTURE_SDF)/%/$(TOP).sdf $(CAPTURE_SDF)/%/port_wires.svh \
           $(CAPTURE_SDF)/%/capture.vvp

# Each corner takes the late delays of its triplets at slow and the
# early ones at fast.
SDF_DELAY_slow  := max
SDF_DELAY_fast  := min

# The rise of the clk_core pulse gate grows by this much in the fault run.
SDF_FAULT_DELAY := 1.5

KIT_CELLS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_PADS     := $(IO_DIR)/verilog
SDF_MODELS   := $(addprefix $(CAPTURE_SDF)/models/,sg13g2_udp.v sg13g2_stdcell.v sg13g2_io.v bondpad.v)
SRAM_VERILOG := $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(foreach m,$(MACROS),$(SRAM_DIR)/verilog/$(m).v)
IVERILOG_SDF := $(IVERILOG) -gspecify -ginterconnect -s capture_pulses_sdf_tb

# Line buffering keeps the SDF messages on stdout whole between the
# simulator's own lines on stderr.
VVP_SDF      := stdbuf -oL vvp -n

# The kit's models run at 10 ps precision, which would round every SDF
# value, so the run copies are set to 1 ps. Their module paths also lose
# their conditions. Icarus drops every ifnone path and gives no delay in
# a state that no condition covers, while the SDF's plain entry of an
# arc sets the same delay on all its paths anyway.
UNCONDITIONAL := awk '/specify/ {inside = 1} /endspecify/ {inside = 0} \
                 inside && /^[ \t]*(if[ \t]*\(.*\)|ifnone)[ \t]*$$/ {next} {print}'

$(CAPTURE_SDF)/models/sg13g2_%.v: $(KIT_CELLS)/sg13g2_%.v
	@mkdir -p $(@D)
	sed 's|`timescale 1ns/10ps|`timescale 1ns/1ps|' $< | $(UNCONDITIONAL) > $@

$(CAPTURE_SDF)/models/sg13g2_io.v: $(KIT_PADS)/sg13g2_io.v
	@mkdir -p $(@D)
	sed 's|`timescale 1ns/10ps|`timescale 1ns/1ps|' $< > $@

# The bond pad has no kit model, and no logic either.
$(CAPTURE_SDF)/models/bondpad.v:
	@mkdir -p $(@D)
	printf 'module bondpad_70x70 (pad);\n  inout pad;\nendmodule\n' > $@

# The database and netlist are compared by content and never rebuilt
# from here.
$(CAPTURE_SDF)/inputs.sha256: FORCE
	$(call stamp,$(SDF_DB) $(SDF_NETLIST),$(SDF_CORNERS))

$(CAPTURE_SDF)/$(TOP).v: $(CAPTURE_SDF)/inputs.sha256 scripts/capture_sdf.py
	$(PYTHON) scripts/capture_sdf.py netlist $(SDF_NETLIST) $@

$(CAPTURE_SDF)/probes.svh: $(CAPTURE_SDF)/inputs.sha256 scripts/capture_sdf.py scripts/scan_netlist.py
	$(PYTHON) scripts/capture_sdf.py probes $(SDF_NETLIST) $@

# The final SPEF of the corner, else the hand-off copy, else a new one
$(CAPTURE_SDF)/$(TOP)_%.sdf: $(CAPTURE_SDF)/inputs.sha256 flow/write_sdf.tcl flow/corners.tcl $(SDC_ALL)
	spef=$(firstword $(wildcard $(BUILD)/final/$*.spef $(BUILD)/views/$(TOP)_$*.spef)); \
	if [ -z "$$spef" ]; then \
	  spef=$(@D)/$*.spef; \
	  INPUT_DB=$(SDF_DB) CORNERS=$* SPEF_FILE=$$spef $(SCAN_OPENROAD) -log $(@D)/extract_$*.log flow/extract.tcl; \
	fi; \
	echo "$* corner: $$spef" > $(@D)/spef_$*.txt; \
	INPUT_DB=$(SDF_DB) CORNERS=$* SDC_FILE=$(SDC_DIR)/$(TOP)_capture.sdc SPEF_FILE=$$spef SDF_FILE=$@ \
	  $(SCAN_OPENROAD) -log $(@D)/write_sdf_$*.log flow/write_sdf.tcl
	@test -s $@ || { echo "FAIL: no SDF written"; exit 1; }

$(CAPTURE_SDF)/%/$(TOP).sdf: $(CAPTURE_SDF)/$(TOP)_%.sdf scripts/capture_sdf.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/capture_sdf.py sdf $(SDF_NETLIST) $< $@

$(CAPTURE_SDF)/%/port_wires.svh: $(CAPTURE_SDF)/%/$(TOP).sdf scripts/capture_sdf.py
	$(PYTHON) scripts/capture_sdf.py ports $< $(SDF_DELAY_$*) $@

# Icarus build of the bench on one SDF: folder, SDF, port wires, delay
define icarus_sdf
	@mkdir -p $(1)
	/usr/bin/time -f '%e' -o $(1)/build_time.txt \
	  $(IVERILOG_SDF) -T$(4) -DSDF_FILE='"$(abspath $(2))"' -I$(dir $(3)) -I$(CAPTURE_SDF) \
	  -o $(1)/capture.vvp $(SDF_MODELS) $(SRAM_VERILOG) $(CAPTURE_SDF)/$(TOP).v \
	  tests/scan/capture_pulses_sdf_tb.sv > $(1)/build.log 2>&1 || \
	  { grep -v 'warning: Timing checks\|sorry: ifnone' $(1)/build.log | head -20; exit 1; }
endef

CAPTURE_SDF_INPUTS := $(SDF_MODELS) $(CAPTURE_SDF)/$(TOP).v $(CAPTURE_SDF)/probes.svh \
                      tests/scan/capture_pulses_sdf_tb.sv

$(CAPTURE_SDF)/%/capture.vvp: $(CAPTURE_SDF)/%/$(TOP).sdf $(CAPTURE_SDF)/%/port_wires.svh \
                              $(CAPTURE_SDF_INPUTS)
	$(call icarus_sdf,$(@D),$<,$(CAPTURE_SDF)/$*/port_wires.svh,$(SDF_DELAY_$*))

# The bench's verdict first, then every SDF message of the run is
# sorted, and an entry on a measured clock path that Icarus left out
# fails the corner.
capture-pulses-sdf-%: $(CAPTURE_SDF)/%/capture.vvp $(CAPTURE_SDF)/probes.svh
	$(call simulate,$(CAPTURE_SDF)/$*,$(VVP_SDF) $<,-sdf-warn,capture-pulses-sdf)
	$(PYTHON) scripts/capture_sdf.py annotation $(SDF_NETLIST) $(CAPTURE_SDF)/$*/$(TOP).sdf \
	  $(CAPTURE_SDF)/$*/sim.log $(CAPTURE_SDF)/probes.svh $(CAPTURE_SDF)/$*/annotation.rpt
	@grep -E '^(pin|capture)' $(CAPTURE_SDF)/$*/sim.log
	@echo "$* corner: build $$(cat $(CAPTURE_SDF)/$*/build_time.txt) s, run $$(cat $(CAPTURE_SDF)/$*/run_time.txt) s"

capture-pulses-sdf: $(foreach c,$(SDF_CORNERS),capture-pulses-sdf-$(c))

# The slow corner's SDF with a late rise on the clk_core pulse gate
$(CAPTURE_SDF_BAD)/$(TOP).sdf: $(CAPTURE_SDF)/slow/$(TOP).sdf scripts/capture_sdf.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/capture_sdf.py fault $< $@ $(SDF_FAULT_DELAY)

$(CAPTURE_SDF_BAD)/capture.vvp: $(CAPTURE_SDF_BAD)/$(TOP).sdf $(CAPTURE_SDF)/slow/port_wires.svh \
                                $(CAPTURE_SDF_INPUTS)
	$(call icarus_sdf,$(@D),$<,$(CAPTURE_SDF)/slow/port_wires.svh,$(SDF_DELAY_slow))

# Two pulses in every capture, but each narrower than the limit
SDF_FAULT_VERDICT := ^capture clk_core: 64 captures, 2 to 2 pulses, narrowest [0-3][.][0-9]+ ns .* bad: FAIL

capture-pulses-sdf-fault: $(CAPTURE_SDF_BAD)/capture.vvp
	$(call expect_failure,$(CAPTURE_SDF_BAD),/usr/bin/time -f '%e' -o $(CAPTURE_SDF_BAD)/run_time.txt \
	  $(VVP_SDF) $<,-sdf-warn,$(SDF_FAULT_VERDICT))
	@echo "fault run: build $$(cat $(CAPTURE_SDF_BAD)/build_time.txt) s, run $$(tail -1 $(CAPTURE_SDF_BAD)/run_time.txt) s"
