#!/bin/sh
# Fails a layout stage whose log shows a constraint or query that matched nothing, or a cell swap that
# the database refused. The router only warns of these.
log=$1
if [ ! -s "$log" ]; then
    echo "screen_log: $log is missing or empty" >&2
    exit 1
fi
found=$(grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)|\[WARNING ODB-0045\]' "$log")
if [ -n "$found" ]; then
    echo "$found" | head -20 >&2
    echo "screen_log: $log: $(echo "$found" | wc -l) warnings that the flow does not accept" >&2
    exit 1
fi
