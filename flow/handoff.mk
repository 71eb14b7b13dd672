# HAND-OFF VIEWS
# Every file is a copy of a flow output except the SDC, which is written anew for each mode on
# the finished level, because the constraints compute their port budgets from the built tree.
HANDOFF := build/handoff
HANDOFF_LEVELS := msm_tile msm_engine
HANDOFF_MODES := func shift bist
HANDOFF_CORNERS := slow fast typical

HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(level).gds $(level).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(level)_$(mode).sdc)) \
  msm_tile.lef $(foreach corner,$(HANDOFF_CORNERS),msm_tile_$(corner).lib)

.PHONY: handoff handoff-gds-bad
handoff: $(HANDOFF)/MANIFEST.tsv

# LAYOUTS
$(HANDOFF)/msm_tile.gds: build/msm_tile/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# The top's layout must hold the routed tile's, layer by layer, in all four instances.
handoff_gds_check = $(KLAYOUT) -zz -r flow/handoff_gds.py -rd block_gds=$(1) -rd top_gds=$(2) \
  -rd block_name=msm_tile -rd top_name=msm_engine -rd instances=4

$(HANDOFF)/msm_engine.gds: build/msm_engine/6_final.gds build/msm_tile/6_final.gds flow/handoff_gds.py
	@mkdir -p $(@D)
	@echo "layout check msm_engine"
	@$(call handoff_gds_check,build/msm_tile/6_final.gds,$<) > build/msm_engine/handoff_gds.log 2>&1 \
	  || { cat build/msm_engine/handoff_gds.log; exit 1; }
	@tail -1 build/msm_engine/handoff_gds.log
	cp $< $@

# The bad case is the top's layout written without the tile's GDS, which leaves the tile cell empty.
handoff-gds-bad: build/msm_engine/6_final.def build/msm_tile/6_final.gds
	@mkdir -p build/handoff_bad
	@$(KLAYOUT) -zz -r flow/gds.py -rd design=msm_engine -rd def_file=build/msm_engine/6_final.def \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS) $(RAM_LEF) $(msm_engine.MACRO_LEFS))" \
	  -rd gds_files="$(CELL_GDS)" -rd allow_empty="fakeram_.*|msm_tile" \
	  -rd out_file=build/handoff_bad/msm_engine.gds > build/handoff_bad/gds.log 2>&1 \
	  || { tail -20 build/handoff_bad/gds.log; exit 1; }
	@if $(call handoff_gds_check,build/msm_tile/6_final.gds,build/handoff_bad/msm_engine.gds) \
	    > build/handoff_bad/report.txt 2>&1; then \
	  cat build/handoff_bad/report.txt; echo "layout check passed a top without the tile's layout"; exit 1; fi
	@grep "^FAIL" build/handoff_bad/report.txt | head -5
	@grep -q "^FAIL  msm_tile holds 0 instances in msm_engine" build/handoff_bad/report.txt
	@echo "layout check fails on the bad case, as it must"

# NETLISTS AND PARASITICS
$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level).v): $(HANDOFF)/%.v: build/%/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)_slow.spef): $(HANDOFF)/%_slow.spef: build/%/6_final_slow.spef
	@mkdir -p $(@D)
	cp $< $@

$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)_fast.spef): $(HANDOFF)/%_fast.spef: build/%/6_final_fast.spef
	@mkdir -p $(@D)
	cp $< $@

# The kit has one set of RC rules, so the typical corner gets the slow extraction.
$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)_typical.spef): $(HANDOFF)/%_typical.spef: build/%/6_final_slow.spef
	@mkdir -p $(@D)
	cp $< $@

# TILE VIEWS
$(HANDOFF)/msm_tile.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/msm_tile_$(corner).lib): $(HANDOFF)/%: \
    build/msm_tile/abstract/%
	@mkdir -p $(@D)
	cp $< $@

# SDC BY MODE
# One session writes the SDC from the mode's constraints, and a second reads that SDC alone and
# writes it again. Both must give the same text and the same slack at every corner.
handoff_sdc_env = MODE_SDC=constraints/$(1)_$(2).sdc HANDOFF_SDC=$@.part HANDOFF_CHECK=build/$(1)/handoff_sdc_$(2) \
  HANDOFF_PASS=$(3) MACRO_TYPICAL_LIBS='$(RAM_LIB) $(if $(filter msm_engine,$(1)),$(TILE_TYPICAL_VIEW))'

