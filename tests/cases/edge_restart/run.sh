#!/bin/sh
# The edge restart check must pass on good.json and fail, for the stated reason, on every other case here.
# The cases are written by generate.py, and a case that differs from its output fails first.
python3 "$(dirname "$0")/generate.py" --check || exit 1
exec sh "$(dirname "$0")/../expect_cases.sh" tools/check_edge_restart.py "$(dirname "$0")"
