#!/usr/bin/env bash
# STIL writer and reader on the small case of atpg/tests/stil/cases, and the bad inputs they must refuse
set -u
cd "$(dirname "$0")/../../.."

stil="python3 atpg/stil.py"
cases=atpg/tests/stil/cases
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

# expect_pass NAME COMMAND...
expect_pass() {
    local name=$1
    shift
    if "$@" > "$work/$name.log" 2>&1; then
        echo "pass  $name"
    else
        echo "FAIL  $name: should pass"
        sed 's/^/      /' "$work/$name.log" | head -5
        failures=$((failures + 1))
    fi
}

# expect_fail NAME MESSAGE COMMAND...
expect_fail() {
    local name=$1 message=$2
    shift 2
    if "$@" > "$work/$name.log" 2>&1; then
        echo "FAIL  $name: passed, should fail"
        failures=$((failures + 1))
    elif grep -q -- "$message" "$work/$name.log"; then
        echo "pass  $name (refused: $(grep -m1 -- "$message" "$work/$name.log" | cut -c1-100))"
    else
        echo "FAIL  $name: failed without '$message'"
        sed 's/^/      /' "$work/$name.log" | head -5
        failures=$((failures + 1))
    fi
}

# corrupt NAME SED-SCRIPT: a copy of the good STIL with one edit, which must change it
corrupt() {
    sed -e "$2" "$work/tiny.stil" > "$work/$1.stil"
    if cmp -s "$work/tiny.stil" "$work/$1.stil"; then
        echo "FAIL  $1: the edit changed nothing"
        failures=$((failures + 1))
    fi
}

# Good case: write, read back, compare, and read into a pattern file again
expect_pass roundtrip $stil roundtrip $cases/tiny_patterns.txt $cases/tiny_test.json "$work/tiny.stil"
expect_pass read $stil read "$work/tiny.stil" "$work/tiny_read.txt"
expect_pass read-compare $stil compare "$work/tiny_read.txt" "$work/tiny.stil"

# Pattern data changed in the STIL: the comparison must name the difference
corrupt strobe '/"pattern 2": Call/,/}/ s/"scan_out\[3\]" = HLLX;/"scan_out[3]" = HHLX;/'
expect_fail strobe "unload of chain 3 differs" $stil compare $cases/tiny_patterns.txt "$work/strobe.stil"
corrupt load '/"pattern 3": Call/,/}/ s/"scan_in\[5\]" = 0\([01]*\);/"scan_in[5]" = 1\1;/'
expect_fail load-padding "padding is not 0" $stil compare $cases/tiny_patterns.txt "$work/load.stil"
corrupt load-bit '/"pattern 3": Call/,/}/ s/"scan_in\[7\]" = \([01]*\)0;/"scan_in[7]" = \11;/'
expect_fail load-bit "load of chain 7 differs" $stil compare $cases/tiny_patterns.txt "$work/load-bit.stil"
corrupt inversion '0,/! "u_unit2.state\[1\]/ s/! "u_unit2.state\[1\]/"u_unit2.state[1]/'
expect_fail inversion "of chain 2 differs" $stil compare $cases/tiny_patterns.txt "$work/inversion.stil"
corrupt force '0,/"tms" = 0; "tdi" = 1;/ s/"tms" = 0; "tdi" = 1;/"tms" = 1; "tdi" = 1;/'
expect_fail force "forces" $stil compare $cases/tiny_patterns.txt "$work/force.stil"
corrupt kind 's/Ann {\* pattern 2 random \*}/Ann {* pattern 2 deterministic *}/'
expect_fail kind "kind random against deterministic" $stil compare $cases/tiny_patterns.txt "$work/kind.stil"

# Text outside the subset the reader knows
corrupt header '/Title/ a\   Date "today";'
expect_fail header "unsupported Header statement" $stil read "$work/header.stil" "$work/out.txt"
corrupt statement '/Call "test_setup";/ a\   Loop 2 { V { "clocks" = PP; } }'
expect_fail statement "expected a Call" $stil read "$work/statement.stil" "$work/out.txt"
corrupt waveform "s/'5ns' U; '9ns' D;/'5ns' U;/"
expect_fail waveform "not a return-to-zero pulse" $stil read "$work/waveform.stil" "$work/out.txt"
corrupt length '0,/ScanLength 4;/ s/ScanLength 4;/ScanLength 5;/'
expect_fail length "ScanLength 5 for 4 cells" $stil read "$work/length.stil" "$work/out.txt"
corrupt capture '0,/Call "capture" {[^}]*}/ s/Call "capture" {[^}]*}//'
expect_fail capture "has no capture" $stil read "$work/capture.stil" "$work/out.txt"
corrupt strobe-pad '/"unload": Call/,/}/ s/"scan_out\[8\]" = \([LHX]*\)X;/"scan_out[8]" = \1L;/'
expect_fail strobe-pad "strobes past the chain length" $stil read "$work/strobe-pad.stil" "$work/out.txt"
corrupt protocol '/"capture" {/,/}/ s/"scan_en" = 0;/"scan_en" = 1;/'
expect_fail protocol "capture procedure must hold scan_en at 0" $stil read "$work/protocol.stil" "$work/out.txt"
corrupt character '/"pattern 2": Call/,/}/ s/"scan_out\[1\]" = [LHX]/"scan_out[1]" = Z/'
expect_fail character "other than L, H and X" $stil read "$work/character.stil" "$work/out.txt"
head -n -1 "$work/tiny.stil" > "$work/truncated.stil"
expect_fail truncated "end of file inside a block" $stil read "$work/truncated.stil" "$work/out.txt"

# Pattern files the writer must refuse
sed '0,/^unload 2 100/ s/^unload 2 100/unload 2 101/' $cases/tiny_patterns.txt > "$work/integrity.txt"
expect_fail integrity "unloads chain 2 differently" $stil write "$work/integrity.txt" $cases/tiny_test.json "$work/out.stil"
sed '/^force tdi 0/d' $cases/tiny_patterns.txt > "$work/no-force.txt"
expect_fail no-force "must force tms and tdi" $stil write "$work/no-force.txt" $cases/tiny_test.json "$work/out.stil"
sed 's/^load 4 111/load 4 1X1/' $cases/tiny_patterns.txt > "$work/load-x.txt"
expect_fail load-x "is not 3 bits of 01" $stil write "$work/load-x.txt" $cases/tiny_test.json "$work/out.stil"
sed 's/^chains 16 4 /chains 16 5 /' $cases/tiny_patterns.txt > "$work/chains.txt"
expect_fail chains "is not 5 bits" $stil write "$work/chains.txt" $cases/tiny_test.json "$work/out.stil"

if [ $failures -ne 0 ]; then
    echo "STIL TEST FAIL: $failures cases"
    exit 1
fi
echo "STIL TEST PASS"