define handoff_sdc
	@mkdir -p $(@D)
	@echo "sdc $(1) $(2)"
	$(call openroad_tcl,$(1),flow/handoff_sdc.tcl,$(call handoff_sdc_env,$(1),$(2),write),handoff_sdc_$(2))
	$(call openroad_tcl,$(1),flow/handoff_sdc.tcl,$(call handoff_sdc_env,$(1),$(2),read),handoff_sdc_$(2)_read_back)
	@grep -q "^create_clock" $@.part || { echo "$@ has no clock"; exit 1; }
	@if grep -n "^source\|at_mean_arrival" $@.part; then echo "$@ is not self-contained"; exit 1; fi
	@cmp -s $@.part build/$(1)/handoff_sdc_$(2).sdc || { echo "$@ reads back as a different SDC"; exit 1; }
	@diff build/$(1)/handoff_sdc_$(2).slack build/$(1)/handoff_sdc_$(2).read_back.slack \
	  || { echo "$@ reads back with a different slack"; exit 1; }
	@mv $@.part $@
endef

HANDOFF_SDC_INPUTS := flow/handoff_sdc.tcl | $(SLOW_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS)

$(HANDOFF)/msm_tile_%.sdc: constraints/msm_tile_%.sdc build/msm_tile/6_final.odb build/msm_tile/6_final_slow.spef \
    build/msm_tile/6_final_fast.spef $(HANDOFF_SDC_INPUTS)
	$(call handoff_sdc,msm_tile,$*)

# The engine's SDC is read flat at the chip, with the tile's netlist in every instance (see the
# integration notes). It is the SDC written with the tiles as blocks, as sign-off reads the
# constraints, and read back there, with its case analysis taken from the mode's constraints read
# flat (flow/handoff_sdc_flat.tcl), where they reach the pins inside the tiles and hold no tile
# pin. The port budgets are the block's, since flat they would count from other registers. The
# result must read back flat as the same SDC, with no constraint that matches nothing.
handoff_flat_env = HANDOFF_TILE_DIR=build/msm_tile HANDOFF_TOP_DIR=build/msm_engine MODE_SDC=constraints/msm_engine_$*.sdc \
  HANDOFF_CASE_SDC=build/msm_engine/handoff_sdc_$*_flat_case.sdc HANDOFF_SDC=$@.part \
  HANDOFF_CHECK=build/msm_engine/handoff_sdc_$*_flat PLATFORM_DIR=$(PLATFORM_DIR) SLOW_LIBS='$(SLOW_LIBS)' RAM_LIB=$(RAM_LIB)

# An sta session whose log must show no constraint that matches nothing.
define handoff_sta
	@$(handoff_flat_env) HANDOFF_PASS=$(1) $(STA) -no_splash -exit flow/handoff_sdc_flat.tcl > $(2) 2>&1 \
	  || { tail -20 $(2); exit 1; }
	@if grep -E "^Warning( [0-9]+)?: .* not found\.?$$" $(2); then echo "$@: a constraint matches nothing"; exit 1; fi
endef

# The block's SDC with each of its case analysis lines left out and the flat session's put in
# the place of the first. The block session reads the banks' one view for each corner, so it
# writes their derates once a corner; a derate that repeats an earlier one word for word is
# left out.
handoff_case_merge = awk 'FNR == NR { if (/^set_case_analysis /) cases = cases $$0 "\n"; next } \
  /^set_case_analysis / { if (!done) printf "%s", cases; done = 1; next } \
  /^set_timing_derate / && seen[$$0]++ { next } { print }' $(1) $(2)

