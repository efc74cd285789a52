# Bit-exact model unit tests: make test-model, make test-model-wrong
MODEL_TESTS_BUILD   := build/model_tests
MODEL_TESTS_CXX     ?= g++
MODEL_TESTS_FLAGS   := -std=c++17 -O2 -Wall -Wextra -Werror -Imodel -Itests/model
MODEL_TESTS_SOURCES := tests/model/model_tests.cpp tests/model/golden.cpp
MODEL_TESTS_NAMES   := impulse_one_bunch filter_random_history bucket_999_to_0 swap_turn_boundary \
                       saturation_stages saturation_chain coarse_trim fine_trim_and_mute \
                       carrier_index secded default_chain
MODEL_TESTS_TIMEOUT := 300
MODEL_TESTS_CASES   := tests/cases/coefficients

.PHONY: test-model test-model-wrong

$(MODEL_TESTS_BUILD)/model_tests: $(MODEL_TESTS_SOURCES) tests/model/golden.h model/lfb_model.h \
                                  build/model/liblfbmodel.a
	@mkdir -p $(MODEL_TESTS_BUILD)
	$(MODEL_TESTS_CXX) $(MODEL_TESTS_FLAGS) $(MODEL_TESTS_SOURCES) build/model/liblfbmodel.a -o $@

# Each test runs in its own process, so a crash or a hang fails that test alone.
# $(1) is the test program, $(2) the folder for its logs.
define MODEL_TESTS_RUN
passed=0; failed=0; \
listed=$$($(1) --list | tr '\n' ' ' | sed 's/ $$//'); \
if [ "$$listed" != "$(strip $(MODEL_TESTS_NAMES))" ]; then \
  echo "FAIL test_list (program has: $$listed)"; failed=$$((failed + 1)); fi; \
for name in $(MODEL_TESTS_NAMES); do \
  log=$(2)/$$name.log; status=0; \
  timeout $(MODEL_TESTS_TIMEOUT) $(1) $$name $(MODEL_TESTS_CASES) > $$log 2>&1 || status=$$?; \
  if [ $$status -eq 0 ] && grep -q "^PASS $$name " $$log; then \
    passed=$$((passed + 1)); grep "^PASS $$name " $$log; \
  else \
    failed=$$((failed + 1)); \
    if grep -q "^FAIL $$name " $$log; then grep "^FAIL $$name " $$log; \
    else echo "FAIL $$name (exit status $$status, no result line)"; fi; \
    grep -E "^  failed" $$log || true; grep -E "^  (mismatch|error)" $$log | head -4 || true; \
  fi; \
done; \
echo "$$passed passed, $$failed failed"; \
test $$failed -eq 0
endef

test-model:
	@$(MAKE) --no-print-directory model-lib
	@$(MAKE) --no-print-directory $(MODEL_TESTS_BUILD)/model_tests
	@mkdir -p $(MODEL_TESTS_BUILD)/logs
	@$(call MODEL_TESTS_RUN,$(MODEL_TESTS_BUILD)/model_tests,$(MODEL_TESTS_BUILD)/logs)

# Wrong models, each a copy of the library with one line changed by a sed. A sed
# that does not change exactly one line fails the build instead of testing an
# unchanged model. The carrier mutant raises the table entry CC[1] by one.
MODEL_TESTS_WRONG   := $(MODEL_TESTS_BUILD)/wrong
MODEL_TESTS_MUTANTS := carrier_table secded_parity trim_floor bank_swap rotation gain_shift

carrier_table_file := lfb_units.cpp
carrier_table_sed  := 0,/121094/s//121095/
secded_parity_file := lfb_secded.cpp
secded_parity_sed  := 0,/\^=/s//|=/
trim_floor_file    := lfb_model.cpp
trim_floor_sed     := 0,/kCoarseTrimMin/s//(kCoarseTrimMin + 1)/
bank_swap_file     := lfb_model.cpp
bank_swap_sed      := s/active_bank_ \^= 1/active_bank_ ^= 0/
rotation_file      := lfb_units.cpp
rotation_sed       := 0,/% 4/s//% 2/
gain_shift_file    := lfb_units.cpp
gain_shift_sed     := 0,/, 12)/s//, 11)/

$(MODEL_TESTS_WRONG)/%/model_tests: $(MODEL_TESTS_SOURCES) tests/model/golden.h model/lfb_units.cpp \
                                    model/lfb_model.cpp model/lfb_secded.cpp model/lfb_model.h
	rm -rf $(MODEL_TESTS_WRONG)/$*
	mkdir -p $(MODEL_TESTS_WRONG)/$*
	cp model/lfb_units.cpp model/lfb_model.cpp model/lfb_secded.cpp model/lfb_model.h $(MODEL_TESTS_WRONG)/$*/
	sed -i '$($*_sed)' $(MODEL_TESTS_WRONG)/$*/$($*_file)
	test "$$(diff model/$($*_file) $(MODEL_TESTS_WRONG)/$*/$($*_file) | grep -c '^>')" -eq 1
	for unit in lfb_units lfb_model lfb_secded; do \
	  $(MODEL_TESTS_CXX) -std=c++17 -O2 -c $(MODEL_TESTS_WRONG)/$*/$$unit.cpp -o $(MODEL_TESTS_WRONG)/$*/$$unit.o; done
	$(MODEL_TESTS_CXX) $(MODEL_TESTS_FLAGS) $(MODEL_TESTS_SOURCES) $(MODEL_TESTS_WRONG)/$*/lfb_units.o \
	  $(MODEL_TESTS_WRONG)/$*/lfb_model.o $(MODEL_TESTS_WRONG)/$*/lfb_secded.o -o $@

test-model-wrong: $(foreach m,$(MODEL_TESTS_MUTANTS),$(MODEL_TESTS_WRONG)/$(m)/model_tests)
	@caught=0; missed=0; \
	for mutant in $(MODEL_TESTS_MUTANTS); do \
	  dir=$(MODEL_TESTS_WRONG)/$$mutant; mkdir -p $$dir/logs; \
	  if ( $(call MODEL_TESTS_RUN,$$dir/model_tests,$$dir/logs) ) > $$dir/summary.txt 2>&1; then \
	    missed=$$((missed + 1)); echo "FAIL $$mutant: every test passed on the wrong model"; \
	  else \
	    caught=$$((caught + 1)); \
	    echo "PASS $$mutant caught by: $$(grep -oE '^FAIL [a-z0-9_]+' $$dir/summary.txt | cut -d' ' -f2 | tr '\n' ' ')"; \
	  fi; \
	done; \
	echo "$$caught caught, $$missed missed"; \
	test $$missed -eq 0
