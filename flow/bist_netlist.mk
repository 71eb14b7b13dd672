# MEMORY BIST ON THE FINAL NETLISTS
# The top's netlist with the tile's in all four instances, at zero delay from an unknown start,
# driven over the AHB port as on the RTL. Other netlists, such as the synthesised ones, are
# given with BIST_TILE_NETLIST and BIST_TOP_NETLIST.
PYTHON ?= python3
BIST_TILE_NETLIST ?= build/msm_tile/6_final.v
BIST_TOP_NETLIST ?= build/msm_engine/6_final.v
BIST_JOBS ?= 2
BIST_WORK ?= build
bist_netlist_sim = $(PYTHON) scripts/bist_netlist_sim.py --tile-netlist $(BIST_TILE_NETLIST) \
  --top-netlist $(BIST_TOP_NETLIST) --cases tests/cases/$(1).txt --work $(BIST_WORK)/$(1)_sim --jobs $(BIST_JOBS)

.PHONY: bist-netlist-sim bist-netlist-sim-bad
bist-netlist-sim:
	$(call bist_netlist_sim,bist_netlist)

# The bad case expects the stuck cell one address higher than it was planted.
bist-netlist-sim-bad:
	@mkdir -p $(BIST_WORK)/bist_netlist_bad_sim
	@if $(call bist_netlist_sim,bist_netlist_bad) > $(BIST_WORK)/bist_netlist_bad_sim/report.txt 2>&1; then \
	  cat $(BIST_WORK)/bist_netlist_bad_sim/report.txt; echo "BIST netlist simulation passed a wrong expectation"; exit 1; fi
	@cat $(BIST_WORK)/bist_netlist_bad_sim/report.txt
	@grep -q "^FAIL wrong_address: first failure at macro 10 address 129 bit 45, expected macro 10 address 130 bit 45$$" \
	  $(BIST_WORK)/bist_netlist_bad_sim/report.txt
	@echo "BIST netlist simulation fails on the bad case, as it must"

