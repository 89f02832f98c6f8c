#!/bin/sh
# ----------------------------------------------------------------------------
# log_check.sh  Fails a layout log with constraints that match nothing
# ----------------------------------------------------------------------------

log=$1

if grep -E '^\[WARNING STA-[0-9]+\] .* not found\.$|does nothing: one of its lists is empty' "$log"; then
  echo "$log: a constraint matches nothing" >&2
  exit 1
fi

exit 0
