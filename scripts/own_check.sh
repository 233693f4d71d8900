# One own check for scripts/signoff.sh: check NAME COMMAND..., with $out, $summary and $failed set.
# A failing check whose name starts a line of signoff/pending is reported open and not counted.

check() {
    local name=$1
    shift
    echo "== $name"
    if "$@" > "$out/$name.log" 2>&1; then
        echo "$name PASS" | tee -a "$summary"
    elif grep -q "^$name " signoff/pending 2>/dev/null; then
        tail -15 "$out/$name.log"
        echo "$name OPEN, listed in signoff/pending (log $out/$name.log)" | tee -a "$summary"
    else
        failed=$((failed + 1))
        tail -15 "$out/$name.log"
        echo "$name FAIL (log $out/$name.log)" | tee -a "$summary"
    fi
}
