#!/usr/bin/env bash
# Whole sign-off of both revisions, called by make signoff.
# The two revisions' stages run side by side, each stage as a make call of its own so that its wall time is kept in
# build/signoff/steps.log. The revision that reaches its GDS first builds its views and runs its own checks while
# the other is still in its stages. Both sign-off runs then start together, with nothing else beside them: two of
# them beside views and a release's other work went over the machine's memory in run final-k (a sign-off process
# of 13 GB killed), while alone side by side they ran through in release-2 and release-3. The final's [frozen] check
# reads the base's routed database, which exists by then. Views and own checks that are still to do follow the
# sign-off runs. A sampler writes the resident memory of every process tree to build/signoff/memory.log once a
# minute, summed up in build/signoff/memory.rst, and the stage times go to build/signoff/stages.rst. A failed step
# does not stop the steps after it, and the own checks run with -k so that one failure does not hide the others;
# the exit status is 1 when any step failed. Each revision's output goes to build/signoff/<revision>.log, and the
# wall time of the whole run with its commit to build/signoff/merope_rx.time.
set -u
make_cmd=${MAKE:-make}
out=build/signoff
mkdir -p "$out"
rm -f "$out"/*.done "$out"/*.ready "$out"/*.step "$out/steps.log" "$out/memory.log"
start=$(date +%s)
echo "start make-signoff - $start" > "$out/steps.log"

# STEPS
# step REVISION NAME COMMAND...: runs the command and logs its start, end and status.
step() {
    local revision=$1 name=$2
    shift 2
    echo "$name" > "$out/$revision.step"
    echo "start $revision $name $(date +%s)" >> "$out/steps.log"
    "$@"
    local status=$?
    echo "end $revision $name $(date +%s) $status" >> "$out/steps.log"
    echo "idle" > "$out/$revision.step"
    return $status
}

wait_for() {
    while [ ! -e "$out/$1" ]; do sleep 20; done
}

stages() {
    local revision=$1 prefix=$2 status=0
    for stage in synth floorplan place cts route eco finish gds; do
        step "$revision" "$stage" $make_cmd "$prefix$stage" || { status=1; break; }
    done
    return $status
}

after_layout() {
    local revision=$1 prefix=$2 status=0
    step "$revision" views $make_cmd "${prefix}views" || status=1
    if [ "$revision" = merope_rx ]; then
        step "$revision" own-checks $make_cmd -k own-checks test-own-checks || status=1
    else
        step "$revision" own-checks $make_cmd -k final-own-checks || status=1
    fi
    return $status
}

chain() {
    local revision=$1 prefix=$2 other=$3 status=0 routed=0 after=0
    stages "$revision" "$prefix" || status=1
    [ -e "$4" ] && routed=1
    touch "$out/$revision.routed.done"
    if [ $routed -eq 1 ] && [ ! -e "$out/$other.routed.done" ]; then
        after_layout "$revision" "$prefix" || status=1
        after=1
    fi
    # Each revision is ready once its views and own checks, if it ran them here, have ended.
    wait_for "$other.routed.done"
    touch "$out/$revision.signoff.ready"
    wait_for "$other.signoff.ready"
    step "$revision" signoff $make_cmd "${prefix}signoff-run" || status=1
    touch "$out/$revision.signoff.done"
    wait_for "$other.signoff.done"
    if [ $routed -eq 1 ] && [ $after -eq 0 ]; then
        after_layout "$revision" "$prefix" || status=1
    elif [ $routed -eq 0 ]; then
        echo "signoff_all: $revision has no routed database; own checks and views not run"
        status=1
    fi
    echo "signoff_all: $revision chain status $status"
    return $status
}

# MEMORY
python3 scripts/memory_sampler.py --root $$ --steps "$out" --out "$out/memory.log" --interval 60 &
sampler_pid=$!

status=0
# The patched copy of the final revision is made once, before the chains start.
step merope_rx_final final-src $make_cmd final-src || status=1
chain merope_rx "" merope_rx_final build/flow/final/merope_rx.gds > "$out/merope_rx.log" 2>&1 &
base_pid=$!
chain merope_rx_final final- merope_rx build/final_rev/flow/final/merope_rx.gds > "$out/merope_rx_final.log" 2>&1 &
final_pid=$!
wait $base_pid || status=1
wait $final_pid || status=1
echo "end make-signoff - $(date +%s) $status" >> "$out/steps.log"
kill $sampler_pid 2>/dev/null
wait $sampler_pid 2>/dev/null

for revision in merope_rx merope_rx_final; do
    echo "== $revision"
    grep -E '^(SIGNOFF|signoff_all:)' "$out/$revision.log" || echo "signoff_all: no verdict line in $out/$revision.log"
done
python3 scripts/stage_table.py --build build --run "make signoff of $(git log --format=%h -1)" --out "$out/stages.rst" || status=1
python3 scripts/memory_summary.py --log "$out/memory.log" --steps "$out/steps.log" --run "make signoff of $(git log --format=%h -1)" \
    --out "$out/memory.rst" || status=1
{
    echo "$(( $(date +%s) - start )) s wall time of make signoff, status $status"
    git log --oneline -1
} > "$out/merope_rx.time"
cat "$out/merope_rx.time"
exit $status
