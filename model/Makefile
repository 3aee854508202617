OUT ?= ../build/model
THREADS ?= 2

RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16

CHAINING_FAULTS := 1 2 3 4
SCOREBOARD_FAULTS := 1 2 4 5 6 7

.PHONY: model model-faults clean
.SECONDARY:

model: $(OUT)/chaining.log $(OUT)/scoreboard.log

model-faults: $(foreach f,$(CHAINING_FAULTS),$(OUT)/chaining_fault$(f).log) \
              $(foreach f,$(SCOREBOARD_FAULTS),$(OUT)/scoreboard_fault$(f).log) \
              $(OUT)/scoreboard_r6a.log $(OUT)/scoreboard_r6b.log \
              $(OUT)/scoreboard_r21a.log $(OUT)/scoreboard_r21b.log $(OUT)/scoreboard_fault3.clean

# CHECKERS

$(OUT)/%.m: %.m | $(OUT)
	cp $< $@

$(OUT)/%_fault1.m: %.m | $(OUT)
	sed 's/^  FAULT : 0;/  FAULT : 1;/' $< > $@
$(OUT)/%_fault2.m: %.m | $(OUT)
	sed 's/^  FAULT : 0;/  FAULT : 2;/' $< > $@
$(OUT)/%_fault3.m: %.m | $(OUT)
	sed 's/^  FAULT : 0;/  FAULT : 3;/' $< > $@
$(OUT)/%_fault4.m: %.m | $(OUT)
	sed 's/^  FAULT : 0;/  FAULT : 4;/' $< > $@
$(OUT)/%_fault5.m: %.m | $(OUT)
	sed 's/^  FAULT : 0;/  FAULT : 5;/' $< > $@
$(OUT)/%_fault6.m: %.m | $(OUT)
	sed 's/^  FAULT : 0;/  FAULT : 6;/' $< > $@
$(OUT)/%_fault7.m: %.m | $(OUT)
	sed 's/^  FAULT : 0;/  FAULT : 7;/' $< > $@

# R6 sequences with their rule removed
$(OUT)/scoreboard_r6a.m: scoreboard.m | $(OUT)
	sed -e 's/^  FAULT : 0;/  FAULT : 1;/' -e 's/^  PROGRAM : 0;/  PROGRAM : 1;/' $< > $@
$(OUT)/scoreboard_r6b.m: scoreboard.m | $(OUT)
	sed -e 's/^  FAULT : 0;/  FAULT : 2;/' -e 's/^  PROGRAM : 0;/  PROGRAM : 2;/' $< > $@

# R21 sequences with their rule removed
$(OUT)/scoreboard_r21a.m: scoreboard.m | $(OUT)
	sed -e 's/^  FAULT : 0;/  FAULT : 6;/' -e 's/^  PROGRAM : 0;/  PROGRAM : 3;/' $< > $@
$(OUT)/scoreboard_r21b.m: scoreboard.m | $(OUT)
	sed -e 's/^  FAULT : 0;/  FAULT : 7;/' -e 's/^  PROGRAM : 0;/  PROGRAM : 4;/' $< > $@

$(OUT)/%.c: $(OUT)/%.m
	grep -q '^  FAULT : ' $<
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(OUT)/%.bin: $(OUT)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# RUNS

$(OUT)/chaining.log $(OUT)/scoreboard.log: $(OUT)/%.log: $(OUT)/%.bin
	/usr/bin/time -f 'elapsed %e s' timeout 300 $< > $@.tmp 2>&1 || { tail -40 $@.tmp; exit 1; }
	grep -q '^	No error found' $@.tmp
	mv $@.tmp $@
	grep -E 'states,|elapsed' $@

# Each broken variant must be refuted, so only a reported error passes.
$(OUT)/%.log: $(OUT)/%.bin
	/usr/bin/time -f 'elapsed %e s' timeout 300 $< > $@.tmp 2>&1; test $$? -ne 124
	grep -q -E 'failed|[Dd]eadlock' $@.tmp || { echo "$*: the broken variant was not refuted"; exit 1; }
	mv $@.tmp $@
	grep -E -m1 'failed|[Dd]eadlock' $@

# In-order read return hides this variant, so the run must come out clean.
$(OUT)/scoreboard_fault3.clean: $(OUT)/scoreboard_fault3.bin
	/usr/bin/time -f 'elapsed %e s' timeout 300 $< > $@.tmp 2>&1
	grep -q '^	No error found' $@.tmp
	mv $@.tmp $@
	grep -E 'states,|elapsed' $@

$(OUT):
	mkdir -p $@

clean:
	rm -f $(OUT)/*.m $(OUT)/*.c $(OUT)/*.bin $(OUT)/*.log $(OUT)/*.tmp
