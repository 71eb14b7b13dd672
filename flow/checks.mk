# PROJECT CHECKS
# Simulations that the sign-off command does not run. Each bad-case target runs its check on a
# broken input from tests/cases and fails unless the check reports that fault.
PYTHON ?= python3

.PHONY: reset-sim reset-sim-bad bist-fault-sim bist-fault-sim-bad scan-sim scan-sim-bad scan-sim-gate-bad \
  mode-clocks mode-clocks-bad

# FOUR-STATE RESET
reset-sim:
	$(PYTHON) scripts/reset_sim.py --rtl $(RTL_DIR) --work build/reset_sim

# The bad copy of the potential output FIFO leaves its word count without a reset.
reset-sim-bad:
	rm -rf build/reset_sim_bad && mkdir -p build/reset_sim_bad
	cp -r $(RTL_DIR) build/reset_sim_bad/rtl
	patch -s -p1 -d build/reset_sim_bad < tests/cases/reset_sim_bad.patch
	@if $(PYTHON) scripts/reset_sim.py --rtl build/reset_sim_bad/rtl --work build/reset_sim_bad \
	    > build/reset_sim_bad/report.txt 2>&1; then \
	  cat build/reset_sim_bad/report.txt; echo "reset simulation passed a design with a missing reset"; exit 1; fi
	@cat build/reset_sim_bad/report.txt
	@grep -q "FAIL .* grid_out_valid is unknown" build/reset_sim_bad/report.txt
	@echo "reset simulation fails on the bad case, as it must"

# MEMORY BIST WITH STUCK CELLS
bist-fault-sim:
	$(PYTHON) scripts/bist_fault_sim.py --cases tests/cases/bist_faults.txt --work build/bist_fault_sim

# Every run of the bad case expects a report that differs from its planted cell.
bist-fault-sim-bad:
	@mkdir -p build/bist_fault_sim
	@if $(PYTHON) scripts/bist_fault_sim.py --cases tests/cases/bist_faults_bad.txt --work build/bist_fault_sim \
	    > build/bist_fault_sim/bad_report.txt 2>&1; then \
	  cat build/bist_fault_sim/bad_report.txt; echo "BIST simulation passed wrong expectations"; exit 1; fi
	@cat build/bist_fault_sim/bad_report.txt
	@if grep -q "^PASS " build/bist_fault_sim/bad_report.txt; then echo "a bad run passed"; exit 1; fi
	@echo "BIST simulation fails on the bad case, as it must"

# SCAN SHIFT
# LEVEL=msm_tile or msm_engine, on the level's latest netlist with the slow cell functions, or on
# SCAN_NETLIST when it is given.
SCAN_NETLIST ?=
scan_netlist_arg = $(if $(SCAN_NETLIST),--netlist $(SCAN_NETLIST))

scan-sim: $(SLOW_LIBS)
	$(PYTHON) scripts/scan_sim.py --level $(LEVEL) --work build/scan_sim $(scan_netlist_arg)

# The bad tile netlist has the scan input of its first listed flop cut. The tile's netlist is the
# latest, or SCAN_NETLIST.
scan-sim-bad: $(SLOW_LIBS)
	@mkdir -p build/scan_sim_bad
	netlist=$$($(PYTHON) scripts/scan_sim.py --level msm_tile --work build/scan_sim_bad $(scan_netlist_arg) \
	    --write-netlist | tail -1) && \
	  sed -f tests/cases/scan_sim_bad.sed $$netlist > build/scan_sim_bad/msm_tile_cut.v && \
	  if cmp -s build/scan_sim_bad/msm_tile_cut.v $$netlist; then echo "the cut changed nothing"; exit 1; fi
	@if $(PYTHON) scripts/scan_sim.py --level msm_tile --netlist build/scan_sim_bad/msm_tile_cut.v \
	    --work build/scan_sim_bad > build/scan_sim_bad/report.txt 2>&1; then \
	  cat build/scan_sim_bad/report.txt; echo "scan simulation passed a cut chain"; exit 1; fi
	@cat build/scan_sim_bad/report.txt
	@grep -q "^FAIL  every chain of the netlist" build/scan_sim_bad/report.txt
	@grep -q "FAIL  every chain shifts" build/scan_sim_bad/report.txt
	@echo "scan simulation fails on the bad case, as it must"

