# back end: clock tree, routing, ECO, fill and GDS, hand-off views

.PHONY: cts route eco final views

BACKEND_TCL := flow/load.tcl flow/settings.tcl flow/settings/tree.tcl flow/settings/macro_gates.tcl flow/macro_gates.tcl flow/reports.tcl flow/clock.tcl

# clock tree, with repair at both corners
cts: $(OUT)/cts/$(DESIGN).odb
$(OUT)/cts/inputs.sha256: FORCE $(OUT)/place/inputs.sha256
	$(call inputs_hash,flow/cts.tcl flow/clock_trunk.tcl flow/scan_restitch.tcl flow/tree_report.tcl flow/tree_stages.tcl flow/settings/cts.tcl flow/settings/scan.tcl $(BACKEND_TCL) $(SDC) $(OUT)/place/inputs.sha256)
$(OUT)/cts/$(DESIGN).odb: $(OUT)/cts/inputs.sha256 $(OUT)/place/$(DESIGN).odb
	$(call run_stage,cts,$(OPENROAD) flow/cts.tcl)

# global and detailed routing, extraction
route: $(OUT)/route/$(DESIGN).odb
$(OUT)/route/inputs.sha256: FORCE $(OUT)/cts/inputs.sha256
	$(call inputs_hash,flow/route.tcl flow/macro_enables.tcl flow/tree_report.tcl flow/tree_stages.tcl flow/settings/route.tcl $(BACKEND_TCL) $(SDC) $(OUT)/cts/inputs.sha256)
$(OUT)/route/$(DESIGN).odb: $(OUT)/route/inputs.sha256 $(OUT)/cts/$(DESIGN).odb
	$(call run_stage,route,$(OPENROAD) flow/route.tcl)

# scripted timing fixes on the routed database
eco: $(OUT)/eco/$(DESIGN).odb
$(OUT)/eco/inputs.sha256: FORCE $(OUT)/route/inputs.sha256
	$(call inputs_hash,flow/eco.tcl flow/macro_enables.tcl flow/tree_report.tcl flow/tree_stages.tcl flow/settings/route.tcl flow/settings/eco.tcl $(BACKEND_TCL) $(SDC) $(OUT)/route/inputs.sha256)
$(OUT)/eco/$(DESIGN).odb: $(OUT)/eco/inputs.sha256 $(OUT)/route/$(DESIGN).odb
	$(call run_stage,eco,$(OPENROAD) flow/eco.tcl)

# fill, final database and netlist, GDS
final: $(OUT)/final/$(DESIGN).gds
$(OUT)/final/inputs.sha256: FORCE $(OUT)/eco/inputs.sha256
	$(call inputs_hash,flow/final.tcl flow/stream.py flow/routed_image.py flow/unit_image.py flow/clock_layers.py flow/settings/final.tcl $(BACKEND_TCL) \
	  $(OUT)/eco/inputs.sha256)
$(OUT)/final/$(DESIGN).gds: $(OUT)/final/inputs.sha256 $(OUT)/eco/$(DESIGN).odb
	$(call run_stage,final,$(OPENROAD) flow/final.tcl)
	$$PYTHON_EXE flow/routed_image.py $(OUT)/final/$(DESIGN).def $(KIT)/lef $(OUT)/final/$(DESIGN).png \
	  $(notdir $(wildcard $(KIT)/lef/asap7sc7p5t_28_*.lef)) fakeram7_128x64.lef fakeram7_64x256.lef fakeram_32x46.lef
	$$PYTHON_EXE flow/unit_image.py $(OUT)/final/$(DESIGN).def $(KIT)/lef $(OUT)/final/$(DESIGN)_units.png \
	  $(notdir $(wildcard $(KIT)/lef/asap7sc7p5t_28_*.lef)) fakeram7_128x64.lef fakeram7_64x256.lef fakeram_32x46.lef \
	  > $(OUT)/final/units.log
	$(PYTHON) flow/clock_layers.py $(OUT)/eco/tree_stage_nets.txt $(OUT)/eco/$(DESIGN).def $(OUT)/final/clock_layers.rpt

# Hand-off views: GDS, LEF, netlist and SPEF in one session, then each corner's late and early
# Liberty, each mode's SDC and the pin table in a session of its own. The corners run side by side.
VIEW_CORNERS := SS TT FF
VIEW_MODES := func shift
# each grade's level and core period in ps: the SDC views are written for both
VIEW_GRADES := gpmr:909 gpmr_1200:833
views: $(OUT)/views/views.done
$(OUT)/views/inputs.sha256: FORCE $(OUT)/final/inputs.sha256
	$(call inputs_hash,flow/views.tcl flow/view_liberty.py flow/settings/views.tcl $(BACKEND_TCL) constraints/func.sdc \
	  constraints/shift.sdc $(OUT)/final/inputs.sha256,$(VIEW_CORNERS) $(VIEW_MODES) $(VIEW_GRADES))
$(OUT)/views/views.done: $(OUT)/views/inputs.sha256 $(OUT)/final/$(DESIGN).gds
	$(call run_stage,views,VIEW=layout $(OPENROAD) flow/views.tcl)
	@for corner in $(VIEW_CORNERS); do \
	  { VIEW=liberty VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl && \
	    $(PYTHON) flow/view_liberty.py $(OUT)/views/$(DESIGN)_$${corner}_nominal.lib $(OUT)/views/$(DESIGN)_$${corner}_arcs.tsv \
	      $(OUT)/views/$(DESIGN)_$$corner.lib $(OUT)/views/$(DESIGN)_$${corner}_early.lib; } \
	    > $(OUT)/views/liberty_$$corner.log 2>&1 & \
	done; \
	for corner in $(VIEW_CORNERS); do \
	  wait -n || { tail -n 20 $(OUT)/views/liberty_*.log; exit 1; }; \
	done
	@for grade in $(VIEW_GRADES); do \
	  for mode in $(VIEW_MODES); do \
	    VIEW=sdc VIEW_MODE=$$mode VIEW_LEVEL=$${grade%%:*} CORE_PERIOD_PS=$${grade##*:} $(OPENROAD) flow/views.tcl \
	      > $(OUT)/views/sdc_$${grade%%:*}_$$mode.log 2>&1 || { tail -20 $(OUT)/views/sdc_$${grade%%:*}_$$mode.log; exit 1; }; \
	  done; \
	done
	@VIEW=pins $(OPENROAD) flow/views.tcl > $(OUT)/views/pins.log 2>&1 || { tail -20 $(OUT)/views/pins.log; exit 1; }
	@ls $(OUT)/views/$(DESIGN).{gds,lef,v,spef} $(addprefix $(OUT)/views/$(DESIGN)_,$(addsuffix .lib,$(VIEW_CORNERS))) \
	  $(addprefix $(OUT)/views/$(DESIGN)_,$(addsuffix _early.lib,$(VIEW_CORNERS))) \
	  $(foreach grade,$(VIEW_GRADES),$(addprefix $(OUT)/views/$(firstword $(subst :, ,$(grade)))_,$(addsuffix .sdc,$(VIEW_MODES)))) \
	  $(OUT)/views/$(DESIGN)_pins.csv > $@
