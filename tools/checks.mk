# OWN CHECKS
# Each check reads the layouts and views that the flow left in the build
# folder and never builds them, so that it can be run on its own. A missing
# input fails the check. Every check has a selftest that passes only when
# the check fails on a bad input.
CHECKS        := $(BUILD)/checks
CHECK_THREADS ?= 4

TOP_FINAL_NET   := $(TOP_RUN)/final/$(TOP).v
TILE_STITCH_LOG := $(TILE_RUN)/global_place/global_place.log
TOP_STITCH_LOG  := $(TOP_RUN)/global_place/global_place.log
BLOCK_RTL       := $(shell python3 scripts/design_files.py designs/$(TOP).json rtl/$(TOP).v)

needs = for file in $(1); do test -f $$file || { echo "FAIL: $$file is missing"; exit 1; }; done

# CELL MODELS
# Built at run time from the kit's RVT models, one renamed copy for each
# threshold flavour.
CELL_MODELS := $(CHECKS)/cells/asap7_cells.v
$(CELL_MODELS): scripts/cell_models.py
	mkdir -p $(@D)
	$(PYTHON_EXE) scripts/cell_models.py $(PLATFORM)/verilog/stdcell $@ $(foreach v,$(VT_ALL),$(call vt_tag,$(v)))

# SIMULATION
# $(1) include folder, $(2) netlists, $(3) defines. The netlists run from
# unknown flop states with the specify blocks off.
scan_simulation = $(SIM_EXE) sim -nospecify --threads $(CHECK_THREADS) $(3) -I $(1) $(CELL_MODELS) tb/fakeram_256x64.v \
	$(2) tests/cases/scan_shift_tb.sv --top scan_shift_tb --seed 1
# $(1) RTL folder, $(2) RTL files.
four_state_simulation = $(SIM_EXE) sim --threads $(CHECK_THREADS) -I $(1) $(CELL_MODELS) tb/fakeram_256x64.v \
	$(2) tests/cases/four_state_tb.sv --top four_state_tb --seed 1

# $(1) log. Passes only on the testbench's own closing line and exit 0.
scan_verdict = status=$$?; grep -E "FAIL|^scan shift:" $(1) | head -n 20; \
	[ $$status -eq 0 ] && grep -Eq "^scan shift: ([0-9]+) chains, \1 passed, 0 failed" $(1)

# SCAN SHIFT
# Chain lengths come from the stitch's report and are held to the scan flop
# count of the netlist that is simulated.
SCAN_CHECK := $(CHECKS)/scan
scan_lengths = $(PYTHON_EXE) scripts/scan_lengths.py --tile-log $(TILE_STITCH_LOG) --tile-netlist $(TILE_FINAL_NET)
define make_scan_lengths
@$(call needs,$(TILE_FINAL_NET) $(TILE_STITCH_LOG) $(TOP_FINAL_NET) $(TOP_STITCH_LOG))
mkdir -p $(SCAN_CHECK)/tile $(SCAN_CHECK)/block
$(scan_lengths) $(SCAN_CHECK)/tile/scan_lengths.svh
$(scan_lengths) --top-log $(TOP_STITCH_LOG) --top-netlist $(TOP_FINAL_NET) $(SCAN_CHECK)/block/scan_lengths.svh
endef

.PHONY: scan-shift scan-shift-selftest
scan-shift: $(CELL_MODELS) tests/cases/scan_shift_tb.sv
	$(make_scan_lengths)
	status=0; \
	$(call scan_simulation,$(SCAN_CHECK)/tile,$(TILE_FINAL_NET),) > $(SCAN_CHECK)/tile/scan.log 2>&1; \
	  ($(call scan_verdict,$(SCAN_CHECK)/tile/scan.log)) || status=1; \
	$(call scan_simulation,$(SCAN_CHECK)/block,$(TILE_FINAL_NET) $(TOP_FINAL_NET),+define+BLOCK) \
	  > $(SCAN_CHECK)/block/scan.log 2>&1; ($(call scan_verdict,$(SCAN_CHECK)/block/scan.log)) || status=1; \
	exit $$status

