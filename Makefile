LEVEL ?= msm_tile
RTL_DIR ?= rtl
NUM_THREADS ?= 4
OPENROAD ?= openroad
YOSYS ?= yosys
KLAYOUT ?= klayout
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 14
SIGNOFF_TILE_JOBS ?= 4

include flow/config.mk
include flow/msm_tile.mk
include flow/msm_engine.mk

BUILD := build/$(LEVEL)

# The top reads the tile as a macro: an abstract and one Liberty view per corner, written
# from the routed tile with its extracted parasitics.
TILE_VIEWS := build/msm_tile/abstract/msm_tile.lef build/msm_tile/abstract/msm_tile_slow.lib build/msm_tile/abstract/msm_tile_fast.lib
TILE_TYPICAL_VIEW := build/msm_tile/abstract/msm_tile_typical.lib
export FLOW_HOME PLATFORM_DIR NUM_THREADS

.PHONY: all synth floorplan pdn place cts grt route eco final check-final port-hold-buffers clock-spread gds abstract image engine-image signoff ci ci-flow check-floorplan \
  check-floorplan-bad FORCE
.SECONDARY:

all: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_3_pins.odb
pdn: $(BUILD)/2_4_pdn.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_2_route.odb
eco: $(BUILD)/5_3_eco.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds
abstract: $(TILE_VIEWS) $(TILE_TYPICAL_VIEW)

# TOOL RUNS
# A Tcl stage also fails when a constraint names an object that doesn't exist.
define openroad_tcl
	@$(call level_env,$(1)) $(3) $(OPENROAD) -exit -no_splash $(2) > build/$(1)/$(4).log 2>&1 || { tail -20 build/$(1)/$(4).log; exit 1; }
	@if grep -E "^\[WARNING STA-[0-9]+\] [a-z ]+ '.*' not found\.$$" build/$(1)/$(4).log; then echo "$(1): a constraint matches nothing"; exit 1; fi
endef

define openroad_python
	@$(call level_env,$(1)) $(OPENROAD) -python -exit $(2) > build/$(1)/$(3).log 2>&1 || { tail -20 build/$(1)/$(3).log; exit 1; }
endef

# CONTENT STAMPS
# A stage reruns when the hash of its inputs and settings changes, never on a file date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo '$(2)'; } > $@.$$$$ && if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi
endef

# LIBERTY
$(LIB_CACHE)/%.lib: $(LIB_SOURCE)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@.part && mv $@.part $@

$(LIB_CACHE)/%.lib: $(LIB_SOURCE)/%.lib
	@mkdir -p $(@D)
	cp $< $@

LIBS := $(SLOW_LIBS) $(FAST_LIBS)

# ENVIRONMENT OF A STAGE
# A level may hold back its own share of each layer's tracks from the global router.
layer_adjustments = $(or $($(1).LAYER_ADJUSTMENTS),$(LAYER_ADJUSTMENTS))
level_env = $(foreach v,$(filter $(1).%,$(.VARIABLES)),$(patsubst $(1).%,%,$(v))='$($(v))') \
  DESIGN=$(1) BUILD_DIR=build/$(1) \
  TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' RAM_LEF='$(RAM_LEF)' RAM_LIB='$(RAM_LIB)' \
  SLOW_LIBS='$(SLOW_LIBS)' FAST_LIBS='$(FAST_LIBS)' TYPICAL_LIBS='$(TYPICAL_LIBS)' MACRO_LEFS='$(RAM_LEF) $($(1).MACRO_LEFS)' \
  MACRO_SLOW_LIBS='$(RAM_LIB) $($(1).MACRO_SLOW_LIBS)' MACRO_FAST_LIBS='$(RAM_LIB) $($(1).MACRO_FAST_LIBS)' \
  FLOW_SDC=$($(1).FLOW_SDC) DONT_USE_CELLS='$(DONT_USE_CELLS)' SITE=$(SITE) TAP_CELL=$(TAP_CELL) \
  PRIMARY_VT=$(PRIMARY_VT) HOLD_MARGIN=$(HOLD_MARGIN) LAYER_ADJUSTMENTS='$(call layer_adjustments,$(1))' \
  GATE_CLUSTER_SIZE=$(GATE_CLUSTER_SIZE) BALANCE_TOLERANCE=$(or $($(1).BALANCE_TOLERANCE),$(BALANCE_TOLERANCE))

