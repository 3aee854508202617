# BLOCK TOP
# The top's stages. The tiles are macros here, timed by the tile's own
# abstract views (LEF and Liberty), so the top never reads the tile's RTL.
TOP      := vperm
TOP_RUN  := $(BUILD)/$(TOP)
# The top's own units: those that rtl/vperm.v instantiates, but the tile,
# and what they reach in turn.
TOP_UNITS := $(filter-out rtl/$(TILE).v,$(shell sed -nE 's/^ *(vperm_[a-z0-9_]+) +(u_|\#).*/rtl\/\1.v/p' rtl/$(TOP).v | sort -u))
TOP_RTL  ?= rtl/$(TOP).v $(sort $(foreach unit,$(TOP_UNITS),$(shell python3 scripts/design_files.py none $(unit))))
TOP_SDC_FUNC  := sdc/$(TOP).func.sdc
TOP_SDC_SHIFT := sdc/$(TOP).shift.sdc

# Views of the hardened tile, as the top reads them. The tile's abstract
# extends its obstructions 23 nm beyond its outline, which leaves the M5
# pins on its north and south edges no way in from outside: the router then
# reached them through vias over the pins and stopped with 13,906 markers.
# The top therefore reads a copy of the LEF whose obstructions stop at the
# outline, with the tile's pins and timing views unchanged. The tile's mean
# clock arrival at each corner comes along, because the top's clock tree
# levels the tiles' registers with its own. Another folder with the same
# files can be given on the command line while the tile's own abstract is
# not built. The top's rules only read the tile's
# files and never build them, because the tile's flow is run on its own.
TOP_TILE_VIEWS := $(TOP_RUN)/tile_views
TILE_VIEWS ?= $(TOP_TILE_VIEWS)
TILE_LEF   := $(TILE_VIEWS)/$(TILE).lef
TILE_LIB_SS := $(TILE_VIEWS)/$(TILE)_SS.lib

.PHONY: top-tile-views
top-tile-views:
	test -f $(TILE_ABSTRACT)/$(TILE).lef || { echo "the tile has no abstract"; exit 1; }
	mkdir -p $(TOP_TILE_VIEWS)
	$(PYTHON_EXE) scripts/clip_block_obstructions.py $(TILE_ABSTRACT)/$(TILE).lef $(TOP_TILE_VIEWS)/$(TILE).lef.new
	cmp -s $(TOP_TILE_VIEWS)/$(TILE).lef.new $(TOP_TILE_VIEWS)/$(TILE).lef || mv $(TOP_TILE_VIEWS)/$(TILE).lef.new $(TOP_TILE_VIEWS)/$(TILE).lef
	rm -f $(TOP_TILE_VIEWS)/$(TILE).lef.new
	for corner in SS FF; do for view in $(TILE)_$$corner.lib $(TILE)_$${corner}_clock.txt; do \
	  cmp -s $(TILE_ABSTRACT)/$$view $(TOP_TILE_VIEWS)/$$view || cp -p $(TILE_ABSTRACT)/$$view $(TOP_TILE_VIEWS)/; done; done

# The top's two-flop synchronizers assert their reset asynchronously, so
# the top may use the flops with an asynchronous reset that the tile bars.
TOP_DONT_USE := $(filter-out DFFASR*,$(DONT_USE))
TOP_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef \
	$(foreach v,$(VT),$(KIT)/lef/asap7sc7p5t_28_$(call vt_tag,$(v))_1x_220121a.lef) $(TILE_LEF)

# SYNTHESIS
TOP_SYNTH := $(TOP_RUN)/synth
TOP_NET   := $(TOP_SYNTH)/$(TOP).v

.PHONY: top-synth
top-synth: $(TOP_NET)

$(TOP_NET): $(TOP_RTL) $(TOP_SDC_FUNC) tools/synth.tcl $(wildcard $(TILE_LIB_SS) $(TILE_LEF)) | $(KIT_STAMP)
	rm -rf $(TOP_SYNTH) && mkdir -p $(TOP_SYNTH)
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(TOP_SYNTH) SYNTH_RTL="$(abspath $(TOP_RTL))" \
	SYNTH_SDC=$(TOP_SDC_FUNC) SYNTH_LIBS="$(call kit_libs,SS,$(VT)) $(TILE_LIB_SS)" \
	SYNTH_LEF="$(TOP_LEFS)" DONT_USE="$(TOP_DONT_USE)" \
	THREADS=$(LAYOUT_THREADS) $(call synthesize,$(TOP_SYNTH))
	python3 scripts/vt_share.py $@ | tee $(TOP_SYNTH)/vt_share.txt

