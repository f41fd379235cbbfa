#!/bin/sh
# A constraint that names nothing is only a warning in the router and in
# synthesis, so the flow stops on those messages here.
log="$1"
test -f "$log" || { echo "no log $log"; exit 1; }
if grep -E '\[WARNING STA-(0349|0351|0353|0361|0363|0366|0471)\]|\[ERROR ' "$log"; then
  echo "$log: constraints that match nothing, or errors"
  exit 1
fi
exit 0
