#!/usr/bin/env bash
# ------------------------------------------------------------------
# signoff_all.sh  Whole sign-off of the seven configurations (make signoff)
# ------------------------------------------------------------------
# The layouts run in four lines once the base's floorplan has written its
# pin list: the base, its ECO stage, the metal stage and the second ECO
# stage one after the other, and the 1 GHz grade, the compact derivative and the low-power
# revision beside them, each from its own synthesis. The sign-off command judges each configuration
# as soon as its layout is done, one run at a time and always in the same
# order. The project's checks run in three chains beside them, each check
# once its layout is done; the idle checks of the grade, the compact and
# the low-power revision follow the metal revision's, whose full load
# bounds them, and the low-power revision's power targets follow both
# sign-off runs. Hand-off views
# come after the last sign-off run. Every step runs unless the layout that
# it needs failed, and any failing step fails the whole.
#
# Make passes: MAKE, SIGNOFF, SIGNOFF_ARGS, LOGS (a folder for the step
# logs and status files), PIN_LIST (the base's floorplan pin list), and
# the configurations and output folders BASE_CONFIG, ECO_CONFIG,
# ECO_OUT, METAL_CONFIG, METAL_OUT, ECO2_CONFIG, ECO2_OUT, GRADE_CONFIG,
# COMPACT_CONFIG and LP_CONFIG.
set -u
: "${MAKE:?}" "${SIGNOFF:?}" "${LOGS:?}" "${PIN_LIST:?}"
: "${BASE_CONFIG:?}" "${ECO_CONFIG:?}" "${ECO_OUT:?}" "${METAL_CONFIG:?}" "${METAL_OUT:?}"
: "${ECO2_CONFIG:?}" "${ECO2_OUT:?}"
: "${GRADE_CONFIG:?}" "${COMPACT_CONFIG:?}" "${LP_CONFIG:?}"
SIGNOFF_ARGS=${SIGNOFF_ARGS:-}

mkdir -p "$LOGS"
rm -f "$LOGS"/*.log "$LOGS"/*.status

# step NAME COMMAND...: runs COMMAND with its output in LOGS/NAME.log and
# its exit status in LOGS/NAME.status
step() {
    local name=$1
    shift
    echo "signoff: $name started $(date -u +%H:%M:%S), log in $LOGS/$name.log"
    "$@" > "$LOGS/$name.log" 2>&1
    echo $? > "$LOGS/$name.status"
    echo "signoff: $name ended $(date -u +%H:%M:%S) with status $(cat "$LOGS/$name.status")"
}

# after NAME: waits for step NAME and succeeds if it passed
after() {
    while [ ! -f "$LOGS/$1.status" ]; do sleep 15; done
    [ "$(cat "$LOGS/$1.status")" = 0 ]
}

# skip NAME NEEDED: records that step NAME did not run
skip() {
    echo "signoff: $1 not run, since $2 failed" | tee "$LOGS/$1.log"
    echo 1 > "$LOGS/$1.status"
}

# step_after NEEDED NAME COMMAND...: runs the step once NEEDED has passed
step_after() {
    local needed=$1 name=$2
    shift 2
    if after "$needed"; then step "$name" "$@"; else skip "$name" "$needed"; fi
}

mk() { "$MAKE" --no-print-directory "$@"; }

step floorplan mk "$PIN_LIST"

# Layout lines
( step_after floorplan final mk final
  step_after final eco mk eco
  step_after eco metal mk metal
  step_after metal eco2 mk eco2 ) &
step_after floorplan grade-final mk grade-final &
step_after floorplan compact-final mk compact-final &
step_after floorplan lp-final mk lp-final &

# Sign-off runs, one at a time in a fixed order, then the hand-off views
( step_after final sign-off $SIGNOFF run "$BASE_CONFIG" $SIGNOFF_ARGS
  step_after eco eco-sign-off $SIGNOFF run "$ECO_CONFIG" --out "$ECO_OUT" $SIGNOFF_ARGS
  step_after metal metal-sign-off $SIGNOFF run "$METAL_CONFIG" --out "$METAL_OUT" $SIGNOFF_ARGS
  step_after eco2 eco2-sign-off $SIGNOFF run "$ECO2_CONFIG" --out "$ECO2_OUT" $SIGNOFF_ARGS
  step_after grade-final grade-sign-off $SIGNOFF run "$GRADE_CONFIG" $SIGNOFF_ARGS
  step_after compact-final compact-sign-off $SIGNOFF run "$COMPACT_CONFIG" $SIGNOFF_ARGS
  step_after lp-final lp-sign-off $SIGNOFF run "$LP_CONFIG" $SIGNOFF_ARGS
  after eco2 && after grade-final && after compact-final && after lp-final && step handoff mk handoff \
      || skip handoff "a layout" ) &

# Project checks in three chains
( step_after final checks mk checks
  step_after eco eco-checks mk eco-checks
  step_after eco2 eco2-checks mk eco2-checks ) &
( step_after metal metal-checks mk metal-checks
  step_after grade-final grade-checks mk grade-checks ) &
( after metal-checks; step_after compact-final compact-checks mk compact-checks
  step_after lp-final lp-checks mk lp-all-checks
  after metal-sign-off && step_after lp-sign-off lp-targets mk lp-check-power-targets \
      || skip lp-targets metal-sign-off ) &

wait

steps="floorplan final eco metal eco2 grade-final compact-final lp-final
       sign-off eco-sign-off metal-sign-off eco2-sign-off grade-sign-off compact-sign-off lp-sign-off
       handoff checks eco-checks eco2-checks metal-checks grade-checks compact-checks lp-checks lp-targets"
failed=""
for name in $steps; do
    case $name in
        *sign-off)
            echo "signoff: $name"
            tail -n 1 "$LOGS/$name.log" ;;
        *checks|lp-targets)
            echo "signoff: $name"
            grep -h 'PASS\|FAIL' "$LOGS/$name.log" | tail -40 ;;
    esac
    [ "$(cat "$LOGS/$name.status" 2>/dev/null)" = 0 ] || failed="$failed $name"
done
echo "signoff: seven configurations, failed:${failed:- none}"
[ -z "$failed" ]