# LAYOUT STAGES
# Each stage reads the previous stage's database and writes its own folder.
top_stage = LEVEL=top DESIGN=$(TOP) STAGE_IN=$(abspath $(1)) STAGE_OUT=$(abspath $(2)) \
	SDC_FUNC=$(abspath $(TOP_SDC_FUNC)) SDC_SHIFT=$(abspath $(TOP_SDC_SHIFT)) \
	NETLIST=$(abspath $(TOP_NET)) TILE_VIEWS=$(abspath $(TILE_VIEWS)) DONT_USE="$(TOP_DONT_USE)" THREADS=$(LAYOUT_THREADS)

TOP_FLOORPLAN := $(TOP_RUN)/floorplan/floorplan.odb
TOP_SCAN      := $(TOP_RUN)/scan/scan.odb
TOP_PDN       := $(TOP_RUN)/pdn/pdn.odb
TOP_GPLACE    := $(TOP_RUN)/global_place/global_place.odb
TOP_PLACE     := $(TOP_RUN)/place/place.odb
TOP_GROUTE    := $(TOP_RUN)/global_route/congestion.rpt
TOP_SETTINGS  := flow/common.tcl flow/top/settings.tcl

.PHONY: top-floorplan top-scan top-pdn top-global-place top-place top-global-route top-picture
top-floorplan: $(TOP_FLOORPLAN)
top-scan: $(TOP_SCAN)
top-pdn: $(TOP_PDN)
top-global-place: $(TOP_GPLACE)
top-place: $(TOP_PLACE)
top-global-route: $(TOP_GROUTE)

$(TOP_FLOORPLAN): $(TOP_NET) flow/top/floorplan.tcl $(TOP_SETTINGS) $(TOP_SDC_FUNC) $(wildcard $(TILE_LEF))
	mkdir -p $(@D)
	$(call top_stage,$<,$(@D)) $(call layout,flow/top/floorplan.tcl,$(@D)/floorplan.log)

$(TOP_SCAN): $(TOP_FLOORPLAN) flow/top/scan.tcl $(TOP_SETTINGS)
	mkdir -p $(@D)
	$(call top_stage,$<,$(@D)) $(call layout,flow/top/scan.tcl,$(@D)/scan.log)

# The grid stage also lists the feed points for the sign-off's power
# sources, which are kept beside the flow.
$(TOP_PDN): $(TOP_SCAN) flow/top/pdn.tcl $(TOP_SETTINGS)
	mkdir -p $(@D)
	$(call top_stage,$<,$(@D)) $(call layout,flow/top/pdn.tcl,$(@D)/pdn.log)
	cp $(@D)/power_sources.toml flow/top/power_sources.toml

$(TOP_GPLACE): $(TOP_PDN) flow/top/global_place.tcl flow/top/scan_stitch.tcl flow/stage_checks.tcl $(TOP_SETTINGS) $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT)
	mkdir -p $(@D)
	$(call top_stage,$<,$(@D)) $(call layout,flow/top/global_place.tcl,$(@D)/global_place.log)

$(TOP_PLACE): $(TOP_GPLACE) flow/top/place.tcl flow/top/ring_feed.tcl flow/top/held_nets.tcl flow/risk_paths.tcl flow/stage_checks.tcl $(TOP_SETTINGS) $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT)
	mkdir -p $(@D)
	$(call top_stage,$<,$(@D)) $(call layout,flow/top/place.tcl,$(@D)/place.log)
	python3 scripts/vt_share.py $(@D)/$(TOP).v | tee $(@D)/vt_share.txt

TOP_CTS := $(TOP_RUN)/cts/cts.odb
.PHONY: top-cts
top-cts: $(TOP_CTS)

