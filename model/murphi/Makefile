# ============================================================================
# Makefile : model checks of the log link protocol
# ============================================================================

MODEL_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
BUILD     ?= $(abspath $(MODEL_DIR)/../../build/protocol/model)
RUN       := $(MODEL_DIR)run_model.sh
PROTOCOL  := $(MODEL_DIR)link_protocol.m
PIPELINE  := $(MODEL_DIR)dispatch_pipeline.m

export THREADS ?= 2

REV_A          := THRESHOLD=2
REV_A_OVERFLOW := THRESHOLD=2 SENDER_CKPT_MIN=1 SENDER_BODY_MIN=THRESHOLD
REV_B          := THRESHOLD=CHECKPOINT+1 SENDER_CKPT_MIN=CHECKPOINT+1 \
                  SENDER_BODY_MIN=CHECKPOINT+1 SENDER_NO_PAUSE=1
TWO_CHECKERS   := CHECKERS=2 OUTCOMES=9

.PHONY: all protocol pipeline
.PHONY: broken-sender-body broken-sender-flush broken-segment-ids broken-no-tag
.PHONY: broken-abort-head broken-no-hold broken-no-hold-b broken-pipeline-no-hold
.PHONY: broken-pipeline-no-tag broken-pipeline-count-offered broken-pipeline-late-push
.PHONY: broken-pipeline-sender-body

# Passing configurations
all: protocol pipeline

protocol:
	$(RUN) $(BUILD) protocol_a        $(PROTOCOL) $(REV_A)
	$(RUN) $(BUILD) protocol_overflow $(PROTOCOL) $(REV_A_OVERFLOW)
	$(RUN) $(BUILD) protocol_b        $(PROTOCOL) $(REV_B)

pipeline:
	$(RUN) $(BUILD) pipeline_a        $(PIPELINE) $(REV_A)
	$(RUN) $(BUILD) pipeline_overflow $(PIPELINE) $(REV_A_OVERFLOW)
	$(RUN) $(BUILD) pipeline_b        $(PIPELINE) $(REV_B) LOG_RECORDS=2*CHECKPOINT+2
	$(RUN) $(BUILD) pipeline_two      $(PIPELINE) $(REV_A) $(TWO_CHECKERS) REGS=3

# Broken rules: each of these targets is expected to fail
broken-sender-body:
	$(RUN) $(BUILD) $@ $(PROTOCOL) $(REV_B) SENDER_BODY_MIN=CHECKPOINT
broken-sender-flush:
	$(RUN) $(BUILD) $@ $(PROTOCOL) $(REV_A) SENDER_FLUSH=1
broken-segment-ids:
	$(RUN) $(BUILD) $@ $(PROTOCOL) $(REV_A) RESTART_IDS=0
broken-no-tag:
	$(RUN) $(BUILD) $@ $(PROTOCOL) $(REV_A) USE_TAG=0
broken-abort-head:
	$(RUN) $(BUILD) $@ $(PROTOCOL) $(REV_A_OVERFLOW) ABORT_HEAD=0
broken-no-hold:
	$(RUN) $(BUILD) $@ $(PROTOCOL) $(REV_A) HOLD_READY=0
broken-no-hold-b:
	$(RUN) $(BUILD) $@ $(PROTOCOL) $(REV_B) HOLD_READY=0
broken-pipeline-no-hold:
	$(RUN) $(BUILD) $@ $(PIPELINE) $(REV_A) $(TWO_CHECKERS) REGS=3 HOLD_READY=0 COVERS=0
broken-pipeline-no-tag:
	$(RUN) $(BUILD) $@ $(PIPELINE) $(REV_A) USE_TAG=0
broken-pipeline-count-offered:
	$(RUN) $(BUILD) $@ $(PIPELINE) $(REV_B) LOG_RECORDS=2*CHECKPOINT+2 COUNT_OFFERED=1
broken-pipeline-late-push:
	$(RUN) $(BUILD) $@ $(PIPELINE) $(REV_A) DROP_LATE_PUSH=0
broken-pipeline-sender-body:
	$(RUN) $(BUILD) $@ $(PIPELINE) $(REV_B) LOG_RECORDS=2*CHECKPOINT+2 SENDER_BODY_MIN=CHECKPOINT
