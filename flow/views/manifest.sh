#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# manifest.sh
# Manifest of one level's hand-off views
# ---------------------------------------------------------------------------
set -euo pipefail

usage() {
  echo "usage: $0 --level LEVEL --views DIR --source DIR --run RUN [--stamps DIR]"
  exit 2
}

while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage
  case "$1" in
    --level)  level=$2 ;;
    --views)  views=$2 ;;
    --source) source=$2 ;;
    --run)    run=$2 ;;
    --stamps) stamps=$2 ;;
    *)        usage ;;
  esac
  shift 2
done
[ -n "${level:-}" ] && [ -n "${views:-}" ] && [ -n "${source:-}" ] && [ -n "${run:-}" ] || usage

folder=$views/$level
files="$level.gds $level.lef $level.v $level.pg.v"
for corner in slow typ fast; do
  files="$files ${level}_$corner.spef"
done
for mode in func shift; do
  for corner in slow typ fast; do
    files="$files ${level}_${mode}_$corner.lib"
  done
  files="$files $level.$mode.sdc"
done

for file in $files; do
  [ -s "$folder/$file" ] || { echo "MANIFEST FAIL: $folder/$file is missing or empty"; exit 1; }
done

# -- Provenance ---------------------------------------------------------------

# Each stage stamp of the source holds the hashes of the stage's inputs.
# Those that no longer match the checkout are listed. An ECO's stamps lie
# beside its level folders, so --stamps names their folder.
commit=$(git rev-parse HEAD)
changed=$(git status --porcelain --untracked-files=no | wc -l)
stale=""
stamp_folder=${stamps:-$source/$level}
if ! compgen -G "$stamp_folder/*.sha" > /dev/null; then
  echo "MANIFEST FAIL: $stamp_folder holds no stage stamp"
  exit 1
fi
for stamp in "$stamp_folder"/*.sha; do
  while read -r hash path; do
    case $path in
      build/*) continue ;;
    esac
    if [ ! -f "$path" ] || [ "$(sha256sum "$path" | cut -d' ' -f1)" != "$hash" ]; then
      stale="$stale $path"
    fi
  done < "$stamp"
done
stale=$(echo $stale | tr " " "\n" | sort -u | tr "\n" " " | sed "s/ $//")

# -- Manifest -------------------------------------------------------------------

{
  echo "Intrados-LPM hand-off views of $level"
  echo
  echo "Run       $run"
  echo "Commit    $commit, $changed tracked files changed in the checkout"
  echo "Database  $(realpath "$source/$level/final.odb")"
  echo "          sha256 $(sha256sum "$source/$level/final.odb" | cut -d' ' -f1)"
  if [ -n "$stale" ]; then
    echo "Stamps    the database's stage inputs differ from the checkout in: $stale"
  else
    echo "Stamps    the database's stage inputs match the checkout"
  fi
  echo
  printf "%-64s  %10s  %s\n" sha256 bytes file
  for file in $files; do
    printf "%-64s  %10d  %s\n" "$(sha256sum "$folder/$file" | cut -d' ' -f1)" "$(stat -c %s "$folder/$file")" "$file"
  done
} > "$folder/manifest.txt"
echo "MANIFEST PASS: $folder/manifest.txt"
