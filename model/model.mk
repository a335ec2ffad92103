MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_WORK ?= /var/cache/borkum_rtx/work/model
MODEL_RUN := $(MODEL_DIR)/run_model.sh $(MODEL_WORK)

.PHONY: model model-messages model-pipeline model-counterexamples

model: model-messages model-pipeline

model-messages:
	$(MODEL_RUN) messages $(MODEL_DIR)/messages.m pass

model-pipeline:
	$(MODEL_RUN) pipeline $(MODEL_DIR)/pipeline.m pass

# each variant restores a rule as first written and must stop on its counterexample
model-counterexamples:
	$(MODEL_RUN) tail_takeover $(MODEL_DIR)/messages.m "deadlock" TAIL_TAKEOVER=0 RESETS=0
	$(MODEL_RUN) quiet_fabric $(MODEL_DIR)/messages.m "record completed before it was received" QUIET_COVERS_FABRIC=0
	$(MODEL_RUN) owed_result $(MODEL_DIR)/pipeline.m "manifest word rewritten before a read it owes" OWED_INCLUDES_RESULT=0
	$(MODEL_RUN) ack_spare $(MODEL_DIR)/pipeline.m "ack accepted without a place" SPARE=1
