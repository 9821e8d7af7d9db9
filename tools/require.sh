#!/usr/bin/env bash
# Fails at once when the sign-off command, Verilator, OpenROAD or one of the
# team's four tools is not installed. KLayout and Python 3 are not checked here.
missing=0
for command in signoff verilator openroad gatesyn laypnr poppy eqcheck; do
  if ! command -v "$command" > /dev/null; then
    echo "required tool $command is not installed"
    missing=1
  fi
done
exit $missing
