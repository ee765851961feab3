# window-bank mapping unit test, on the package's own functions
IVERILOG ?= iverilog
VVP ?= vvp
TESTS_BUILD ?= build/bench

.PHONY: test-window-map test-prefix-accum

test-window-map:
	mkdir -p $(TESTS_BUILD)/window_map
	$(IVERILOG) -g2012 -o $(TESTS_BUILD)/window_map/window_map.vvp rtl/gpmr_pkg.sv tests/window_map_tb.sv
	$(VVP) -n $(TESTS_BUILD)/window_map/window_map.vvp | tee $(TESTS_BUILD)/window_map/window_map.log
	grep -q '^window map: PASS$$' $(TESTS_BUILD)/window_map/window_map.log

# prefix accumulator unit test, at the flow's lane count when one is given
VERILATOR ?= verilator
PREFIX_ACCUM_RTL ?= rtl

# built with Verilator, because Icarus aborts on the member select of an indexed unit_info entry in prefix_accum
test-prefix-accum:
	mkdir -p $(TESTS_BUILD)/prefix_accum
	$(VERILATOR) --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module prefix_accum_tb \
	  $(if $(LANES),-GLANES=$(LANES)) --Mdir $(TESTS_BUILD)/prefix_accum/obj -o prefix_accum \
	  $(PREFIX_ACCUM_RTL)/gpmr_pkg.sv $(PREFIX_ACCUM_RTL)/clock_gate.sv $(PREFIX_ACCUM_RTL)/prefix_accum.sv \
	  models/ICGx1_ASAP7_75t_L.v tests/prefix_accum_tb.sv > $(TESTS_BUILD)/prefix_accum/build.log
	$(TESTS_BUILD)/prefix_accum/obj/prefix_accum | tee $(TESTS_BUILD)/prefix_accum/prefix_accum.log
	grep -q '^prefix accum: PASS$$' $(TESTS_BUILD)/prefix_accum/prefix_accum.log
