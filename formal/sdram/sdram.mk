# SAT proof of the SDRAM controller's phase recovery: make formal-sdram

FORMAL_SDRAM_BUILD := build/formal/sdram
FORMAL_SDRAM_PKG   := rtl/record/lfb_sdram_pkg.sv
FORMAL_SDRAM_FILES := rtl/record/lfb_recorder_pkg.sv $(FORMAL_SDRAM_PKG)

.PHONY: formal-sdram

# Proves each property of formal/sdram/phase_check.sv on the package, then on
# four planted copies: one that keeps an illegal vote (the first step without
# the legality test), one whose recovery wait covers tRAS but not tRFC, one
# whose recovery drops the inputs of the cycle of the vote, and one that holds
# the copies' own states for the next vote after an illegal one, so that the
# other chain goes on beside the recovery.
# Each copy must fail its property, and a run that gives neither a proof nor a
# failure counts as broken.
define formal_sdram_run
	@mkdir -p $(FORMAL_SDRAM_BUILD); \
	log=$(FORMAL_SDRAM_BUILD)/$(1)-$(3).txt; \
	if yosys -q -l $$log -p "read_slang $(2) formal/sdram/phase_check.sv --top phase_check; \
	    proc; flatten; opt -fast; sat -verify -prove $(3) 1 phase_check" > /dev/null 2>&1; then \
	  result=proved; \
	elif grep -q 'SAT proof finished - model found: FAIL' $$log; then result=failed; \
	else result=broken; fi; \
	if [ $$result = $(4) ]; then echo "PASS $(1) $(3) $$result"; \
	else echo "FAIL $(1) $(3) $$result, expected $(4)"; tail -5 $$log; exit 1; fi
endef

$(FORMAL_SDRAM_BUILD)/kept_illegal.sv: $(FORMAL_SDRAM_PKG)
	@mkdir -p $(FORMAL_SDRAM_BUILD)
	sed 's/return phase_legal(voted) ? advance(advance(voted, seen), now) : advance(recovered(voted, seen), now);/return advance(advance(voted, seen), now);/' $< > $@
	@! cmp -s $< $@ || { echo "FAIL planted copy kept_illegal is unchanged"; rm -f $@; exit 1; }

$(FORMAL_SDRAM_BUILD)/short_wait.sv: $(FORMAL_SDRAM_PKG)
	@mkdir -p $(FORMAL_SDRAM_BUILD)
	sed 's/localparam int RECOVERY_WAIT = T_RFC;/localparam int RECOVERY_WAIT = T_RFC; localparam int PLANTED_WAIT = T_RAS;/; s/3.(RECOVERY_WAIT)/3'"'"'(PLANTED_WAIT)/' $< > $@
	@! cmp -s $< $@ || { echo "FAIL planted copy short_wait is unchanged"; rm -f $@; exit 1; }

$(FORMAL_SDRAM_BUILD)/inputs_dropped.sv: $(FORMAL_SDRAM_PKG)
	@mkdir -p $(FORMAL_SDRAM_BUILD)
	sed 's/      n = advance(phaseless, i);/      n = s;/' $< > $@
	@! cmp -s $< $@ || { echo "FAIL planted copy inputs_dropped is unchanged"; rm -f $@; exit 1; }

$(FORMAL_SDRAM_BUILD)/chain_kept.sv: $(FORMAL_SDRAM_PKG)
	@mkdir -p $(FORMAL_SDRAM_BUILD)
	sed 's/      return phase_legal(voted) ? copy : recovered(voted, seen);/      return copy;/' $< > $@
	@! cmp -s $< $@ || { echo "FAIL planted copy chain_kept is unchanged"; rm -f $@; exit 1; }

formal-sdram: $(FORMAL_SDRAM_BUILD)/kept_illegal.sv $(FORMAL_SDRAM_BUILD)/short_wait.sv \
              $(FORMAL_SDRAM_BUILD)/inputs_dropped.sv $(FORMAL_SDRAM_BUILD)/chain_kept.sv
	$(call formal_sdram_run,package,$(FORMAL_SDRAM_FILES),legal_kept,proved)
	$(call formal_sdram_run,package,$(FORMAL_SDRAM_FILES),every_vote_legal,proved)
	$(call formal_sdram_run,package,$(FORMAL_SDRAM_FILES),recovery_entered,proved)
	$(call formal_sdram_run,package,$(FORMAL_SDRAM_FILES),recovery_keeps_inputs,proved)
	$(call formal_sdram_run,package,$(FORMAL_SDRAM_FILES),recovery_sequence,proved)
	$(call formal_sdram_run,kept_illegal,rtl/record/lfb_recorder_pkg.sv $(FORMAL_SDRAM_BUILD)/kept_illegal.sv,every_vote_legal,failed)
	$(call formal_sdram_run,short_wait,rtl/record/lfb_recorder_pkg.sv $(FORMAL_SDRAM_BUILD)/short_wait.sv,recovery_sequence,failed)
	$(call formal_sdram_run,inputs_dropped,rtl/record/lfb_recorder_pkg.sv $(FORMAL_SDRAM_BUILD)/inputs_dropped.sv,recovery_keeps_inputs,failed)
	$(call formal_sdram_run,chain_kept,rtl/record/lfb_recorder_pkg.sv $(FORMAL_SDRAM_BUILD)/chain_kept.sv,recovery_sequence,failed)
