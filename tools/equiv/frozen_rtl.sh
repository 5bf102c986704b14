#!/bin/bash
# Frozen RTL from the history
set -u
commit=$1
folder=$2
changes=${3:-}

# Stop when the commit is not in this clone, as in a shallow one.
if ! git cat-file -e "$commit^{commit}" 2>/dev/null; then
  if [ "$(git rev-parse --is-shallow-repository 2>/dev/null)" = true ]; then
    why="this clone is shallow; fetch the full history (git fetch --unshallow) and run again"
  elif ! git rev-parse --git-dir > /dev/null 2>&1; then
    why="this copy holds no git history; run the job in a clone of the repository"
  else
    why="the commit is missing from this clone's history"
  fi
  echo "equiv: FAIL, no RTL of commit $commit to compare with: $why"
  exit 1
fi

# extract the RTL and the slice's file list
rm -rf "$folder"
mkdir -p "$folder"
git archive "$commit" rtl designs/pmsc_slice.json | tar -x -C "$folder" || exit 1

# apply the changes made after the freeze
if [ -n "$changes" ]; then
  patch -p1 -d "$folder" --quiet --no-backup-if-mismatch < "$changes" || {
    echo "equiv: FAIL, $changes does not apply to the RTL of commit $commit"
    exit 1
  }
fi

# write one file list a level, paths from the list's folder
python3 - "$folder" << 'EOF' || exit 1
import json
import pathlib
import sys

folder = pathlib.Path(sys.argv[1])
slice_files = json.loads((folder / "designs/pmsc_slice.json").read_text())["files"]
package = "rtl/pmsc_pkg.sv"
top_files = [package] + sorted(str(path.relative_to(folder)) for path in (folder / "rtl").glob("*.sv")
                               if str(path.relative_to(folder)) != package)
(folder / "pmsc_slice.f").write_text("\n".join(slice_files) + "\n")
(folder / "pmsc_top.f").write_text("\n".join(top_files) + "\n")
EOF
echo "equiv: RTL of commit $(git rev-parse --short "$commit")${changes:+ with $changes} in $folder"
