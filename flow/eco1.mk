# ====================================================================
# eco1.mk   functional ECO 1 (revision 2) on the released database
# ====================================================================

# The released RTL and bench stay as they are. make patches a copy of
# them, synthesizes the copy with the released synthesis script, and
# applies the logic difference to the released final database, where
# every released cell keeps its place.

ECO1       := $(BUILD)/eco1
ECO1_SRC   := $(ECO1)/src
ECO1_FILES := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(SYNTH_FILES))
ECO1_DB    := $(ECO1)/final/$(TOP).odb

ECO1_LIBS := $(STD_LIB) $(MACRO_LIBS)

.PHONY: eco1 eco1-source eco1-synth eco1-patch eco1-final eco1-gds eco1-signoff eco1-except ci-eco1 eco1-picture \
        eco1-buffer-trial

eco1: $(ECO1_DB) $(ECO1)/final/$(TOP).gds
	@cat $(ECO1)/patch/patch.rpt $(ECO1)/edit/edit.rpt $(ECO1)/edit/stitch.rpt | grep -v '^  '

# --------------------------------------------------------------------
# Patched sources
# --------------------------------------------------------------------

eco1-source: $(ECO1_SRC)/patched

$(ECO1_SRC)/inputs.sha256: FORCE
	$(call stamp,$(wildcard rtl/*.sv tb/*.sv) eco/rtl.patch eco/tb.patch,)

$(ECO1_SRC)/patched: $(ECO1_SRC)/inputs.sha256
	rm -rf $(@D)/rtl $(@D)/tb
	cp -r rtl tb $(@D)/
	cd $(@D) && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/eco/rtl.patch
	cd $(@D) && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/eco/tb.patch
	touch $@

# --------------------------------------------------------------------
# Synthesis of the patched RTL, with the released settings
# --------------------------------------------------------------------

eco1-synth: $(ECO1)/synth/$(TOP).v

$(ECO1)/synth/inputs.sha256: $(ECO1_SRC)/patched FORCE
	$(call stamp,$(ECO1_FILES) flow/synth.tcl scripts/synth_report.py,$(SYNTH_SETTINGS))

$(ECO1)/synth/$(TOP).v: $(ECO1)/synth/inputs.sha256
	@rm -f $(@D)/time.txt
	STAGE_DIR=$(@D) SYNTH_FILES="$(ECO1_FILES)" \
	  $(call timed,eco1/synth) $(YOSYS) -c flow/synth.tcl > $(@D)/yosys.log 2>&1 || \
	  { tail -20 $(@D)/yosys.log; exit 1; }
	$(PYTHON) scripts/synth_report.py $(@D)/stat.json > $(@D)/cells.rpt
	@cat $(@D)/cells.rpt

# --------------------------------------------------------------------
# Logic difference
# --------------------------------------------------------------------

eco1-patch: $(ECO1)/patch/patch.json

$(ECO1)/patch/patch.json: $(BUILD)/synth/$(TOP).v $(ECO1)/synth/$(TOP).v scripts/eco_patch.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_patch.py $(BUILD)/synth/$(TOP).v $(ECO1)/synth/$(TOP).v $@ $(@D)/patch.rpt \
	  $(ECO1_LIBS) > $(@D)/patch.log 2>&1 || { tail -5 $(@D)/patch.log; exit 1; }
	@cat $(@D)/patch.log

# --------------------------------------------------------------------
# Edit, legal places and scan chains
# --------------------------------------------------------------------

# The fill cells come out, the patch goes in, the new cells are
# legalized with every released cell locked, each new flop joins a scan
# chain beside a flop of its clock domain, and the patch's nets are
# buffered and its cells sized.
# The edit's setup repair works to this margin on global-routing
# parasitics (eco1_repair.tcl says why).
ECO1_EDIT_SETUP_MARGIN := 1.0

$(ECO1)/edit/settings.sha256: FORCE
	$(call stamp,flow/eco1_repair.tcl,$(ECO1_EDIT_SETUP_MARGIN))

$(ECO1)/edit/$(TOP).odb: $(BUILD)/final/$(TOP).odb $(ECO1)/patch/patch.json $(BUILD)/place/scan_chains.json \
                         scripts/eco_apply.py flow/eco1_place.tcl flow/macro_diodes.tcl flow/eco1_repair.tcl $(ECO1)/edit/settings.sha256
	@mkdir -p $(@D)
	@rm -f $(@D)/time.txt
	$(call timed,eco1/edit) $(ODBPY) scripts/eco_apply.py edit $(BUILD)/final/$(TOP).odb \
	  $(ECO1)/patch/patch.json $(@D)/patched.odb $(@D)/new_cells.txt $(@D)/edit.rpt > $(@D)/edit.log 2>&1 || \
	  { tail -5 $(@D)/edit.log; exit 1; }
	STAGE_DIR=$(@D) INPUT_DB=$(@D)/patched.odb OUTPUT_DB=$(@D)/placed.odb NEW_CELLS=$(@D)/new_cells.txt \
	  $(call timed,eco1/edit) $(OPENROAD) -log $(@D)/place.log flow/eco1_place.tcl > /dev/null
	$(call timed,eco1/edit) $(ODBPY) scripts/eco_apply.py stitch $(@D)/placed.odb $(@D)/new_cells.txt \
	  $(BUILD)/place/scan_chains.json $(@D)/scan_chains.json $(@D)/stitched.odb $(@D)/stitch.rpt \
	  > $(@D)/stitch.log 2>&1 || { tail -5 $(@D)/stitch.log; exit 1; }
	STAGE_DIR=$(@D) INPUT_DB=$(@D)/stitched.odb OUTPUT_DB=$@ NEW_CELLS=$(@D)/new_cells.txt CORNERS=slow \
	  SDC_DIR=$(SDC_DIR) EDIT_SETUP_MARGIN=$(ECO1_EDIT_SETUP_MARGIN) \
	  $(call timed,eco1/edit) $(OPENROAD) -log $(@D)/repair.log flow/eco1_repair.tcl > /dev/null
	rm -f $(@D)/patched.odb $(@D)/placed.odb $(@D)/stitched.odb
	@cat $(@D)/edit.rpt | grep -v '^  ' ; cat $(@D)/stitch.rpt $(@D)/repair.rpt

$(ECO1)/edit/scan_chains.json: $(ECO1)/edit/$(TOP).odb

# --------------------------------------------------------------------
# Routing of the changed nets
# --------------------------------------------------------------------

# Closing rounds as in the release's ECO (eco_check.tcl, eco_close.py),
# with the released cells still locked: a delay cell ahead of each hold
# endpoint (beside the driver of its net where the endpoint is an SRAM
# pin, eco1_hold_place.tcl), a diode beside each antenna gate and a
# buffer for each load over its limit, placed in free sites, and setup repaired on the ECO's
# own nets by sizing, pin swaps and buffers, with released gates sized
# in place where the wider cell fits (eco1_size.tcl), then the changed
# nets routed again. close.rpt names what is left. A round is kept only
# if the check on its routing reads the worst setup slack no lower than
# the check that it started from, or at 0 ns or above
# (scripts/eco_round_guard.py); else its routing is dropped, the rounds
# end, and the database that the round started from goes on. So it is
# too when the round's routing stops on a router error that a second
# route (eco1_route) does not get past, or leaves violations after its
# rip-up rounds, so that no round's routing with violations goes on. The
# round's undone.rpt names the cause. Two rounds:
# from the committed files, the third took the worst setup slack from
# -0.543 to -1.587 ns on its routing (run record 'Functional ECO 1:
# revision 2 on the released database', section 6.9), so the guard
# would drop it, after 40 minutes of routing.
ECO1_CLOSE_ROUNDS := 2

# A closing round's detailed route ends after ECO1_CLOSE_ROUTE_ITERATIONS
# passes. Where violations are left, the nets that they name lose their
# wires (scripts/eco_ripup.py) and are routed again, up to
# ECO1_RIPUP_ROUNDS times: the router keeps every routed wire, and in the
# first closing round of the mended patch it stalled at about 510
# violations in one strip after eight passes, at up to 40 minutes a pass
# (run record 'Functional ECO 1: revision 2 on the released database',
# section 6.5), and in the second layout run's first round at 558 after
# six passes, in the same strip (section 6.7). The first routings took
# 21 and 29 passes to 0 from about 25,000 violations, and 19 on the base
# with the SRAM pin diodes, where passes 9 to 19 took the last 30 or so
# to 0; closing round 1 on that base stood at 201 after eight passes,
# in the corner of the warp table SRAM that the patch's tap nets run
# round, and the rip-up rounds did not clear it (section 6.12). So a
# round's route gets 20 passes before its rip-up rounds.
ECO1_CLOSE_ROUTE_ITERATIONS := 20
ECO1_RIPUP_ROUNDS := 3

# $(call eco1_route,TIMER,LOG): a closing round's route of unrouted.odb
# into rerouted.odb, logged in LOG.log. An ECO's detailed route can stop
# with DRT-1231 (a pin without an access point) on a net that it did not
# touch: the second rip-up round of closing round 1 did so on a warp
# table SRAM pin in a run on the base with the SRAM pin diodes. The nets
# of the pins that the log names then lose their wires too
# (scripts/eco_ripup.py), and the route runs once more (LOG_again.log).
# If it stops again, or stops on another error, the shell variable
# stopped names the cause and the round is undone (below).
define eco1_route
	if ! STAGE_DIR=$(@D) INPUT_DB=$(@D)/unrouted.odb OUTPUT_DB=$(@D)/rerouted.odb CORNERS=slow \
	  VIA1_SPACING=$(ECO_VIA1_SPACING) ECO_ANTENNA_ROUNDS=0 ROUTE_ITERATIONS=$(ECO1_CLOSE_ROUTE_ITERATIONS) \
	  $(call timed,$(1)) $(OPENROAD) -log $(2).log flow/eco_route.tcl > /dev/null; then \
	  if grep -q '^\[ERROR DRT-1231\]' $(2).log && \
	     $(call timed,$(1)) $(ODBPY) scripts/eco_ripup.py $(@D)/unrouted.odb /dev/null $(@D)/unrouted_pins.odb \
	       $(2)_pins.rpt $(2).log > $(2)_pins.log 2>&1 && \
	     mv $(@D)/unrouted_pins.odb $(@D)/unrouted.odb && \
	     STAGE_DIR=$(@D) INPUT_DB=$(@D)/unrouted.odb OUTPUT_DB=$(@D)/rerouted.odb CORNERS=slow \
	       VIA1_SPACING=$(ECO_VIA1_SPACING) ECO_ANTENNA_ROUNDS=0 ROUTE_ITERATIONS=$(ECO1_CLOSE_ROUTE_ITERATIONS) \
	       $(call timed,$(1)) $(OPENROAD) -log $(2)_again.log flow/eco_route.tcl > /dev/null; then \
	    echo "$(2): DRT-1231, the pins' nets unrouted and routed again"; \
	  else \
	    stopped="the router stopped ($(2).log): $$(grep -h -m 1 '^\[ERROR' $(2).log $(2)_again.log 2>/dev/null | tail -1 || true)"; \
	  fi; \
	fi; \
	rm -f $(@D)/unrouted.odb $(@D)/unrouted_pins.odb
endef

# $(call eco1_close_rounds,TIMER,ROUNDS,BUFFER_SLEW,PREFIX): the rounds of
# the target's folder, timed under TIMER; with BUFFER_SLEW set the setup
# pass is eco1_buffer.tcl instead of eco1_size.tcl. PREFIX starts the
# names of the round's delay cells, diodes and load buffers, so that the
# trimming rounds' cells do not take the closing rounds' names.
define eco1_close_rounds
	rm -rf $(@D)/close; mkdir -p $(@D)/close
	round=0; while :; do \
	  round=$$((round + 1)); dir=$(@D)/close/round_$$round; mkdir -p $$dir; \
	  for corner in $(ECO_LATE_CORNERS); do \
	    INPUT_DB=$(@D)/rerouted.odb CORNERS=$$corner SPEF_FILE=$$dir/$$corner.spef \
	      $(call timed,$(1)) $(OPENROAD) -log $$dir/extract_$$corner.log flow/extract.tcl > /dev/null; \
	  done; \
	  for mode in $(MODES); do \
	    pids=; \
	    for corner in $(ECO_LATE_CORNERS); do \
	      nets=0; [ $$mode = func ] && [ $$corner = slow ] && nets=1; \
	      INPUT_DB=$(@D)/rerouted.odb MODE=$$mode CORNERS=$$corner SDC_FILE=$(SDC_DIR)/$(TOP)_$$mode.sdc \
	        SPEF_FILE=$$dir/$$corner.spef CHECK_FILE=$$dir/check_$${mode}_$$corner.txt \
	        CHECK_NETS=$$nets CHECK_ANTENNA=$$nets $(call timed,$(1)) \
	        $(OPENROAD) -log $$dir/check_$${mode}_$$corner.log flow/eco_check.tcl > /dev/null & \
	      pids="$$pids $$!"; \
	    done; \
	    for pid in $$pids; do wait $$pid || exit 1; done; \
	  done; \
	  items=$$($(PYTHON) scripts/eco_close.py $(STD_LIB) $$dir $$dir/items.rpt); \
	  cat $$dir/items.rpt; \
	  cp $$dir/items.rpt $(@D)/close.rpt; \
	  if [ $$round -gt 1 ]; then \
	    previous=$(@D)/close/round_$$((round - 1)); \
	    if ! CLOSE_SETUP_MARGIN=$(CLOSE_SETUP_MARGIN) $(PYTHON) scripts/eco_round_guard.py \
	           $$previous/items.rpt $$dir/items.rpt > $$dir/guard.rpt; then \
	      cat $$dir/guard.rpt; grep -q '^round undone' $$dir/guard.rpt || exit 1; \
	      mv $(@D)/previous.odb $(@D)/rerouted.odb; cp $$previous/items.rpt $(@D)/close.rpt; \
	      echo "closing round $$((round - 1)) undone: its routing is dropped"; break; \
	    fi; \
	    cat $$dir/guard.rpt; \
	  fi; \
	  if [ $$items -eq 0 ] || [ $$round -gt $(2) ]; then break; fi; \
	  cp $(@D)/rerouted.odb $(@D)/repair.odb; \
	  cp $(@D)/rerouted.odb $(@D)/previous.odb; \
	  if [ -s $$dir/load_pins.txt ]; then \
	    STAGE_DIR=$$dir INPUT_DB=$(@D)/rerouted.odb OUTPUT_DB=$(@D)/repair.odb CORNERS=slow \
	      SDC_FILE=$(SDC_FUNC) SPEF_FILE=$$dir/slow.spef PINS_FILE=$$dir/load_pins.txt \
	      BUFFER_PREFIX=$(4)_load_$$round $(call timed,$(1)) \
	      $(OPENROAD) -log $$dir/electrical.log flow/eco_electrical.tcl > /dev/null; \
	  fi; \
	  if [ -s $$dir/setup_modes.txt ] && [ -z "$(3)" ]; then \
	    STAGE_DIR=$$dir INPUT_DB=$(@D)/repair.odb OUTPUT_DB=$(@D)/repair.odb CORNERS=slow SDC_DIR=$(SDC_DIR) \
	      SPEF_FILE=$$dir/slow.spef SETUP_MODES="$$(cat $$dir/setup_modes.txt)" $(call timed,$(1)) \
	      $(OPENROAD) -log $$dir/size.log flow/eco1_size.tcl > /dev/null; \
	  fi; \
	  if [ -s $$dir/setup_modes.txt ] && [ -n "$(3)" ]; then \
	    STAGE_DIR=$$dir INPUT_DB=$(@D)/repair.odb CORNERS=slow SDC_FILE=$(SDC_FUNC) SDC_DIR=$(SDC_DIR) \
	      SPEF_FILE=$$dir/slow.spef SETUP_MODES="$$(cat $$dir/setup_modes.txt)" BUFFER_SLEW=$(3) \
	      $(call timed,$(1)) $(OPENROAD) -log $$dir/buffer.log flow/eco1_buffer.tcl > /dev/null; \
	  fi; \
	  if [ -s $$dir/hold_pins.txt ] || [ -s $$dir/antenna_pins.txt ]; then \
	    STAGE_DIR=$$dir INPUT_DB=$(@D)/repair.odb CORNERS=slow SDC_FILE=$(SDC_FUNC) \
	      SPEF_FILE=$$dir/slow.spef CLOSE_ROUND=$(4)_$$round CLOSE_DIR=$$dir $(call timed,$(1)) \
	      $(OPENROAD) -log $$dir/fix.log flow/eco_close_fix.tcl > /dev/null; \
	  fi; \
	  if [ -s $$dir/hold_pins.txt ]; then \
	    INPUT_DB=$(@D)/repair.odb CLOSE_ROUND=$(4)_$$round CLOSE_DIR=$$dir $(call timed,$(1)) \
	      $(OPENROAD) -log $$dir/hold_place.log flow/eco1_hold_place.tcl > /dev/null; \
	  fi; \
	  $(call timed,$(1)) $(ODBPY) scripts/eco_nets.py unroute $(@D)/rerouted.odb $(@D)/repair.odb \
	    $(@D)/unrouted.odb $$dir/eco_nets.rpt >> $(@D)/eco_nets.log 2>&1; \
	  rm -f $(@D)/repair.odb; \
	  if ! awk '/^cells (added|removed)/ {n += $$NF} END {exit n == 0}' $$dir/eco_nets.rpt; then \
	    echo "closing round $$round changed no cell"; rm -f $(@D)/unrouted.odb; break; \
	  fi; \
	  stopped=; \
	  $(call eco1_route,$(1),$$dir/route); \
	  ripup=0; while [ -z "$$stopped" ] && [ -s $(@D)/drc.rpt ] && [ $$ripup -lt $(ECO1_RIPUP_ROUNDS) ]; do \
	    ripup=$$((ripup + 1)); cp $(@D)/drc.rpt $$dir/drc_before_ripup_$$ripup.rpt; \
	    $(call timed,$(1)) $(ODBPY) scripts/eco_ripup.py $(@D)/rerouted.odb $(@D)/drc.rpt \
	      $(@D)/unrouted.odb $$dir/ripup_$$ripup.rpt > $$dir/ripup_$$ripup.log 2>&1 || \
	      { cat $$dir/ripup_$$ripup.log; exit 1; }; \
	    $(call eco1_route,$(1),$$dir/route_ripup_$${ripup}); \
	  done; \
	  if [ -z "$$stopped" ] && [ -s $(@D)/drc.rpt ]; then \
	    stopped="$$(grep -c 'violation type' $(@D)/drc.rpt) router violations left after $$ripup rip-up rounds"; \
	  fi; \
	  if [ -n "$$stopped" ]; then \
	    [ -f $(@D)/drc.rpt ] && cp $(@D)/drc.rpt $$dir/drc_left.rpt; \
	    mv $(@D)/previous.odb $(@D)/rerouted.odb; rm -f $(@D)/drc.rpt; \
	    echo "closing round $$round undone, $$stopped; the database that it started from goes on" | tee $$dir/undone.rpt; \
	    break; \
	  fi; \
	done
endef

# Only the nets whose pins changed lose their wires, and the router keeps
# every other wire. The router's own antenna repair is left out: with
# the released cells locked it stopped with a segmentation fault while
# placing its first diode (run record 'Functional ECO 1: revision 2 on
# the released database', section 4). The closing rounds put a diode
# beside each gate that the antenna check lists instead.
# The first routing is a target of its own (routed.odb, about 90 minutes
# at 14 threads), so that a change to the closing rounds starts from it.
$(ECO1)/route/routed.odb: $(ECO1)/edit/$(TOP).odb $(BUILD)/final/$(TOP).odb flow/eco_route.tcl \
                          scripts/eco_nets.py
	@mkdir -p $(@D)
	@rm -f $(@D)/time.txt $(@D)/steps.rpt
	$(call timed,eco1/route) $(ODBPY) scripts/eco_nets.py unroute $(BUILD)/final/$(TOP).odb $< \
	  $(@D)/unrouted.odb $(@D)/eco_nets.rpt > $(@D)/eco_nets.log 2>&1 || { tail -5 $(@D)/eco_nets.log; exit 1; }
	STAGE_DIR=$(@D) INPUT_DB=$(@D)/unrouted.odb OUTPUT_DB=$(@D)/rerouted.odb CORNERS=slow \
	  VIA1_SPACING=$(ECO_VIA1_SPACING) ECO_ANTENNA_ROUNDS=0 $(call timed,eco1/route) \
	  $(OPENROAD) -log $(@D)/route.log flow/eco_route.tcl > /dev/null
	rm -f $(@D)/unrouted.odb
	cp $(@D)/steps.rpt $(@D)/route_steps.rpt
	mv $(@D)/rerouted.odb $@

$(ECO1)/route/$(TOP).odb: $(ECO1)/route/routed.odb flow/eco_route.tcl scripts/eco_nets.py \
                          flow/eco1_release.tcl flow/eco_check.tcl scripts/eco_close.py \
                          flow/eco_close_fix.tcl flow/eco1_hold_place.tcl flow/eco_session.tcl flow/macro_diodes.tcl flow/eco_electrical.tcl \
                          flow/eco1_size.tcl scripts/via_pairs.py \
                          scripts/eco_ripup.py scripts/eco_round_guard.py
	cp $< $(@D)/rerouted.odb
	$(call eco1_close_rounds,eco1/route,$(ECO1_CLOSE_ROUNDS),,eco1)
	$(call timed,eco1/route) $(ODBPY) scripts/via_pairs.py $(@D)/rerouted.odb $(@D)/via_pairs.rpt \
	  > $(@D)/via_pairs.log 2>&1 || { cat $(@D)/via_pairs.log; exit 1; }
	INPUT_DB=$(@D)/rerouted.odb OUTPUT_DB=$@ $(call timed,eco1/route) \
	  $(OPENROAD) -log $(@D)/release.log flow/eco1_release.tcl > /dev/null
	rm -f $(@D)/unrouted.odb $(@D)/rerouted.odb $(@D)/previous.odb
	@head -4 $(@D)/eco_nets.rpt; cat $(@D)/route_steps.rpt $(@D)/close.rpt $(@D)/via_pairs.rpt

# --------------------------------------------------------------------
# Trimming: a buffer behind each slow released driver
# --------------------------------------------------------------------

# The closing rounds hold every released cell and net, and their last
# setup misses ran through released drivers that the ECO's routing had
# loaded with long wires (33 endpoints at up to -0.366 ns in the full
# sign-off of the third layout run, 30 of them behind one nor4_1 whose
# released net was routed again at 0.085 pF). The trimming rounds work on
# the routed database with its released cells locked again
# (scripts/eco_relock.py): the same checks as a closing round, and in
# place of the sizing pass a buffer right behind each driver on a path
# under the closing margin whose output slew at the slow corner is over
# ECO1_TRIM_BUFFER_SLEW ns (eco1_buffer.tcl), with delay cells for hold
# and diodes for antennas as before. The later rounds are there for the
# hold and antenna items that a round's buffers and routes bring, and for
# setup endpoints that a round's buffers leave under 0 ns; a round that
# reads worse on its routing is undone (scripts/eco_round_guard.py), and
# the rounds end early once a check reads no item or a round changes no
# cell.
ECO1_TRIM_ROUNDS      := 3
ECO1_TRIM_BUFFER_SLEW := 0.6

$(ECO1)/trim/$(TOP).odb: $(ECO1)/route/$(TOP).odb $(BUILD)/final/$(TOP).odb scripts/eco_relock.py \
                         flow/eco1_buffer.tcl flow/eco_session.tcl flow/macro_diodes.tcl flow/eco_route.tcl scripts/eco_nets.py \
                         flow/eco1_release.tcl flow/eco_check.tcl scripts/eco_close.py flow/eco_close_fix.tcl flow/eco1_hold_place.tcl \
                         flow/eco_electrical.tcl scripts/via_pairs.py scripts/eco_ripup.py scripts/eco_round_guard.py
	@mkdir -p $(@D)
	@rm -f $(@D)/time.txt
	$(call timed,eco1/trim) $(ODBPY) scripts/eco_relock.py $(BUILD)/final/$(TOP).odb $< $(@D)/rerouted.odb \
	  $(@D)/relock.rpt > $(@D)/relock.log 2>&1 || { cat $(@D)/relock.log; exit 1; }
	$(call eco1_close_rounds,eco1/trim,$(ECO1_TRIM_ROUNDS),$(ECO1_TRIM_BUFFER_SLEW),eco1_trim)
	$(call timed,eco1/trim) $(ODBPY) scripts/via_pairs.py $(@D)/rerouted.odb $(@D)/via_pairs.rpt \
	  > $(@D)/via_pairs.log 2>&1 || { cat $(@D)/via_pairs.log; exit 1; }
	INPUT_DB=$(@D)/rerouted.odb OUTPUT_DB=$@ $(call timed,eco1/trim) \
	  $(OPENROAD) -log $(@D)/release.log flow/eco1_release.tcl > /dev/null
	rm -f $(@D)/unrouted.odb $(@D)/rerouted.odb $(@D)/previous.odb
	@cat $(@D)/relock.rpt $(@D)/close/round_*/buffer.rpt $(@D)/close.rpt $(@D)/via_pairs.rpt

# A trial of the buffer pass alone on the released final database, its
# fillers taken out, at a wider margin and a lower slew than the stage's
# so that released flops with bus brackets in their names are among the
# drivers (as panel_height[1]_reg was in the stage). It must end with its
# buffers legalized and a bracketed driver buffered. Outside CI and
# make signoff: about two minutes after the final database.
ECO1_TRIAL := $(ECO1)/buffer_trial

eco1-buffer-trial: $(BUILD)/final/$(TOP).odb $(BUILD)/final/slow.spef flow/eco1_buffer.tcl \
                   flow/eco_session.tcl flow/macro_diodes.tcl scripts/remove_fillers.py
	@rm -rf $(ECO1_TRIAL); mkdir -p $(ECO1_TRIAL)
	$(ODBPY) scripts/remove_fillers.py $(BUILD)/final/$(TOP).odb $(ECO1_TRIAL)/trial.odb
	STAGE_DIR=$(ECO1_TRIAL) INPUT_DB=$(ECO1_TRIAL)/trial.odb CORNERS=slow SDC_FILE=$(SDC_FUNC) \
	  SDC_DIR=$(SDC_DIR) SPEF_FILE=$(BUILD)/final/slow.spef SETUP_MODES="func capture" \
	  BUFFER_SLEW=0.3 CLOSE_SETUP_MARGIN=0.15 \
	  $(OPENROAD) -log $(ECO1_TRIAL)/buffer.log flow/eco1_buffer.tcl > /dev/null
	@cat $(ECO1_TRIAL)/buffer.rpt
	@grep -q '^buffers added: [1-9]' $(ECO1_TRIAL)/buffer.rpt && \
	 grep -Eq ' behind [^ ]*\[[0-9]+\]_reg/Q ' $(ECO1_TRIAL)/buffer.rpt || \
	 { echo "FAIL: the trial buffered no bracketed driver, or ended without its count"; exit 1; }
	@echo "PASS: the buffer pass ran through, bracketed drivers included"

# --------------------------------------------------------------------
# Final database, GDS and views
# --------------------------------------------------------------------

eco1-final: $(ECO1_DB)

$(ECO1_DB): $(ECO1)/trim/$(TOP).odb flow/final.tcl
	@mkdir -p $(@D)
	@rm -f $(@D)/time.txt
	STAGE_DIR=$(@D) INPUT_DB=$< $(call timed,eco1/final) $(OPENROAD) -log $(@D)/final.log flow/final.tcl > /dev/null

$(ECO1)/final/$(TOP).def $(ECO1)/final/$(TOP).v: $(ECO1_DB)

eco1-gds: $(ECO1)/final/$(TOP).gds

$(ECO1)/final/$(TOP).gds: $(ECO1)/final/$(TOP).def scripts/stream_gds.py scripts/fill_gds.py
	read -r width height <<< "$$(awk '/^DIEAREA/ {print $$7 / 1000, $$8 / 1000}' $<)"; \
	  $(call timed,eco1/final) $(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py \
	  -rd width=$$width -rd height=$$height -rd output=$(@D)/sealring.gds \
	  > $(@D)/sealring.log 2>&1 || { cat $(@D)/sealring.log; exit 1; }
	$(call timed,eco1/final) klayout -zz -r scripts/stream_gds.py -rd def=$< \
	  -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS)" -rd gds="$(GDS_VIEWS)" -rd seal=$(@D)/sealring.gds \
	  -rd top=$(TOP) -rd output=$(@D)/stream.gds > $(@D)/stream.log 2>&1 || \
	  { tail -20 $(@D)/stream.log; exit 1; }
	$(call timed,eco1/final) klayout -zz -r scripts/fill_gds.py -rd input=$(@D)/stream.gds -rd top=$(TOP) \
	  -rd output=$@ -rd report=$(@D)/fill.rpt > $(@D)/fill.log 2>&1 || \
	  { tail -20 $(@D)/fill.log; exit 1; }
	rm $(@D)/stream.gds

# --------------------------------------------------------------------
# Sign-off of revision 2
# --------------------------------------------------------------------

ECO1_SIGNOFF := $(ECO1)/signoff/$(TOP)

# The bench of the patched copy, as CI runs it
ci-eco1: $(ECO1_SRC)/patched
	signoff run signoff/$(TOP)_eco1.toml --only lock,design,bench \
	  --out $(BUILD)/signoff/function_eco1 -j $(THREADS)

# The frozen table's exception list is written by the edit step and
# committed beside the configuration, so a changed ECO shows here.
eco1-except: $(ECO1)/edit/$(TOP).odb
	@if cmp -s $(ECO1)/edit/frozen_except.toml eco/$(TOP)_eco1_except.toml; then \
	   echo "PASS: the frozen exceptions equal eco/$(TOP)_eco1_except.toml"; \
	 else \
	   diff $(ECO1)/edit/frozen_except.toml eco/$(TOP)_eco1_except.toml | head -20; \
	   echo "FAIL: the frozen exceptions of this ECO differ from eco/$(TOP)_eco1_except.toml"; exit 1; \
	 fi

eco1-signoff: $(ECO1)/synth/$(TOP).v $(ECO1_DB) $(ECO1)/final/$(TOP).gds
	signoff run signoff/$(TOP)_eco1.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(ECO1_SIGNOFF)

# --------------------------------------------------------------------
# Port slack for the integration notes
# --------------------------------------------------------------------

# The worst setup and hold of each port group, and the worst setup
# endpoints that are not a scan lockup latch, on the final database with the sign-off's
# extraction, in func and shift at the slow and fast corners
# (flow/port_slack.tcl). Run after eco1-signoff.
.PHONY: eco1-port-slack
eco1-port-slack: $(ECO1_DB)
	$(call require_file,$(ECO1_SIGNOFF)/parasitics/$(CHECK_SLOW).spef $(ECO1_SIGNOFF)/parasitics/$(CHECK_FAST).spef,ECO 1 sign-off parasitics)
	@rm -f $(ECO1)/port_slack.rpt
	@for mode in func shift; do for corner in slow fast; do \
	  spef=$(ECO1_SIGNOFF)/parasitics/$(CHECK_SLOW).spef; [ $$corner = fast ] && spef=$(ECO1_SIGNOFF)/parasitics/$(CHECK_FAST).spef; \
	  INPUT_DB=$(ECO1_DB) MODE=$$mode CORNERS=$$corner SDC_FILE=$(SDC_DIR)/$(TOP)_$$mode.sdc SPEF_FILE=$$spef \
	    $(OPENROAD) -log $(ECO1)/port_slack_$${mode}_$$corner.log flow/port_slack.tcl > /dev/null || exit 1; \
	  grep -E '^(port|setup_endpoint) ' $(ECO1)/port_slack_$${mode}_$$corner.log >> $(ECO1)/port_slack.rpt || \
	    { echo "FAIL: no port slack read in $$mode at $$corner"; exit 1; }; \
	done; done
	@cat $(ECO1)/port_slack.rpt

# --------------------------------------------------------------------
# Layout picture with the cells that the ECO added
# --------------------------------------------------------------------

ECO1_PICTURE := $(ECO1)/final/$(TOP)_eco_cells.png

# every cell of the ECO's DEF that the released DEF lacks, fill aside
def_cells = awk '/^COMPONENTS/,/^END COMPONENTS/' $(1) | awk '$$1 == "-" && $$3 !~ /^sg13g2_fill_/ {print $$2}' | sort

eco1-picture: $(ECO1)/final/$(TOP).def $(BUILD)/final/$(TOP).def scripts/layout_picture.py
	comm -13 <($(call def_cells,$(BUILD)/final/$(TOP).def)) <($(call def_cells,$(ECO1)/final/$(TOP).def)) \
	  > $(ECO1)/final/added_cells.txt
	$(or $(PYTHON_EXE),$(error PYTHON_EXE is not set, so KLayout cannot draw the picture)) \
	  scripts/layout_picture.py --def $(ECO1)/final/$(TOP).def --lefs "$(TECH_LEF) $(CELL_LEFS)" \
	  --output $(ECO1_PICTURE) --mark $(ECO1)/final/added_cells.txt \
	  --title "sre_chip revision 2: final layout, cells added by the ECO marked" \
	  > $(basename $(ECO1_PICTURE)).log 2>&1 || \
	  { grep -v '^Warning: No mapping' $(basename $(ECO1_PICTURE)).log | tail -20; exit 1; }
	@grep '^picture:' $(basename $(ECO1_PICTURE)).log
