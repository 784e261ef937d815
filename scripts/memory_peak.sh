#!/bin/sh
# writes the peak of the machine's used memory (total less available) to FILE every 10 s until stopped
# usage: memory_peak.sh FILE
file=$1
peak=0
while :; do
  used=$(awk '/^MemTotal:/ { total = $2 } /^MemAvailable:/ { available = $2 } END { print total - available }' /proc/meminfo)
  if [ -z "$used" ]; then
    echo "memory peak: unread" > "$file"
    exit 1
  fi
  if [ "$used" -gt "$peak" ]; then
    peak=$used
    echo "peak memory $(awk "BEGIN { printf \"%.1f\", $peak / 1048576 }") GiB" > "$file"
  fi
  sleep 10
done
