include tools/tools.mk

# Layout and synthesis threads are fixed, because placement and repair give
# different results at different counts (P16 at 6 threads and P17 at 8 read
# 10 ps apart on one flow). THREADS only sets the parallel jobs of checks.
LAYOUT_THREADS := 8
THREADS ?= 8
PYTHON_EXE ?= python3
BUILD   := build
RUNS    := $(shell readlink -f $(BUILD))
KIT     := $(BUILD)/kit
PLATFORM ?= $(FLOW_HOME)/platforms/asap7

.PHONY: all kit kit-check model bench ci ci-flow versions clean-tile
all: tile-place

# KIT COPY
# Run-time copy of the ASAP7 views that the flow reads. The qualified memory
# release withdraws the 256x128 macro, so the copy removes it and every flow
# input is held to never naming it.
WITHDRAWN_MACRO := fakeram_256x128
VT       ?= RVT LVT
VT_ALL   := RVT LVT SLVT
CORNERS  := SS TT FF

kit_libs = $(foreach v,$(2),\
	$(KIT)/lib/asap7sc7p5t_INVBUF_$(v)_$(1)_nldm_220122.lib.gz \
	$(KIT)/lib/asap7sc7p5t_SIMPLE_$(v)_$(1)_nldm_211120.lib.gz \
	$(KIT)/lib/asap7sc7p5t_AO_$(v)_$(1)_nldm_211120.lib.gz \
	$(KIT)/lib/asap7sc7p5t_OA_$(v)_$(1)_nldm_211120.lib.gz \
	$(KIT)/lib/asap7sc7p5t_SEQ_$(v)_$(1)_nldm_220123.lib)
vt_tag = $(patsubst %VT,%,$(1))

KIT_STAMP := $(KIT)/kit.stamp
kit: $(KIT_STAMP)

