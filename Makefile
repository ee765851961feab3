SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN := gpmr
THREADS ?= 8
PYTHON ?= python3
VTS := L SL
KIT := build/kit/asap7
SDC := constraints/func.sdc
# The core clock's period in ps that the flow closes at: one database serves both grades, so it is
# closed at the 1.2 GHz grade's 833 ps and signed off at 909 ps as well.
CORE_PERIOD_PS ?= 833
RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# trial synthesis at another lane count goes to a folder of its own
LANES ?=
OUT := build/flow$(if $(LANES),/lanes$(LANES))

export KIT OUT THREADS SDC LANES CORE_PERIOD_PS
export RTL_LIST := $(OUT)/synth/rtl.list

OPENROAD := openroad -no_init -no_splash -exit
YOSYS := yosys -c

.PHONY: all kit synth floorplan pdn scan place check-withdrawn clean-flow FORCE
all: place

# A stage runs again when the content of its inputs changes: each stage keeps a hash of its
# scripts, settings, variables and the previous stage's hash, rewritten only when it differs.
define inputs_hash
@mkdir -p $(@D)
@{ sha256sum $(1); echo "$(2)"; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
@mkdir -p $(@D)
@echo "$(1): $(OUT)/$(1)/$(1).log"
@start=$$(date +%s); $(2) > $(OUT)/$(1)/$(1).log 2>&1 || { tail -20 $(OUT)/$(1)/$(1).log; exit 1; }; \
  echo "$$(( $$(date +%s) - start ))" > $(OUT)/$(1)/runtime_s.txt
endef

# kit restriction
kit: $(KIT).restricted
$(KIT).inputs.sha256: FORCE
	$(call inputs_hash,flow/kit/restrict_kit.sh,$(VTS))
$(KIT).restricted: $(KIT).inputs.sha256
	flow/kit/restrict_kit.sh $(KIT) $(VTS)
	cp $< $@

# synthesis
synth: $(OUT)/synth/$(DESIGN).v
$(OUT)/synth/inputs.sha256: FORCE $(KIT).restricted
	$(call inputs_hash,flow/synth.tcl flow/abc_delay.script flow/synth_report.py flow/settings.tcl flow/settings/synth.tcl \
	  $(RTL) $(KIT).restricted,$(LANES) $(CORE_PERIOD_PS))
$(OUT)/synth/$(DESIGN).v: $(OUT)/synth/inputs.sha256 $(KIT).restricted
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL) > $(RTL_LIST)
	$(call run_stage,synth,$(YOSYS) flow/synth.tcl)
	$(PYTHON) flow/synth_report.py $(OUT)/synth/$(DESIGN).json $(OUT)/synth/instances.txt "$(KIT)/lef/*.lef" \
	  $(OUT)/synth/cells.txt

# floorplan: outline, macros, pins, taps
floorplan: $(OUT)/floorplan/$(DESIGN).odb
$(OUT)/floorplan/inputs.sha256: FORCE $(OUT)/synth/inputs.sha256
	$(call inputs_hash,flow/floorplan.tcl flow/load.tcl flow/settings.tcl flow/settings/floorplan.tcl $(SDC) \
	  $(OUT)/synth/inputs.sha256)
$(OUT)/floorplan/$(DESIGN).odb: $(OUT)/floorplan/inputs.sha256 $(OUT)/synth/$(DESIGN).v
	$(call run_stage,floorplan,$(OPENROAD) flow/floorplan.tcl)

# power grid
pdn: $(OUT)/pdn/$(DESIGN).odb
$(OUT)/pdn/inputs.sha256: FORCE $(OUT)/floorplan/inputs.sha256
	$(call inputs_hash,flow/pdn.tcl flow/load.tcl flow/settings.tcl flow/settings/pdn.tcl $(OUT)/floorplan/inputs.sha256)
$(OUT)/pdn/$(DESIGN).odb: $(OUT)/pdn/inputs.sha256 $(OUT)/floorplan/$(DESIGN).odb
	$(call run_stage,pdn,$(OPENROAD) flow/pdn.tcl)

# scan flop swap
scan: $(OUT)/scan/$(DESIGN).odb
$(OUT)/scan/inputs.sha256: FORCE $(OUT)/pdn/inputs.sha256
	$(call inputs_hash,flow/scan_swap.tcl flow/load.tcl flow/settings.tcl flow/settings/scan.tcl $(OUT)/pdn/inputs.sha256)
$(OUT)/scan/$(DESIGN).odb: $(OUT)/scan/inputs.sha256 $(OUT)/pdn/$(DESIGN).odb
	$(call run_stage,scan,$(OPENROAD) flow/scan_swap.tcl)

# placement with scan stitching, then the placed picture
place: $(OUT)/place/$(DESIGN).odb
$(OUT)/place/inputs.sha256: FORCE $(OUT)/scan/inputs.sha256
	$(call inputs_hash,flow/place.tcl flow/macro_gates.tcl flow/scan_stitch.tcl flow/scan_enable_tree.tcl flow/layout_image.py flow/load.tcl flow/settings.tcl \
	  flow/settings/scan.tcl flow/settings/place.tcl flow/settings/macro_gates.tcl $(SDC) $(OUT)/scan/inputs.sha256)
$(OUT)/place/$(DESIGN).odb: $(OUT)/place/inputs.sha256 $(OUT)/scan/$(DESIGN).odb
	$(call run_stage,place,$(OPENROAD) flow/place.tcl)
	$$PYTHON_EXE flow/layout_image.py $(OUT)/place/$(DESIGN).def $(KIT)/lef $(OUT)/place/$(DESIGN).png \
	  $(notdir $(wildcard $(KIT)/lef/asap7sc7p5t_28_*.lef)) fakeram7_128x64.lef fakeram7_64x256.lef fakeram_32x46.lef

check-withdrawn:
	scripts/check_withdrawn_macro.sh $(OUT)

clean-flow:
	rm -rf $(OUT)/synth $(OUT)/floorplan $(OUT)/pdn $(OUT)/scan $(OUT)/place $(OUT)/cts $(OUT)/route $(OUT)/eco \
	  $(OUT)/final $(OUT)/views

FORCE:

# targets kept beside the flow: tests and CI
include $(wildcard mk/*.mk)
