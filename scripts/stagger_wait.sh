#!/usr/bin/env bash
# Holds the second grade's sign-off run until the first one has passed its
# many-deck stage. Usage: stagger_wait.sh PID SECONDS FREE_GB
#   PID      the first sign-off run's process
#   SECONDS  how long to wait at least after this script starts
#   FREE_GB  then, how much MemAvailable to wait for
# It returns at once when PID has ended. It schedules only: it judges nothing.
set -euo pipefail
pid=$1 stagger=$2 free_gb=$3
[[ $pid =~ ^[0-9]+$ && $stagger =~ ^[0-9]+$ && $free_gb =~ ^[0-9]+$ ]] || {
    echo "stagger_wait.sh: bad arguments: $*" >&2; exit 2; }
available_gb() {
    awk '/^MemAvailable:/ { printf "%d", $2 / 1048576; found = 1 }
         END { if (!found) exit 1 }' /proc/meminfo
}
start=$SECONDS
while kill -0 "$pid" 2>/dev/null && (( SECONDS - start < stagger )); do
    sleep 20
done
while kill -0 "$pid" 2>/dev/null; do
    free=$(available_gb) || { echo "stagger_wait.sh: no MemAvailable in /proc/meminfo" >&2; exit 2; }
    (( free >= free_gb )) && break
    sleep 20
done
if kill -0 "$pid" 2>/dev/null; then
    echo "stagger_wait.sh: $((SECONDS - start)) s after the first run's start, $(available_gb) GB available: starting"
else
    echo "stagger_wait.sh: the first run ended after $((SECONDS - start)) s: starting"
fi