TILE_CLOCK := $(TILE_VIEWS)/$(TILE)_SS_clock.txt
$(TOP_CTS): $(TOP_PLACE) flow/top/cts.tcl flow/top/tile_clock.tcl $(TILE_CLOCK) flow/stage_report.tcl $(TOP_SETTINGS) $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT)
	mkdir -p $(@D)
	$(call top_stage,$<,$(@D)) $(call layout,flow/top/cts.tcl,$(@D)/cts.log)
	cat $(@D)/summary.txt

$(TOP_GROUTE): $(TOP_CTS) flow/top/global_route.tcl flow/top/tile_clock.tcl $(TILE_CLOCK) flow/stage_report.tcl $(TOP_SETTINGS) $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT)
	mkdir -p $(@D)
	$(call top_stage,$(TOP_CTS),$(@D)) $(call layout,flow/top/global_route.tcl,$(@D)/global_route.log)
	head -n 2 $@
	cat $(@D)/summary.txt

TOP_ROUTE := $(TOP_RUN)/route/route.odb
TOP_ECO   := $(TOP_RUN)/eco/eco.odb
TOP_FINAL := $(TOP_RUN)/final/$(TOP).def
.PHONY: top-route top-eco top-final
top-route: $(TOP_ROUTE)
top-eco: $(TOP_ECO)
top-final: $(TOP_FINAL)

$(TOP_ROUTE): $(TOP_GROUTE) flow/top/route.tcl $(TOP_SETTINGS)
	mkdir -p $(@D)
	$(call top_stage,$(TOP_RUN)/global_route/global_route.odb,$(@D)) $(call layout,flow/top/route.tcl,$(@D)/route.log)
	cat $(@D)/summary.txt

# ECO on the routed database: repair on extracted parasitics, then fill.
$(TOP_ECO): $(TOP_ROUTE) flow/eco.tcl $(TOP_ECO_HOOK) $(TOP_SETTINGS) $(TOP_SDC_FUNC)
	mkdir -p $(@D)
	$(call top_stage,$<,$(@D)) ECO_HOOK=$(abspath $(TOP_ECO_HOOK)) $(call layout,flow/eco.tcl,$(@D)/eco.log)
	cat $(@D)/summary.txt

$(TOP_FINAL): $(TOP_ECO) flow/top/final.tcl flow/stage_report.tcl $(TOP_SETTINGS) $(TOP_SDC_FUNC)
	mkdir -p $(@D)
	$(call top_stage,$<,$(@D)) $(call layout,flow/top/final.tcl,$(@D)/final.log)
	cat $(@D)/summary.txt

# Pictures of the placed top, drawn by OpenROAD from the DEF, and of the
# global router's demand.
TOP_PICTURE := $(TOP_RUN)/place/$(TOP)_placed.png
top-picture: $(TOP_PICTURE) $(TOP_RUN)/global_route/$(TOP)_congestion.png

$(TOP_PICTURE): $(TOP_PLACE) flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen KIT_DIR=$(abspath $(KIT)) TILE_VIEWS=$(abspath $(TILE_VIEWS)) \
	  STAGE_IN=$(abspath $(TOP_RUN)/place/place.def) PICTURE=$(abspath $@) \
	  openroad -no_init -no_splash -exit flow/top/picture.tcl > $(TOP_RUN)/place/picture.log 2>&1 || \
	  { tail -n 20 $(TOP_RUN)/place/picture.log; exit 1; }
	cp $@ $(BUILD)/$(TOP)_placed.png
	mkdir -p doc/images && cp $@ doc/images/$(TOP)_placed.png

# The congestion map is written by the global-route stage as a plain
# pixel map, enlarged four times.
$(TOP_RUN)/global_route/$(TOP)_congestion.png: $(TOP_GROUTE)
	convert $(TOP_RUN)/global_route/congestion.ppm -scale 400% $@

# CHECKS
.PHONY: check-top-floorplan check-top-floorplan-selftest
check-top-floorplan: $(TOP_PLACE)
	DESIGN=$(TOP) STAGE_IN=$(abspath $(TOP_PLACE)) $(call layout_check,scripts/check_top_floorplan.tcl)

