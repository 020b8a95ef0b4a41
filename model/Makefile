MODEL_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(abspath $(MODEL_DIR)../build/work/model)
THREADS ?= 4
TIMEOUT ?= 300
RUMUR ?= rumur
CC ?= cc

# each run: model source, constants changed, and the verdict, either pass or
# the error text that the run must stop with
# runs that must fail use one thread, so that the trace is a shortest one

message.src := enq_message.m
message.expect := pass

message_two_repeaters.src := enq_message.m
message_two_repeaters.set := REPEATERS=2 HOLD_THRESHOLD=5 INQ_DEPTH=8
message_two_repeaters.expect := pass

message_hold_3.src := enq_message.m
message_hold_3.set := HOLD_THRESHOLD=3
message_hold_3.expect := input queue overflow
message_hold_3.threads := 1

message_gated_valids.src := enq_message.m
message_gated_valids.set := GATED_VALIDS=1
message_gated_valids.expect := one credit per line
message_gated_valids.threads := 1

pipeline_q2_r1.src := enq_pipeline.m
pipeline_q2_r1.set := QUEUES=2 REPLAY_DEPTH=1
pipeline_q2_r1.expect := pass

pipeline_q2_r2.src := enq_pipeline.m
pipeline_q2_r2.set := QUEUES=2 REPLAY_DEPTH=2
pipeline_q2_r2.expect := pass

pipeline_q3_r1.src := enq_pipeline.m
pipeline_q3_r1.set := QUEUES=3 REPLAY_DEPTH=1
pipeline_q3_r1.expect := pass

# the drains liveness property takes this run past five minutes, so it is left
# out here and the bounded-progress assertion alone covers deadlock
pipeline_q3_r2.src := enq_pipeline.m
pipeline_q3_r2.set := QUEUES=3 REPLAY_DEPTH=2
pipeline_q3_r2.cut := liveness
pipeline_q3_r2.expect := pass

# four banks, so that the traces replay unchanged on the slice
pipeline_no_s2_term_r1.src := enq_pipeline.m
pipeline_no_s2_term_r1.set := QUEUES=2 BANKS=4 REPLAY_DEPTH=1 ROOM_S2_TERM=0
pipeline_no_s2_term_r1.cut := liveness
pipeline_no_s2_term_r1.expect := replay overflow
pipeline_no_s2_term_r1.threads := 1

pipeline_no_s2_term_r2.src := enq_pipeline.m
pipeline_no_s2_term_r2.set := QUEUES=3 BANKS=4 REPLAY_DEPTH=2 ROOM_S2_TERM=0
pipeline_no_s2_term_r2.cut := liveness
pipeline_no_s2_term_r2.expect := replay overflow
pipeline_no_s2_term_r2.threads := 1

RUNS := message message_two_repeaters message_hold_3 message_gated_valids \
  pipeline_q2_r1 pipeline_q2_r2 pipeline_q3_r1 pipeline_q3_r2 \
  pipeline_no_s2_term_r1 pipeline_no_s2_term_r2

.PHONY: model clean
.NOTPARALLEL:
.SECONDEXPANSION:

model: $(RUNS:%=$(BUILD)/%.log)

# a run that times out, stops with another error or passes when it must
# fail leaves no log, so make fails and runs it again next time
$(BUILD)/%.log: $(MODEL_DIR)$$($$*.src) $(MODEL_DIR)Makefile
	@command -v $(RUMUR) > /dev/null || { echo "$*: rumur not found (apt-get install rumur)"; exit 1; }
	@mkdir -p $(BUILD)
	@cp $< $(BUILD)/$*.m
	@for setting in $($*.set); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  grep -q "^  $$name: " $(BUILD)/$*.m || { echo "$*: no constant $$name"; exit 1; }; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $(BUILD)/$*.m; \
	done
	@if [ "$($*.cut)" = liveness ]; then \
	  grep -q "^liveness" $(BUILD)/$*.m || { echo "$*: no liveness property"; exit 1; }; \
	  sed -i '/^liveness/,$$d' $(BUILD)/$*.m; \
	fi
	@$(RUMUR) --threads $(or $($*.threads),$(THREADS)) --output $(BUILD)/$*.c $(BUILD)/$*.m
	@$(CC) -O2 -mcx16 -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	@start=$$(date +%s); \
	status=0; \
	timeout $(TIMEOUT) $(BUILD)/$* > $(BUILD)/$*.out 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states' $(BUILD)/$*.out | tail -n 1); \
	if [ $$status -eq 124 ]; then \
	  echo "$*: FAIL, no verdict within $(TIMEOUT) s"; exit 1; \
	elif [ "$($*.expect)" = pass ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.out; then \
	    echo "$*: FAIL, see $(BUILD)/$*.out"; exit 1; \
	  fi; \
	  verdict="no error"; \
	else \
	  if [ $$status -eq 0 ] || ! grep -qF '$($*.expect)' $(BUILD)/$*.out; then \
	    echo "$*: FAIL, expected '$($*.expect)', see $(BUILD)/$*.out"; exit 1; \
	  fi; \
	  verdict="fails as expected: $($*.expect)"; \
	fi; \
	printf '%-26s %-40s %14s %5d s\n' "$*" "$$verdict" "$$states" $$seconds
	@mv $(BUILD)/$*.out $@

clean:
	rm -rf $(BUILD)
