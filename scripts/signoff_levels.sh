#!/usr/bin/env bash
# Runs the sign-off command on each level in turn, with another level's own checks beside it
# Arguments: [--dry-run] BUILD JOBS OWN_THREADS 'LEVEL OWN_TARGET ...' ...
dry_run=
if [ "$1" = --dry-run ]; then
    dry_run=1
    shift
fi
build=$1
jobs=$2
threads=$3
shift 3
levels=("$@")
count=${#levels[@]}
log_dir=$build/signoff_logs
signoff=${SIGNOFF:-signoff}
pins="THREADS=$threads LAYOUT_THREADS=$threads CHECK_THREADS=$threads"
[ -n "$dry_run" ] || mkdir -p "$log_dir"

# Own checks of one level, each target in turn, into the level's log
own_checks() {
    local level=$1 failed=0 target
    shift
    for target in "$@"; do
        echo "=== $target"
        make --no-print-directory $target $pins || { failed=1; echo "=== $target FAILED"; }
    done > "$log_dir/$level.log" 2>&1
    return $failed
}

# A level's own checks run beside the next level's sign-off run, and the last level's beside
# the first. So no level's checks write into its build while its own run copies that build for
# the fault runs, and the checks of release 1.0 and ECO 1, or of the derivative and ECO 2, which
# share a layout's stamps, never run at the same time.
status=0
for index in "${!levels[@]}"; do
    read -r level _ <<< "${levels[$index]}"
    read -r beside targets <<< "${levels[$(( (index + count - 1) % count ))]}"
    [ "$count" -gt 1 ] || beside=
    run="$signoff run signoff/$level.toml -j $jobs --out $build/signoff/$level"
    echo "=== stage $((index + 1)) of $count: sign-off of $level${beside:+, own checks of $beside beside it ($log_dir/$beside.log)}"
    if [ -n "$dry_run" ]; then
        echo "$run"
        for target in $targets; do
            [ -z "$beside" ] || echo "make --no-print-directory $target $pins >> $log_dir/$beside.log"
        done
        continue
    fi
    if [ -n "$beside" ]; then
        own_checks "$beside" $targets &
        checks=$!
    fi
    $run
    if [ -n "$beside" ]; then
        wait "$checks" || status=1
        cat "$log_dir/$beside.log"
    fi
done

# A single level checks after its run
if [ "$count" -eq 1 ]; then
    read -r level targets <<< "${levels[0]}"
    if [ -n "$dry_run" ]; then
        for target in $targets; do echo "make --no-print-directory $target $pins >> $log_dir/$level.log"; done
    else
        own_checks "$level" $targets || status=1
        cat "$log_dir/$level.log"
    fi
fi
exit $status
