#!/usr/bin/env bash
# Revision B of a level that no ECO changes must be revision A's layout.
# signoff's frozen check refuses a start whose layout is the final layout
# itself, so for such a level this check stands in: every file of revision
# B's results/ and views/ must equal revision A's, byte for byte.
#
# Usage: revb_same.sh REVA_FOLDER REVB_FOLDER
# Exit status: 0 when every file is the same, 1 when a file differs or only
# one side has it, 2 when the check cannot run (a folder or a result is
# missing or empty).

set -u
if [ $# -ne 2 ]; then
  echo "revb_same: usage: revb_same.sh REVA_FOLDER REVB_FOLDER"
  exit 2
fi
reva=$1
revb=$2
for folder in "$reva" "$revb"; do
  for file in results/6_final.odb results/6_final.gds; do
    if [ ! -s "$folder/$file" ]; then
      echo "revb_same: $folder/$file is missing or empty"
      echo "REVB_SAME FAIL could not run"
      exit 2
    fi
  done
done

differ=0
compared=0
names=$( { cd "$reva" && find results views -type f; cd "$revb" && find results views -type f; } 2>/dev/null | sort -u)
for name in $names; do
  if [ ! -f "$reva/$name" ]; then
    echo "revb_same: $name is in revision B only"
    differ=1
  elif [ ! -f "$revb/$name" ]; then
    echo "revb_same: $name is in revision A only"
    differ=1
  elif ! cmp -s "$reva/$name" "$revb/$name"; then
    echo "revb_same: $name differs"
    differ=1
  else
    compared=$((compared + 1))
  fi
done
if [ "$differ" -ne 0 ]; then
  echo "REVB_SAME FAIL $revb is not $reva"
  exit 1
fi
echo "REVB_SAME PASS $compared files of $revb equal $reva"