$(KIT_STAMP):
	rm -rf $(KIT) && mkdir -p $(KIT)/lef $(KIT)/lib $(KIT)/gds
	cp $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/
	for v in $(VT_ALL); do t=$(call vt_tag,$$v); \
	  cp $(PLATFORM)/lef/asap7sc7p5t_28_$${v%VT}_1x_220121a.lef $(KIT)/lef/; \
	  cp $(PLATFORM)/gds/asap7sc7p5t_28_$${v%VT}_220121a.gds $(KIT)/gds/; \
	  for c in $(CORNERS); do \
	    cp $(PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$${v}_$${c}_nldm_220122.lib.gz \
	       $(PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$${v}_$${c}_nldm_211120.lib.gz \
	       $(PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$${v}_$${c}_nldm_211120.lib.gz \
	       $(PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$${v}_$${c}_nldm_211120.lib.gz \
	       $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$${v}_$${c}_nldm_220123.lib $(KIT)/lib/; \
	  done; \
	done
	cp $(PLATFORM)/lef/fakeram_256x*.lef $(KIT)/lef/
	cp $(PLATFORM)/lib/NLDM/fakeram_256x*.lib $(KIT)/lib/
	cp $(PLATFORM)/rcx_patterns.rules $(PLATFORM)/setRC.tcl $(PLATFORM)/openRoad/make_tracks.tcl $(KIT)/
	rm -f $(KIT)/*/$(WITHDRAWN_MACRO).*
	touch $@

# Fails if the kit or any flow input names the withdrawn macro.
kit-check: $(KIT_STAMP)
	@found=$$(grep -rIl $(WITHDRAWN_MACRO) $(KIT) sdc flow $(TILE_RTL) \
	  $(wildcard $(TILE_RUN)/*/*.v) 2>/dev/null; \
	  find $(KIT) -name '*$(WITHDRAWN_MACRO)*'); \
	if [ -n "$$found" ]; then echo "withdrawn macro $(WITHDRAWN_MACRO) named in:"; echo "$$found"; exit 1; fi; \
	echo "kit-check: no flow input names $(WITHDRAWN_MACRO)"

# DESIGN FILES
TILE     := vperm_tile
TILE_RUN := $(BUILD)/$(TILE)
TILE_JSON := designs/$(TILE).json
TILE_RTL ?= $(shell python3 scripts/design_files.py $(TILE_JSON) rtl/$(TILE).v)
TILE_SDC_FUNC  := sdc/$(TILE).func.sdc
TILE_SDC_SHIFT := sdc/$(TILE).shift.sdc

TILE_LIBS_SS := $(call kit_libs,SS,$(VT))
TILE_LIBS_FF := $(call kit_libs,FF,$(VT))
SRAM_LIB := $(KIT)/lib/fakeram_256x64.lib

# Flops without an SDFH twin, latches and the platform's congestion list.
DONT_USE := DFFHQx4_* DFFL* DFFASR* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*

export KIT_DIR   = $(abspath $(KIT))
export DESIGN    = $(TILE)
export VT_LIST   = $(VT)
export DONT_USE
export SIGNOFF_TCL_DIR

# SYNTHESIS
TILE_SYNTH := $(TILE_RUN)/synth
TILE_NET   := $(TILE_SYNTH)/$(TILE).v

.PHONY: tile-synth
tile-synth: $(TILE_NET)

$(TILE_NET): $(TILE_RTL) $(TILE_SDC_FUNC) tools/synth.tcl | $(KIT_STAMP)
	rm -rf $(TILE_SYNTH) && mkdir -p $(TILE_SYNTH)
	SYNTH_TOP=$(TILE) SYNTH_OUT=$(TILE_SYNTH) SYNTH_RTL="$(abspath $(TILE_RTL))" \
	SYNTH_SDC=$(TILE_SDC_FUNC) SYNTH_LIBS="$(TILE_LIBS_SS) $(SRAM_LIB)" \
	SYNTH_LEF="$(KIT)/lef/asap7_tech_1x_201209.lef $(foreach v,$(VT),$(KIT)/lef/asap7sc7p5t_28_$(call vt_tag,$(v))_1x_220121a.lef) $(KIT)/lef/fakeram_256x64.lef" \
	THREADS=$(LAYOUT_THREADS) $(call synthesize,$(TILE_SYNTH))
	python3 scripts/vt_share.py $@ | tee $(TILE_SYNTH)/vt_share.txt

# LAYOUT STAGES
# Each stage reads the previous stage's database and writes its own folder.
stage = LEVEL=tile STAGE_IN=$(abspath $(1)) STAGE_OUT=$(abspath $(2)) SDC_FUNC=$(abspath $(TILE_SDC_FUNC)) \
	SDC_SHIFT=$(abspath $(TILE_SDC_SHIFT)) NETLIST=$(abspath $(TILE_NET)) THREADS=$(LAYOUT_THREADS)

TILE_FLOORPLAN := $(TILE_RUN)/floorplan/floorplan.odb
TILE_SCAN      := $(TILE_RUN)/scan/scan.odb
TILE_PDN       := $(TILE_RUN)/pdn/pdn.odb
TILE_GPLACE    := $(TILE_RUN)/global_place/global_place.odb
TILE_PLACE     := $(TILE_RUN)/place/place.odb
TILE_SETTINGS  := flow/common.tcl flow/tile/settings.tcl

.PHONY: tile-floorplan tile-scan tile-pdn tile-global-place tile-place tile-abstract tile-picture
tile-floorplan: $(TILE_FLOORPLAN)
tile-scan: $(TILE_SCAN)
tile-pdn: $(TILE_PDN)
tile-global-place: $(TILE_GPLACE)
tile-place: $(TILE_PLACE)

$(TILE_FLOORPLAN): $(TILE_NET) flow/tile/floorplan.tcl $(TILE_SETTINGS) $(TILE_SDC_FUNC)
	mkdir -p $(@D)
	$(call stage,$<,$(@D)) $(call layout,flow/tile/floorplan.tcl,$(@D)/floorplan.log)

$(TILE_SCAN): $(TILE_FLOORPLAN) flow/scan_swap.tcl $(TILE_SETTINGS)
	mkdir -p $(@D)
	$(call stage,$<,$(@D)) $(call layout,flow/scan_swap.tcl,$(@D)/scan.log)

$(TILE_PDN): $(TILE_SCAN) flow/tile/pdn.tcl $(TILE_SETTINGS)
	mkdir -p $(@D)
	$(call stage,$<,$(@D)) $(call layout,flow/tile/pdn.tcl,$(@D)/pdn.log)

$(TILE_GPLACE): $(TILE_PDN) flow/global_place.tcl flow/tile/datapath.tcl flow/scan_stitch.tcl $(TILE_SETTINGS) $(TILE_SDC_FUNC)
	mkdir -p $(@D)
	$(call stage,$<,$(@D)) $(call layout,flow/global_place.tcl,$(@D)/global_place.log)

$(TILE_PLACE): $(TILE_GPLACE) flow/place.tcl flow/risk_paths.tcl $(TILE_SETTINGS) $(TILE_SDC_FUNC)
	mkdir -p $(@D)
	$(call stage,$<,$(@D)) $(call layout,flow/place.tcl,$(@D)/place.log)
	python3 scripts/vt_share.py $(@D)/$(TILE).v | tee $(@D)/vt_share.txt

TILE_CTS    := $(TILE_RUN)/cts/cts.odb
TILE_GROUTE := $(TILE_RUN)/global_route/global_route.odb
TILE_ROUTE  := $(TILE_RUN)/route/route.odb
TILE_ECO    := $(TILE_RUN)/eco/eco.odb
TILE_FINAL  := $(TILE_RUN)/final/$(TILE).def
TILE_GDS    := $(TILE_RUN)/final/$(TILE).gds

.PHONY: tile-cts tile-global-route tile-route tile-eco tile-final tile-gds
tile-cts: $(TILE_CTS)
tile-global-route: $(TILE_GROUTE)
tile-route: $(TILE_ROUTE)
tile-eco: $(TILE_ECO)
tile-final: $(TILE_FINAL)
tile-gds: $(TILE_GDS)

$(TILE_CTS): $(TILE_PLACE) flow/cts.tcl flow/stage_report.tcl $(TILE_SETTINGS) $(TILE_SDC_FUNC) $(TILE_SDC_SHIFT)
	mkdir -p $(@D)
	$(call stage,$<,$(@D)) $(call layout,flow/cts.tcl,$(@D)/cts.log)

$(TILE_GROUTE): $(TILE_CTS) flow/global_route.tcl flow/stage_report.tcl $(TILE_SETTINGS) $(TILE_SDC_FUNC) $(TILE_SDC_SHIFT)
	mkdir -p $(@D)
	$(call stage,$<,$(@D)) $(call layout,flow/global_route.tcl,$(@D)/global_route.log)

$(TILE_ROUTE): $(TILE_GROUTE) flow/route.tcl $(TILE_SETTINGS)
	mkdir -p $(@D)
	$(call stage,$<,$(@D)) $(call layout,flow/route.tcl,$(@D)/route.log)

# ECO on the routed database: repair on extracted parasitics, as a stage of
# its own, so that it can be run again without routing anew.
$(TILE_ECO): $(TILE_ROUTE) flow/eco.tcl $(TILE_ECO_HOOK) $(TILE_SETTINGS) $(TILE_SDC_FUNC)
	mkdir -p $(@D)
	$(call stage,$<,$(@D)) ECO_HOOK=$(abspath $(TILE_ECO_HOOK)) \
	  $(call layout,flow/eco.tcl,$(@D)/eco.log)

$(TILE_FINAL): $(TILE_ECO) flow/final.tcl flow/stage_report.tcl $(TILE_SETTINGS) $(TILE_SDC_FUNC)
	mkdir -p $(@D)
	$(call stage,$<,$(@D)) $(call layout,flow/final.tcl,$(@D)/final.log)

# The GDS merges the kit's cell layouts into the routed DEF. The kit ships
# no layout of the SRAM, which stays an abstract of its LEF.
$(TILE_GDS): $(TILE_FINAL) scripts/def_to_gds.py
	KIT_DIR=$(abspath $(KIT)) VT_LIST="$(VT)" $(PYTHON_EXE) scripts/def_to_gds.py $(TILE_FINAL) $@ \
	  > $(@D)/gds.log 2>&1 || { tail -n 20 $(@D)/gds.log; exit 1; }

# Picture of the placed tile, drawn by OpenROAD from the DEF.
tile-picture: $(TILE_RUN)/place/$(TILE)_placed.png
$(TILE_RUN)/place/$(TILE)_placed.png: $(TILE_PLACE) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen STAGE_IN=$(abspath $(TILE_RUN)/place/place.def) PICTURE=$(abspath $@) \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(TILE_RUN)/place/picture.log 2>&1 || \
	  { tail -n 20 $(TILE_RUN)/place/picture.log; exit 1; }
	cp $@ $(BUILD)/$(TILE)_placed.png
	mkdir -p doc/images && cp $@ doc/images/$(TILE)_placed.png

# Abstract views for the top from the routed tile: LEF, and Liberty at SS,
# TT and FF, one corner a session, on the extracted parasitics.
TILE_ABSTRACT := $(TILE_RUN)/abstract
TILE_FINAL_DB := $(TILE_RUN)/final/$(TILE).odb
tile-abstract: $(TILE_ABSTRACT)/$(TILE).lef $(foreach corner,$(CORNERS),$(TILE_ABSTRACT)/$(TILE)_$(corner).lib)

$(TILE_ABSTRACT)/$(TILE).lef: $(TILE_FINAL) flow/abstract.tcl
	mkdir -p $(@D)
	$(call stage,$(TILE_FINAL_DB),$(@D)) SPEF_DIR=$(abspath $(TILE_RUN)/final) VIEW=lef \
	  $(call layout,flow/abstract.tcl,$(@D)/lef.log)

$(TILE_ABSTRACT)/$(TILE)_%.lib: $(TILE_FINAL) flow/abstract.tcl $(TILE_SDC_FUNC)
	mkdir -p $(@D)
	$(call stage,$(TILE_FINAL_DB),$(@D)) SPEF_DIR=$(abspath $(TILE_RUN)/final) VIEW=$* \
	  $(call layout,flow/abstract.tcl,$(@D)/lib_$*.log)

# CHECKS
.PHONY: check-floorplan check-floorplan-selftest tile-equiv
check-floorplan: $(TILE_PLACE)
	LEVEL=tile STAGE_IN=$(abspath $(TILE_PLACE)) $(call layout_check,scripts/check_floorplan.tcl)

# The check must fail on a database with a turned macro and a moved pin.
check-floorplan-selftest: $(TILE_PLACE)
	mkdir -p $(TILE_RUN)/selftest
	STAGE_IN=$(abspath $(TILE_PLACE)) STAGE_OUT=$(abspath $(TILE_RUN)/selftest) \
	  $(call layout_check,scripts/spoil_floorplan.tcl) > $(TILE_RUN)/selftest/spoil.log 2>&1
	if LEVEL=tile STAGE_IN=$(abspath $(TILE_RUN)/selftest/spoiled.odb) $(call layout_check,scripts/check_floorplan.tcl) \
	  > $(TILE_RUN)/selftest/check.log 2>&1; then \
	  echo "check_floorplan passed a spoiled floorplan"; exit 1; \
	else grep FAIL $(TILE_RUN)/selftest/check.log; echo "check_floorplan failed the spoiled floorplan, as it must"; fi

EQUIV_WALL_S ?= 900
tile-equiv: $(TILE_GPLACE)
	$(call equivalence,$(abspath $(TILE_RTL)),$(abspath $(TILE_RUN)/global_place/$(TILE).v),$(RUNS)/$(TILE)/equiv,$(abspath $(TILE_SYNTH)/stages))

# CI
# The tile's flow through placement, its stage checks, equivalence of the
# globally placed netlist with the RTL, and the floorplan check on the
# placed tile.
ci-flow: kit-check $(TILE_PLACE) tile-equiv check-floorplan

# The three parts share no output, so they run side by side: the benches
# and mutants beside the tile's flow and the early checks.
ci:
	$(MAKE) -j 3 ci-bench ci-flow ci-early

# The block's bench under the sign-off command, on the RTL alone.
bench:
	signoff run signoff/vperm.toml --only design,bench -j $(THREADS) --out $(BUILD)/bench

model:
	$(MAKE) -C model model

versions:
	@$(tool_versions)

clean-tile:
	rm -rf $(TILE_RUN)

include tools/top.mk
include tools/checks.mk
include tools/draws.mk
include signoff.mk