# SYNTHESIS
build/%/synth.stamp: FORCE
	$(call stamp,$($*.RTL) flow/synth.tcl,$($*.BLACKBOXES) $($*.CLOCK_PERIOD) $(VT_FLAVOURS) $(DONT_USE_CELLS) $(CLOCK_GATE_CELL) $(CLOCK_GATE_MIN_FLOPS))

build/%/1_synth.v: build/%/synth.stamp | $(LIBS)
	@echo "synth $*"
	@$(call level_env,$*) RTL_FILES='$($*.RTL)' LIB_FILES='$(SLOW_LIBS)' DFF_LIB_FILE=$(DFF_LIB) \
	  MACRO_LIB_FILES='$(RAM_LIB)' \
	  TIEHI_CELL='$(TIEHI_CELL)' TIELO_CELL='$(TIELO_CELL)' BUFFER_CELL='$(BUFFER_CELL)' \
	  ABC_DRIVER_CELL=$(ABC_DRIVER_CELL) ABC_LOAD_FF=$(ABC_LOAD_FF) \
	  CLOCK_GATE_CELL='$(CLOCK_GATE_CELL)' CLOCK_GATE_MIN_FLOPS=$(CLOCK_GATE_MIN_FLOPS) \
	  $(YOSYS) -q -l build/$*/synth.log -c flow/synth.tcl > /dev/null

FORCE:

# FLOORPLAN
FLOORPLAN_SCRIPTS := flow/load.tcl flow/scan_swap.py flow/floorplan.tcl flow/place_macros.py flow/place_pins.py
floorplan_settings = $(foreach v,UTILISATION DIE_AREA CORE_AREA BANK_CHANNEL \
  MACRO_HALO PIN_LAYERS PIN_STEP SPINE_WIDTH SPINE_PIN_MARGIN TILE_GAP BANK_COLUMN_WIDTH,$(v)=$($(1).$(v)))

build/%/floorplan.stamp: build/%/1_synth.v FORCE
	$(call stamp,build/$*/1_synth.v $(FLOORPLAN_SCRIPTS) $($*.FLOW_SDC) $($*.MACRO_VIEWS),$(call floorplan_settings,$*))

build/%/2_3_pins.odb: build/%/floorplan.stamp build/%/1_synth.v
	@echo "floorplan $*"
	$(call openroad_python,$*,flow/scan_swap.py,2_0_scan)
	$(call openroad_tcl,$*,flow/floorplan.tcl,,2_1_floorplan)
	$(call openroad_python,$*,flow/place_macros.py,2_2_macros)
	$(call openroad_python,$*,flow/place_pins.py,2_3_pins)

# POWER GRID
build/%/pdn.stamp: build/%/2_3_pins.odb FORCE
	$(call stamp,build/$*/2_3_pins.odb flow/load.tcl flow/pdn.tcl flow/pdn_$*.tcl,$($*.MACRO_HALO) $($*.BANK_COLUMN_WIDTH) $($*.SPINE_WIDTH))

build/%/2_4_pdn.odb: build/%/pdn.stamp build/%/2_3_pins.odb
	@echo "pdn $*"
	$(call openroad_tcl,$*,flow/pdn.tcl,,2_4_pdn)

# PLACEMENT
scan_settings = $(foreach v,SCAN_CHAINS SCAN_MAX_LENGTH SCAN_BAND SCAN_SYNC_FIRST_STAGE,$(v)=$($(1).$(v)))

build/%/global.stamp: build/%/2_4_pdn.odb FORCE
	$(call stamp,build/$*/2_4_pdn.odb flow/load.tcl flow/global_place.tcl $($*.FLOW_SDC),$($*.PLACE_DENSITY) $($*.CELL_PAD) $(DONT_USE_CELLS))

build/%/3_1_global.odb: build/%/global.stamp build/%/2_4_pdn.odb
	@echo "global placement $*"
	$(call openroad_tcl,$*,flow/global_place.tcl,,3_1_global)

build/%/scan.stamp: build/%/3_1_global.odb FORCE
	$(call stamp,build/$*/3_1_global.odb flow/spares.py flow/scan_stitch.py,$(call scan_settings,$*) $($*.CELL_PAD) $(PRIMARY_VT))

