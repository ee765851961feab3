# make ci: sources and bench, the flow through global placement, the constraints
# on the placed database and the floorplan targets. Both grades' configurations get the lock and
# design checks and the bench at their own period; coverage and mutants run on the 1.1 GHz grade's
# alone, since the RTL and the bench are the same. The flow closes at the 1.2 GHz grade, so the
# placed database's constraints are read at both grades.

CI_JOBS ?= 8
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_PLACE_TARGET ?= place
CI_PLACED_ODB ?= build/flow/place/gpmr.odb
CI_FLOW_FOLDERS ?= build/flow/synth build/flow/place
CI_LOGS := build/ci

# runs one step, keeps its log and notes PASS or FAIL
define ci_step
if $(2) > $(CI_LOGS)/$(1).log 2>&1; then \
  echo "PASS $(1)" >> $(CI_LOGS)/steps; \
else \
  echo "FAIL $(1), see $(CI_LOGS)/$(1).log" >> $(CI_LOGS)/steps; \
fi; \
tail -n 4 $(CI_LOGS)/$(1).log
endef

CI_CHECKS_1200 ?= lock,design,bench
CI_SOURCES = signoff run signoff/gpmr.toml -j $(CI_JOBS) --only $(CI_CHECKS) --out build/signoff-ci
CI_SOURCES_1200 = signoff run signoff/gpmr_1200.toml -j $(CI_JOBS) --only $(CI_CHECKS_1200) --out build/signoff-ci-1200
CI_GRADES = $(PYTHON) scripts/check_grades.py
CI_FLOW = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) $(CI_PLACE_TARGET) THREADS=$(CI_JOBS)
CI_EARLY = signoff run signoff/gpmr.toml -j $(CI_JOBS) --early $(CI_PLACED_ODB) --out build/signoff-ci-early
CI_EARLY_1200 = signoff run signoff/gpmr_1200.toml -j $(CI_JOBS) --early $(CI_PLACED_ODB) --out build/signoff-ci-early-1200
CI_FLOORPLAN = openroad -no_init -threads $(CI_JOBS) -exit -db $(CI_PLACED_ODB) scripts/check_floorplan.tcl
CI_SLVT = openroad -no_init -exit -db $(CI_PLACED_ODB) scripts/check_slvt_share.tcl
CI_WITHDRAWN = scripts/check_withdrawn_macro.sh $(CI_FLOW_FOLDERS)
CI_MODEL = $(PYTHON) model/test_model.py
CI_WINDOW_MAP = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) test-window-map
CI_PREFIX_ACCUM = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) test-prefix-accum
CI_RESET_CLOCKS = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) test-reset-clocks
CI_XCHECK = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) xcheck THREADS=$(CI_JOBS)
CI_SCAN = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) scan-sim THREADS=$(CI_JOBS)

.PHONY: ci
ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@$(call ci_step,model,$(CI_MODEL))
	@$(call ci_step,window_map,$(CI_WINDOW_MAP))
	@$(call ci_step,prefix_accum,$(CI_PREFIX_ACCUM))
	@$(call ci_step,reset_clocks,$(CI_RESET_CLOCKS))
	@$(call ci_step,grades,$(CI_GRADES))
	@$(call ci_step,sources,$(CI_SOURCES))
	@$(call ci_step,sources_1200,$(CI_SOURCES_1200))
	@$(call ci_step,flow,$(CI_FLOW))
	@$(call ci_step,early,$(CI_EARLY))
	@$(call ci_step,early_1200,$(CI_EARLY_1200))
	@$(call ci_step,floorplan,$(CI_FLOORPLAN))
	@$(call ci_step,slvt,$(CI_SLVT))
	@$(call ci_step,withdrawn,$(CI_WITHDRAWN))
	@$(call ci_step,xcheck,$(CI_XCHECK))
	@$(call ci_step,scan,$(CI_SCAN))
	@cat $(CI_LOGS)/steps
	@passed=$$(grep -c '^PASS' $(CI_LOGS)/steps || true); \
	failed=$$(grep -c '^FAIL' $(CI_LOGS)/steps || true); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
