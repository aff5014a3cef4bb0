#!/bin/sh
# Fails a layout stage whose log shows a constraint that matched nothing, or an error
# that the tool only reported.
log=$1
if grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing|matches nothing)' "$log"; then
  echo "$log: a constraint matches nothing" >&2
  exit 1
fi
if grep -E '^\[ERROR|^Error' "$log"; then
  echo "$log: errors" >&2
  exit 1
fi
exit 0