build/%/3_2_scan.odb: build/%/scan.stamp build/%/3_1_global.odb
	@echo "spares and scan chains $*"
	$(call openroad_python,$*,flow/spares.py,3_1_spares)
	$(call openroad_python,$*,flow/scan_stitch.py,3_2_scan)

build/%/place.stamp: build/%/3_2_scan.odb FORCE
	$(call stamp,build/$*/3_2_scan.odb flow/load.tcl flow/place.tcl $($*.FLOW_SDC),$($*.CELL_PAD) $($*.MAX_UTILISATION) $($*.OUTPUT_BUFFER) $(DONT_USE_CELLS))

build/%/3_place.odb: build/%/place.stamp build/%/3_2_scan.odb
	@echo "placement repair $*"
	$(call openroad_tcl,$*,flow/place.tcl,,3_3_place)

# FLOORPLAN CHECK
check-floorplan: $(BUILD)/3_place.odb
	$(OPENROAD) -python -exit scripts/check_floorplan.py $(LEVEL) $(BUILD)/3_place.odb $(BUILD)/2_0_scan.odb

# The check must fail on a tile with a turned bank, a clock pin off its edge, a broken chain, a
# third of its cells in SLVT, a region without its spares and a spare flop behind a clock gate.
check-floorplan-bad: build/msm_tile/3_place.odb
	$(OPENROAD) -exit -no_splash tests/cases/floorplan_bad.tcl > build/msm_tile/floorplan_bad.log 2>&1
	@if $(OPENROAD) -python -exit scripts/check_floorplan.py msm_tile build/msm_tile/floorplan_bad.odb \
	    build/msm_tile/2_0_scan.odb > build/msm_tile/floorplan_bad.rpt 2>&1; then \
	  echo "floorplan check passed a bad floorplan"; exit 1; fi
	@grep -q "FAIL  inner column upright" build/msm_tile/floorplan_bad.rpt
	@grep -q "FAIL  every pin on the long east edge" build/msm_tile/floorplan_bad.rpt
	@grep -q "FAIL  every flop on a chain" build/msm_tile/floorplan_bad.rpt
	@grep -q "FAIL  .* cells SLVT" build/msm_tile/floorplan_bad.rpt
	@grep -q "FAIL  every region .* with logic holds a spare" build/msm_tile/floorplan_bad.rpt
	@grep -q "FAIL  every spare flop on an ungated core clock branch" build/msm_tile/floorplan_bad.rpt
	@echo "floorplan check fails on the bad case, as it must"

# CLOCK TREE
build/%/cts.stamp: build/%/3_place.odb FORCE
	$(call stamp,build/$*/3_place.odb flow/load.tcl flow/stage.tcl flow/cts.tcl $($*.FLOW_SDC) $($*.CTS_EXTRA),$($*.CELL_PAD) $($*.MAX_UTILISATION) $($*.CLUSTER_DIAMETER) $($*.CLOCK_BUFFER_SHIFT) $($*.TAP_PORTS) $($*.RECEIVE_TAP_CELL) $($*.GATE_NET_LOADS) $($*.GATE_SINKS) $($*.TILE_BALANCE) $($*.PORT_BALANCE) $($*.PORT_HOLD_STAGE) $(HOLD_MARGIN) $(GATE_CLUSTER_SIZE) $(or $($*.BALANCE_TOLERANCE),$(BALANCE_TOLERANCE)) $(DONT_USE_CELLS))

# A level with SHIFT_SDC gets a second hold repair under its shift constraints.
build/%/4_cts.odb: build/%/cts.stamp build/%/3_place.odb
	@echo "clock tree $*"
	$(call openroad_tcl,$*,flow/cts.tcl,,4_cts)
	$(call openroad_tcl,$*,flow/shift_hold.tcl,SHIFT_HOLD_STAGE=cts,4_cts_shift)