# The check must fail on a database with a turned tile and a moved pin.
check-top-floorplan-selftest: $(TOP_PLACE)
	mkdir -p $(TOP_RUN)/selftest
	DESIGN=$(TOP) STAGE_IN=$(abspath $(TOP_PLACE)) STAGE_OUT=$(abspath $(TOP_RUN)/selftest) \
	  $(call layout_check,scripts/spoil_top_floorplan.tcl) > $(TOP_RUN)/selftest/spoil.log 2>&1
	if DESIGN=$(TOP) STAGE_IN=$(abspath $(TOP_RUN)/selftest/spoiled.odb) \
	  $(call layout_check,scripts/check_top_floorplan.tcl) > $(TOP_RUN)/selftest/check.log 2>&1; then \
	  echo "check_top_floorplan passed a spoiled floorplan"; exit 1; \
	else grep FAIL $(TOP_RUN)/selftest/check.log; fi
	grep -q "u_tile3 is MY, not R0" $(TOP_RUN)/selftest/check.log && \
	  grep -q "ex_wr_data_i\[500\] is on the west edge" $(TOP_RUN)/selftest/check.log || \
	  { echo "check_top_floorplan missed the turned tile or the moved pin"; exit 1; }
	echo "check_top_floorplan failed the spoiled floorplan on both spoils, as it must"

# HAND-OFF VIEWS
# The block's own LEF and Liberty (SS and FF, one corner a session) from the
# final database and its parasitics, the GDS with the tiles' layouts merged
# in, and a folder with every view that the processor top takes.
TOP_ABSTRACT := $(TOP_RUN)/abstract
TOP_FINAL_DB := $(TOP_RUN)/final/$(TOP).odb
TOP_GDS      := $(TOP_RUN)/final/$(TOP).gds
TILE_GDS     ?= $(TILE_RUN)/final/$(TILE).gds
.PHONY: top-abstract top-gds handoff
top-abstract: $(TOP_ABSTRACT)/$(TOP).lef $(TOP_ABSTRACT)/$(TOP)_SS.lib $(TOP_ABSTRACT)/$(TOP)_FF.lib
top-gds: $(TOP_GDS)

$(TOP_ABSTRACT)/$(TOP).lef: $(TOP_FINAL) flow/top/abstract.tcl scripts/add_supply_pins.tcl
	mkdir -p $(@D)
	$(call top_stage,$(TOP_FINAL_DB),$(@D)) SPEF_DIR=$(abspath $(TOP_RUN)/final) VIEW=lef \
	  $(call layout,flow/top/abstract.tcl,$(@D)/lef.log)
	grep "supply pin" $(@D)/lef.log

$(TOP_ABSTRACT)/$(TOP)_%.lib: $(TOP_FINAL) flow/top/abstract.tcl $(TOP_SDC_FUNC)
	mkdir -p $(@D)
	$(call top_stage,$(TOP_FINAL_DB),$(@D)) SPEF_DIR=$(abspath $(TOP_RUN)/final) VIEW=$* \
	  $(call layout,flow/top/abstract.tcl,$(@D)/lib_$*.log)

# The GDS cannot be complete without the tiles' own layout, so the rule
# stops while the tile has none. The tile's GDS is only read here, never
# built, because the tile's flow is run on its own.
$(TOP_GDS): $(TOP_FINAL) scripts/merge_top_gds.py $(wildcard $(TILE_GDS))
	KIT_DIR=$(abspath $(KIT)) VT_LIST="$(VT)" $(PYTHON_EXE) scripts/merge_top_gds.py $(TOP_FINAL) $@ \
	  $(abspath $(TILE_LEF))=$(abspath $(TILE_GDS)) > $(@D)/gds.log 2>&1 || { tail -n 20 $(@D)/gds.log; exit 1; }
	tail -n 2 $(@D)/gds.log

# Constraints for the processor top, one mode and corner a session, with
# each clock's late and early arrival at the block's reference register and
# its input margin written as numbers.
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := SS FF
HANDOFF_SDC_DIR := $(TOP_RUN)/handoff_sdc
HANDOFF_SDCS    := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SDC_DIR)/$(TOP)_$(mode)_$(corner).sdc))
HANDOFF_COMMIT   = $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain), with local changes)
stem_word = $(word $(2),$(subst _, ,$(1)))

