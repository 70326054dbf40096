#!/bin/bash
# Samples the memory of one process session every INTERVAL seconds until
# the session has no process left, and prints the peaks.
# usage: runs/r28_mem_sample.sh SID OUT.tsv [INTERVAL]
# Columns of OUT.tsv: UTC time, the session's summed resident set (GiB; pages
# shared between processes count once per process, so this bounds the need
# from above), the machine's MemTotal - MemAvailable (GiB), the session's
# process count, and its three largest processes (command:GiB).
sid=$1 out=$2 interval=${3:-5}
[ -n "$sid" ] && [ -n "$out" ] || { echo "usage: $0 SID OUT.tsv [INTERVAL]"; exit 2; }
printf 'time\tsession_rss_gib\tmachine_used_gib\tprocesses\tlargest\n' > "$out"
while :; do
  rows=$(ps -s "$sid" -o rss=,comm= 2>/dev/null)
  [ -n "$rows" ] || break
  used=$(awk '/^MemTotal:/ { t = $2 } /^MemAvailable:/ { a = $2 } END { printf "%.2f", (t - a) / 1048576 }' /proc/meminfo)
  echo "$rows" | sort -rn | awk -v t="$(date -u +%FT%TZ)" -v used="$used" '
    { s += $1; n++; if (n <= 3) top = top sprintf("%s%s:%.2f", (n > 1 ? " " : ""), $2, $1 / 1048576) }
    END { printf "%s\t%.2f\t%s\t%d\t%s\n", t, s / 1048576, used, n, top }' >> "$out"
  sleep "$interval"
done
awk -F'\t' 'NR > 1 { if ($2 > r) { r = $2; rt = $1; rl = $5 } if ($3 > u) { u = $3; ut = $1 } n++ }
  END { if (n == 0) { print "no sample"; exit 1 }
        printf "samples %d\npeak session rss %.2f GiB at %s (%s)\npeak machine used %.2f GiB at %s\n", n, r, rt, rl, u, ut }' "$out"
