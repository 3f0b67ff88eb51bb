#!/bin/bash
# Reference RTL for the row buffers

set -euo pipefail
out=${1:-build/reference}
shift || true
release=${RELEASE:-fd38f49}
patches=("$@")

git cat-file -e "$release^{commit}" 2>/dev/null || { echo "reference_rtl: no commit $release" >&2; exit 5; }
for patch_file in ${patches[@]+"${patches[@]}"}; do
    [ -f "$patch_file" ] || { echo "reference_rtl: no $patch_file" >&2; exit 5; }
done

# Take the release's RTL from the history
rm -rf "$out/rtl"
mkdir -p "$out/rtl"
for file in $(git ls-tree --name-only "$release" rtl/ | grep '\.v$'); do
    git show "$release:$file" > "$out/$file"
done
echo "reference_rtl: $(ls "$out"/rtl/*.v | wc -l) files of release $release in $out/rtl"

# Apply the patches in turn, the header line's first
for patch_file in ${patches[@]+"${patches[@]}"}; do
    patch -s -p1 -d "$out" < "$patch_file"
    echo "reference_rtl: applied $patch_file"
done
