#!/usr/bin/env bash
# Sets each committed, unmodified file's date to that of the last commit that changed it.
# A fresh checkout dates every file now, so make would rebuild a build folder that was
# kept from an earlier checkout although no input changed. After this, a stage is rebuilt
# only when one of its inputs changed in a commit newer than its output, or is edited.
set -euo pipefail
cd "$(dirname "$0")/.."

modified=$(git status --porcelain --untracked-files=no | cut -c4-)
count=0
while IFS= read -r -d '' file; do
    if grep -qxF -- "$file" <<< "$modified"; then
        continue
    fi
    stamp=$(git log -1 --format=%ct -- "$file")
    if [[ -z $stamp ]]; then
        echo "restamp: no commit for $file" >&2
        exit 1
    fi
    touch -h -d "@$stamp" -- "$file"
    count=$((count + 1))
done < <(git ls-files -z)
echo "restamp: $count files dated by their last commit"
