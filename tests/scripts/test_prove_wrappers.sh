#!/usr/bin/env bash
# The wrapper proof, on the recovery patch and on faulty wrappers
exec python3 "$(dirname "$0")/test_prove_wrappers.py"
