#!/usr/bin/env bash
# Whole sign-off of both revisions: scripts/signoff_all.sh release (make signoff, the release run) or record (make
# record, the recording runs).
# The two revisions' stages run side by side, each stage as a make call of its own (make builds only what is out of
# date) so that its wall time is kept in OUT/steps.log. Each revision then runs its sign-off configuration, builds its
# views and runs its own checks. A recording run uses --record with every rule and writes runs/signoff.csv; the digests
# of each revision's GDS and DEF then go to the release's runs/layouts_RELEASE.txt (scripts/layout_digest.py). A release
# run first compares each revision's GDS and DEF with those digests, so that it is seen to have built the recorded
# layouts, and then runs the configuration with --release, whose record check holds the figures to runs/signoff.csv. The
# two sign-off runs are staggered by memory (second_slot). The final's [frozen] check reads the base's routed database.
# A sampler writes the resident memory of every process tree to OUT/memory.log once a minute, summed up in
# OUT/memory.rst, and the stage times go to OUT/stages.rst. A failed step does not stop the steps after it, and the own
# checks run with -k so that one failure does not hide the others; the exit status is 1 when any step failed. Each
# revision's output goes to OUT/<revision>.log, and the wall time of the whole run with its commit to
# OUT/merope_rx.time. OUT is build/signoff for a release run and build/record for a recording run.
set -u
make_cmd=${MAKE:-make}
mode=${1:-release}
# A recording run's verdict, read from its report.json: exits 0 only for SIGNOFF PASS.
if [ "$mode" = verdict ]; then
    verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' "${2:-}" 2>/dev/null)
    echo "signoff_all: verdict ${verdict:-unread} in ${2:-no report}"
    [ "$verdict" = PASS ]
    exit
fi
case "$mode" in
    release) out=build/signoff; run_target=signoff-run; label="make signoff" ;;
    record) out=build/record; run_target=record-run; label="make record" ;;
    *) echo "signoff_all: unknown mode $mode (release or record)"; exit 2 ;;
esac
mkdir -p "$out"
rm -rf "$out"/*.step "$out"/*.routed "$out/steps.log" "$out/memory.log" "$out/signoff.first"
start=$(date +%s)
echo "start $mode - $start" > "$out/steps.log"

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

# SIGN-OFF SLOT
# The two sign-off runs do not overlap. The first revision to get here starts its sign-off run at once and builds its
# views and runs its own checks after it. The other builds its views and runs its own checks first, then starts its
# sign-off run when the first has ended. Until bb103b8 the second also started once the machine had had 31 GB free for
# three minutes: in the recording runs rec-1 that let the final's run start beside the base's last DRC decks, the two
# then held 43.2 GB together with 4.0 GB of the machine's 47 left (20:36 UTC), and one recording run alone peaked at
# 29.1 GB (the final's), so that rule is gone.
second_slot() {
    while [ ! -e "$out/signoff.first/done" ]; do
        sleep 30
    done
}

# SIGN-OFF RUN OF ONE REVISION
# A recording run writes the layout's digests only when its verdict is SIGNOFF PASS. SIGNOFF OPEN and SIGNOFF
# PARTIAL exit 0 as well, so the verdict is read from the run's report.json.
run_signoff() {
    local revision=$1 prefix=$2
    step "$revision" signoff $make_cmd "${prefix}${run_target}" || return 1
    if [ "$mode" = record ]; then
        if ! bash "$0" verdict "$out/$revision/report.json"; then
            echo "signoff_all: $revision is not SIGNOFF PASS: no layout digests recorded"
            return 1
        fi
        step "$revision" layout-record $make_cmd "${prefix}layout-record" RECORD_RUN="$label of $(git log --format=%h -1)" || return 1
    fi
}

chain() {
    local revision=$1 prefix=$2 status=0 routed=0 after
    stages "$revision" "$prefix" || status=1
    [ -e "$3" ] && routed=1
    if [ "$mode" = release ] && [ $routed -eq 1 ]; then
        step "$revision" layout-check $make_cmd "${prefix}layout-check" || status=1
    fi
    touch "$out/$revision.routed"
    # The final's [frozen] check reads the base's routed database.
    if [ "$revision" = merope_rx_final ]; then
        while [ ! -e "$out/merope_rx.routed" ]; do sleep 20; done
    fi
    if mkdir "$out/signoff.first" 2>/dev/null; then
        run_signoff "$revision" "$prefix" || status=1
        touch "$out/signoff.first/done"
        after=after
    else
        after=before
    fi
    # Without a routed database the views and own checks would rebuild the failed flow: they are not run then.
    if [ $routed -eq 1 ]; then
        after_layout "$revision" "$prefix" || status=1
    else
        echo "signoff_all: $revision has no routed database; own checks and views not run"
        status=1
    fi
    if [ $after = before ]; then
        step "$revision" signoff-wait second_slot "$revision"
        run_signoff "$revision" "$prefix" || status=1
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
chain merope_rx "" build/flow/final/merope_rx.gds > "$out/merope_rx.log" 2>&1 &
base_pid=$!
chain merope_rx_final final- build/final_rev/flow/final/merope_rx.gds > "$out/merope_rx_final.log" 2>&1 &
final_pid=$!
wait $base_pid || status=1
wait $final_pid || status=1
echo "end $mode - $(date +%s) $status" >> "$out/steps.log"
kill $sampler_pid 2>/dev/null
wait $sampler_pid 2>/dev/null

for revision in merope_rx merope_rx_final; do
    echo "== $revision"
    grep -E '^(SIGNOFF|signoff_all:)' "$out/$revision.log" || echo "signoff_all: no verdict line in $out/$revision.log"
done
python3 scripts/stage_table.py --build build --signoff "$out" --run "$label of $(git log --format=%h -1)" --out "$out/stages.rst" || status=1
python3 scripts/memory_summary.py --log "$out/memory.log" --steps "$out/steps.log" --run "$label of $(git log --format=%h -1)" \
    --out "$out/memory.rst" || status=1
{
    echo "$(( $(date +%s) - start )) s wall time of $label, status $status"
    git log --oneline -1
} > "$out/merope_rx.time"
cat "$out/merope_rx.time"
exit $status