# The bad tile netlist has the test enable of its first listed clock gate tied low. The tile's
# netlist is the latest, or SCAN_NETLIST.
scan-sim-gate-bad: $(SLOW_LIBS)
	@mkdir -p build/scan_sim_gate_bad
	netlist=$$($(PYTHON) scripts/scan_sim.py --level msm_tile --work build/scan_sim_gate_bad $(scan_netlist_arg) \
	    --write-netlist | tail -1) && \
	  sed -f tests/cases/scan_sim_gate_bad.sed $$netlist > build/scan_sim_gate_bad/msm_tile_tied.v && \
	  if cmp -s build/scan_sim_gate_bad/msm_tile_tied.v $$netlist; then echo "the netlist has no clock gate"; exit 1; fi
	@if $(PYTHON) scripts/scan_sim.py --level msm_tile --netlist build/scan_sim_gate_bad/msm_tile_tied.v \
	    --work build/scan_sim_gate_bad > build/scan_sim_gate_bad/report.txt 2>&1; then \
	  cat build/scan_sim_gate_bad/report.txt; echo "scan simulation passed a clock gate with its test enable tied low"; exit 1; fi
	@cat build/scan_sim_gate_bad/report.txt
	@grep -q "^FAIL  every clock gate's test enable comes from scan_en (1 not: .*: 1'b0)" build/scan_sim_gate_bad/report.txt
	@grep -q "^FAIL  every gated flop shifts" build/scan_sim_gate_bad/report.txt
	@echo "scan simulation fails on the bad case, as it must"

# FLAT TIMING
# The top's netlist with the tile's in all four instances, each with its own parasitics, and the
# engine's SDC of the mode from the hand-off, in every mode at both corners, as the integration
# notes direct chip timing to read them. A run with negative slack, an unannotated net, a pin
# over its slew or capacitance limit, a register without a clock or no summary fails.
# FLAT_TILE_DIR, FLAT_TOP_DIR and FLAT_SDC_DIR can name other views, kept outside build/ so that
# the flow's rules leave them alone.
STA ?= sta
FLAT_RUNS := func_slow func_fast shift_slow shift_fast bist_slow bist_fast
FLAT_TILE_DIR ?= build/msm_tile
FLAT_TOP_DIR ?= build/msm_engine
FLAT_SDC_DIR ?= build/handoff
FLAT_INPUTS := $(foreach dir,$(FLAT_TILE_DIR) $(FLAT_TOP_DIR),$(dir)/6_final.v $(dir)/6_final_slow.spef $(dir)/6_final_fast.spef) \
  $(foreach mode,func shift bist,$(FLAT_SDC_DIR)/msm_engine_$(mode).sdc)
FLAT_ENV = FLAT_TILE_DIR=$(FLAT_TILE_DIR) FLAT_TOP_DIR=$(FLAT_TOP_DIR) FLAT_SDC_DIR=$(FLAT_SDC_DIR) \
  PLATFORM_DIR=$(PLATFORM_DIR) SLOW_LIBS='$(SLOW_LIBS)' FAST_LIBS='$(FAST_LIBS)' RAM_LIB=$(RAM_LIB)

.PHONY: flat-timing flat-timing-bad flat-timing-unclocked-bad
build/flat_timing/%.summary: $(FLAT_INPUTS) scripts/flat_timing.tcl scripts/unclocked.tcl | $(LIBS)
	@mkdir -p $(@D)
	@rm -f $@
	-@FLAT_MODE=$(firstword $(subst _, ,$*)) FLAT_CORNER=$(lastword $(subst _, ,$*)) FLAT_REPORT_DIR=$(@D) $(FLAT_ENV) \
	  $(STA) -no_splash -exit scripts/flat_timing.tcl > $(@D)/$*.log 2>&1; echo "$* exit $$?" >> $@

