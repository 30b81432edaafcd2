# Pass, miss and fail counts of the own checks, sourced by tests/ci.sh and tests/own_checks.sh
passed=0
failed=0
listed=0

# A failing own check passes only while it stands in signoff/pending under its own key.
listed_miss() {
    grep -q "^$1[[:space:]]" signoff/pending 2>/dev/null
}

record() {
    local name=$1 status=$2
    if [ "$status" -eq 0 ]; then
        echo "PASS $name"
        passed=$((passed + 1))
    elif listed_miss "$name"; then
        echo "MISS $name (listed in signoff/pending)"
        listed=$((listed + 1))
    else
        echo "FAIL $name"
        failed=$((failed + 1))
    fi
}
