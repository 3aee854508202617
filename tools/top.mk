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

# Views of the hardened tile. Another folder with the same three files can
# be given on the command line while the tile's own abstract is not built.
TILE_VIEWS ?= $(TILE_ABSTRACT)
TILE_LEF   := $(TILE_VIEWS)/$(TILE).lef
TILE_LIB_SS := $(TILE_VIEWS)/$(TILE)_SS.lib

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

$(TOP_NET): $(TOP_RTL) $(TOP_SDC_FUNC) tools/synth.tcl $(TILE_LIB_SS) $(TILE_LEF) | $(KIT_STAMP)
	rm -rf $(TOP_SYNTH) && mkdir -p $(TOP_SYNTH)
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(TOP_SYNTH) SYNTH_RTL="$(abspath $(TOP_RTL))" \
	SYNTH_SDC=$(TOP_SDC_FUNC) SYNTH_LIBS="$(call kit_libs,SS,$(VT)) $(TILE_LIB_SS)" \
	SYNTH_LEF="$(TOP_LEFS)" DONT_USE="$(TOP_DONT_USE)" \
	THREADS=$(THREADS) $(call synthesize,$(TOP_SYNTH))
	python3 scripts/vt_share.py $@ | tee $(TOP_SYNTH)/vt_share.txt

# LAYOUT STAGES
# Each stage reads the previous stage's database and writes its own folder.
top_stage = DESIGN=$(TOP) STAGE_IN=$(abspath $(1)) STAGE_OUT=$(abspath $(2)) \
	SDC_FUNC=$(abspath $(TOP_SDC_FUNC)) SDC_SHIFT=$(abspath $(TOP_SDC_SHIFT)) \
	NETLIST=$(abspath $(TOP_NET)) TILE_VIEWS=$(abspath $(TILE_VIEWS)) DONT_USE="$(TOP_DONT_USE)" THREADS=$(THREADS)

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

$(TOP_FLOORPLAN): $(TOP_NET) flow/top/floorplan.tcl $(TOP_SETTINGS) $(TOP_SDC_FUNC) $(TILE_LEF)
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

$(TOP_PLACE): $(TOP_GPLACE) flow/top/place.tcl flow/risk_paths.tcl flow/stage_checks.tcl $(TOP_SETTINGS) $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT)
	mkdir -p $(@D)
	$(call top_stage,$<,$(@D)) $(call layout,flow/top/place.tcl,$(@D)/place.log)
	python3 scripts/vt_share.py $(@D)/$(TOP).v | tee $(@D)/vt_share.txt

$(TOP_GROUTE): $(TOP_PLACE) flow/top/global_route.tcl $(TOP_SETTINGS)
	mkdir -p $(@D)
	$(call top_stage,$<,$(@D)) $(call layout,flow/top/global_route.tcl,$(@D)/global_route.log)
	head -n 2 $@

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