# The check must fail on a copy of each level's netlist in which one scan
# input skips a flop.
scan-shift-selftest: $(CELL_MODELS) tests/cases/scan_shift_tb.sv
	$(make_scan_lengths)
	rm -rf $(SCAN_CHECK)/selftest && mkdir -p $(SCAN_CHECK)/selftest/tile $(SCAN_CHECK)/selftest/block
	$(PYTHON_EXE) scripts/break_scan_chain.py $(TILE_FINAL_NET) $(SCAN_CHECK)/selftest/tile/$(TILE).v
	$(PYTHON_EXE) scripts/break_scan_chain.py $(TOP_FINAL_NET) $(SCAN_CHECK)/selftest/block/$(TOP).v
	if $(call scan_simulation,$(SCAN_CHECK)/tile,$(SCAN_CHECK)/selftest/tile/$(TILE).v,) \
	  > $(SCAN_CHECK)/selftest/tile/scan.log 2>&1; then echo "scan shift passed a broken tile chain"; exit 1; fi
	grep -E "FAIL: chain" $(SCAN_CHECK)/selftest/tile/scan.log || { echo "scan shift failed, but on no chain"; exit 1; }
	if $(call scan_simulation,$(SCAN_CHECK)/block,$(TILE_FINAL_NET) $(SCAN_CHECK)/selftest/block/$(TOP).v,+define+BLOCK) \
	  > $(SCAN_CHECK)/selftest/block/scan.log 2>&1; then echo "scan shift passed a broken block chain"; exit 1; fi
	grep -E "FAIL: chain" $(SCAN_CHECK)/selftest/block/scan.log || { echo "scan shift failed, but on no chain"; exit 1; }
	echo "scan shift failed the broken chain at both levels, as it must"

# FOUR-STATE RESET
FOUR_STATE := $(CHECKS)/four_state
four_state_verdict = status=$$?; grep -E "FAIL|^four-state" $(1) | head -n 20; \
	[ $$status -eq 0 ] && grep -q "^four-state: no control output unknown after reset" $(1)

.PHONY: four-state four-state-selftest
four-state: $(CELL_MODELS) tests/cases/four_state_tb.sv $(BLOCK_RTL) tb/fakeram_256x64.v
	mkdir -p $(FOUR_STATE)
	$(call four_state_simulation,rtl,$(BLOCK_RTL)) > $(FOUR_STATE)/four_state.log 2>&1; \
	  $(call four_state_verdict,$(FOUR_STATE)/four_state.log)

# The check must fail on a copy of the RTL in which the skid buffer's
# occupancy has lost its reset.
four-state-selftest: $(CELL_MODELS) tests/cases/four_state_tb.sv $(BLOCK_RTL)
	$(PYTHON_EXE) scripts/drop_reset.py rtl $(FOUR_STATE)/selftest/rtl vperm_skid_buffer.v valid_q
	if $(call four_state_simulation,$(FOUR_STATE)/selftest/rtl,$(patsubst rtl/%,$(FOUR_STATE)/selftest/rtl/%,$(BLOCK_RTL))) \
	  > $(FOUR_STATE)/selftest/four_state.log 2>&1; then echo "four-state check passed a register without reset"; exit 1; fi
	grep -m 3 "is .*x.* in core cycle" $(FOUR_STATE)/selftest/four_state.log || \
	  { echo "four-state check failed, but on no unknown output"; exit 1; }
	echo "four-state check failed the register without reset, as it must"

# UTILIZATION
UTILIZATION := $(CHECKS)/utilization
utilization_check = LEVEL=$(1) DESIGN=$(2) STAGE_IN=$(abspath $(3)) \
	$(call layout_check,scripts/check_utilization.tcl) > $(4) 2>&1; status=$$?; \
	grep -E "utilization|own cells|within|target|FAIL" $(4); exit $$status

.PHONY: check-utilization check-utilization-selftest
check-utilization: | $(KIT_STAMP)
	@$(call needs,$(TILE_FINAL_DB) $(TOP_FINAL_DB))
	mkdir -p $(UTILIZATION)
	status=0; \
	($(call utilization_check,tile,$(TILE),$(TILE_FINAL_DB),$(UTILIZATION)/$(TILE).txt)) || status=1; \
	($(call utilization_check,top,$(TOP),$(TOP_FINAL_DB),$(UTILIZATION)/$(TOP).txt)) || status=1; \
	exit $$status