# GLOBAL ROUTE
build/%/grt.stamp: build/%/4_cts.odb FORCE
	$(call stamp,build/$*/4_cts.odb flow/load.tcl flow/stage.tcl flow/global_route.tcl flow/incremental.tcl $($*.FLOW_SDC) $($*.CTS_EXTRA),$($*.MAX_LAYER) $($*.MAX_UTILISATION) $($*.SLEW_MARGIN) $($*.MAX_WIRE_LENGTH) $($*.FULL_ROUTE) $($*.PRE_ROUTE_REPAIR) $($*.ROUTED_LAYER_RC) $(call layer_adjustments,$*) $(HOLD_MARGIN))

build/%/5_1_grt.odb: build/%/grt.stamp build/%/4_cts.odb
	@echo "global route $*"
	$(call openroad_tcl,$*,flow/global_route.tcl,,5_1_grt)
	$(call openroad_tcl,$*,flow/shift_hold.tcl,SHIFT_HOLD_STAGE=grt,5_1_grt_shift)

# DETAILED ROUTE
build/%/route.stamp: build/%/5_1_grt.odb FORCE
	$(call stamp,build/$*/5_1_grt.odb flow/load.tcl flow/stage.tcl flow/detail_route.tcl,$($*.MAX_LAYER))

build/%/5_2_route.odb: build/%/route.stamp build/%/5_1_grt.odb
	@echo "detailed route $*"
	$(call openroad_tcl,$*,flow/detail_route.tcl,,5_2_route)

# ECO
# The last setup misses are repaired on the routed database, judged with extracted
# parasitics, by threshold swaps that leave every cell and wire in place.
build/%/eco.stamp: build/%/5_2_route.odb FORCE
	$(call stamp,build/$*/5_2_route.odb flow/load.tcl flow/stage.tcl flow/eco_extract.tcl flow/eco.tcl $($*.FLOW_SDC) $($*.ECO_EXTRA) $($*.ECO_SHIFT_SDC),$(strip $($*.ECO_KEEP_CLOCK) $($*.ECO_ELECTRICAL) $($*.ECO_SHIFT_HOLD_LIST) $($*.ECO_CLOCK_SLEW) $($*.ECO_SLEW_LIMIT) $($*.ECO_REPAIR_PASSES) $($*.ECO_SWAPS)))

build/%/5_3_eco.odb: build/%/eco.stamp build/%/5_2_route.odb
	@echo "eco $*"
	$(call openroad_tcl,$*,flow/eco_extract.tcl,,5_3_eco_extract)
	$(call openroad_tcl,$*,flow/eco.tcl,,5_3_eco)

# The top's ECO goes on to rounds of timing repair with placement and routing
# (flow/eco_repair.tcl and flow/eco_route.tcl), each on the extraction of the round before, and
# ends with the threshold swaps that ECO_SWAPS names (flow/eco_swap.tcl).
build/msm_engine/5_3_eco.odb: build/msm_engine/eco.stamp build/msm_engine/5_2_route.odb
	@echo "eco msm_engine"
	$(call openroad_tcl,msm_engine,flow/eco_extract.tcl,,5_3_eco_extract)
	$(call openroad_tcl,msm_engine,flow/eco.tcl,,5_3_eco)
	@for pass in $(shell seq $(msm_engine.ECO_REPAIR_PASSES)); do \
	  for step in repair_extract repair; do \
	    log=build/msm_engine/5_3_eco_$${step}_$$pass.log; \
	    $(call level_env,msm_engine) $(OPENROAD) -exit -no_splash flow/eco_$$step.tcl > $$log 2>&1 || \
	      { tail -20 $$log; exit 1; }; \
	    if grep -E "^\[WARNING STA-[0-9]+\] [a-z ]+ '.*' not found\.$$" $$log; then \
	      echo "msm_engine: a constraint matches nothing"; exit 1; fi; \
	  done; \
	  test -f build/msm_engine/5_3_eco_repair_placed.odb || break; \
	  for attempt in 1 2 3; do \
	    log=build/msm_engine/5_3_eco_route_$${pass}_$$attempt.log; \
	    $(call level_env,msm_engine) $(OPENROAD) -exit -no_splash flow/eco_route.tcl > $$log 2>&1; \
	    status=$$?; if [ $$status -ne 3 ]; then break; fi; \
	  done; \
	  if [ $$status -ne 0 ]; then tail -20 $$log; exit 1; fi; \
	done
	$(if $(msm_engine.ECO_SWAPS),$(call openroad_tcl,msm_engine,flow/eco_swap.tcl,,5_3_eco_swap))