flat-timing: $(addprefix build/flat_timing/,$(addsuffix .summary,$(FLAT_RUNS)))
	@cat $^
	@if grep -q -v -E "exit 0$$|wns_ps [0-9]|unannotated_drivers 0$$|unloaded_drivers [0-9]+$$|slew_violations 0$$|cap_violations 0$$|unclocked_registers 0$$" $^; then echo "flat timing: FAIL"; exit 1; fi
	@test $$(cat $^ | grep -c "exit 0$$") -eq $(words $(FLAT_RUNS)) || { echo "flat timing: FAIL"; exit 1; }
	@test $$(cat $^ | grep -c " unclocked_registers 0$$") -eq $(words $(FLAT_RUNS)) || { echo "flat timing: FAIL"; exit 1; }
	@echo "flat timing: PASS"

# The bad case tightens the core clock to 500 ps and the slew limit to 20 ps, which the routed
# design can't meet.
flat-timing-bad: $(FLAT_INPUTS) | $(LIBS)
	@mkdir -p build/flat_timing_bad
	@if FLAT_MODE=func FLAT_CORNER=slow FLAT_REPORT_DIR=build/flat_timing_bad $(FLAT_ENV) \
	    FLAT_EXTRA_SDC=tests/cases/flat_timing_bad.sdc $(STA) -no_splash -exit scripts/flat_timing.tcl > build/flat_timing_bad/func_slow.log 2>&1; then \
	  echo "flat timing passed a 500 ps core clock"; exit 1; fi
	@cat build/flat_timing_bad/func_slow.summary
	@grep -q "setup wns_ps -" build/flat_timing_bad/func_slow.summary
	@grep -q "slew_violations [1-9]" build/flat_timing_bad/func_slow.summary
	@echo "flat timing fails on the bad case, as it must"

# The bad cases hold at 1 either scan_en on the port or each tile's scan_en pin, as the hand-off's
# shift SDC did when it was written with the tiles as blocks. Either stops the clock at the tiles'
# gates in shift, so their gated registers lose their clock.
FLAT_UNCLOCKED_CASES := flat_timing_unclocked_bad flat_timing_tile_pins_bad
flat-timing-unclocked-bad: $(FLAT_INPUTS) | $(LIBS)
	@for case in $(FLAT_UNCLOCKED_CASES); do \
	  dir=build/flat_timing_unclocked_bad/$$case; mkdir -p $$dir; rm -f $$dir/shift_slow.summary; \
	  if FLAT_MODE=shift FLAT_CORNER=slow FLAT_REPORT_DIR=$$dir $(FLAT_ENV) FLAT_EXTRA_SDC=tests/cases/$$case.sdc \
	      $(STA) -no_splash -exit scripts/flat_timing.tcl > $$dir/shift_slow.log 2>&1; then \
	    echo "flat timing passed gated registers without a clock ($$case)"; exit 1; fi; \
	  echo "$$case: $$(grep unclocked_registers $$dir/shift_slow.summary)"; \
	  grep -q "^shift slow unclocked_registers [1-9]" $$dir/shift_slow.summary || exit 1; \
	done
	@echo "flat timing fails on the bad cases, as it must"

# PORT BUDGET USE
# The flat func session at SS, with each tile interface's worst arrival at the tile pins taken
# against the tile's own port budgets. An interface over its budget or with no arrival at all, a
# port of the budget table missing from an instance, or a tile pin in no interface fails.
FLAT_SESSION = FLAT_MODE=func FLAT_CORNER=slow $(FLAT_ENV)

.PHONY: budget-use budget-use-bad
budget-use: $(FLAT_INPUTS) | $(LIBS)
	@mkdir -p build/flat_timing
	@rm -f build/flat_timing/budget_use.txt
	@$(FLAT_SESSION) FLAT_REPORT_DIR=build/flat_timing $(STA) -no_splash -exit scripts/flat_budgets.tcl \
	  > build/flat_timing/budget_use.log 2>&1; status=$$?; \
	  cat build/flat_timing/budget_use.txt || tail -20 build/flat_timing/budget_use.log; \
	  if [ $$status -ne 0 ] || [ "$$(tail -1 build/flat_timing/budget_use.txt)" != PASS ]; then \
	    echo "budget use: FAIL"; exit 1; fi
	@echo "budget use: PASS"

