MODEL_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(abspath $(MODEL_DIR)../build/work/model)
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

pipeline_2q_1r.src := enq_pipeline.m
pipeline_2q_1r.set := QUEUES=2 REPLAY_DEPTH=1
pipeline_2q_1r.expect := pass

pipeline_2q_2r.src := enq_pipeline.m
pipeline_2q_2r.set := QUEUES=2 REPLAY_DEPTH=2
pipeline_2q_2r.expect := pass

pipeline_3q_1r.src := enq_pipeline.m
pipeline_3q_1r.set := QUEUES=3 REPLAY_DEPTH=1
pipeline_3q_1r.expect := pass

# the drains liveness property takes this run past five minutes, so it is left
# out here and the bounded-progress assertion alone covers deadlock
pipeline_3q_2r.src := enq_pipeline.m
pipeline_3q_2r.set := QUEUES=3 REPLAY_DEPTH=2
pipeline_3q_2r.cut := liveness
pipeline_3q_2r.expect := pass

pipeline_2q_2r_4b.src := enq_pipeline.m
pipeline_2q_2r_4b.set := QUEUES=2 BANKS=4 REPLAY_DEPTH=2
pipeline_2q_2r_4b.expect := pass

pipeline_freed_alone.src := enq_pipeline.m
pipeline_freed_alone.set := QUEUES=2 BANKS=4 REPLAY_DEPTH=2 ROOM_FREED_ALONE=1
pipeline_freed_alone.expect := pass

# Three queues, since a loser that waits only for the head before it in its queue
# is written with it. Depth 1 fails on four banks, so that its trace replays
# unchanged on the slice, and depth 2 needs two banks to fail within the time.
pipeline_no_s2_term_1r.src := enq_pipeline.m
pipeline_no_s2_term_1r.set := QUEUES=3 BANKS=4 REPLAY_DEPTH=1 ROOM_S2_TERM=0
pipeline_no_s2_term_1r.cut := liveness
pipeline_no_s2_term_1r.expect := replay overflow
pipeline_no_s2_term_1r.threads := 1

pipeline_no_s2_term_2r.src := enq_pipeline.m
pipeline_no_s2_term_2r.set := QUEUES=3 BANKS=2 REPLAY_DEPTH=2 ROOM_S2_TERM=0
pipeline_no_s2_term_2r.cut := liveness
pipeline_no_s2_term_2r.expect := replay overflow
pipeline_no_s2_term_2r.threads := 1

# replay ahead of the drain read lets the read lose its bank cycle after cycle
pipeline_drain_losses.src := enq_pipeline.m
pipeline_drain_losses.set := QUEUES=3 BANKS=4 REPLAY_DEPTH=2 DRAIN_LOSS_CHECK=1
pipeline_drain_losses.cut := liveness
pipeline_drain_losses.expect := drain read lost its bank twice
pipeline_drain_losses.threads := 1

pipeline_drain_holdover.src := enq_pipeline.m
pipeline_drain_holdover.set := QUEUES=2 REPLAY_DEPTH=2 DRAIN_HOLDOVER=1 DRAIN_LOSS_CHECK=1
pipeline_drain_holdover.expect := pass

# the slice's own rule set: held-over drain read, room counting heads alone on their bank
pipeline_slice_rules.src := enq_pipeline.m
pipeline_slice_rules.set := QUEUES=2 BANKS=4 REPLAY_DEPTH=2 DRAIN_HOLDOVER=1 ROOM_FREED_ALONE=1 DRAIN_LOSS_CHECK=1
pipeline_slice_rules.expect := pass

RUNS := message message_two_repeaters message_hold_3 message_gated_valids \
  pipeline_2q_1r pipeline_2q_2r pipeline_3q_1r pipeline_3q_2r pipeline_2q_2r_4b \
  pipeline_freed_alone \
  pipeline_no_s2_term_1r pipeline_no_s2_term_2r \
  pipeline_drain_losses pipeline_drain_holdover pipeline_slice_rules

.PHONY: model clean
.NOTPARALLEL:
.SECONDEXPANSION:

model: $(RUNS:%=$(MODEL_BUILD)/%.log)

# a run that times out, stops with another error or passes when it must
# fail leaves no log, so make fails and runs it again next time
$(MODEL_BUILD)/%.log: $(MODEL_DIR)$$($$*.src) $(MODEL_DIR)Makefile
	@command -v $(RUMUR) > /dev/null || { echo "$*: rumur not found (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@cp $< $(MODEL_BUILD)/$*.m
	@for setting in $($*.set); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  grep -q "^  $$name: " $(MODEL_BUILD)/$*.m || { echo "$*: no constant $$name"; exit 1; }; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $(MODEL_BUILD)/$*.m; \
	done
	@if [ "$($*.cut)" = liveness ]; then \
	  grep -q "^liveness" $(MODEL_BUILD)/$*.m || { echo "$*: no liveness property"; exit 1; }; \
	  sed -i '/^liveness/,$$d' $(MODEL_BUILD)/$*.m; \
	fi
	@$(RUMUR) --threads $(or $($*.threads),$(THREADS)) --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	@$(CC) -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@start=$$(date +%s); \
	status=0; \
	timeout $(TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.out 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states' $(MODEL_BUILD)/$*.out | tail -n 1); \
	if [ $$status -eq 124 ]; then \
	  echo "$*: FAIL, no verdict within $(TIMEOUT) s"; exit 1; \
	elif [ "$($*.expect)" = pass ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.out; then \
	    echo "$*: FAIL, see $(MODEL_BUILD)/$*.out"; exit 1; \
	  fi; \
	  verdict="no error"; \
	else \
	  if [ $$status -eq 0 ] || ! grep -qF '$($*.expect)' $(MODEL_BUILD)/$*.out; then \
	    echo "$*: FAIL, expected '$($*.expect)', see $(MODEL_BUILD)/$*.out"; exit 1; \
	  fi; \
	  verdict="fails as expected: $($*.expect)"; \
	fi; \
	printf '%-24s %-50s %14s %5d s\n' "$*" "$$verdict" "$$states" $$seconds
	@mv $(MODEL_BUILD)/$*.out $@

clean:
	rm -rf $(MODEL_BUILD)
