# Murphi models of the register protocol (by hand, outside CI)

MURPHI := formal/murphi/run.sh
MURPHI_CASES := tests/cases/protocol

.PHONY: model model-cases

# the correct models must pass and every variant must fail on its own property
model:
	$(MURPHI) messages.m 0 pass
	$(MURPHI) pipeline.m 2 pass
	$(MURPHI) messages.m 1 "order:"
	$(MURPHI) messages.m 2 "arm:"
	$(MURPHI) messages.m 3 "ownership:"
	$(MURPHI) messages.m 4 "host can finish"
	$(MURPHI) messages.m 5 "witness:"
	$(MURPHI) pipeline.m 0 "ownership:|transmitter:"
	$(MURPHI) pipeline.m 1 "transmitter:"
	$(MURPHI) pipeline.m 3 "transmitter:"
	$(MURPHI) pipeline.m 4 "ownership:"
	$(MURPHI) pipeline.m 5 "engine returns to idle"
	$(MURPHI) pipeline.m 6 "transmitter:"
	$(MURPHI) pipeline.m 7 "transmitter:"
	@echo "model: both models pass and every variant fails as intended"

# rewrites the case files from the traces that the last make model left
model-cases:
	formal/murphi/make_cases.sh $(BUILD)/murphi $(MURPHI_CASES)