# The bad case is flat timing's own, whose 500 ps core clock leaves every output 100 ps.
budget-use-bad: $(FLAT_INPUTS) | $(LIBS)
	@mkdir -p build/flat_timing_bad
	@rm -f build/flat_timing_bad/budget_use.txt
	@if $(FLAT_SESSION) FLAT_REPORT_DIR=build/flat_timing_bad FLAT_EXTRA_SDC=tests/cases/flat_timing_bad.sdc \
	    $(STA) -no_splash -exit scripts/flat_budgets.tcl > build/flat_timing_bad/budget_use.log 2>&1; then \
	  cat build/flat_timing_bad/budget_use.txt; echo "budget use passed a 500 ps core clock"; exit 1; fi
	@cat build/flat_timing_bad/budget_use.txt
	@grep -q -E "^station read data +output .* 100.0 " build/flat_timing_bad/budget_use.txt
	@grep -q "^FAIL station read data output: " build/flat_timing_bad/budget_use.txt
	@echo "budget use fails on the bad case, as it must"

# MACRO POWER
# Every bank macro draws at least 3 mW in sign-off's power table of its level.
.PHONY: macro-power macro-power-bad
macro-power:
	$(PYTHON) scripts/check_macro_power.py build/signoff/msm_tile/power/instances.tsv \
	  build/signoff/msm_engine/power/instances.tsv

macro-power-bad:
	@if $(PYTHON) scripts/check_macro_power.py tests/cases/macro_power_low.tsv; then \
	  echo "macro power check passed a macro under 3 mW"; exit 1; fi
	@echo "macro power check fails on the bad case, as it must"

# SUPPLY DROP OVER BOTH LEVELS
# The tile's drop and the top's drop on each rail, from the two sign-off runs, add to at most 2.5%.
.PHONY: ir-sum ir-sum-bad
ir-sum:
	$(PYTHON) scripts/check_ir_sum.py build/signoff/msm_tile/report.json build/signoff/msm_engine/report.json

# The two limits (0.5% and 2.0%) add up to exactly 2.5%, so the sum can only fail where one
# level is over its own limit. The bad case has the tile at 0.9% on VDD, and the target looks
# for that rail's failing line, so that a parse error doesn't pass for the expected failure.
ir-sum-bad:
	@if $(PYTHON) scripts/check_ir_sum.py tests/cases/ir_sum_tile_high.json tests/cases/ir_sum_top_high.json \
	  > build/ir_sum_bad.txt 2>&1; then cat build/ir_sum_bad.txt; echo "drop sum check passed 2.8% on VDD"; exit 1; fi
	@cat build/ir_sum_bad.txt
	@grep -q "^FAIL  VDD: tile_high 0.90% + top_high 1.90% = 2.80%" build/ir_sum_bad.txt
	@echo "drop sum check fails on the bad case, as it must"

# LAYER RC
# The fit behind the layer RC in flow/load.tcl: routed wire length by layer against extraction,
# and the global-route estimate against extraction by net size.
.PHONY: rc-fit
rc-fit: $(BUILD)/5_3_eco.odb
	$(call openroad_tcl,$(LEVEL),flow/rc_estimate.tcl,,rc_estimate)
	$(OPENROAD) -python -exit scripts/rc_fit.py --routed $(BUILD)/5_2_route.odb \
	  --extracted $(BUILD)/5_3_eco_before.spef --estimate $(BUILD)/5_1_grt_estimate_slow.spef

# CLOCKS IN EVERY MODE
# A level's sign-off constraints must leave no register without a clock in any mode, at SS, on
# MODE_CLOCKS_ODB (the level's final database by default).
MODE_CLOCKS_ODB ?= $(BUILD)/6_final.odb
MODE_CLOCKS := func shift bist

