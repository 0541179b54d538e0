#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# base.sh
# Rebuilds a released level pair from the repository's history, with that
# release's own sources and flow, and holds the result to the committed
# sha256 of its DEF files
# ----------------------------------------------------------------------------
#
#   flow/base.sh COMMIT THREADS FOLDER SHA256_FILE [--check-only]
#
# COMMIT is the release commit, THREADS the thread count that the release
# was built with (layouts repeat only at one count, so the command line's
# count is not taken), FOLDER the place of the rebuilt tree, and
# SHA256_FILE the committed sums of the release's DEF files, one
# "SHA256  LEVEL/FILE" line each. The release tree is taken from the history
# with git archive into FOLDER/src, and built there in its own build folder:
# the tile to its routed files, the tile's parasitics by the sign-off
# command's extraction (which the tile's timing views are characterised
# on, as in that release's own sign-off), then the top on those views. The
# script ends with "Base check passed" only when every listed DEF is equal
# to its sum; a missing commit, a failed build, a missing file or a
# different sum ends it with "Base check FAILED" and exit 1. With
# --check-only it only compares the sums of an existing build.

set -o pipefail

fail() { echo "Base check FAILED: $*"; exit 1; }

[ $# -ge 4 ] || { echo "usage: flow/base.sh COMMIT THREADS FOLDER SHA256_FILE [--check-only]"; exit 2; }
commit=$1 threads=$2 folder=$3 sums=$4 mode=${5:-build}

[ -s "$sums" ] || fail "no sums file $sums"
grep -qE '^[0-9a-f]{64}  [a-z_]+/[^ ]+$' "$sums" || fail "no sum line in $sums"
if grep -vqE '^[0-9a-f]{64}  [a-z_]+/[^ ]+$|^#' "$sums"; then
    fail "unparsed line in $sums: $(grep -vE '^[0-9a-f]{64}  [a-z_]+/[^ ]+$|^#' "$sums" | head -1)"
fi

build=$folder/src/build

# sums_match: every listed DEF of the build equals its sum
sums_match() {
    local sum file
    while read -r sum file; do
        case $sum in '#'*|'') continue;; esac
        [ "$(sha256sum "$build/$file" 2>/dev/null | cut -c1-64)" = "$sum" ] || return 1
    done < "$sums"
}

# A build of this commit that already holds the release is kept as it is,
# since the release's own run extracts the tile again, and a new date in its
# parasitics would redo the tile's views and the top
if [ "$mode" != --check-only ] && [ "$(cat "$folder/src/.base_tree" 2>/dev/null)" = "$(git rev-parse "$commit^{tree}" 2>/dev/null)" ] \
        && sums_match; then
    echo "base: $folder/src already holds the release of $commit"
    mode=--check-only
fi

if [ "$mode" != --check-only ]; then
    git cat-file -e "$commit^{commit}" 2>/dev/null \
        || fail "release commit $commit is not in this repository's history (a shallow or foreign checkout?)"
    tree=$(git rev-parse "$commit^{tree}") || fail "no tree for $commit"

    # A folder from another commit is removed, one from this commit is kept,
    # since its own content stamps redo only what changed
    if [ "$(cat "$folder/src/.base_tree" 2>/dev/null)" != "$tree" ]; then
        rm -rf "$folder/src" && mkdir -p "$folder/src" || fail "cannot make $folder/src"
        git archive "$commit" | tar -x -C "$folder/src" || fail "git archive of $commit failed"
        echo "$tree" > "$folder/src/.base_tree"
        mkdir -p "$build"
    fi

    # The release's own make signoff runs these steps in this order, with the
    # routed tile standing for its views; the tile's run here only extracts
    echo "base: building $commit at $threads threads in $folder/src"
    make -C "$folder/src" --no-print-directory THREADS="$threads" SIGNOFF_JOBS="$threads" \
        SIGNOFF_FLAGS="--only parasitics" \
        SIGNOFF_STEPS="signoff-build-tile signoff-run-tile signoff-build-top" signoff \
        > "$folder/make.log" 2>&1
    status=$?
    grep -E '^signoff: |passed, .* failed$' "$folder/make.log"
    [ $status -eq 0 ] || fail "the release build stopped, see $folder/make.log"
fi

failed=0
while read -r sum file; do
    case $sum in '#'*|'') continue;; esac
    if [ ! -s "$build/$file" ]; then
        echo "FAIL  $file  missing from $build"; failed=1; continue
    fi
    got=$(sha256sum "$build/$file" | cut -c1-64)
    if [ "$got" = "$sum" ]; then
        echo "pass  $file  $got"
    else
        echo "FAIL  $file  $got, release $sum"; failed=1
    fi
done < "$sums"

[ $failed -eq 0 ] || fail "the rebuilt base differs from the release"
echo "Base check passed: $build holds the release of $commit"
