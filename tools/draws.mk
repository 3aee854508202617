# WORKLOAD DRAWS
# The sustained workload over many register draws, with tests/cases/stall_breakdown.sv bound into
# the tiles, and a table of bank_stall_pct and of the requesters held in the stall cycles. Each run
# writes its exit status as the last line of its log, and the table fails on any draw that did not
# end with BENCH PASS and a complete set of workload lines, and on any draw at or over 2%.
ifndef CELL_MODELS
$(error tools/draws.mk uses the cell models of tools/checks.mk, which must be included first)
endif

# Seeds 1 to 120, and three seeds whose draws read over 2% on the arbiter of 7426720, found by
# drawing the pool and the first instructions of every 32-bit seed as the bench draws them.
DRAW_SEEDS   ?= $(shell seq 1 120) 86844 241144 260708
DRAW_JOBS    ?= 3
DRAW_THREADS ?= 4
DRAW_TIMEOUT ?= 900
DRAW_RTL     ?= rtl
DRAW_TB      ?= tb
DRAWS        ?= $(CHECKS)/workload_draws
DRAW_LABEL   ?= $(DRAW_RTL) of $(shell git describe --always --dirty 2>/dev/null)
DRAW_PROBE   := tests/cases/stall_breakdown.sv

draw_files = $(patsubst rtl/%,$(DRAW_RTL)/%,$(BLOCK_RTL))
# $(1) seed.
draw_simulation = timeout $(DRAW_TIMEOUT) $(SIM_EXE) sim --threads $(DRAW_THREADS) --build-threads $(DRAW_THREADS) \
	-I $(DRAW_RTL) $(CELL_MODELS) $(draw_files) $(DRAW_TB)/fakeram_256x64.v $(DRAW_TB)/vperm_ref.sv \
	$(DRAW_TB)/vperm_tb.sv $(DRAW_PROBE) --top vperm_tb --timescale 1ns/1ps +test=workload +seed=$(1) +period_ns=0.943
draw_table = $(PYTHON_EXE) scripts/workload_draws.py

.PHONY: workload-draws workload-draws-runs workload-draws-selftest
workload-draws: $(CELL_MODELS) $(DRAW_PROBE) scripts/workload_draws.py
	rm -rf $(DRAWS) && mkdir -p $(DRAWS)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(DRAW_JOBS) workload-draws-runs
	$(draw_table) --seeds "$(DRAW_SEEDS)" --label "$(DRAW_LABEL)" --out $(DRAWS)/table.txt $(DRAWS)

workload-draws-runs: $(foreach seed,$(DRAW_SEEDS),$(DRAWS)/seed$(seed).log)

$(DRAWS)/seed%.log:
	mkdir -p $(@D)
	$(call draw_simulation,$*) > $@.run 2>&1; echo "draw exit $$?" >> $@.run; mv $@.run $@
	@grep -E "^FIGURE bank_stall_pct|^BENCH|^draw exit" $@ | sed 's/^/seed $*: /' || true

# The table must fail on a missing log, on a log cut short before its FIGURE line, on one without
# that line or without BENCH PASS, on a nonzero exit and on a breakdown that disagrees with
# STALL_CYCLES, each made from the first draw's log, and on that log under a goal of 0.001%, and
# must pass that log untouched.
DRAW_SELFTEST := $(DRAWS)/selftest
DRAW_FIRST    := $(firstword $(DRAW_SEEDS))
DRAW_CASES    := "missing:no log" "truncated:0 exit status lines" "no_figure:0 FIGURE bank_stall_pct lines" \
	"no_pass:no BENCH PASS" "crashed:the simulation exited with 1" "disagree:the breakdown counted 99999 stall" \
	"over:bank_stall_pct [0-9.]* at or over 0.001%"

workload-draws-selftest: scripts/workload_draws.py
	@$(call needs,$(DRAWS)/seed$(DRAW_FIRST).log)
	rm -rf $(DRAW_SELFTEST) && mkdir -p $(addprefix $(DRAW_SELFTEST)/,good missing truncated no_figure no_pass crashed disagree over)
	good=$(DRAWS)/seed$(DRAW_FIRST).log; log=seed$(DRAW_FIRST).log; \
	cp $$good $(DRAW_SELFTEST)/good/$$log; \
	sed '/^FIGURE bank_stall_pct/,$$d' $$good > $(DRAW_SELFTEST)/truncated/$$log; \
	sed '/^FIGURE bank_stall_pct/d' $$good > $(DRAW_SELFTEST)/no_figure/$$log; \
	sed '/^BENCH PASS$$/d' $$good > $(DRAW_SELFTEST)/no_pass/$$log; \
	sed 's/^draw exit 0$$/draw exit 1/' $$good > $(DRAW_SELFTEST)/crashed/$$log; \
	sed 's/^\(stall breakdown: [0-9]* counted cycles, \)[0-9]*/\199999/' $$good > $(DRAW_SELFTEST)/disagree/$$log; \
	cp $$good $(DRAW_SELFTEST)/over/$$log
	$(draw_table) --seeds $(DRAW_FIRST) $(DRAW_SELFTEST)/good > $(DRAW_SELFTEST)/good.txt 2>&1 || \
	  { grep "^FAIL" $(DRAW_SELFTEST)/good.txt; echo "workload draws table failed the untouched log"; exit 1; }
	status=0; for case in $(DRAW_CASES); do \
	  folder=$${case%%:*}; expected=$${case#*:}; \
	  limit=2; [ $$folder = over ] && limit=0.001; \
	  if $(draw_table) --seeds $(DRAW_FIRST) --limit $$limit $(DRAW_SELFTEST)/$$folder > $(DRAW_SELFTEST)/$$folder.txt 2>&1; then \
	    echo "workload draws table passed the $$folder case"; status=1; \
	  elif grep "^FAIL: .*seed$(DRAW_FIRST).log: $$expected" $(DRAW_SELFTEST)/$$folder.txt; then :; \
	  else echo "workload draws table failed the $$folder case, but not on: $$expected"; status=1; fi; \
	done; \
	[ $$status -eq 0 ] && echo "workload draws table failed every bad case and passed the untouched log, as it must"
