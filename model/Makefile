# Catfish-SF protocol models

BUILD   ?= $(abspath $(CURDIR)/../build/model)
THREADS ?= 2
LIMIT   ?= 300
CHECK   := BUILD=$(BUILD) THREADS=$(THREADS) LIMIT=$(LIMIT) ./check.sh

.PHONY: all messages pipeline faults clean

all: messages pipeline

# message model: two cores with two requests each, then three cores with one
messages:
	$(CHECK) messages sf_messages.m pass
	$(CHECK) messages_three_cores sf_messages.m pass CORES=3 OUTSTANDING=1

# pipeline model: overlapped lookups, recoveries, credit stalls, corrections
pipeline:
	$(CHECK) pipeline sf_pipeline.m pass
	$(CHECK) pipeline_errors sf_pipeline.m pass \
	  WAYS=1 QUEUE_DEPTH=3 UNCORRECTABLE_WAYS=2
	$(CHECK) pipeline_credits sf_pipeline.m pass \
	  WAYS=1 QUEUE_DEPTH=3 COMMAND_CREDITS=1 TRACKER_CREDITS=1 CORRECTABLE_WAYS=1 UNCORRECTABLE_WAYS=2
	$(CHECK) pipeline_correction sf_pipeline.m pass \
	  COMMAND_CREDITS=1 TRACKER_CREDITS=1 CORRECTABLE_WAYS=1

# weakened variants, each of which must stop on its counterexample
faults:
	$(CHECK) fault_release_before_notice sf_messages.m \
	  "before its RecallNotice was accepted" FAULT=1
	$(CHECK) fault_release_before_complete_taken sf_messages.m \
	  "snoop overtook an earlier Complete on its set" FAULT=2
	$(CHECK) fault_silent_empty_core sf_messages.m \
	  "deadlock" FAULT=3
	$(CHECK) fault_eviction_drops_entry sf_messages.m \
	  "invariant \"inclusion\" failed" FAULT=4
	$(CHECK) fault_unpoisoned_recovery sf_messages.m \
	  "set released before its RecallNotice was accepted" FAULT=5
	$(CHECK) fault_error_keeps_credits sf_messages.m \
	  "invariant \"credits conserved\" failed" FAULT=6
	$(CHECK) fault_back_invalidation_early_release sf_messages.m \
	  "snoop overtook an earlier Complete on its set" FAULT=7
	$(CHECK) fault_issue_ignores_busy sf_pipeline.m \
	  "set read or cleared with an earlier lookup unwritten" FAULT=1
	$(CHECK) fault_youngest_first sf_pipeline.m \
	  "lookup committed ahead of an older request to its set" FAULT=2
	$(CHECK) fault_clear_in_write_slot sf_pipeline.m \
	  "two SRAM writes on one edge" FAULT=3 WAYS=1 QUEUE_DEPTH=3 UNCORRECTABLE_WAYS=2
	$(CHECK) fault_replay_keeps_credits sf_pipeline.m \
	  "no progress while draining" FAULT=4 WAYS=1 QUEUE_DEPTH=3 \
	  COMMAND_CREDITS=1 TRACKER_CREDITS=1 CORRECTABLE_WAYS=1 UNCORRECTABLE_WAYS=2
	$(CHECK) fault_replay_keeps_set_busy sf_pipeline.m \
	  "invariant \"busy set has an owner\" failed" FAULT=5 WAYS=1 QUEUE_DEPTH=3 UNCORRECTABLE_WAYS=2
	$(CHECK) fault_release_at_command sf_pipeline.m \
	  "invariant \"open transaction keeps its set busy\" failed" FAULT=6

clean:
	rm -rf $(BUILD)
