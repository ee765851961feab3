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

# macro clocks through the locked testbench's mid-traffic core resets, built as the sign-off bench is
RESET_CLOCKS_RTL ?= rtl
RESET_CLOCKS_BUILD = $(TESTS_BUILD)/reset_clocks

.PHONY: test-reset-clocks

test-reset-clocks:
	rm -rf $(RESET_CLOCKS_BUILD)
	mkdir -p $(RESET_CLOCKS_BUILD)
	$(VERILATOR) --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(RESET_CLOCKS_BUILD)/obj --cc --main --exe \
	  --prefix Vbench --top-module gpmr_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
	  --output-split-cfuncs 1000 -Itests -I$(RESET_CLOCKS_RTL) -I. models/*.v \
	  $(patsubst rtl/%,$(RESET_CLOCKS_RTL)/%,$(RTL)) tests/stream_source.sv tests/gpmr_tb.sv \
	  tests/reset/macro_clock_monitor.sv > $(RESET_CLOCKS_BUILD)/build.log
	$(MAKE) -s -C $(RESET_CLOCKS_BUILD)/obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  > $(RESET_CLOCKS_BUILD)/compile.log

# framing ends every case with a core reset
	for test in core_reset framing; do \
	  prlimit --fsize=50000000 --core=0 --stack=1000000000 $(RESET_CLOCKS_BUILD)/obj/bench +verilator+seed+1 \
	    +test=$$test +period_ns=0.833 | tee $(RESET_CLOCKS_BUILD)/$$test.log; \
	  grep -q '^BENCH PASS$$' $(RESET_CLOCKS_BUILD)/$$test.log; \
	  grep -q '^reset clocks: .*: PASS$$' $(RESET_CLOCKS_BUILD)/$$test.log; \
	done