$(HANDOFF_SDC_DIR)/$(TOP)_%.sdc: $(TOP_FINAL) scripts/write_handoff_sdc.tcl $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT)
	mkdir -p $(@D)
	$(call top_stage,$(TOP_FINAL_DB),$(@D)) SDC_FUNC=$(abspath sdc/$(TOP).$(call stem_word,$*,1).sdc) \
	  MODE=$(call stem_word,$*,1) CORNER=$(call stem_word,$*,2) SPEF_DIR=$(abspath $(TOP_RUN)/final) \
	  HANDOFF_SDC=$(abspath $@) COMMIT="$(HANDOFF_COMMIT)" $(call layout,scripts/write_handoff_sdc.tcl,$(@D)/$*.log)
	grep "arrival\|margin" $(@D)/$*.log

# The folder holds the views as copies, with a manifest of their sizes and
# digests, the commit and the run (HANDOFF_RUN, e.g. "H1").
HANDOFF     := $(TOP_RUN)/handoff
HANDOFF_RUN ?= not named
handoff: $(TOP_GDS) top-abstract $(HANDOFF_SDCS)
	rm -rf $(HANDOFF)
	$(PYTHON_EXE) scripts/collect_handoff.py --commit "$(HANDOFF_COMMIT)" --run "$(HANDOFF_RUN)" $(HANDOFF) \
	  $(TOP_GDS) $(TOP_ABSTRACT)/$(TOP).lef $(TOP_RUN)/final/$(TOP).v $(TILE_RUN)/final/$(TILE).v \
	  $(TOP_ABSTRACT)/$(TOP)_SS.lib $(TOP_ABSTRACT)/$(TOP)_FF.lib \
	  $(TOP_RUN)/final/$(TOP)_SS.spef $(TOP_RUN)/final/$(TOP)_FF.spef \
	  $(TILE_RUN)/final/$(TILE)_SS.spef $(TILE_RUN)/final/$(TILE)_FF.spef $(HANDOFF_SDCS)

# READING THE HAND-OFF
# Each view is opened by another tool than the one that wrote it. The
# timer reads the netlists, parasitics, Liberty and constraints from the
# folder, in one session a view, mode and corner:
#   flat     both netlists with their parasitics, the hand-off constraints
#   model    the block's Liberty in a wrapper, the hand-off constraints
#   hier     the block's netlist with the tiles' Liberty, the hand-off constraints
#   hierref  the same with the block's own constraints
# KLayout then reads the GDS against the LEF and the netlist's ports.
TIMER_EXE ?= sta
HANDOFF_CHECK := $(TOP_RUN)/handoff_check
HANDOFF_SESSIONS := $(foreach corner,$(HANDOFF_CORNERS),$(foreach session,flat_func model_func \
	hier_func hierref_func hier_shift hierref_shift,$(HANDOFF_CHECK)/$(session)_$(corner).txt))
.PHONY: handoff-read handoff-read-selftest

$(HANDOFF_CHECK)/%.txt: $(HANDOFF)/MANIFEST scripts/handoff_port_timing.tcl
	mkdir -p $(@D) && rm -f $@
	mode=$(call stem_word,$*,2); corner=$(call stem_word,$*,3); \
	sdc=$(abspath $(HANDOFF))/$(TOP)_$${mode}_$$corner.sdc; view=$(call stem_word,$*,1); \
	if [ $$view = hierref ]; then view=hier; sdc=$(abspath sdc/$(TOP)).$$mode.sdc; fi; \
	DESIGN=$(TOP) VIEW=$$view CORNER=$$corner SESSION=$* CHECK_OUT=$(abspath $(@D)) SDC=$$sdc \
	  HANDOFF_SDC=$(abspath $(HANDOFF))/$(TOP)_$${mode}_$$corner.sdc \
	  BLOCK_NETLIST=$(abspath $(HANDOFF)/$(TOP).v) BLOCK_LIB=$(abspath $(HANDOFF))/$(TOP)_$$corner.lib \
	  BLOCK_SPEF=$(abspath $(HANDOFF))/$(TOP)_$$corner.spef TILE_NETLIST=$(abspath $(HANDOFF)/$(TILE).v) \
	  TILE_SPEF=$(abspath $(HANDOFF))/$(TILE)_$$corner.spef TILE_LIB=$(abspath $(TILE_VIEWS))/$(TILE)_$$corner.lib \
	  $(TIMER_EXE) -no_splash -threads 1 -exit scripts/handoff_port_timing.tcl > $(@D)/$*.log 2>&1 && test -f $@ || \
	  { rm -f $@; tail -n 5 $(@D)/$*.log; exit 1; }
	cat $@

