SYNTH_EXE  ?= gatesyn
LAYOUT_EXE ?= laypnr
SIM_EXE    ?= poppy
EQUIV_EXE  ?= eqcheck
SIGNOFF_TCL_DIR ?= /opt/signoff

# SYNTHESIS
# tools/synth.tcl takes its settings from the environment (see Makefile).
synthesize = $(SYNTH_EXE) --run-record $(1)/run_record.json tools/synth.tcl > $(1)/synth.log 2>&1

# LAYOUT
# $(1) script, $(2) log file. The run ends non-zero on a Tcl error.
layout = $(LAYOUT_EXE) -no_init -no_splash -threads $(LAYOUT_THREADS) -exit -log $(2) $(1) > /dev/null 2>&1 || \
	{ tail -n 30 $(2); exit 1; }

# Same, for checks whose verdict is printed to the terminal.
layout_check = $(LAYOUT_EXE) -no_init -no_splash -threads 1 -exit $(1)

# ECO HOOKS
# The ECO stages' repair on extracted parasitics and mending of leftover
# markers, with the router's own commands.
TILE_ECO_HOOK := tools/tile_eco_repair.tcl
TOP_ECO_HOOK  := tools/top_eco_repair.tcl

# EQUIVALENCE
# $(1) RTL files, $(2) netlist, $(3) run folder (real path), $(4) stages folder.
# Scan outputs are taken off both sides and scan_en_i is held low, because
# the RTL has no scan and the chains are stitched after global placement.
# The permute read window has five entries, and its head pointers index
# past the end where the entry is unused, so the reference has an x there
# (vperm_prefetch.v, named in ref.findings). With golden_x free the search
# ran out of its 900 s budget on the tile of 0bfcd75; with dont_care the
# proof took 20 s.
define equivalence
rm -rf $(3) && mkdir -p $(3)/in && \
cp $(2) $(3)/in/netlist.v && cp -r $(4) $(3)/in/stages && \
$(SYNTH_EXE) ref --top $(TILE) $(foreach f,$(TILE_LIBS_SS),--lib $(f)) --lib $(KIT)/lib/fakeram_256x64.lib \
	--remove-port scan_out_o -I rtl -o $(3)/in/ref.v --findings $(3)/in/ref.findings $(1) > $(3)/ref.log 2>&1 && \
python3 scripts/drop_output.py $(3)/in/netlist.v scan_out_o && \
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(TILE)'"; \
  echo "verilog_design2_top: '$(TILE)'"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach f,$(TILE_LIBS_SS) $(KIT)/lib/fakeram_256x64.lib,'$(abspath $(f))'))]"; \
  echo "mode: replace"; \
  echo "golden_x: dont_care"; \
  echo "coarse_cells: true"; \
  echo "clock: ['clk_i']"; \
  echo "constants: {scan_en_i: 0}"; \
  echo "hints: ['in/stages']"; \
  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'equiv.log'"; } > $(3)/job.yaml && \
cd $(3) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; status=$$?; \
tail -n 5 $(3)/run.log; \
if [ $$status -ne 0 ]; then echo "equivalence: exit $$status (only 0 passes)"; exit 1; fi
endef

# SIMULATION
# $(1) file list, $(2) testbench top, $(3) seed.
simulate = $(SIM_EXE) sim -f $(1) --top $(2) --seed $(3)

# VERSIONS
tool_versions = for t in $(SYNTH_EXE) $(LAYOUT_EXE) $(SIM_EXE) $(EQUIV_EXE); do $$t --version | head -n 1; done

comma := ,
empty :=
space := $(empty) $(empty)
