# Suites for the check of tools/run_suites.py (make check-run-suites-cases).
# RUN_SUITES_PROBE names a directory outside the source tree.

# a suite that hangs with a child of its own still running
hang:
	@sleep 600 & echo $$! > $(RUN_SUITES_PROBE)/child.pid; sleep 600

# a suite that passes
quick:
	@echo "PASS quick"; echo "1 passed, 0 failed"
