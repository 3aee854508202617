# SIGN-OFF AND CI
# The sign-off command judges what the flow built. Each call gets its own
# output folder, because a run empties its folder first.
SIGNOFF   ?= signoff
CI_OUT    := $(BUILD)/ci
SO_OUT    := $(BUILD)/signoff

.PHONY: ci-bench ci-early signoff signoff-tile signoff-top own-checks

# Bench, design and lock at both levels, and mutants. The tile is tested
# where it stands, by the block's bench, so both calls run the same ten runs,
# and the block's mutants, drawn over every module, are run once.
ci-bench:
	$(SIGNOFF) run signoff/$(TOP).toml --only lock,design,bench,mutants -j $(THREADS) --out $(CI_OUT)/$(TOP)
	$(SIGNOFF) run signoff/$(TILE).toml --only lock,design,bench -j $(THREADS) --out $(CI_OUT)/$(TILE)

# Constraints and taps before routing: the tile on its placed DEF, the top on
# its synthesized netlist with the tile's views.
# The top's views of the tile and its synthesis need the tile's abstract,
# so they are made in order even when CI runs its parts side by side.
ci-early: $(TILE_PLACE) tile-abstract
	$(MAKE) top-tile-views
	$(MAKE) $(TOP_NET)
	$(SIGNOFF) run signoff/$(TILE).toml --early $(TILE_RUN)/place/place.def -j $(THREADS) --out $(CI_OUT)/$(TILE).early
	$(SIGNOFF) run signoff/$(TOP).toml --early $(TOP_NET) -j $(THREADS) --out $(CI_OUT)/$(TOP).early

# Own checks that the command does not make.
own-checks: check-floorplan check-floorplan-selftest check-top-floorplan check-top-floorplan-selftest \
	flat-timing flat-timing-selftest \
	scan-shift scan-shift-selftest four-state four-state-selftest check-utilization check-utilization-selftest \
	check-clock-tree check-clock-tree-selftest check-reset-structure check-reset-structure-selftest \
	stall-count stall-count-selftest

# Every level from a clean checkout to GDS, then the whole command on each,
# the tile first, because the top's levels check reads the tile's verdict.
signoff-tile: $(TILE_GDS) tile-abstract
	$(SIGNOFF) run signoff/$(TILE).toml -j $(THREADS) --record --out $(SO_OUT)/$(TILE)

# The top reads copies of the tile's views, which only the tile's flow makes,
# so they are taken before the top's own rules run.
signoff-top:
	$(MAKE) top-tile-views
	$(MAKE) handoff
	$(SIGNOFF) run signoff/$(TOP).toml -j $(THREADS) --record --out $(SO_OUT)/$(TOP)

signoff: signoff-tile signoff-top own-checks

# ROUTED PICTURES
# The pictures in doc/images come from these two calls.
picture = QT_QPA_PLATFORM=offscreen KIT_DIR=$(abspath $(KIT)) VT_LIST="$(VT)" DESIGN=$(1) \
	STAGE_IN=$(2) RESOLUTION=$(3) PICTURE=$(4) $(5) openroad -no_init -no_splash -exit flow/routed_picture.tcl

.PHONY: pictures
pictures: $(TILE_FINAL) $(TOP_FINAL) flow/routed_picture.tcl
	$(call picture,$(TILE),$(TILE_FINAL),0.2,doc/images/$(TILE)_routed.png,) > $(BUILD)/picture_tile.log 2>&1
	$(call picture,$(TOP),$(TOP_FINAL),0.4,doc/images/$(TOP)_routed.png,BLOCK_LEF=$(TILE_LEF)) > $(BUILD)/picture_top.log 2>&1