# The check must fail on the tile with a tenth of its cells removed.
check-utilization-selftest: | $(KIT_STAMP)
	@$(call needs,$(TILE_FINAL_DB))
	rm -rf $(UTILIZATION)/selftest && mkdir -p $(UTILIZATION)/selftest
	STAGE_IN=$(abspath $(TILE_FINAL_DB)) STAGE_OUT=$(abspath $(UTILIZATION)/selftest) \
	  $(call layout_check,scripts/spoil_utilization.tcl) > $(UTILIZATION)/selftest/spoil.log 2>&1
	if ($(call utilization_check,tile,$(TILE),$(UTILIZATION)/selftest/spoiled.odb,$(UTILIZATION)/selftest/check.txt)); then \
	  echo "utilization check passed a tile with cells removed"; exit 1; fi
	grep -q "FAIL: utilization" $(UTILIZATION)/selftest/check.txt || { echo "utilization check failed, but not on the figure"; exit 1; }
	echo "utilization check failed the spoiled tile, as it must"

# CLOCK TREE
# Each level at SS and FF on its final database and parasitics.
CLOCK_TREE := $(CHECKS)/clock_tree
clock_check = LEVEL=$(1) DESIGN=$(2) CORNER=$(3) STAGE_IN=$(abspath $(4)) SPEF=$(abspath $(5)) \
	SDC_FUNC=$(abspath sdc/$(2).func.sdc) CLOCK_PORTS="$(6)" TILE_VIEWS=$(abspath $(TILE_VIEWS)) \
	$(call layout_check,scripts/check_clock_tree.tcl) > $(7) 2>&1; status=$$?; \
	grep -E "insertion|earliest|FAIL" $(7); exit $$status

.PHONY: check-clock-tree check-clock-tree-selftest
check-clock-tree: | $(KIT_STAMP)
	@$(call needs,$(TILE_FINAL_DB) $(TOP_FINAL_DB) $(foreach c,SS FF,$(TILE_RUN)/final/$(TILE)_$(c).spef \
	  $(TOP_RUN)/final/$(TOP)_$(c).spef $(TILE_VIEWS)/$(TILE)_$(c).lib))
	mkdir -p $(CLOCK_TREE)
	status=0; for corner in SS FF; do \
	  ($(call clock_check,tile,$(TILE),$$corner,$(TILE_FINAL_DB),$(TILE_RUN)/final/$(TILE)_$$corner.spef,clk_i,$(CLOCK_TREE)/$(TILE)_$$corner.txt)) || status=1; \
	  ($(call clock_check,top,$(TOP),$$corner,$(TOP_FINAL_DB),$(TOP_RUN)/final/$(TOP)_$$corner.spef,clk_i hclk_i,$(CLOCK_TREE)/$(TOP)_$$corner.txt)) || status=1; \
	done; exit $$status

# The check must fail on the tile with its clock port cut off from the tree.
check-clock-tree-selftest: | $(KIT_STAMP)
	@$(call needs,$(TILE_FINAL_DB) $(TILE_RUN)/final/$(TILE)_SS.spef)
	rm -rf $(CLOCK_TREE)/selftest && mkdir -p $(CLOCK_TREE)/selftest
	STAGE_IN=$(abspath $(TILE_FINAL_DB)) STAGE_OUT=$(abspath $(CLOCK_TREE)/selftest) CLOCK_PORT=clk_i \
	  $(call layout_check,scripts/spoil_clock_tree.tcl) > $(CLOCK_TREE)/selftest/spoil.log 2>&1
	if ($(call clock_check,tile,$(TILE),SS,$(CLOCK_TREE)/selftest/spoiled.odb,$(TILE_RUN)/final/$(TILE)_SS.spef,clk_i,$(CLOCK_TREE)/selftest/check.txt)); then \
	  echo "clock tree check passed a tile without a tree"; exit 1; fi
	grep -q "FAIL: .*no clk_i latest insertion figure" $(CLOCK_TREE)/selftest/check.txt || \
	  { echo "clock tree check failed, but not on the missing figure"; exit 1; }
	echo "clock tree check failed the tile without a tree, as it must"

# RESET STRUCTURE
# The block's final netlist, where the asynchronously asserted resets are.
# The tiles take a synchronous reset and have none of their own.
RESET_STRUCTURE := $(CHECKS)/reset_structure
reset_check = $(PYTHON_EXE) scripts/check_reset_structure.py $(1) --liberty $(call kit_libs,SS,$(VT_ALL)) \
	--reset-ports $(2) --test-ports test_mode_i > $(3) 2>&1; status=$$?; \
	grep -E "^reset structure|FAIL" $(3) | head -n 60; exit $$status