# The port slacks are also compared with those of the sign-off command's
# timing reports on the same layouts (SIGNOFF_TIMING).
SIGNOFF_TIMING ?= $(SO_OUT)/$(TOP)/timing
handoff-read: $(HANDOFF_SESSIONS)
	status=0; \
	$(PYTHON_EXE) scripts/check_handoff_layout.py $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).gds \
	  $(HANDOFF_CHECK)/flat_func_SS.ports $(HANDOFF_CHECK)/pin_map.txt > $(HANDOFF_CHECK)/layout.txt 2>&1 || status=1; \
	cat $(HANDOFF_CHECK)/layout.txt; \
	$(PYTHON_EXE) scripts/compare_handoff_timing.py $(HANDOFF_CHECK) $(HANDOFF) $(TOP) $(HANDOFF_CORNERS) \
	  > $(HANDOFF_CHECK)/timing.txt 2>&1 || status=1; \
	cat $(HANDOFF_CHECK)/timing.txt; \
	$(PYTHON_EXE) scripts/compare_signoff_ports.py $(HANDOFF_CHECK) $(HANDOFF) $(SIGNOFF_TIMING) $(TOP) $(HANDOFF_CORNERS) \
	  > $(HANDOFF_CHECK)/signoff.txt 2>&1 || status=1; \
	cat $(HANDOFF_CHECK)/signoff.txt; \
	exit $$status

