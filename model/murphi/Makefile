# Tag engine Murphi models

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD := $(ROOT)/build/tag/murphi
RUMUR := rumur
CC := cc
THREADS := 4
LIMIT := 300

# Message model sizes: one die with every op and both resets, one die under
# power fail, two dies sharing one late unit and a lent slot, then two dies
# sharing the channel with one reset each
MESSAGE_MODELS := messages_one_die messages_power_fail messages_windows messages_core_reset messages_flash_reset
messages_one_die_SIZE := -e 's/^  DIES: .*/  DIES: 1;/' -e 's/^  POWER_FAILS: .*/  POWER_FAILS: 0;/' \
  -e 's/^  LENT_MAX: .*/  LENT_MAX: 0;/' -e 's/^  LATE_LIMIT: .*/  LATE_LIMIT: 2;/'
messages_power_fail_SIZE := -e 's/^  DIES: .*/  DIES: 1;/' -e 's/^  FLASH_RESETS: .*/  FLASH_RESETS: 0;/' \
  -e 's/^  CORE_RESETS: .*/  CORE_RESETS: 0;/' -e 's/^  LENT_MAX: .*/  LENT_MAX: 0;/'
messages_windows_SIZE := -e 's/^  ERASES0: .*/  ERASES0: 0;/' -e 's/^  FLASH_RESETS: .*/  FLASH_RESETS: 0;/' \
  -e 's/^  CORE_RESETS: .*/  CORE_RESETS: 0;/' -e 's/^  POWER_FAILS: .*/  POWER_FAILS: 0;/'
messages_core_reset_SIZE := -e 's/^  ERASES0: .*/  ERASES0: 0;/' -e 's/^  READS0: .*/  READS0: 1;/' \
  -e 's/^  READS1: .*/  READS1: 0;/' -e 's/^  FLASH_RESETS: .*/  FLASH_RESETS: 0;/' \
  -e 's/^  POWER_FAILS: .*/  POWER_FAILS: 0;/' -e 's/^  LENT_MAX: .*/  LENT_MAX: 0;/'
messages_flash_reset_SIZE := -e 's/^  ERASES0: .*/  ERASES0: 0;/' -e 's/^  READS0: .*/  READS0: 1;/' \
  -e 's/^  READS1: .*/  READS1: 0;/' -e 's/^  CORE_RESETS: .*/  CORE_RESETS: 0;/' \
  -e 's/^  POWER_FAILS: .*/  POWER_FAILS: 0;/' -e 's/^  LENT_MAX: .*/  LENT_MAX: 0;/'

# Cycle model sizes: one program tag, and two program tags so that a PROGRAM can arrive while a FLUSH runs
tag_cycles_flush_SIZE := -e 's/^  TAGS: .*/  TAGS: 3;/' -e 's/^  PROGRAMS: .*/  PROGRAMS: 2;/' \
  -e 's/^  READS: .*/  READS: 1;/' -e 's/^  LENT_MAX: .*/  LENT_MAX: 0;/'

MODELS := $(MESSAGE_MODELS) tag_cycles tag_cycles_flush

.PHONY: model clean
model: $(addprefix $(BUILD)/,$(addsuffix .ok,$(MODELS)))

$(BUILD)/%.m: tag_messages.m
	mkdir -p $(BUILD)
	sed $($*_SIZE) $< > $@

$(BUILD)/tag_cycles.m: tag_cycles.m
	mkdir -p $(BUILD)
	cp $< $@

$(BUILD)/tag_cycles_flush.m: tag_cycles.m
	mkdir -p $(BUILD)
	sed $(tag_cycles_flush_SIZE) $< > $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --deadlock-detection off --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# Fail on any error, on a time-out and on a run that never reports its result
$(BUILD)/%.ok: $(BUILD)/%
	@echo "checking $*"
	@rm -f $@
	@timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	  grep -A2 '^State Space Explored' $(BUILD)/$*.log | tail -1; \
	  if [ $$status -eq 124 ]; then echo "$*: timed out after $(LIMIT) s"; exit 1; fi; \
	  if ! grep -q 'No error found' $(BUILD)/$*.log; then \
	    grep -A3 'error trace for' $(BUILD)/$*.log; echo "$*: FAILED"; exit 1; fi
	@echo "$*: no error found"
	@touch $@

