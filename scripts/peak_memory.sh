#!/bin/bash
# Run a command in a memory cgroup of its own and report its peak memory:
# the largest resident set of any one process (GNU time), the peak of the
# whole process tree's resident memory (the cgroup's rss, sampled every
# 5 s), and the cgroup's own peak, which counts the page cache too.
#   scripts/peak_memory.sh REPORT COMMAND...
# The command's exit status is returned; the report is written either way.
set -u
report=$1; shift
base=$(awk -F: '$2 == "memory" {print $3}' /proc/self/cgroup)
root=/sys/fs/cgroup/memory$base
[ -d "$root" ] || { echo "peak_memory: no memory cgroup at $root" >&2; exit 2; }
group=$root/peak.$$
mkdir "$group" || { echo "peak_memory: cannot make $group" >&2; exit 2; }
echo $$ > "$group/cgroup.procs"
peak_rss=0
( while sleep 5; do
    r=$(awk '$1 == "total_rss" {print $2}' "$group/memory.stat" 2>/dev/null) || exit 0
    [ -n "$r" ] && [ "$r" -gt "$(cat "$report.rss" 2>/dev/null || echo 0)" ] && echo "$r" > "$report.rss"
  done ) &
sampler=$!
start=$(date +%s)
/usr/bin/time -v -o "$report.time" "$@"
status=$?
end=$(date +%s)
kill $sampler 2>/dev/null; wait $sampler 2>/dev/null
max_rss_kb=$(awk -F': ' '/Maximum resident set size/ {print $2}' "$report.time")
tree_rss=$(cat "$report.rss" 2>/dev/null || echo 0)
cg_peak=$(cat "$group/memory.max_usage_in_bytes")
{
  echo "command: $*"
  echo "exit: $status"
  echo "wall_s: $((end - start))"
  echo "largest_process_rss_gb: $(awk -v k="$max_rss_kb" 'BEGIN {printf "%.2f", k / 1048576}')"
  echo "tree_rss_peak_gb: $(awk -v b="$tree_rss" 'BEGIN {printf "%.2f", b / 1073741824}')"
  echo "cgroup_peak_with_cache_gb: $(awk -v b="$cg_peak" 'BEGIN {printf "%.2f", b / 1073741824}')"
} > "$report"
rm -f "$report.rss"
echo $$ > "$root/cgroup.procs"
rmdir "$group" 2>/dev/null
exit $status