# The checks must fail on a LEF without the pin seq_issue_valid_i, on
# constraints whose core clock's late arrival at SS is written 20 ps late,
# on constraints whose core clock's input hold margin at SS is written
# 0.5 ps over the one that the port slacks carry, and on sign-off reports
# without that port at func SS, without the shift FF section and with every
# register's setup slack at func FF 10 ps lower, which leaves the inputs'
# medians on the optimistic side.
SELFTEST_PIN := seq_issue_valid_i
handoff-read-selftest: $(HANDOFF_SESSIONS)
	rm -rf $(HANDOFF_CHECK)/selftest && mkdir -p $(HANDOFF_CHECK)/selftest
	sed '/^  PIN $(SELFTEST_PIN)$$/,/^  END $(SELFTEST_PIN)$$/d' $(HANDOFF)/$(TOP).lef > $(HANDOFF_CHECK)/selftest/$(TOP).lef
	if $(PYTHON_EXE) scripts/check_handoff_layout.py $(HANDOFF_CHECK)/selftest/$(TOP).lef $(HANDOFF)/$(TOP).gds \
	  $(HANDOFF_CHECK)/flat_func_SS.ports $(HANDOFF_CHECK)/selftest/pin_map.txt > $(HANDOFF_CHECK)/selftest/layout.txt 2>&1; then \
	  echo "the layout check passed a LEF without $(SELFTEST_PIN)"; exit 1; fi
	grep "FAIL.*$(SELFTEST_PIN)" $(HANDOFF_CHECK)/selftest/layout.txt
	grep -q "port $(SELFTEST_PIN) of the netlist has no LEF pin" $(HANDOFF_CHECK)/selftest/layout.txt && \
	  grep -q "pin $(SELFTEST_PIN) on M4 is in the GDS but not in the LEF" $(HANDOFF_CHECK)/selftest/layout.txt || \
	  { echo "the layout check missed the removed pin"; exit 1; }
	for file in $(HANDOFF)/$(TOP)_*.sdc; do \
	  awk '/^set clk_late_arrival / && FILENAME ~ /func_SS/ { $$3 = $$3 + 20 } { print }' $$file > $(HANDOFF_CHECK)/selftest/$${file##*/}; done
	if python3 scripts/compare_handoff_timing.py $(HANDOFF_CHECK) $(HANDOFF_CHECK)/selftest $(TOP) SS \
	  > $(HANDOFF_CHECK)/selftest/timing.txt 2>&1; then \
	  echo "the timing comparison passed a clock arrival 20 ps late"; exit 1; fi
	grep "FAIL" $(HANDOFF_CHECK)/selftest/timing.txt
	grep -q "func SS: clk late arrival .* written" $(HANDOFF_CHECK)/selftest/timing.txt || \
	  { echo "the timing comparison missed the late arrival"; exit 1; }
	mkdir -p $(HANDOFF_CHECK)/selftest/margin
	for file in $(HANDOFF)/$(TOP)_*.sdc; do \
	  awk '/^set clk_input_hold_margin / && FILENAME ~ /func_SS/ { $$3 = $$3 + 0.5 } { print }' $$file \
	    > $(HANDOFF_CHECK)/selftest/margin/$${file##*/}; done
	if python3 scripts/compare_handoff_timing.py $(HANDOFF_CHECK) $(HANDOFF_CHECK)/selftest/margin $(TOP) SS \
	  > $(HANDOFF_CHECK)/selftest/margin.txt 2>&1; then \
	  echo "the timing comparison passed a hold margin that the input delays do not carry"; exit 1; fi
	grep "FAIL" $(HANDOFF_CHECK)/selftest/margin.txt
	grep -q "func SS: clk input hold offset .* where the reference registers' arrivals give" \
	  $(HANDOFF_CHECK)/selftest/margin.txt || { echo "the timing comparison missed the hold margin"; exit 1; }
	mkdir -p $(HANDOFF_CHECK)/selftest/signoff/func/SS $(HANDOFF_CHECK)/selftest/signoff/func/FF \
	  $(HANDOFF_CHECK)/selftest/signoff/shift/SS
	awk -F '\t' '!($$1 == "port" && $$2 == "$(SELFTEST_PIN)")' $(SIGNOFF_TIMING)/func/SS/sta.tsv \
	  > $(HANDOFF_CHECK)/selftest/signoff/func/SS/sta.tsv
	awk -F '\t' -v OFS='\t' '$$1 == "slack" && $$2 == "max" && $$3 == "setup" { $$5 = sprintf("%.6f", $$5 - 0.010) } \
	  { print }' $(SIGNOFF_TIMING)/func/FF/sta.tsv > $(HANDOFF_CHECK)/selftest/signoff/func/FF/sta.tsv
	cp $(SIGNOFF_TIMING)/shift/SS/sta.tsv $(HANDOFF_CHECK)/selftest/signoff/shift/SS/
	if $(PYTHON_EXE) scripts/compare_signoff_ports.py $(HANDOFF_CHECK) $(HANDOFF) $(HANDOFF_CHECK)/selftest/signoff \
	  $(TOP) $(HANDOFF_CORNERS) > $(HANDOFF_CHECK)/selftest/signoff.txt 2>&1; then \
	  echo "the sign-off comparison passed a report without a port and a section"; exit 1; fi
	grep "FAIL" $(HANDOFF_CHECK)/selftest/signoff.txt
	grep -q "func SS: port $(SELFTEST_PIN) is in the model view but not in sign-off's report" \
	  $(HANDOFF_CHECK)/selftest/signoff.txt && grep -q "shift FF: sign-off section missing" \
	  $(HANDOFF_CHECK)/selftest/signoff.txt && grep -q "func FF: clk input setup median .* reads better than sign-off" \
	  $(HANDOFF_CHECK)/selftest/signoff.txt || { echo "the sign-off comparison missed the spoiled report"; exit 1; }
	echo "the three checks failed on the spoiled views, as they must"

# EXTRACTION GAP
# Setup slack at SS of the final top on the flow's parasitics and on those
# of a sign-off run on the same layout (GAP_RUN, by default the whole run's
# folder). The gap sets the ECO stage's setup margin.
GAP_RUN ?= $(SO_OUT)/$(TOP)
.PHONY: extraction-gap
extraction-gap: | $(KIT_STAMP)
	@$(call needs,$(TOP_FINAL_DB) $(TOP_RUN)/final/$(TOP)_SS.spef $(GAP_RUN)/parasitics/SS.spef)
	mkdir -p $(TOP_RUN)/gap
	LEVEL=top DESIGN=$(TOP) STAGE_IN=$(abspath $(TOP_FINAL_DB)) SDC_FUNC=$(abspath $(TOP_SDC_FUNC)) \
	  TILE_VIEWS=$(abspath $(TILE_VIEWS)) DONT_USE="$(TOP_DONT_USE)" FLOW_SPEF=$(abspath $(TOP_RUN)/final/$(TOP)_SS.spef) \
	  SIGNOFF_SPEF=$(abspath $(GAP_RUN)/parasitics/SS.spef) GAP_OUT=$(abspath $(TOP_RUN)/gap/gap.txt) \
	  $(call layout,scripts/extraction_gap.tcl,$(TOP_RUN)/gap/gap.log)
	cat $(TOP_RUN)/gap/gap.txt

# FLAT TIMING
# The top's final netlist with each tile's own netlist and parasitics, in
# both modes at SS and FF, one session each. Every session runs, and the
# target fails if any of them failed.
FLAT := $(TOP_RUN)/flat
TILE_FINAL_NET := $(TILE_RUN)/final/$(TILE).v
flat_session = KIT_DIR=$(abspath $(KIT)) DESIGN=$(TOP) VT_LIST="$(VT)" CORNER=$(1) MODE=$(2) \
	SDC=$(abspath sdc/$(TOP).$(2).sdc) TOP_NETLIST=$(abspath $(3)/$(TOP).v) TOP_SPEF=$(abspath $(3)/$(TOP)_$(1).spef) \
	TILE_NETLIST=$(abspath $(TILE_FINAL_NET)) TILE_SPEF=$(abspath $(TILE_RUN)/final/$(TILE)_$(1).spef) \
	FLAT_OUT=$(abspath $(4)) $(LAYOUT_EXE) -no_init -no_splash -threads 4 -exit -log $(4)/$(2)_$(1).log scripts/flat_timing.tcl \
	> /dev/null 2>&1
.PHONY: flat-timing flat-timing-selftest
flat-timing: $(TOP_FINAL) scripts/flat_timing.tcl
	rm -rf $(FLAT) && mkdir -p $(FLAT)
	status=0; for corner in SS FF; do for mode in func shift; do \
	  $(call flat_session,$${corner},$${mode},$(TOP_RUN)/final,$(FLAT)) || status=1; \
	  cat $(FLAT)/$${mode}_$$corner.txt 2>/dev/null || { echo "FAIL: flat $$mode $$corner did not finish"; \
	    tail -n 5 $(FLAT)/$${mode}_$$corner.log; status=1; }; \
	done; done; exit $$status

# The check must fail when a tile's parasitics are those of another design:
# the top's SPEF stands in for the tile's here.
flat-timing-selftest: $(TOP_FINAL) scripts/flat_timing.tcl
	rm -rf $(FLAT)/selftest && mkdir -p $(FLAT)/selftest
	if KIT_DIR=$(abspath $(KIT)) DESIGN=$(TOP) VT_LIST="$(VT)" CORNER=SS MODE=func SDC=$(abspath $(TOP_SDC_FUNC)) \
	  TOP_NETLIST=$(abspath $(TOP_RUN)/final/$(TOP).v) TOP_SPEF=$(abspath $(TOP_RUN)/final/$(TOP)_SS.spef) \
	  TILE_NETLIST=$(abspath $(TILE_FINAL_NET)) TILE_SPEF=$(abspath $(TOP_RUN)/final/$(TOP)_SS.spef) \
	  FLAT_OUT=$(abspath $(FLAT)/selftest) $(LAYOUT_EXE) -no_init -no_splash -threads 4 -exit \
	  -log $(FLAT)/selftest/func_SS.log scripts/flat_timing.tcl > /dev/null 2>&1; then \
	  echo "flat timing passed with the wrong parasitics"; exit 1; fi
	grep "FAIL" $(FLAT)/selftest/func_SS.txt
	grep -q "parasitics of u_tile0 not read" $(FLAT)/selftest/func_SS.txt || \
	  { echo "flat timing failed, but not on the wrong parasitics"; exit 1; }
	echo "flat timing failed on the wrong parasitics, as it must"
