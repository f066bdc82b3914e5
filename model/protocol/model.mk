# PROTOCOL MODELS
# Each run generates a verifier with rumur, compiles it and runs it. A run
# expected to pass must find no error. A run that sets a rule back to the
# first plan must stop at the error given, which is its counterexample. The
# runs named as_specified follow the interface document's first rules, with
# the checks relaxed that those rules give up; the run named as_built keeps
# the merge entry until its fill has reached the slices, as the RTL does, and
# messages_two_ways is the message model of the same rules. Every pipeline
# run except pipeline_room_reserved issues a lookup without room in the miss
# queue and replays a miss that finds every entry taken, as the RTL does.
# With two entries and three vertices no lookup can be issued behind a miss
# that is replayed, so pipeline_as_built_one_entry gives the slice a single
# entry to reach the cancelled lookup.

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD := $(MODEL_DIR)/../../build/model
MODEL_RUN := MODEL_THREADS=4 MODEL_TIMEOUT=300 sh $(MODEL_DIR)/run.sh $(MODEL_BUILD)
MODEL_MESSAGES := $(MODEL_DIR)/messages.m
MODEL_PIPELINE := $(MODEL_DIR)/pipeline.m

.PHONY: model
model:
	@mkdir -p $(MODEL_BUILD)
	@rm -f $(MODEL_BUILD)/summary.txt
	@failed=0; \
	$(MODEL_RUN) messages $(MODEL_MESSAGES) "" pass || failed=1; \
	$(MODEL_RUN) messages_small $(MODEL_MESSAGES) "RAYS=2 MERGE=1" pass || failed=1; \
	$(MODEL_RUN) messages_two_ways $(MODEL_MESSAGES) "RECORD_SEES_FILL=false CHECK_ONE_WAY=false" pass || failed=1; \
	$(MODEL_RUN) messages_record_late $(MODEL_MESSAGES) "RECORD_SEES_FILL=false" \
	  "fill written while its index is valid in the other way" || failed=1; \
	$(MODEL_RUN) messages_merge_freed_early $(MODEL_MESSAGES) "MERGE_HELD_TO_SLICES=false" \
	  "cache holds only the current generation" || failed=1; \
	$(MODEL_RUN) messages_as_specified $(MODEL_MESSAGES) \
	  "RECORD_SEES_FILL=false MERGE_HELD_TO_SLICES=false CHECK_ONE_WAY=false" \
	  "cache holds only the current generation" || failed=1; \
	$(MODEL_RUN) messages_memory_kept $(MODEL_MESSAGES) "MEMORY_RESET_WITH_UNIT=false" \
	  "fill reaches the slices with no merge-table entry" || failed=1; \
	$(MODEL_RUN) pipeline $(MODEL_PIPELINE) "" pass || failed=1; \
	$(MODEL_RUN) pipeline_small $(MODEL_PIPELINE) "MERGE=1" pass || failed=1; \
	$(MODEL_RUN) pipeline_as_specified $(MODEL_PIPELINE) \
	  "MERGE=1 MISS_SEES_FILL=false MERGE_HELD_TO_SLICES=false PORT_DROPS_FILLED=false CHECK_ONE_WAY=false CHECK_ONE_REQUEST=false" \
	  pass || failed=1; \
	$(MODEL_RUN) pipeline_as_built $(MODEL_PIPELINE) \
	  "MERGE=1 MISS_SEES_FILL=false PORT_DROPS_FILLED=false CHECK_ONE_WAY=false CHECK_ONE_REQUEST=false" \
	  pass || failed=1; \
	$(MODEL_RUN) pipeline_as_built_one_entry $(MODEL_PIPELINE) \
	  "ENTRIES=1 MERGE=1 MISS_SEES_FILL=false PORT_DROPS_FILLED=false CHECK_ONE_WAY=false CHECK_ONE_REQUEST=false" \
	  pass || failed=1; \
	$(MODEL_RUN) pipeline_miss_after_fill $(MODEL_PIPELINE) "MISS_SEES_FILL=false" \
	  "fill written while its index is valid in the other way" || failed=1; \
	$(MODEL_RUN) pipeline_access_rereads $(MODEL_PIPELINE) "ACCESS_HOLDS_VERTEX=false" \
	  "access stage compares a tag that the macro no longer outputs" || failed=1; \
	$(MODEL_RUN) pipeline_merge_freed_early $(MODEL_PIPELINE) "MERGE_HELD_TO_SLICES=false" \
	  "memory asked for a vertex that no entry waits for" || failed=1; \
	$(MODEL_RUN) pipeline_offered_kept $(MODEL_PIPELINE) "PORT_DROPS_FILLED=false" \
	  "memory asked for a vertex that no entry waits for" || failed=1; \
	$(MODEL_RUN) pipeline_room_reserved $(MODEL_PIPELINE) "REPLAY_WHEN_FULL=false" \
	  "lookup that would hit held back for room in the miss queue" || failed=1; \
	exit $$failed
