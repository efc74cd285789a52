# Planted faults: every active row of the committed table must be caught by its check
.PHONY: mutants

mutants:
	python3 tools/mutants.py run --dir $(BUILD)/mutants --jobs 4