# FINISHING
# One session writes the final database, DEF, netlist, SPEF of each corner and SDC.
build/%/final.stamp: build/%/5_3_eco.odb FORCE
	$(call stamp,build/$*/5_3_eco.odb flow/load.tcl flow/stage.tcl flow/final.tcl $($*.FLOW_SDC),)

build/%/6_final.odb: build/%/final.stamp build/%/5_3_eco.odb
	@echo "finishing $*"
	$(call openroad_tcl,$*,flow/final.tcl,,6_final)

build/%/6_final.def build/%/6_final.v build/%/6_final.sdc build/%/6_final_slow.spef build/%/6_final_fast.spef: build/%/6_final.odb
	@test -f $@

# GDS
# The top's layout takes the routed tile's GDS in place of its abstract.
CELL_GDS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TILE_GDS := build/msm_tile/6_final.gds
level_gds = $(CELL_GDS) $(if $(filter msm_engine,$(1)),$(TILE_GDS))

build/%/gds.stamp: build/%/6_final.def FORCE
	$(call stamp,build/$*/6_final.def flow/gds.py $(call level_gds,$*),)

build/%/6_final.gds: build/%/gds.stamp build/%/6_final.def
	@echo "gds $*"
	@$(KLAYOUT) -zz -r flow/gds.py -rd design=$* -rd def_file=build/$*/6_final.def \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS) $(RAM_LEF) $($*.MACRO_LEFS))" \
	  -rd gds_files="$(call level_gds,$*)" -rd allow_empty="fakeram_.*" \
	  -rd out_file=$@ > build/$*/6_final_gds.log 2>&1 || { tail -20 build/$*/6_final_gds.log; exit 1; }

build/msm_engine/6_final.gds: $(TILE_GDS)

# TILE VIEWS
# The top reads the routed tile through its abstract and one Liberty view per corner.
build/msm_tile/abstract.stamp: build/msm_tile/6_final.odb FORCE
	$(call stamp,build/msm_tile/6_final.odb build/msm_tile/6_final_slow.spef build/msm_tile/6_final_fast.spef \
	  flow/abstract.tcl $(msm_tile.FLOW_SDC),)

$(TILE_VIEWS) &: build/msm_tile/abstract.stamp build/msm_tile/6_final.odb
	@echo "views msm_tile"
	$(call openroad_tcl,msm_tile,flow/abstract.tcl,VIEW_CORNER=slow,abstract_slow)
	$(call openroad_tcl,msm_tile,flow/abstract.tcl,VIEW_CORNER=fast,abstract_fast)

# The floorplan stamp hashes the views, so a rewrite with the same content leaves the top as it is.
build/msm_engine/floorplan.stamp: $(TILE_VIEWS)
build/msm_engine/2_3_pins.odb: | $(TILE_VIEWS)

# Sign-off also times the top at a typical corner, so the tile gets a typical view too, written
# in the same way in a session of its own. The top's flow doesn't read it. The kit has one set
# of RC rules for every corner, so the typical corner reads the slow corner's parasitics.
build/msm_tile/6_final_typical.spef: build/msm_tile/6_final_slow.spef
	cp $< $@

build/msm_tile/typical_view.stamp: build/msm_tile/6_final.odb FORCE
	$(call stamp,build/msm_tile/6_final.odb build/msm_tile/6_final_slow.spef flow/abstract.tcl $(msm_tile.FLOW_SDC),)

$(TILE_TYPICAL_VIEW): build/msm_tile/typical_view.stamp build/msm_tile/6_final_typical.spef | $(TYPICAL_LIBS)
	@echo "typical view msm_tile"
	$(call openroad_tcl,msm_tile,flow/abstract.tcl,VIEW_CORNER=typical,abstract_typical)

# LAYOUT PICTURE
IMAGE_NAME.msm_tile := tile_route
IMAGE_NAME.msm_engine := top_route
IMAGE_WIDTH.msm_tile := 820
IMAGE_WIDTH.msm_engine := 1000
IMAGE_HIDDEN := M1 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8

