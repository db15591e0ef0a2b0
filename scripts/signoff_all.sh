#!/usr/bin/env bash
# Whole sign-off of both revisions, called by make signoff.
# Each revision's chain (stages through the GDS, its sign-off configuration with --record, the own checks) runs
# beside the other's, so that the two flows take about the time of one. The final revision's sign-off run waits for
# the base's sign-off run to end: its [frozen] check reads the base's routed database, and two sign-off runs side by
# side with the other work of a release run went over the machine's memory (a sign-off process of 13 GB was killed
# by the kernel in run final-k). Each chain also builds its revision's hand-off views (make views, make final-views):
# the final's while the base's sign-off run goes on, the base's while the final's goes on. A failed step does not
# stop the steps after it, and the own checks run with -k so that one failure does not hide the others; the exit
# status is 1 when any step failed. Each chain writes its output to build/signoff/<revision>.log, and the wall time
# of the whole run with its commit goes to build/signoff/merope_rx.time.
set -u
make_cmd=${MAKE:-make}
out=build/signoff
mkdir -p "$out"
rm -f "$out/base_routed.done" "$out/base_signoff.done"
start=$(date +%s)

base_chain() {
    local status=0
    $make_cmd gds || status=1
    touch "$out/base_routed.done"
    $make_cmd signoff-run || status=1
    touch "$out/base_signoff.done"
    # Without a routed database the own checks and the views would rebuild the failed flow: they are not run then.
    if [ -e build/flow/final/merope_rx.gds ]; then
        $make_cmd -k own-checks test-own-checks || status=1
        $make_cmd views || status=1
    else
        echo "signoff_all: merope_rx has no routed database; own checks and views not run"
        status=1
    fi
    echo "signoff_all: merope_rx chain status $status"
    return $status
}

final_chain() {
    local status=0
    local routed=0
    $make_cmd final-gds || status=1
    [ -e build/final_rev/flow/final/merope_rx.gds ] && routed=1
    # The final revision's views are built while the base's sign-off run goes on.
    if [ $routed -eq 1 ]; then $make_cmd final-views || status=1; fi
    while [ ! -e "$out/base_routed.done" ] || [ ! -e "$out/base_signoff.done" ]; do sleep 30; done
    $make_cmd final-signoff-run || status=1
    if [ $routed -eq 1 ]; then
        $make_cmd -k final-own-checks || status=1
    else
        echo "signoff_all: merope_rx_final has no routed database; own checks and views not run"
        status=1
    fi
    echo "signoff_all: merope_rx_final chain status $status"
    return $status
}

status=0
# The patched copy of the final revision is made once, before the chains start.
$make_cmd final-src || status=1
base_chain > "$out/merope_rx.log" 2>&1 &
base_pid=$!
final_chain > "$out/merope_rx_final.log" 2>&1 &
final_pid=$!
wait $base_pid || status=1
wait $final_pid || status=1

for revision in merope_rx merope_rx_final; do
    echo "== $revision"
    grep -E '^(SIGNOFF|signoff_all:)' "$out/$revision.log" || echo "signoff_all: no verdict line in $out/$revision.log"
done
{
    echo "$(( $(date +%s) - start )) s wall time of make signoff, status $status"
    git log --oneline -1
} > "$out/merope_rx.time"
cat "$out/merope_rx.time"
exit $status
