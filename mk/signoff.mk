# make signoff: the flow to GDS and the hand-off views, the sign-off command in full at both grades,
# and the project's own checks on the routed design. It runs for hours and stays out of CI.

SIGNOFF_JOBS ?= 7
SIGNOFF_LOGS := build/signoff-checks
FINAL_ODB := $(OUT)/final/$(DESIGN).odb

# One database, signed off at both grades: gpmr at 909 ps and gpmr_1200 at 833 ps, side by side.
# Each step passes on SIGNOFF PASS alone: OPEN exits 0 as well.
SIGNOFF_RUN = signoff run signoff/gpmr.toml -j $(SIGNOFF_JOBS); grep -q '^SIGNOFF PASS' $(SIGNOFF_LOGS)/signoff.log
SIGNOFF_RUN_1200 = signoff run signoff/gpmr_1200.toml -j $(SIGNOFF_JOBS); \
  grep -q '^SIGNOFF PASS' $(SIGNOFF_LOGS)/signoff_1200.log
SIGNOFF_GRADES = $(PYTHON) scripts/check_grades.py
SIGNOFF_FLOORPLAN = openroad -no_init -threads $(SIGNOFF_JOBS) -exit -db $(FINAL_ODB) scripts/check_floorplan.tcl
SIGNOFF_SLVT = openroad -no_init -exit -db $(FINAL_ODB) scripts/check_slvt_share.tcl
SIGNOFF_WITHDRAWN = scripts/check_withdrawn_macro.sh $(OUT) $(OUT)/views
SIGNOFF_XCHECK = scripts/xcheck_sim.sh $(OUT)/synth/$(DESIGN).v $(SIGNOFF_LOGS)/xcheck
SIGNOFF_VIEWS = $(PYTHON) scripts/view_check.py --views $(OUT)/views --out $(SIGNOFF_LOGS)/views
SIGNOFF_SCAN = $(PYTHON) scripts/scan_shift_sim.py --netlist $(OUT)/final/$(DESIGN).v \
  --chains $(OUT)/cts/scan_chains.txt --out $(SIGNOFF_LOGS)/scan

define signoff_step
if { $(2); } > $(SIGNOFF_LOGS)/$(1).log 2>&1; then \
  echo "PASS $(1)" >> $(SIGNOFF_LOGS)/steps; \
else \
  echo "FAIL $(1), see $(SIGNOFF_LOGS)/$(1).log" >> $(SIGNOFF_LOGS)/steps; \
fi; \
tail -n 3 $(SIGNOFF_LOGS)/$(1).log
endef

.PHONY: signoff
signoff: views
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	@{ $(call signoff_step,signoff_1200,$(SIGNOFF_RUN_1200)); } & \
	$(call signoff_step,signoff,$(SIGNOFF_RUN)); \
	wait
	@$(call signoff_step,grades,$(SIGNOFF_GRADES))
	@$(call signoff_step,floorplan,$(SIGNOFF_FLOORPLAN))
	@$(call signoff_step,slvt,$(SIGNOFF_SLVT))
	@$(call signoff_step,withdrawn,$(SIGNOFF_WITHDRAWN))
	@$(call signoff_step,xcheck,$(SIGNOFF_XCHECK))
	@$(call signoff_step,scan,$(SIGNOFF_SCAN))
	@$(call signoff_step,views,$(SIGNOFF_VIEWS))
	@grep -h '^SIGNOFF ' $(SIGNOFF_LOGS)/signoff.log | tail -1 | sed 's/^/verdict: /'
	@grep -h '^SIGNOFF ' $(SIGNOFF_LOGS)/signoff_1200.log | tail -1 | sed 's/^/verdict: /'
	@cat $(SIGNOFF_LOGS)/steps
	@passed=$$(grep -c '^PASS' $(SIGNOFF_LOGS)/steps || true); \
	failed=$$(grep -c '^FAIL' $(SIGNOFF_LOGS)/steps || true); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