$(HANDOFF)/msm_engine_%.sdc: constraints/msm_engine_%.sdc build/msm_engine/6_final.odb build/msm_engine/6_final_slow.spef \
    build/msm_engine/6_final_fast.spef build/msm_engine/6_final.v build/msm_tile/6_final.v $(TILE_VIEWS) \
    $(TILE_TYPICAL_VIEW) flow/handoff_sdc_flat.tcl $(HANDOFF_SDC_INPUTS)
	$(call handoff_sdc,msm_engine,$*)
	@mv $@ build/msm_engine/handoff_sdc_$*_block.sdc
	@echo "sdc msm_engine $*: case analysis read flat"
	$(call handoff_sta,case,build/msm_engine/handoff_sdc_$*_flat_case.log)
	@$(call handoff_case_merge,build/msm_engine/handoff_sdc_$*_flat_case.sdc,build/msm_engine/handoff_sdc_$*_block.sdc) > $@.part
	@test $$(grep -c "^set_case_analysis " $@.part) -eq $$(grep -c "^set_case_analysis " build/msm_engine/handoff_sdc_$*_flat_case.sdc) \
	  || { echo "$@ lost case analysis lines"; exit 1; }
	$(call handoff_sta,read,build/msm_engine/handoff_sdc_$*_flat_read_back.log)
	@cmp -s $@.part build/msm_engine/handoff_sdc_$*_flat.sdc || { echo "$@ reads back flat as a different SDC"; exit 1; }
	@echo "sdc msm_engine $*: case analysis on $$(grep -c '^set_case_analysis ' $@.part) pins and ports flat," \
	  "$$(grep -c '^set_case_analysis ' build/msm_engine/handoff_sdc_$*_block.sdc) with the tiles as blocks"
	@mv $@.part $@

# MANIFEST
# One row a file: its name, level, the stage and script that wrote it, its source in the build,
# its corner or mode, and its sha256. A missing or empty file, or a file in the folder that the
# list doesn't name, stops the target.
corner.slow := SS 0.63 V 100 C
corner.fast := FF 0.77 V 0 C
corner.typical := TT 0.70 V 25 C

define manifest_row
	@test -s $(HANDOFF)/$(1) || { echo "$(HANDOFF)/$(1) is missing or empty"; exit 1; }
	@printf '%s\t%s\t%s\t%s\t%s\t%s\n' '$(1)' '$(2)' '$(3)' '$(4)' '$(5)' \
	  "$$(sha256sum < $(HANDOFF)/$(1) | cut -c 1-64)" >> $@.part

endef

handoff_sdc_stage.msm_tile := hand-off (flow/handoff_sdc.tcl)
handoff_sdc_stage.msm_engine := hand-off (flow/handoff_sdc.tcl and flow/handoff_sdc_flat.tcl)

define manifest_level
$(call manifest_row,$(1).gds,$(1),gds (flow/gds.py),build/$(1)/6_final.gds,-)
$(call manifest_row,$(1).v,$(1),finishing (flow/final.tcl),build/$(1)/6_final.v,-)
$(foreach corner,slow fast,$(call manifest_row,$(1)_$(corner).spef,$(1),finishing (flow/final.tcl),build/$(1)/6_final_$(corner).spef,$(corner.$(corner))))
$(call manifest_row,$(1)_typical.spef,$(1),finishing (flow/final.tcl),build/$(1)/6_final_slow.spef,$(corner.typical) from the slow extraction)
$(foreach mode,$(HANDOFF_MODES),$(call manifest_row,$(1)_$(mode).sdc,$(1),$(handoff_sdc_stage.$(1)),constraints/$(1)_$(mode).sdc,$(mode)))
endef

$(HANDOFF)/MANIFEST.tsv: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES))
	@rm -f $@.part
	@stray=$$(ls $(HANDOFF) | grep -v -x -F $(foreach file,$(HANDOFF_FILES) MANIFEST.tsv MANIFEST.tsv.part,-e $(file))); \
	  if [ -n "$$stray" ]; then echo "$(HANDOFF) holds files that the list doesn't name: $$stray"; exit 1; fi
	@printf '# msm_engine hand-off, commit %s\n' "$$(git describe --always --dirty 2>/dev/null || echo unknown)" > $@.part
	@printf 'file\tlevel\tstage\tsource\tcorner or mode\tsha256\n' >> $@.part
	$(foreach level,$(HANDOFF_LEVELS),$(call manifest_level,$(level)))
	$(call manifest_row,msm_tile.lef,msm_tile,views (flow/abstract.tcl),build/msm_tile/abstract/msm_tile.lef,-)
	$(foreach corner,$(HANDOFF_CORNERS),$(call manifest_row,msm_tile_$(corner).lib,msm_tile,views (flow/abstract.tcl),build/msm_tile/abstract/msm_tile_$(corner).lib,$(corner.$(corner))))
	@test $$(grep -c -v "^#" $@.part) -eq $$(( $(words $(HANDOFF_FILES)) + 1 )) \
	  || { echo "$@: the rows don't match the $(words $(HANDOFF_FILES)) files"; exit 1; }
	@mv $@.part $@
	@cat $@
