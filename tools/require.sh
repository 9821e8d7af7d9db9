#!/usr/bin/env bash
# Fails at once when a tool that the flows call is not installed.
missing=0
for command in signoff verilator openroad gatesyn laypnr poppy eqcheck; do
  if ! command -v "$command" > /dev/null; then
    echo "required tool $command is not installed"
    missing=1
  fi
done
exit $missing
