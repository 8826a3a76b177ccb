#!/usr/bin/env bash
# ============================================================================
# start.sh  Rebuild the release 1.2 layout as the ECO's start
# ============================================================================
# Usage: flow/start.sh COMMIT SHA256_PREFIX WORK_DIR OUT_DIR
# The tree of COMMIT comes from this repository's history and is built by
# its own Makefile, in a clean environment, so that nothing of the present
# flow reaches it. The routed database must match SHA256_PREFIX.

set -euo pipefail

commit=$1
expect=$2
work=$3
out=$4

if ! git cat-file -e "$commit^{commit}" 2>/dev/null; then
  echo "start: this checkout lacks commit $commit (release 1.2), whose layout is the start of the ECO." >&2
  echo "start: clone the repository with its whole history, or run 'git fetch --unshallow'." >&2
  exit 1
fi

rm -rf "$work"
mkdir -p "$work/tree/build" "$out"
git archive "$commit" | tar -x -C "$work/tree"

env -i PATH="$PATH" HOME="${HOME:-/tmp}" \
  make -C "$work/tree" final > "$work/build.log" 2>&1 || {
  tail -20 "$work/build.log" >&2
  echo "start: the release 1.2 build failed, see $work/build.log" >&2
  exit 1
}

database="$work/tree/build/flow/final/csu.odb"
sum=$(sha256sum "$database" | cut -d' ' -f1)
echo "start: $database sha256 $sum"
case "$sum" in
  "$expect"*) ;;
  *)
    echo "start: the rebuilt release 1.2 database differs from the released one (sha256 $sum, expected $expect...)" >&2
    exit 1
    ;;
esac

for file in csu.odb csu.def csu.v csu.sdc; do
  cp "$work/tree/build/flow/final/$file" "$out/$file"
done
cp "$work/tree/build/flow/place/csu.def" "$out/place.def"
cp "$work/tree/build/flow/place/place.log" "$out/place.log"
echo "$sum" > "$out/sha256.txt"
