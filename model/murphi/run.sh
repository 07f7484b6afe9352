#!/usr/bin/env bash
# Protocol models
set -uo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
work="${MURPHI_BUILD:-$here/../../build/murphi}"
threads="${MURPHI_THREADS:-2}"
limit=300

# Install the model checker when it is missing
if ! command -v rumur >/dev/null; then
    echo "run.sh: installing rumur"
    if ! { apt-get update -qq && apt-get install -y -qq rumur; } >/dev/null; then
        echo "run.sh: rumur cannot be installed"
        exit 1
    fi
fi
mkdir -p "$work"
work="$(cd "$work" && pwd)"

# Model, configuration, constants to change, and the expected result: pass,
# or the assertion that the configuration must fail on
configs=(
    "spill_pipeline|specified||pass"
    "spill_pipeline|late_stall|LATE_STALL=true|write finds a free spill register"
    "spill_pipeline|age_priority|AGE_PRIORITY=true|pass"
    "spill_pipeline|age_bound|SLOTS=4 COLUMNS=8 LATENCY=20 GAP=3 PENDING_MAX=8 AGE_PRIORITY=true AGE_UNREACHED=true AGE_LIMIT=6|pass"
    "spill_pipeline|age_bound_short|SLOTS=4 COLUMNS=8 LATENCY=20 GAP=3 PENDING_MAX=8 AGE_PRIORITY=true AGE_UNREACHED=true AGE_LIMIT=5|no entry waits for the age limit"
    "register_handshake|specified||pass"
    "register_handshake|acknowledge_cleared|RESET_CLEARS_ACK=true|acknowledge stays up until the request falls"
    "register_handshake|short_reset|RESET_CYCLES=4|port sees no acknowledge while idle"
)

passed=0
failed=0

for entry in "${configs[@]}"; do
    IFS='|' read -r model name constants expected <<<"$entry"
    run="$work/${model}_$name"
    echo "run.sh: $model $name (expect: $expected)"

    # Write the configuration
    cp "$here/$model.m" "$run.m"
    ok=1
    for setting in $constants; do
        constant="${setting%%=*}"
        value="${setting#*=}"
        if [ "$(grep -cE "^  $constant : " "$run.m")" != 1 ]; then
            echo "run.sh:   constant $constant not found"
            ok=0
        fi
        sed -i -E "s/^(  $constant : ).*;/\1$value;/" "$run.m"
    done

    # Generate, compile and check, with one thread where a counterexample is
    # expected so that its trace is the same in every run
    count="$threads"
    [ "$expected" = pass ] || count=1
    if [ "$ok" = 1 ] \
        && rumur --quiet --threads "$count" --colour off "$run.m" --output "$run.c" \
        && cc -std=c11 -O2 -mcx16 "$run.c" -o "$run" -lpthread; then
        start=$SECONDS
        timeout "$limit" "$run" >"$run.log" 2>&1
        status=$?
        seconds=$((SECONDS - start))
    else
        status=-1
        seconds=0
    fi

    states="$(grep -oE '[0-9]+ states' "$run.log" 2>/dev/null | tail -1)"
    if [ "$status" = 0 ] && grep -q "No error found" "$run.log"; then
        result="pass"
    elif [ "$status" = 124 ]; then
        result="timeout after $limit s"
    elif [ "$status" = -1 ]; then
        result="cannot run"
    else
        result="$(grep -m1 -E 'Assertion failed|failed|violated|not hit|deadlock' "$run.log" \
            | sed -E 's/^[[:space:]]*//; s/^Assertion failed: [^ ]+: //')"
        result="${result:-error, see $run.log}"
    fi

    if [ "$result" = "$expected" ]; then
        echo "run.sh:   ok: $result, $states, ${seconds} s"
        passed=$((passed + 1))
    else
        echo "run.sh:   FAILED: $result, $states, ${seconds} s, log $run.log"
        failed=$((failed + 1))
    fi
    if [ "$expected" != pass ] && [ "$result" = "$expected" ]; then
        echo "run.sh:   counterexample in $run.log"
    fi
done

echo "murphi: $passed passed, $failed failed"
[ "$failed" = 0 ]
