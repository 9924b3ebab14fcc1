#!/bin/sh
# usage: eco_patch.sh BASE_TREE EDIT_TREE OUTPUT FOLDER...
# Writes the changes of EDIT_TREE against BASE_TREE in the given folders as one patch
# that scripts/eco_sources.sh applies with -p1, with a/ and b/ paths and no dates,
# so that the same trees always give the same file.
set -e
[ $# -ge 4 ] || { echo "usage: eco_patch.sh BASE_TREE EDIT_TREE OUTPUT FOLDER..."; exit 1; }
base=$(cd "$1" && pwd)
edit=$(cd "$2" && pwd)
output=$3
shift 3
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
ln -s "$base" "$work/a"
ln -s "$edit" "$work/b"
: > "$work/patch"
for folder in "$@"; do
    [ -d "$base/$folder" ] || [ -d "$edit/$folder" ] || { echo "no folder $folder in either tree"; exit 1; }
    # diff exits 1 where the trees differ, 2 on trouble
    status=0
    (cd "$work" && LC_ALL=C diff -ruN -x __pycache__ "a/$folder" "b/$folder") >> "$work/patch" || status=$?
    [ $status -le 1 ] || { echo "diff failed on $folder"; exit 1; }
done
sed -e 's|^\(--- a/[^\t]*\)\t.*|\1|' -e 's|^\(+++ b/[^\t]*\)\t.*|\1|' "$work/patch" > "$output"
[ -s "$output" ] || { echo "no changes in $*"; rm -f "$output"; exit 1; }
echo "$output: $(grep -c '^+++ ' "$output") files"
