# Protocol models and reference model. Outputs go to build/model.

ROOT    := $(abspath ..)
BUILD   := $(ROOT)/build/model
RUN     := BUILD=$(BUILD) $(CURDIR)/murphi_run.sh
CALENDAR := $(CURDIR)/calendar_switch.m
PIPELINE := $(CURDIR)/path_pipeline.m

FRONT    := PART=0 Q=6 SEQ=2
QUEUE    := PART=1 LAST_CALENDAR=0 Q=6 SEQ=2 MAX_OWED=2 END_MARKER=false
TRANSMIT := PART=2 Q=4 START_LEVEL=2 SEQ=1

.PHONY: all murphi counterexamples reference cases clean

all: murphi counterexamples reference

# MODELS WITH THE PLAN'S RULES (each must pass)
murphi:
	$(RUN) calendar_switch $(CALENDAR) pass
	$(RUN) receive_front_flush_0 $(PIPELINE) pass $(FRONT) OAM=false LAST_CALENDAR=0
	$(RUN) receive_front_flush_1 $(PIPELINE) pass $(FRONT) OAM=false FIRST_CALENDAR=1 LAST_CALENDAR=1
	$(RUN) receive_front_flush_23 $(PIPELINE) pass $(FRONT) OAM=false FIRST_CALENDAR=2 SEQ=1
	$(RUN) receive_front_oam $(PIPELINE) pass $(FRONT) FLUSH=false LAST_CALENDAR=0 SEQ=1
	$(RUN) receive_queue_map $(PIPELINE) pass $(QUEUE)
	$(RUN) transmit_scatter $(PIPELINE) pass $(TRANSMIT)

# ONE RULE TAKEN AWAY (each must fail on its own assertion)
counterexamples:
	$(RUN) stale_ca $(CALENDAR) "unexpected-switch alarm" HOLD_CR_UNTIL_CA_LOW=false
	$(RUN) accept_left_set $(CALENDAR) "other than the one it was built with" ACCEPT_SELF_CLEAR=false
	$(RUN) four_bad_overheads $(CALENDAR) "other than the one it was built with" BAD_LANES=4
	$(RUN) give_back_newest $(PIPELINE) "given-back place was written or read again" $(QUEUE) SQUASH=false
	$(RUN) free_at_issue $(PIPELINE) "place written before its earlier block was read" $(QUEUE) FREE_AFTER_READ=false
	$(RUN) join_not_ended $(PIPELINE) "two packets joined" $(QUEUE) MAP_ENDS_JOIN=false ERROR_REPLACES_LAST=false
	$(RUN) error_replaces_start $(PIPELINE) "error block outside a packet" $(QUEUE) START_DROPPED_WHOLE=false
	$(RUN) next_write_kept $(PIPELINE) "data outside a packet" $(FRONT) OAM=false FLUSH=false DROP_NEXT_WRITE=false
	$(RUN) flush_keeps_gather $(PIPELINE) "block lost or out of order" $(FRONT) OAM=false LAST_CALENDAR=1 FLUSH_EMPTIES=false
	$(RUN) no_pointer_bypass $(PIPELINE) "place written before its earlier block was read" $(FRONT) OAM=false FLUSH=false POINTER_BYPASS=false
	$(RUN) scatter_credit $(PIPELINE) "scatter buffer overflow" $(TRANSMIT) SCATTER_CREDIT=true
	$(RUN) scatter_decided_uncounted $(PIPELINE) "scatter buffer overflow" $(TRANSMIT) SCATTER_COUNT_DECIDED=false

reference:
	python3 $(CURDIR)/test_model.py
	python3 $(CURDIR)/bursa_model.py rates --read-latency 3 | tee $(BUILD)/rates.txt
	python3 $(CURDIR)/bursa_model.py map --read-latency 3 | tee $(BUILD)/map.txt

cases:
	python3 $(CURDIR)/bursa_model.py cases --folder $(ROOT)/tests/cases

clean:
	rm -rf $(BUILD)
