#!/usr/bin/env bash
# The spare-field report passes a layout with two whole modules and fails
# each of its faulty variants.
set -u
exec bash "$(cd "$(dirname "$0")/../.." && pwd)/tests/spare_field/run_tests.sh"
