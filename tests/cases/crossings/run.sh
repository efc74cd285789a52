#!/bin/sh
# The crossing check must pass on good.json and fail, for the stated reason, on every other case here.
exec sh "$(dirname "$0")/../expect_cases.sh" tools/check_crossings.py "$(dirname "$0")"
