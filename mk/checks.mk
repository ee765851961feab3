# scan shift simulation on the stitched netlist, four-state check on the synthesized one
CHECKS_BUILD ?= build/checks
SCAN_NETLIST ?= $(OUT)/place/$(DESIGN).v
SCAN_CHAINS ?= $(OUT)/place/scan_chains.txt
XCHECK_NETLIST ?= $(OUT)/synth/$(DESIGN).v

.PHONY: scan-sim xcheck view-check

scan-sim: $(OUT)/place/$(DESIGN).odb
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(CHECKS_BUILD)/scan

xcheck: $(OUT)/synth/$(DESIGN).v
	scripts/xcheck_sim.sh $(XCHECK_NETLIST) $(CHECKS_BUILD)/xcheck

# the Liberty views against flat timing of a test top, at every corner
VIEW_CHECK_BUILD ?= build/view-check
view-check: $(OUT)/views/views.done
	$(PYTHON) scripts/view_check.py --views $(OUT)/views --out $(VIEW_CHECK_BUILD)

# each of the project's own checks on a bad input, which it must reject with its own failure line
BAD_INPUTS ?= build/bad-inputs
PLACED_ODB ?= $(OUT)/place/$(DESIGN).odb

.PHONY: check-bad-inputs

# name, check command, failure line as an extended regular expression
define expect_failure
@echo "$(1): $(2)"
@if $(2) > $(BAD_INPUTS)/$(1).log 2>&1; then \
  echo "MISSED $(1): the check passed, see $(BAD_INPUTS)/$(1).log" | tee -a $(BAD_INPUTS)/steps; \
elif grep -m 3 -E '$(strip $(3))' $(BAD_INPUTS)/$(1).log; then \
  echo "CAUGHT $(1)" >> $(BAD_INPUTS)/steps; \
else \
  echo "MISSED $(1): the check failed without the line /$(strip $(3))/, see $(BAD_INPUTS)/$(1).log" | tee -a $(BAD_INPUTS)/steps; \
fi
endef

check-bad-inputs:
	@for file in $(SCAN_NETLIST) $(SCAN_CHAINS) $(XCHECK_NETLIST) $(PLACED_ODB) $(OUT)/views/views.done \
	  $(OUT)/views/$(DESIGN)_SS_nominal.lib $(OUT)/views/$(DESIGN)_FF.lib $(OUT)/views/$(DESIGN)_FF_early.lib; do \
	  [[ -f $$file ]] || { echo "check-bad-inputs: FAIL, $$file not found, so no check can be tried" >&2; exit 1; }; \
	done
	rm -rf $(BAD_INPUTS)
	mkdir -p $(BAD_INPUTS)/scan-swapped $(BAD_INPUTS)/scan-reordered $(BAD_INPUTS)/xcheck $(BAD_INPUTS)/withdrawn \
	  $(BAD_INPUTS)/slvt $(BAD_INPUTS)/floorplan $(BAD_INPUTS)/prefix-accum $(BAD_INPUTS)/views-nominal \
	  $(BAD_INPUTS)/views-corner $(BAD_INPUTS)/grades/signoff $(BAD_INPUTS)/window-read $(BAD_INPUTS)/reset-clocks \
	  $(BAD_INPUTS)/ctl-link