clean:
	rm -rf $(BUILD)

# Planted faults: each copy must fail, or the check that should catch it is dead
FAULTS := slot_twice slot_lost resume_dropped resume_ignored late_kept budget_ignored deadline_ignored \
  flush_stop_resolves flush_stop_any
slot_twice_SIZE := $(messages_one_die_SIZE) -e 's/c.op = PROGRAM & (c.state = QUEUED | !engine\[d\].data_done)/c.op = PROGRAM/'
slot_lost_SIZE := $(messages_one_die_SIZE) -e 's/c.op = PROGRAM & (c.state = QUEUED | !engine\[d\].data_done)/c.op = PROGRAM \& c.state = ACTIVE \& !engine[d].data_done/'
resume_dropped_SIZE := $(messages_power_fail_SIZE) -e 's/if e.next < engine\[d\].context\[t\].first then/if e.next <= engine[d].context[t].first then/'
resume_ignored_SIZE := $(messages_power_fail_SIZE) -e 's/engine\[d\].context\[t\].first := e.next;/engine[d].context[t].first := 0;/'
late_kept_SIZE := $(messages_one_die_SIZE) -e 's/^    end_late(d);$$//'
budget_ignored_SIZE := $(messages_windows_SIZE) -e 's/!engine\[d\].late & late_count + lent < LATE_LIMIT$$/!engine[d].late/'
deadline_ignored_SIZE := $(messages_one_die_SIZE) -e 's/(!engine\[d\].late | engine\[d\].expired)/true/'
flush_stop_resolves_SIZE := $(messages_one_die_SIZE) \
  -e 's/-- Stopped by preempt: the chained program stays pending/program_resolved(d, engine[d].chain_tag, false); engine[d].chain := false;/'
flush_stop_any_SIZE := $(messages_one_die_SIZE) -e 's/(engine\[d\].active_op = FLUSH \& engine\[d\].flush_read \& !pf_quiesce/(engine[d].active_op = FLUSH \& !pf_quiesce/'

CYCLE_FAULTS := cycle_expired_kept cycle_resume_dropped cycle_flush_stop_any
cycle_expired_kept_SIZE := -e '/^procedure [a-z]*_late/,/^end;/{/late_expired := false;/d}'
cycle_resume_dropped_SIZE := -e 's/assert e.next >= job_context.first/assert e.next > job_context.first/'
cycle_flush_stop_any_SIZE := $(tag_cycles_flush_SIZE) -e 's/die_preempt := die_busy \& (die_op = READ | (die_op = FLUSH \& die_flush_read))/die_preempt := die_busy \& (die_op = READ | die_op = FLUSH)/'

.PHONY: faults
faults: $(addprefix $(BUILD)/fault_,$(addsuffix .caught,$(FAULTS) $(CYCLE_FAULTS)))

$(addprefix $(BUILD)/fault_,$(addsuffix .m,$(CYCLE_FAULTS))): $(BUILD)/fault_%.m: tag_cycles.m
	mkdir -p $(BUILD)
	sed $($*_SIZE) $< > $@
	@if cmp -s $< $@; then echo "fault $* not planted"; exit 1; fi

$(BUILD)/fault_%.m: tag_messages.m
	mkdir -p $(BUILD)
	sed $($*_SIZE) $< > $@
	@if cmp -s $< $@; then echo "fault $* not planted"; exit 1; fi

$(BUILD)/fault_%.caught: $(BUILD)/fault_%
	@echo "planting $*"
	@rm -f $@
	@timeout $(LIMIT) $< > $(BUILD)/fault_$*.log 2>&1; \
	  if grep -q 'No error found' $(BUILD)/fault_$*.log; then echo "fault $*: not caught"; exit 1; fi; \
	  if ! grep -q 'error trace for' $(BUILD)/fault_$*.log; then echo "fault $*: no result"; exit 1; fi
	@grep -A2 'error trace for' $(BUILD)/fault_$*.log | tail -1 | sed 's/^[[:space:]]*/fault $*: caught by /'
	@touch $@
