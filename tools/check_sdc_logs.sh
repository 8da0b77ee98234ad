#!/bin/sh
# Constraint check on the tools' logs
# Fails where a constraint matches nothing, as synthesis (SDC-002) or the router (STA-0366 and
# the other "not found" warnings) report it while reading the SDC, and where a log is missing
# or shows no SDC being read.

status=0
for log in "$@"; do
  if [ ! -s "$log" ]; then
    echo "sdc check: FAIL no log $log"
    status=1
    continue
  fi
  if ! grep -q '^read .*\.sdc\|Note: \[BASE-009\]' "$log"; then
    echo "sdc check: FAIL $log shows no constraints being read"
    status=1
  fi
  if grep -E '\[WARNING STA-[0-9]+\].* not found|Warning: \[SDC-002\] [^ ]*\.sdc:' "$log"; then
    echo "sdc check: FAIL $log has constraints that match nothing"
    status=1
  fi
done
if [ $status -eq 0 ]; then
  echo "sdc check: every constraint matches ($*)"
fi
exit $status
