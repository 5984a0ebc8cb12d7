BUILD := ../build/model
RUMUR := rumur
CC := cc
CFLAGS := -O2 -mcx16
THREADS := 4
TIMEOUT := 300

# Every rule of the message model makes progress once the host stops, so a
# stuck state is a lost slot. The pipeline model clocks every state and checks
# progress itself.
RUMUR_FLAGS_messages := --deadlock-detection stuck
RUMUR_FLAGS_pipeline := --deadlock-detection off

.PHONY: all selftest clean
.PRECIOUS: $(BUILD)/%.c $(BUILD)/%

all: $(BUILD)/messages.log $(BUILD)/pipeline.log

$(BUILD) $(BUILD)/mutants:
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) $(RUMUR_FLAGS_$*) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# The log is kept only for a run that ends with no error. A time-out exits
# with 124 and counts as a failure.
$(BUILD)/%.log: $(BUILD)/%
	rm -f $@
	/usr/bin/time -f "elapsed %e s" timeout $(TIMEOUT) $< > $@.run 2>&1; \
	status=$$?; tail -n 8 $@.run; \
	if [ $$status -eq 0 ] && grep -q "No error found" $@.run; then mv $@.run $@; \
	else echo "$*: model failed or did not finish (exit $$status)"; exit 1; fi

# MUTANTS
# Each edit removes one rule of the design. The model must report an error
# for every one, otherwise a check has gone blind.
define expect_error
	sed -e '$(3)' $(1).m > $(BUILD)/mutants/$(2).m
	! cmp -s $(1).m $(BUILD)/mutants/$(2).m
	$(RUMUR) --threads $(THREADS) $(RUMUR_FLAGS_$(1)) --output $(BUILD)/mutants/$(2).c $(BUILD)/mutants/$(2).m
	$(CC) $(CFLAGS) -o $(BUILD)/mutants/$(2) $(BUILD)/mutants/$(2).c -lpthread
	timeout $(TIMEOUT) $(BUILD)/mutants/$(2) > $(BUILD)/mutants/$(2).log 2>&1; test $$? -eq 1
	grep -q "error(s) found" $(BUILD)/mutants/$(2).log
	grep -m 1 -A 2 "error trace for" $(BUILD)/mutants/$(2).log | tail -n 1
endef

selftest: | $(BUILD)/mutants
	$(call expect_error,messages,no-drain-forward,s/if drain.busy & drain.slot = tail then/if false then/)
	$(call expect_error,messages,flush-ignores-held-command,s/flight\[i\].stage = QUEUED & flight\[i\].beforeReset end/flight[i].stage = QUEUED \& false end/)
	$(call expect_error,messages,no-discard,s/zones\[z\].discard := zones\[z\].outstanding - 1;/zones[z].discard := 0;/)
	$(call expect_error,messages,recovery-ignores-drain,s/^  recovering & !drain.busy$$/  recovering/)
	$(call expect_error,pipeline,no-insert-bypass,s/if pipe\[0\].valid & pipe\[0\].kind = WRITE/if false/)
	$(call expect_error,pipeline,no-zone-bypass,s/if pipe\[2\].valid & pipe\[2\].zone = z then/if false then/)
	$(call expect_error,pipeline,no-young-stall,s/if window\[z\].head = NONE | window\[z\].headYoung then/if window[z].head = NONE then/)
	$(call expect_error,pipeline,no-half-write,s/      bitmap\[s\] := take.mask;/      bitmap[s] := false;/)
	$(call expect_error,pipeline,reset-checks-count-only,s/if !d.seenHead & !d.seenOut & !d.seenDiscard & e.early = NONE then/if !d.seenOut \& e.early = NONE then/)
	$(call expect_error,pipeline,no-busy-overlay,s/  if pipe\[0\].valid & pipe\[0\].zone = z then/  if false then/)

clean:
	rm -rf $(BUILD)
