#!/usr/bin/env bash
# Build an earlier release from its release commit in a git work tree of its own, then compare the final DEFs that
# it builds with the hashes of its release run.
# usage: release_build.sh TREE COMMIT "TARGETS" "MAKE_ARGUMENTS" DEF:SHA256 ...
set -u
tree=$1
commit=$2
targets=$3
make_arguments=$4
shift 4
name=$(basename "$tree")
log=$(dirname "$tree")/$name.log

# A work tree left by an earlier run is used again only at the release commit and with no change to its files.
# Trees of several releases may be added side by side, and git takes one change of its list at a time.
mkdir -p "$(dirname "$tree")"
(
  flock 9
  git worktree prune
  if [ -e "$tree" ]; then
    head=$(git -C "$tree" rev-parse HEAD 2> /dev/null || echo none)
    if [ "$head" != "$commit" ] || [ -n "$(git -C "$tree" status --porcelain --untracked-files=no)" ]; then
      echo "release $name: $tree is not a clean work tree of $commit"
      exit 1
    fi
  else
    git worktree add --detach "$tree" "$commit" > /dev/null 2>&1 || { echo "release $name: no work tree of $commit"; exit 1; }
  fi
) 9> "$(dirname "$tree")/.worktree.lock" || exit 1

start=$(date +%s)
# The release's make starts from the login environment, since this project's make exports settings of its own.
env -i PATH="$PATH" HOME="$HOME" TMPDIR="${TMPDIR:-/tmp}" LANG="${LANG:-C.UTF-8}" TERM="${TERM:-dumb}" \
  PDK_ROOT="${PDK_ROOT:-/opt/pdk}" FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}" ${PYTHON_EXE:+PYTHON_EXE="$PYTHON_EXE"} \
  make -C "$tree" --no-print-directory $make_arguments $targets > "$log" 2>&1
status=$?
echo "release $name: make $targets at ${commit:0:7}, exit $status, $(( ($(date +%s) - start) / 60 )) min"
[ $status -eq 0 ] || { tail -20 "$log"; exit 1; }

for pair in "$@"; do
  file=$tree/${pair%%:*}
  wanted=${pair#*:}
  if [ ! -f "$file" ]; then
    echo "release $name: no $file"
    status=1
    continue
  fi
  found=$(sha256sum "$file" | cut -d' ' -f1)
  if [ "$found" = "$wanted" ]; then
    echo "release $name: ${pair%%:*} sha256 $found as released"
  else
    echo "release $name: ${pair%%:*} sha256 $found, released $wanted"
    status=1
  fi
done
exit $status