.PHONY: check-reset-structure check-reset-structure-selftest
check-reset-structure: | $(KIT_STAMP)
	@$(call needs,$(TOP_FINAL_NET))
	mkdir -p $(RESET_STRUCTURE)
	$(call reset_check,$(TOP_FINAL_NET),rst_ni hresetn_i,$(RESET_STRUCTURE)/$(TOP).txt)

# The check must fail on a netlist that uses a synchronized reset after one
# flop and samples it in a data flop, and pass the same with two flops.
check-reset-structure-selftest: | $(KIT_STAMP)
	mkdir -p $(RESET_STRUCTURE)/selftest
	if ($(call reset_check,tests/cases/reset_structure_bad.v,rst_ni,$(RESET_STRUCTURE)/selftest/bad.txt)); then \
	  echo "reset structure check passed a reset used after one flop"; exit 1; fi
	grep -q "FAIL: stage_q samples sync_q .*drives enable/A" $(RESET_STRUCTURE)/selftest/bad.txt && \
	  grep -q "FAIL: sample_q samples sync_q .*also comes from data_i" $(RESET_STRUCTURE)/selftest/bad.txt || \
	  { echo "reset structure check missed one of the two faults"; exit 1; }
	$(call reset_check,tests/cases/reset_structure_good.v,rst_ni,$(RESET_STRUCTURE)/selftest/good.txt)
	echo "reset structure check failed the bad netlist and passed the good one, as it must"

# INDEPENDENT STALL COUNT
# Both workload runs with tb/vperm_stall_count.sv bound into the tiles. Its count of held-off
# requesters must equal STALL_CYCLES; the sign-off bench cannot carry it, because it reads wires
# inside the tiles.
STALL_COUNT := $(CHECKS)/stall_count
STALL_FLAG  ?= held_permute_read
# $(1) RTL folder, $(2) RTL files, $(3) seed.
stall_count_simulation = $(SIM_EXE) sim --threads $(CHECK_THREADS) -I $(1) $(CELL_MODELS) $(2) tb/fakeram_256x64.v \
	tb/vperm_ref.sv tb/vperm_tb.sv tb/vperm_stall_count.sv --top vperm_tb --timescale 1ns/1ps \
	+test=workload +seed=$(3) +period_ns=0.943
# $(1) log. Passes on the bench's own verdict and the count's agreement.
stall_count_verdict = grep -E "^independent stall count|^FAIL|^BENCH" $(1) | head -n 30; \
	grep -q "^independent stall count equals STALL_CYCLES" $(1) && grep -q "^BENCH PASS" $(1) && ! grep -q "^BENCH FAIL" $(1)

.PHONY: stall-count stall-count-selftest
stall-count: $(CELL_MODELS) tb/vperm_stall_count.sv $(BLOCK_RTL)
	mkdir -p $(STALL_COUNT)
	status=0; for seed in 1 2; do \
	  $(call stall_count_simulation,rtl,$(BLOCK_RTL),$$seed) > $(STALL_COUNT)/seed$$seed.log 2>&1; \
	  ($(call stall_count_verdict,$(STALL_COUNT)/seed$$seed.log)) || status=1; \
	done; exit $$status

# The check must fail on a copy of the RTL in which one requester's flag is tied to 0. The
# permute read's, because the lane write is no longer held off in the seed 1 workload.
stall-count-selftest: $(CELL_MODELS) tb/vperm_stall_count.sv $(BLOCK_RTL)
	$(PYTHON_EXE) scripts/drop_stall_flag.py rtl $(STALL_COUNT)/selftest/rtl vperm_tile.v $(STALL_FLAG)
	$(call stall_count_simulation,$(STALL_COUNT)/selftest/rtl,$(patsubst rtl/%,$(STALL_COUNT)/selftest/rtl/%,$(BLOCK_RTL)),1) \
	  > $(STALL_COUNT)/selftest/seed1.log 2>&1; \
	if grep -q "^independent stall count equals STALL_CYCLES" $(STALL_COUNT)/selftest/seed1.log; then \
	  echo "stall count passed a tile that never reports $(STALL_FLAG)"; exit 1; fi
	! grep -m 1 "a probed wire is unknown" $(STALL_COUNT)/selftest/seed1.log || \
	  { echo "stall count cannot probe this tile, so the selftest proves nothing"; exit 1; }
	grep -m 1 "port=STALL_CYCLES independent count" $(STALL_COUNT)/selftest/seed1.log || \
	  { echo "stall count failed, but not on the comparison"; exit 1; }
	echo "stall count failed the tile without $(STALL_FLAG), as it must"
