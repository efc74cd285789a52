# Murphi models of the register protocol (by hand, outside CI)

MURPHI := formal/murphi/run.sh
MURPHI_CASES := tests/cases/protocol

# Each model runs in cuts that stay under five minutes on two threads. The
# message model runs twice with the host restart, once without the mute event
# and once with three sequence numbers, and once with the swaps and long block
# reads. The engine model runs once with every reset on good frames, once
# with spoilt and zero-checksum frames across an eth_rx reset, and once with
# three sequence numbers, the fewest that give two different STALE replies.
MESSAGES_SESSIONS := BLOCK_READS=0 SWAPS=0 MUTE_EVENTS=0
MESSAGES_ARMS := BLOCK_READS=0 SWAPS=0 SEQUENCE_MAX=3
MESSAGES_DATAGRAMS := INCARNATIONS=1
PIPELINE_RESETS := KINDS=1
PIPELINE_RECEIVE := TX_RESETS=0 CONTROL_RESETS=0
PIPELINE_STALE := KINDS=1 TX_RESETS=0 CONTROL_RESETS=0 SEQUENCE_MAX=3

# A control reset that is still to come rescues any engine that is stuck, so
# liveness is also checked without it.
PIPELINE_LIVENESS := KINDS=1 CONTROL_RESETS=0

.PHONY: model model-cases

# the correct models must pass and every variant must fail on its own property
model:
	$(MURPHI) messages.m 0 pass $(MESSAGES_SESSIONS)
	$(MURPHI) messages.m 0 pass $(MESSAGES_ARMS)
	$(MURPHI) messages.m 0 pass $(MESSAGES_DATAGRAMS)
	$(MURPHI) pipeline.m 0 pass $(PIPELINE_RESETS)
	$(MURPHI) pipeline.m 0 pass $(PIPELINE_RECEIVE)
	$(MURPHI) pipeline.m 0 pass $(PIPELINE_STALE)
	$(MURPHI) pipeline.m 0 pass $(PIPELINE_LIVENESS)
	$(MURPHI) messages.m 1 "order:" $(MESSAGES_DATAGRAMS)
	$(MURPHI) messages.m 2 "arm:" $(MESSAGES_DATAGRAMS)
	$(MURPHI) messages.m 3 "once:" $(MESSAGES_DATAGRAMS)
	$(MURPHI) messages.m 4 "host can finish" $(MESSAGES_SESSIONS)
	$(MURPHI) messages.m 5 "witness:" $(MESSAGES_SESSIONS)
	$(MURPHI) messages.m 6 "once:" $(MESSAGES_DATAGRAMS)
	$(MURPHI) messages.m 7 "swap:" $(MESSAGES_DATAGRAMS)
	$(MURPHI) messages.m 8 "block:" $(MESSAGES_DATAGRAMS)
	$(MURPHI) messages.m 9 "ownership:" $(MESSAGES_DATAGRAMS)
	$(MURPHI) pipeline.m 1 "transmitter:" $(PIPELINE_STALE)
	$(MURPHI) pipeline.m 2 "ownership:|check:" $(PIPELINE_RECEIVE)
	$(MURPHI) pipeline.m 3 "check:" $(PIPELINE_RECEIVE)
	$(MURPHI) pipeline.m 4 "check:" $(PIPELINE_RECEIVE)
	$(MURPHI) pipeline.m 5 "engine returns to idle" $(PIPELINE_LIVENESS)
	$(MURPHI) pipeline.m 6 "transmitter:" $(PIPELINE_RESETS)
	$(MURPHI) pipeline.m 7 "transmitter:" $(PIPELINE_RESETS)
	$(MURPHI) pipeline.m 8 "transmitter:" $(PIPELINE_RESETS)
	@echo "model: both models pass and every variant fails as intended"

# rewrites the case files from the traces that the last make model left
model-cases:
	formal/murphi/make_cases.sh $(BUILD)/murphi $(MURPHI_CASES)