# bad inputs
	$(PYTHON) tests/bad_inputs/scan_chains.py $(SCAN_CHAINS) $(BAD_INPUTS)/scan-swapped/scan_chains.txt swapped
	$(PYTHON) tests/bad_inputs/scan_chains.py $(SCAN_CHAINS) $(BAD_INPUTS)/scan-reordered/scan_chains.txt reordered
	tests/bad_inputs/unknown_ready.sh $(XCHECK_NETLIST) $(BAD_INPUTS)/xcheck/$(DESIGN).v
	tests/bad_inputs/macro_gate_test_enable.sh $(SCAN_NETLIST) $(BAD_INPUTS)/macro-gate/$(DESIGN).v
	sed -E '0,/^( +)fakeram7_128x64 /s//\1fakeram_256x64 /' $(XCHECK_NETLIST) > $(BAD_INPUTS)/withdrawn/$(DESIGN).v
	grep -m 1 -E '^ +fakeram_256x64 ' $(BAD_INPUTS)/withdrawn/$(DESIGN).v
	BAD_ODB=$(BAD_INPUTS)/slvt/$(DESIGN).odb $(OPENROAD) -db $(PLACED_ODB) tests/bad_inputs/slvt_swap.tcl \
	  | grep -E '^(slvt_swap|Error|\[ERROR)'
	BAD_ODB=$(BAD_INPUTS)/floorplan/$(DESIGN).odb $(OPENROAD) -db $(PLACED_ODB) tests/bad_inputs/turn_macro.tcl \
	  | grep -E '^(turn_macro|Error|\[ERROR)'
	cp -r rtl $(BAD_INPUTS)/prefix-accum/
	git ls-files -- rtl tests models signoff design.json design_1200.json | tar -cf - -T - | tar -xf - -C $(BAD_INPUTS)/window-read
	patch -d $(BAD_INPUTS)/window-read -p1 < tests/faults/window_read_all_words.patch
	patch -d $(BAD_INPUTS)/prefix-accum -p1 < tests/bad_inputs/prefix_accum_missing_slot.patch
	cp -r rtl $(BAD_INPUTS)/reset-clocks/
	git ls-files -- Makefile mk flow rtl models design.json design_1200.json | tar -cf - -T - | tar -xf - -C $(BAD_INPUTS)/ctl-link
	patch -d $(BAD_INPUTS)/ctl-link -p1 < tests/faults/ctl_link_inputs.patch
	$(MAKE) -C $(BAD_INPUTS)/ctl-link synth KIT=$(abspath $(KIT)) OUT=$(abspath $(BAD_INPUTS))/ctl-link/flow \
	  THREADS=$(THREADS) > $(BAD_INPUTS)/ctl-link/synth.log 2>&1 || { tail -20 $(BAD_INPUTS)/ctl-link/synth.log; exit 1; }
	patch -d $(BAD_INPUTS)/reset-clocks -p1 < tests/faults/macro_clock_in_reset.patch
	cp $(OUT)/views/$(DESIGN)_SS_nominal.lib $(BAD_INPUTS)/views-nominal/$(DESIGN)_SS.lib
	cp $(OUT)/views/$(DESIGN)_FF.lib $(BAD_INPUTS)/views-corner/$(DESIGN)_SS.lib
	cp $(OUT)/views/$(DESIGN)_FF_early.lib $(BAD_INPUTS)/views-corner/$(DESIGN)_SS_early.lib
	cp signoff/*.toml $(BAD_INPUTS)/grades/signoff/
	cp design.json design_1200.json $(BAD_INPUTS)/grades/
	sed -i '0,/CORE_PERIOD_PS = "833"/s//CORE_PERIOD_PS = "909"/' $(BAD_INPUTS)/grades/signoff/gpmr_1200.toml
	grep -c 'CORE_PERIOD_PS = "909"' $(BAD_INPUTS)/grades/signoff/gpmr_1200.toml

# checks
	$(call expect_failure,scan-swapped,$(PYTHON) scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) \
	  --chains $(BAD_INPUTS)/scan-swapped/scan_chains.txt --out $(BAD_INPUTS)/scan-swapped/sim,^scan chain [01]: .* FAIL$$)
	$(call expect_failure,scan-reordered,$(PYTHON) scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) \
	  --chains $(BAD_INPUTS)/scan-reordered/scan_chains.txt --out $(BAD_INPUTS)/scan-reordered/sim,^scan chain 4: .* FAIL$$)
	$(call expect_failure,macro-gate,$(PYTHON) scripts/scan_shift_sim.py --netlist $(BAD_INPUTS)/macro-gate/$(DESIGN).v \
	  --chains $(SCAN_CHAINS) --out $(BAD_INPUTS)/macro-gate/sim,\
	  ^scan shift: macro clock g_window_bank\[3\]\.u_sram\.u_macro: [0-9]+ of [0-9]+ shift cycles clocked: FAIL$$)
	$(call expect_failure,xcheck,scripts/xcheck_sim.sh $(BAD_INPUTS)/xcheck/$(DESIGN).v $(BAD_INPUTS)/xcheck/sim,\
	  ^xcheck: cand_ready: .* unknown: FAIL$$)
	$(call expect_failure,ctl-link,scripts/xcheck_sim.sh $(BAD_INPUTS)/ctl-link/flow/synth/$(DESIGN).v \
	  $(BAD_INPUTS)/ctl-link/sim,^xcheck: ctrl_enable: [0-9]+ samples in the races, [1-9][0-9]* unknown: FAIL$$)
	$(call expect_failure,withdrawn,scripts/check_withdrawn_macro.sh $(BAD_INPUTS)/withdrawn,^withdrawn macro: FAIL)
	$(call expect_failure,slvt,$(OPENROAD) -db $(BAD_INPUTS)/slvt/$(DESIGN).odb scripts/check_slvt_share.tcl,\
	  ^slvt share: FAIL)
	$(call expect_failure,floorplan,$(OPENROAD) -db $(BAD_INPUTS)/floorplan/$(DESIGN).odb scripts/check_floorplan.tcl,\
	  ^floorplan: FAIL macros/orientation)
	$(call expect_failure,prefix-accum,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) test-prefix-accum \
	  PREFIX_ACCUM_RTL=$(BAD_INPUTS)/prefix-accum/rtl TESTS_BUILD=$(BAD_INPUTS)/prefix-accum,\
	  ^prefix accum: FAIL .*: slot [1-7] of a [1-7]-candidate unit holds [0-9a-f]+)
	$(call expect_failure,reset-clocks,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) test-reset-clocks \
	  RESET_CLOCKS_RTL=$(BAD_INPUTS)/reset-clocks/rtl TESTS_BUILD=$(BAD_INPUTS)/reset-clocks,\
	  ^reset clocks: [0-9]+ core resets. [0-9]+ macro edges on edges 1 to 3. [1-9][0-9]* from edge 4 to the release \(u_result_store\.u_macro\): FAIL$$)

	$(call expect_failure,views-nominal,$(PYTHON) scripts/view_check.py --views $(OUT)/views --corners SS \
	  --liberty $(BAD_INPUTS)/views-nominal --out $(BAD_INPUTS)/views-nominal/check,\
	  ^view check: SS [a-z]+ output hold: views \+[0-9.]+ ps against flat$$)
	$(call expect_failure,views-corner,$(PYTHON) scripts/view_check.py --views $(OUT)/views --corners SS \
	  --liberty $(BAD_INPUTS)/views-corner --out $(BAD_INPUTS)/views-corner/check,\
	  ^view check: SS [a-z]+ input setup: views \+[0-9.]+ ps against flat$$)

	$(call expect_failure,window-read,(cd $(BAD_INPUTS)/window-read && signoff run signoff/gpmr.toml -j $(THREADS) \
	  --only bench --out $(abspath $(BAD_INPUTS))/window-read-signoff),\
	  window_read.sv:[0-9]+: Assertion failed in gpmr_tb.dut.u_window_read)

	$(call expect_failure,grades,$(PYTHON) scripts/check_grades.py --root $(BAD_INPUTS)/grades,\
	  ^grades: FAIL gpmr_1200/func/CORE_PERIOD_PS: 909 ps)

	@caught=$$(grep -c '^CAUGHT' $(BAD_INPUTS)/steps || true); \
	missed=$$(grep -c '^MISSED' $(BAD_INPUTS)/steps || true); \
	if [[ $$missed -ne 0 || $$caught -ne 14 ]]; then \
	  echo "check-bad-inputs: FAIL, $$caught of 14 bad inputs rejected"; \
	  exit 1; \
	fi; \
	echo "check-bad-inputs: PASS, every check rejected its bad input"

# Setup by clock group and path class on a routed database, at every corner in both modes, at the
# grade that CORE_PERIOD_PS names (scripts/timing_classes.tcl). The six sessions run side by side.
CLASSES_ODB ?= $(OUT)/final/$(DESIGN).odb
CLASSES_SPEF ?= $(OUT)/eco/$(DESIGN).spef
CLASSES_OUT ?= build/timing-classes/$(CORE_PERIOD_PS)
.PHONY: timing-classes
timing-classes:
	@rm -rf $(CLASSES_OUT) && mkdir -p $(CLASSES_OUT)
	@for corner in SS TT FF; do for mode in func shift; do \
	  CORNER=$$corner MODE=$$mode ODB=$(CLASSES_ODB) SPEF=$(CLASSES_SPEF) RESULT=$(CLASSES_OUT)/$${corner}_$$mode.tsv \
	    THREADS=1 $(OPENROAD) scripts/timing_classes.tcl > $(CLASSES_OUT)/$${corner}_$$mode.log 2>&1 & \
	done; done; \
	failed=0; for job in 1 2 3 4 5 6; do wait -n || failed=1; done; \
	grep -h '^timing classes' $(CLASSES_OUT)/*.log; \
	test $$failed -eq 0 && [[ $$(ls $(CLASSES_OUT)/*.tsv | wc -l) -eq 6 ]]
	@{ head -1 $(CLASSES_OUT)/SS_func.tsv; for file in $(CLASSES_OUT)/{SS,TT,FF}_{func,shift}.tsv; do tail -n +2 $$file; done; } \
	  > $(CLASSES_OUT)/classes.tsv
	@echo "timing-classes: $(CLASSES_OUT)/classes.tsv"
