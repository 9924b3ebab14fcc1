#!/bin/sh
# usage: eco_sources.sh OUTPUT_FOLDER LISTING FOLDER... -- PATCH...
set -e
output=$1
listing=$2
shift 2
folders=
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    folders="$folders $1"
    shift
done
[ "$1" = "--" ] && shift
[ $# -gt 0 ] || { echo "no patches given"; exit 1; }

rm -rf "$output"
mkdir -p "$output"
for folder in $folders; do
    cp -R "$folder" "$output/"
done
find "$output" -name __pycache__ -prune -exec rm -rf {} +

: > "$listing.new"
for patch in "$@"; do
    echo "applying $patch"
    patch -p1 -d "$output" --forward --batch --no-backup-if-mismatch < "$patch"
    sed -n 's|^+++ b/\([^\t ]*\).*|\1|p' "$patch" >> "$listing.new"
done

# the patches may touch only the copied folders
for file in $(sort -u "$listing.new"); do
    top=${file%%/*}
    case " $folders " in
        *" $top "*) ;;
        *) echo "$file lies outside the copied folders:$folders"; exit 1 ;;
    esac
done
sort -u "$listing.new" > "$listing"
rm -f "$listing.new"
