# Closed-loop beam model, run from the repository root (make -f model/beam/beam.mk TARGET)

ifndef MODEL_LIB
include model/model.mk
endif

BEAM_BUILD  := build/beam
BEAM_FLAGS  := -std=c++17 -O2 -Wall -Wextra -Werror -Imodel
BEAM_COEFFS := tests/cases/coefficients/default.txt
BEAM_FULL   := --grow-turns 300 --damp-turns 700 --stable-turns 50000
BEAM_SHORT  := --grow-turns 150 --damp-turns 150 --stable-turns 2000

.PHONY: beam test-beam

$(BEAM_BUILD)/beam: model/beam/beam.cpp model/lfb_model.h $(MODEL_LIB)
	@mkdir -p $(BEAM_BUILD)
	$(MODEL_CXX) $(BEAM_FLAGS) $< $(MODEL_LIB) -o $@

# filter phase turned from -90 to +90 degrees at the tune, which must anti-damp
$(BEAM_BUILD)/wrong_phase.txt: tools/coefficients.py
	@mkdir -p $(BEAM_BUILD)
	python3 tools/coefficients.py --filter-phase 90 --output $@

beam: $(BEAM_BUILD)/beam
	@status=0; timeout 900 $(BEAM_BUILD)/beam --coefficients $(BEAM_COEFFS) $(BEAM_FULL) \
	  --csv $(BEAM_BUILD)/modes.csv > $(BEAM_BUILD)/beam.log 2>&1 || status=$$?; \
	cat $(BEAM_BUILD)/beam.log; \
	if [ $$status -ne 0 ]; then echo "beam: exit status $$status"; fi; \
	exit $$status

# The short case must pass and the wrong-phase case must fail its damping
# checks. The second log is printed behind a prefix, so its FAIL lines are
# not taken for failures of this target.
test-beam: $(BEAM_BUILD)/beam $(BEAM_BUILD)/wrong_phase.txt
	@status=0; timeout 120 $(BEAM_BUILD)/beam --coefficients $(BEAM_COEFFS) $(BEAM_SHORT) \
	  > $(BEAM_BUILD)/short.log 2>&1 || status=$$?; \
	grep -v ' passed, ' $(BEAM_BUILD)/short.log; \
	passed=$$(grep -c '^PASS ' $(BEAM_BUILD)/short.log); failed=$$(grep -c '^FAIL ' $(BEAM_BUILD)/short.log); \
	if [ $$status -ne 0 ] && [ $$failed -eq 0 ]; then \
	  echo "FAIL beam_short (exit status $$status, no result line)"; failed=$$((failed + 1)); fi; \
	wrong=0; timeout 120 $(BEAM_BUILD)/beam --coefficients $(BEAM_BUILD)/wrong_phase.txt $(BEAM_SHORT) \
	  > $(BEAM_BUILD)/wrong_phase.log 2>&1 || wrong=$$?; \
	sed 's/^/wrong phase | /' $(BEAM_BUILD)/wrong_phase.log; \
	if [ $$wrong -eq 1 ] && grep -q '^FAIL mode_[0-9]*_damped_with_feedback' $(BEAM_BUILD)/wrong_phase.log; then \
	  echo "PASS wrong_filter_phase_caught"; passed=$$((passed + 1)); \
	else echo "FAIL wrong_filter_phase_caught (exit status $$wrong)"; failed=$$((failed + 1)); fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