image: $(BUILD)/6_final.def
	@mkdir -p runs/img
	$(KLAYOUT) -zz -r flow/image.py -rd def_file=$(BUILD)/6_final.def \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(RAM_LEF) $($(LEVEL).MACRO_LEFS)" -rd outlines=0 -rd hide="$(IMAGE_HIDDEN)" \
	  -rd image=runs/img/$(IMAGE_NAME.$(LEVEL)).png -rd width=$(IMAGE_WIDTH.$(LEVEL)) -rd height=1200

# The assembled engine for the README, drawn from the top's GDS with the tiles merged in: M3, M4
# and M6 with the cell boundaries. The bank macros have no layout, so they show as gaps.
ENGINE_IMAGE_LAYERS := 30/0 40/0 60/0 235/0 235/5
engine-image: build/msm_engine/6_final.gds
	@mkdir -p runs/img
	$(KLAYOUT) -zz -r flow/gds_image.py -rd gds_file=$< -rd layer_props=$(PLATFORM_DIR)/KLayout/asap7.lyp \
	  -rd show="$(ENGINE_IMAGE_LAYERS)" -rd image=runs/img/engine.png -rd width=660 -rd height=785

# BUMP FEED POINTS
# The top's IR sources for sign-off, written as a [power.sources] table from the routed top.
build/msm_engine/bump_sources.toml: build/msm_engine/6_final.odb flow/bump_sources.py
	$(call openroad_python,msm_engine,flow/bump_sources.py,bump_sources)

# SIGN-OFF
# Both levels are rebuilt to GDS, the tile first since the top reads its views and GDS (the
# top's synthesis, which needs neither, runs beside the tile's flow), and
# the tile's sign-off runs beside the top's build. Every run goes ahead when an earlier one
# fails, and the target fails if any did. The project's own
# checks follow the two sign-off runs: the floorplan and scan check and the scan shift
# simulation on each level's final database, then the rest in flow/checks.mk, and BIST and the
# bank-pin probes on the assembled final netlists (flow/bist_netlist.mk, about 30 minutes at two
# jobs and about 5 minutes at four).
PROJECT_CHECKS := reset-sim bist-fault-sim errors-bench flat-timing macro-power ir-sum bist-netlist-sim bank-pin-netlist-sim

check-final: $(BUILD)/6_final.odb
	$(OPENROAD) -python -exit scripts/check_floorplan.py $(LEVEL) $(BUILD)/6_final.odb $(BUILD)/2_0_scan.odb

# Each register's clock arrival against the mean, by group, at both corners, on a database
# after the clock tree (a report; STAGE names it, 4_cts by default).
STAGE ?= 4_cts
clock-spread: $(BUILD)/$(STAGE).odb
	$(call level_env,$(LEVEL)) ODB=$(BUILD)/$(STAGE).odb REPORT=$(BUILD)/$(STAGE)_clock_spread.txt \
	  $(OPENROAD) -exit -no_splash scripts/clock_spread.tcl > $(BUILD)/$(STAGE)_clock_spread.log 2>&1 || \
	  { tail -5 $(BUILD)/$(STAGE)_clock_spread.log; exit 1; }
	cat $(BUILD)/$(STAGE)_clock_spread.txt

# Hold buffers on the paths between each port and its first register, by bus (a report).
port-hold-buffers: $(BUILD)/6_final.odb
	ODB=$(BUILD)/6_final.odb REPORT=$(BUILD)/port_hold_buffers.txt $(OPENROAD) -exit -no_splash \
	  scripts/port_hold_buffers.tcl > $(BUILD)/port_hold_buffers.log 2>&1 || { tail -5 $(BUILD)/port_hold_buffers.log; exit 1; }
	cat $(BUILD)/port_hold_buffers.txt

signoff:
	$(MAKE) $(LIBS)
	@status=0; \
	$(MAKE) build/msm_engine/1_synth.v & synthesis=$$!; \
	$(MAKE) gds LEVEL=msm_tile && $(MAKE) abstract || status=1; \
	wait $$synthesis && exit $$status
	@mkdir -p build/signoff
	@status=0; \
	{ $(SIGNOFF) run signoff/msm_tile.toml -j $(SIGNOFF_TILE_JOBS) --record --out build/signoff/msm_tile \
	  > build/signoff/msm_tile.log 2>&1; echo $$? > build/signoff/msm_tile.status; } & \
	$(MAKE) gds LEVEL=msm_engine || status=1; \
	wait; cat build/signoff/msm_tile.log; test "$$(cat build/signoff/msm_tile.status)" = 0 || status=1; \
	$(SIGNOFF) run signoff/msm_engine.toml -j $(SIGNOFF_JOBS) --record --out build/signoff/msm_engine || status=1; \
	for level in msm_tile msm_engine; do $(MAKE) check-final scan-sim mode-clocks LEVEL=$$level || status=1; done; \
	$(MAKE) mode-clocks-bad LEVEL=msm_tile || status=1; \
	$(MAKE) -k $(PROJECT_CHECKS) || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