mode-clocks: $(MODE_CLOCKS_ODB) | $(SLOW_LIBS)
	@status=0; for mode in $(MODE_CLOCKS); do \
	  $(call level_env,$(LEVEL)) MODE=$$mode ODB=$(MODE_CLOCKS_ODB) REPORT=$(BUILD)/mode_clocks_$$mode.txt \
	    $(OPENROAD) -exit -no_splash scripts/mode_clocks.tcl > $(BUILD)/mode_clocks_$$mode.log 2>&1 || \
	    { tail -5 $(BUILD)/mode_clocks_$$mode.log; status=1; continue; }; \
	  cat $(BUILD)/mode_clocks_$$mode.txt; \
	  grep -q "^$$mode unclocked_registers 0 of [1-9]" $(BUILD)/mode_clocks_$$mode.txt || status=1; \
	done; exit $$status

# The bad case holds scan_en at 1 on the port, which stops the clock at every gate in shift.
mode-clocks-bad: $(MODE_CLOCKS_ODB) | $(SLOW_LIBS)
	@rm -f $(BUILD)/mode_clocks_bad.txt
	@$(call level_env,$(LEVEL)) MODE=shift ODB=$(MODE_CLOCKS_ODB) REPORT=$(BUILD)/mode_clocks_bad.txt \
	  EXTRA_SDC=tests/cases/flat_timing_unclocked_bad.sdc $(OPENROAD) -exit -no_splash scripts/mode_clocks.tcl \
	  > $(BUILD)/mode_clocks_bad.log 2>&1 || { tail -5 $(BUILD)/mode_clocks_bad.log; exit 1; }
	@cat $(BUILD)/mode_clocks_bad.txt
	@grep -q "^shift unclocked_registers [1-9]" $(BUILD)/mode_clocks_bad.txt
	@echo "the clock check fails on the bad case, as it must"

# ERRORS REGISTER BENCH
# tests/bench/msm_errors_tb.sv on the RTL: a link timeout with silent neighbours must read ERRORS
# TIMEOUT alone and one word with no receive copy open UNEXPECTED alone, each with its LINK. The
# sign-off command runs this bench in its coverage and mutant checks (an extra bench), not in its
# bench check. Its bad case is the [[fault]] link_kind_or of signoff/msm_engine.toml, which runs
# this target on the RTL with tests/cases/link_kind_bad.patch applied and must see BENCH FAIL.
.PHONY: errors-bench
ERRORS_BENCH_WORK ?= build/errors_bench
ERRORS_BENCH_THREADS ?= 3

errors-bench:
	@rm -rf $(ERRORS_BENCH_WORK) && mkdir -p $(ERRORS_BENCH_WORK)
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  -j $(ERRORS_BENCH_THREADS) --Mdir $(ERRORS_BENCH_WORK)/obj --top-module msm_errors_tb -o bench \
	  tb/fakeram_256x64.v $(msm_engine.RTL) tests/bench/msm_errors_tb.sv > $(ERRORS_BENCH_WORK)/build.log 2>&1 \
	  || { tail -20 $(ERRORS_BENCH_WORK)/build.log; echo "errors bench: FAIL, the bench did not build"; exit 1; }
	@status=0; timeout 120 $(ERRORS_BENCH_WORK)/obj/bench +test=errors +period_ns=0.8889 \
	  > $(ERRORS_BENCH_WORK)/run.log 2>&1 || status=$$?; \
	cat $(ERRORS_BENCH_WORK)/run.log; \
	if [ $$status -ne 0 ]; then echo "errors bench: FAIL, the simulation ended with status $$status"; exit 1; fi; \
	if grep -q "BENCH FAIL" $(ERRORS_BENCH_WORK)/run.log || ! grep -qx "BENCH PASS" $(ERRORS_BENCH_WORK)/run.log; then \
	  echo "errors bench: FAIL"; exit 1; fi; \
	echo "errors bench: PASS"
