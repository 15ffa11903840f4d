#!/usr/bin/env bash
# Runs groups of make targets side by side, each on its own threads, and closes with the count
# Arguments: [--dry-run] LABEL LOG_DIR CORES 'GROUP THREADS TARGET ...' ...
dry_run=
if [ "$1" = --dry-run ]; then
    dry_run=1
    shift
fi
label=$1
log_dir=$2
cores=$3
shift 3

# A group without targets is left out
groups=()
total=0
for group in "$@"; do
    read -r name threads targets <<< "$group"
    [ -n "$targets" ] || continue
    if ! [[ $threads =~ ^[1-9][0-9]*$ ]]; then
        echo "$label: group $name has no thread count"
        echo "$label: 0 passed, 1 failed"
        exit 1
    fi
    groups+=("$group")
    total=$((total + threads))
done
count=${#groups[@]}
if [ "$count" -eq 0 ]; then
    echo "$label: no group has a target"
    echo "$label: 0 passed, 1 failed"
    exit 1
fi
if [ "$total" -gt "$cores" ]; then
    echo "$label: the groups take $total threads, more than the $cores cores"
    echo "$label: 0 passed, 1 failed"
    exit 1
fi

minutes() {
    echo "$(( $1 / 60 )) min $(( $1 % 60 )) s"
}

[ -n "$dry_run" ] || mkdir -p "$log_dir"
start=$(date +%s)

# Each group's steps in turn, its output in its own log
pids=()
for index in "${!groups[@]}"; do
    read -r name threads targets <<< "${groups[$index]}"
    log=$log_dir/$name.log
    pins="THREADS=$threads LAYOUT_THREADS=$threads CHECK_THREADS=$threads SIGNOFF_JOBS=$threads"
    echo "=== group $name on $threads threads, log $log: $targets"
    if [ -n "$dry_run" ]; then
        for target in $targets; do
            echo "make --no-print-directory $target $pins"
        done
        continue
    fi
    (
        begin=$(date +%s)
        bash scripts/ci_steps.sh $pins $targets 2>&1 | tee "$log" \
            | grep --line-buffered -E '^=== .* (passed|FAILED) in [0-9]+ s$' | sed -u "s/^=== /=== $name: /"
        status=${PIPESTATUS[0]}
        echo "=== group $name ended with status $status after $(( $(date +%s) - begin )) s" >> "$log"
        exit "$status"
    ) &
    pids+=($!)
done
[ -z "$dry_run" ] || exit 0

statuses=()
for index in "${!pids[@]}"; do
    wait "${pids[$index]}"
    statuses[$index]=$?
done
elapsed=$(( $(date +%s) - start ))

# Whole logs, one group after another
for group in "${groups[@]}"; do
    read -r name _ <<< "$group"
    echo
    echo "=== log of group $name"
    cat "$log_dir/$name.log"
done

# Each step's result, and the end of a failed step's output
echo
passed=0
failed=0
failures=()
for index in "${!groups[@]}"; do
    read -r name threads targets <<< "${groups[$index]}"
    log=$log_dir/$name.log
    seconds=$(sed -n "s/^=== group $name ended with status [0-9]* after \([0-9]*\) s$/\1/p" "$log")
    echo "=== group $name on $threads threads: $(minutes "${seconds:-0}"), $log"
    group_failed=$failed
    for target in $targets; do
        line=$(grep -E "^=== $target (passed|FAILED) in [0-9]+ s$" "$log" | tail -n 1)
        case $line in
            *" passed in "*)
                passed=$((passed + 1))
                echo "$line" ;;
            *" FAILED in "*)
                failed=$((failed + 1))
                failures+=("$target")
                echo "$line"
                echo "--- last lines of $target"
                sed -n "/^=== $target\$/,/^=== $target FAILED in /p" "$log" | tail -n 30 ;;
            *)
                failed=$((failed + 1))
                failures+=("$target")
                echo "=== $target FAILED: no result in $log" ;;
        esac
    done
    # A group that ended badly with every step passed, such as one that was killed
    if [ "${statuses[$index]}" -ne 0 ] && [ "$failed" -eq "$group_failed" ]; then
        failed=$((failed + 1))
        failures+=("group-$name")
        echo "=== group $name ended with status ${statuses[$index]}"
    fi
done
[ "$failed" -eq 0 ] || echo "failed: ${failures[*]}"
echo "$label took $(minutes "$elapsed") in $count groups on $total threads"
echo "$label: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
