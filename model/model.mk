# Murphi models of the barrier messages and the bank pipeline, run outside CI

MODEL_SOURCE := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODELS := barrier_protocol bank_pipeline

RUMUR ?= rumur
RUMUR_FLAGS := --threads 4 --deadlock-detection stuck --colour off
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16
MODEL_TIMEOUT := 300

.PHONY: model model-selftest
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

model: $(MODELS:%=$(MODEL_BUILD)/%.pass)

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	mkdir -p $(@D)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# A run that times out, crashes or finds an error leaves no .pass file.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -n 40 $(MODEL_BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	grep -A 2 'State Space Explored' $(MODEL_BUILD)/$*.log | tail -n 1 > $@
	cat $@

# Mutants
#
# Each model must fail on a copy with one rule broken: the barrier model loses the
# second completion of a double, and the pipeline forwards on a gap of 2 only, so a
# turn three cycles behind the previous one to its index reads stale data.

MUTANT_barrier_protocol := s/^      if current = mask then$$/      if false then/
EXPECT_barrier_protocol := invariant "no completion missed" failed
MUTANT_bank_pipeline := s/read.forward := (since_read = 2 | since_read = 3)/read.forward := (since_read = 2)/
EXPECT_bank_pipeline := differs from the reference|returned stale data

model-selftest: $(MODELS:%=$(MODEL_BUILD)/%_mutant.caught)

$(MODEL_BUILD)/%_mutant.caught: $(MODEL_SOURCE)/%.m
	mkdir -p $(@D)
	rm -f $@
	sed '$(MUTANT_$*)' $< > $(MODEL_BUILD)/$*_mutant.m
	! cmp -s $< $(MODEL_BUILD)/$*_mutant.m
	$(RUMUR) $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$*_mutant.c $(MODEL_BUILD)/$*_mutant.m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$*_mutant.verifier $(MODEL_BUILD)/$*_mutant.c -lpthread
	status=0; timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$*_mutant.verifier > $(MODEL_BUILD)/$*_mutant.log 2>&1 || status=$$?; \
	  test $$status -eq 1
	grep -E -q '$(EXPECT_$*)' $(MODEL_BUILD)/$*_mutant.log
	grep -E -m 1 '$(EXPECT_$*)' $(MODEL_BUILD)/$*_mutant.log > $@
	cat $@
