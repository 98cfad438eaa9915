#!/usr/bin/env bash
# The bus protocol proof, on the 900 MHz grade and on a faulty register port
exec python3 "$(dirname "$0")/test_prove_bus_protocol.py"