# BANK PINS
# The top-level testbench with the probes of tb/msm_tb_probe.sv bound to every macro, tile port
# and lane, which the sign-off bench must not reach: bank read to lane and read port capture,
# halo words from bank to bank, and BIST lockstep. It runs on the RTL, or on netlists when
# PIN_TILE_NETLIST or PIN_TOP_NETLIST is given, from each power-up fill in PIN_FILLS (0 zeros,
# 1 ones, 2 random). On netlists the cells run as cycle models, and the lane register probes are
# bound to the tile netlist's register pins by name.
PIN_WORK ?= build/bank_pin_sim
PIN_TILE_NETLIST ?=
PIN_TOP_NETLIST ?=
PIN_FILLS ?= 0 1 2
PIN_THREADS ?= 4
PIN_SIM_THREADS ?= 1
PIN_JOBS ?= 4
PIN_OPT ?= -O1
PIN_BUILD_LIMIT ?= 1800
PIN_TIME_LIMIT ?= 600
PIN_RUNS ?= workload bist reset_exchange bist_during_solve
PIN_PLUSARGS ?=
PIN_TILE_ONLY := msm_tile.sv msm_tile_access.sv msm_tile_conv.sv msm_tile_stream.sv msm_lane.sv msm_line_walk.sv
PIN_TOP_ONLY := $(filter-out msm_pkg.sv msm_bank.sv msm_bist_engine.sv $(PIN_TILE_ONLY),$(notdir $(wildcard $(RTL_DIR)/*.sv)))
pin_tile_sources = $(if $(PIN_TILE_NETLIST),$(PIN_TILE_NETLIST),$(addprefix $(RTL_DIR)/,$(PIN_TILE_ONLY)))
pin_top_sources = $(if $(PIN_TOP_NETLIST),$(PIN_TOP_NETLIST),$(addprefix $(RTL_DIR)/,$(PIN_TOP_ONLY)))
pin_models = $(if $(PIN_TILE_NETLIST)$(PIN_TOP_NETLIST),$(PIN_WORK)/asap7_cells.v)
pin_registers = $(if $(PIN_TILE_NETLIST),$(PIN_WORK)/lane_registers.sv)
PIN_SOURCES = $(pin_models) tb/fakeram_256x64.v $(RTL_DIR)/msm_pkg.sv $(RTL_DIR)/msm_bank.sv $(RTL_DIR)/msm_bist_engine.sv \
  $(pin_tile_sources) $(pin_top_sources) tb/msm_tb_link.sv tb/msm_tb.sv tb/msm_tb_probe.sv $(pin_registers)

PIN_ARGS.workload := +test=workload
PIN_ARGS.bist := +test=bist +fault_cycle=18000 +fault_addr=90 +fault_bit=22 +fault_value=1
PIN_ARGS.reset_exchange := +test=reset_exchange
PIN_ARGS.bist_during_solve := +test=bist_during_solve

# A run passes when the bench passes and the probes find nothing. A run stopped at the time
# limit fails, whatever its log holds. Runs go PIN_JOBS at a time, one simulation thread each
# unless PIN_SIM_THREADS says otherwise.
pin_verdicts = $(foreach fill,$(PIN_FILLS),$(foreach run,$(PIN_RUNS),$(PIN_WORK)/$(run)_fill$(fill).verdict))

$(PIN_WORK)/%.verdict:
	@run=$(firstword $(subst _fill, ,$*)); fill=$(lastword $(subst _fill, ,$*)); log=$(PIN_WORK)/$*.log; \
	start=$$(date +%s); \
	timeout $(PIN_TIME_LIMIT) $(PIN_WORK)/obj/bench $(PIN_ARGS.$(firstword $(subst _fill, ,$*))) $(PIN_PLUSARGS) \
	  +verilator+rand+reset+$$fill +verilator+seed+1 +period_ns=0.8889 > $$log 2>&1; \
	code=$$?; seconds=$$(( $$(date +%s) - start )); \
	{ grep -E "^(LATENCY|BIST lockstep|FAIL)" $$log | head -12; \
	  if [ $$code -eq 124 ]; then \
	    echo "FAIL $$run fill $$fill: stopped at the time limit of $(PIN_TIME_LIMIT) s, last line: $$(tail -1 $$log)"; \
	  elif [ $$code -eq 0 ] && grep -q "^BENCH PASS" $$log && grep -q "^BANK PINS PASS" $$log; then \
	    echo "PASS $$run fill $$fill ($$seconds s)"; \
	  else \
	    echo "FAIL $$run fill $$fill ($$seconds s, exit status $$code)"; \
	  fi; } > $@; \
	cat $@

.PHONY: bank-pin-sim bank-pin-sim-bad
bank-pin-sim:
	@mkdir -p $(PIN_WORK)
	$(if $(pin_models),$(PYTHON) scripts/bank_pin_netlist.py --work $(PIN_WORK) --tile-netlist "$(PIN_TILE_NETLIST)" \
	  --top-netlist "$(PIN_TOP_NETLIST)")
	@start=$$(date +%s); \
	timeout $(PIN_BUILD_LIMIT) verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
	  --output-groups 32 --output-split-cfuncs 1000 -j $(PIN_THREADS) --threads $(PIN_SIM_THREADS) \
	  -MAKEFLAGS "OPT_FAST=$(PIN_OPT) OPT_SLOW=$(PIN_OPT) OPT_GLOBAL=$(PIN_OPT)" \
	  -Itb -I$(RTL_DIR) --Mdir $(PIN_WORK)/obj --top-module msm_tb -o bench $(PIN_SOURCES) > $(PIN_WORK)/build.log 2>&1 \
	  || { tail -20 $(PIN_WORK)/build.log; echo "bank pins: FAIL, the bench did not build (limit $(PIN_BUILD_LIMIT) s)"; exit 1; }; \
	echo "bench built in $$(( $$(date +%s) - start )) s"
	@rm -f $(pin_verdicts)
	@$(MAKE) --no-print-directory -j $(PIN_JOBS) $(pin_verdicts)
	@if [ $$(cat $(pin_verdicts) | grep -c "^PASS ") -ne $(words $(pin_verdicts)) ]; then echo "bank pins: FAIL"; exit 1; fi; \
	echo "bank pins: PASS"

# The probes on the netlists that BIST runs on, the final ones in make signoff.
.PHONY: bank-pin-netlist-sim
bank-pin-netlist-sim:
	$(MAKE) --no-print-directory bank-pin-sim PIN_TILE_NETLIST=$(BIST_TILE_NETLIST) PIN_TOP_NETLIST=$(BIST_TOP_NETLIST) \
	  PIN_WORK=$(BIST_WORK)/bank_pin_netlist_sim

# The bad cases expect the operand capture two edges after the bank read, at the lane's load
# pins and at its registers, and the halo words within four cycles, which the design must fail.
bank-pin-sim-bad:
	@if $(MAKE) --no-print-directory bank-pin-sim PIN_TILE_NETLIST= PIN_TOP_NETLIST= PIN_RUNS=workload PIN_FILLS=0 \
	    PIN_PLUSARGS=+capture_edges=2 PIN_WORK=$(PIN_WORK)_bad > $(PIN_WORK)_bad.txt 2>&1; then \
	  cat $(PIN_WORK)_bad.txt; echo "bank-pin probes passed a capture two edges late"; exit 1; fi
	@if timeout $(PIN_TIME_LIMIT) $(PIN_WORK)_bad/obj/bench +test=workload +halo_limit=4 +period_ns=0.8889 \
	    > $(PIN_WORK)_bad/halo.log 2>&1 && \
	    grep -q "^BANK PINS PASS" $(PIN_WORK)_bad/halo.log; then echo "bank-pin probes passed halo words over 4 cycles"; exit 1; fi
	@grep -h -E "^(LATENCY|FAIL)" $(PIN_WORK)_bad/workload_fill0.log $(PIN_WORK)_bad/halo.log
	@grep -q "^FAIL [0-9]* lane and [0-9]* read port captures not 2 edge after their bank read$$" $(PIN_WORK)_bad/workload_fill0.log
	@grep -q "^FAIL [0-9]* words arrived in a lane register not 2 edge after their bank read$$" $(PIN_WORK)_bad/workload_fill0.log
	@grep -q "^FAIL [0-9]* halo words over 4 cycles" $(PIN_WORK)_bad/halo.log
	@echo "bank-pin probes fail on the bad cases, as they must"
