#!/bin/bash
# The sign-off's first step, make signoff-empty-build, on three build folders,
# each under a folder of its own in /tmp:
#   absent    no build folder at all, as in a clean checkout: it is made, empty
#   linked    a link to a folder that holds a file, a subfolder and a link to a
#             file outside it: the link stays, the folder is emptied, and the
#             file outside is kept
#   dangling  a link to a folder that does not exist: the link stays and the
#             folder it names is made, empty
# Ends with the line EMPTY BUILD PASS, or EMPTY BUILD FAIL and the cases that
# failed.
set -u
cd "$(dirname "$0")/.."

work=$(mktemp -d /tmp/empty-build-check.XXXXXX)
trap 'rm -rf "$work"' EXIT
failed=()

wipe() {
  make --no-print-directory -s signoff-empty-build BUILD="$1" > "$work/$2.log" 2>&1
}
empty_folder() {
  [ -d "$1" ] && [ -z "$(ls -A "$1")" ]
}

# absent
if ! wipe "$work/absent/build" absent || [ -L "$work/absent/build" ] || ! empty_folder "$work/absent/build"; then
  failed+=(absent)
fi

# linked
mkdir -p "$work/linked/cache/stage/deeper" "$work/linked/outside"
echo result > "$work/linked/cache/stage/deeper/result.txt"
echo log > "$work/linked/cache/run.log"
echo kept > "$work/linked/outside/kept.txt"
ln -s "$work/linked/outside/kept.txt" "$work/linked/cache/kept_link"
ln -s "$work/linked/cache" "$work/linked/build"
if ! wipe "$work/linked/build" linked || [ ! -L "$work/linked/build" ] || ! empty_folder "$work/linked/cache" \
  || [ "$(cat "$work/linked/outside/kept.txt" 2>/dev/null)" != kept ]; then
  failed+=(linked)
fi

# dangling
mkdir -p "$work/dangling"
ln -s "$work/dangling/cache/tucana" "$work/dangling/build"
if ! wipe "$work/dangling/build" dangling || [ ! -L "$work/dangling/build" ] || ! empty_folder "$work/dangling/cache/tucana"; then
  failed+=(dangling)
fi

for case in "${failed[@]}"; do
  echo "case $case failed; its output:"
  sed 's/^/  /' "$work/$case.log"
done
if [ ${#failed[@]} -eq 0 ]; then
  echo "absent, linked and dangling: each left an empty build folder"
  echo "EMPTY BUILD PASS"
else
  echo "EMPTY BUILD FAIL (${failed[*]})"
  exit 1
fi
