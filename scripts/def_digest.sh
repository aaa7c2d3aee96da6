#!/usr/bin/env bash
# ============================================================================
# def_digest.sh    Digest of a DEF without its dates
# ============================================================================
# Usage: def_digest.sh DEF            prints the digest
#        def_digest.sh DEF DIGEST     exits 1 unless DEF has the digest in DIGEST
set -euo pipefail

def=$1
[[ -s $def ]] || { echo "def_digest: no DEF at $def"; exit 1; }
digest=$(grep -v '^ *\(DATE\|#\)' "$def" | sha256sum | cut -d' ' -f1)
if [[ $# -lt 2 ]]; then
    echo "$digest"
    exit 0
fi
expected=$(grep -v '^#' "$2" | awk 'NF { print $1; exit }')
[[ -n $expected ]] || { echo "def_digest: no digest in $2"; exit 1; }
if [[ $digest != "$expected" ]]; then
    echo "FAIL   digest  $def has digest $digest, not $expected"
    exit 1
fi
echo "PASS   digest  $def matches $2"