# The tile is placed through global placement with scan, while the top is synthesised beside it
# and checked on its netlist.
SIGNOFF_TILE_CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF_TOP_CHECKS ?= lock,design,bench,coverage,mutants,faults

# CI shares its machine and is held to four threads: two lanes of two, one for the tile and one
# for the top's sign-off checks. The Liberty files are unpacked first, so that the lanes never
# write them together.
CI_LANE_THREADS ?= 3
CI_TILE_CHECKS := ci-floorplan ci-floorplan-bad ci-mode-clocks ci-early-tile
.PHONY: ci-tile ci-top ci-signoff-tile ci-signoff-top ci-early-top $(CI_TILE_CHECKS)

ci:
	$(MAKE) $(LIBS)
	$(MAKE) -k -j2 ci-tile ci-top msm_tile.NUM_THREADS=$(CI_LANE_THREADS) msm_engine.NUM_THREADS=$(CI_LANE_THREADS)

# Each lane goes on to its next check when one fails, and fails if any did. The tile lane also
# synthesises the top, on one thread beside the tile's synthesis, floorplan and power grid, which
# get the other; global placement waits for both. The checks on a placed tile are not run when
# its flow fails.
ci-tile:
	@status=0; \
	$(MAKE) build/msm_engine/1_synth.v & synthesis=$$!; \
	$(MAKE) build/msm_tile/2_4_pdn.odb msm_tile.NUM_THREADS=1; grid=$$?; \
	wait $$synthesis || status=1; \
	if [ $$grid = 0 ] && $(MAKE) build/msm_tile/3_place.odb; then \
	  for check in $(CI_TILE_CHECKS); do $(MAKE) $$check || status=1; done; \
	else status=1; fi; \
	$(MAKE) ci-signoff-tile || status=1; \
	exit $$status

# The top's early run reads the netlist that the tile lane wrote in its first minutes.
ci-top:
	@status=0; \
	$(MAKE) ci-signoff-top || status=1; \
	$(MAKE) errors-bench ERRORS_BENCH_THREADS=$(CI_LANE_THREADS) || status=1; \
	$(MAKE) ci-early-top || status=1; \
	exit $$status

ci-floorplan:
	$(MAKE) check-floorplan LEVEL=msm_tile

ci-floorplan-bad:
	$(MAKE) check-floorplan-bad

# The tile's constraints in every mode on its placement, and their bad case.
ci-mode-clocks:
	$(MAKE) mode-clocks mode-clocks-bad LEVEL=msm_tile MODE_CLOCKS_ODB=build/msm_tile/3_place.odb

ci-early-tile:
	$(SIGNOFF) run signoff/msm_tile.toml -j $(CI_LANE_THREADS) --early build/msm_tile/3_place.odb

ci-early-top:
	$(SIGNOFF) run signoff/msm_engine.toml -j $(CI_LANE_THREADS) --early build/msm_engine/1_synth.v

ci-signoff-tile:
	$(SIGNOFF) run signoff/msm_tile.toml -j $(CI_LANE_THREADS) --only $(SIGNOFF_TILE_CHECKS) --out build/signoff/ci_tile

ci-signoff-top:
	$(SIGNOFF) run signoff/msm_engine.toml -j $(CI_LANE_THREADS) --only $(SIGNOFF_TOP_CHECKS) --out build/signoff/ci_top

# MODEL
# The reference model, the schedule's checks and the Murphi link model; outside CI.
.PHONY: model
model:
	python3 model/run_model.py
	python3 model/link_check.py
include flow/checks.mk
include flow/handoff.mk
include flow/bist_netlist.mk
include flow/power.mk
