#!/usr/bin/env bash
# Revision 1's patched RTL, made from git, against the RTL of the tree given (default: the working tree)
# Revision 1 also takes the core-reset mend (checks/formal/core_reset_mend.patch, written by
# `git diff 7f9212b~1 7f9212b -- rtl`), which changed both revisions' behaviour around a core reset alike.
# usage: revision_equivalence.sh BUILD_FOLDER [TREE]
set -u -o pipefail

build=$1
tree=${2:-.}
commit=${REVISION_COMMIT:-3abbcf7}
patch_path=${REVISION_PATCH:-eco/rev1/revision1.patch}
mend_path=${REVISION_MEND:-checks/formal/core_reset_mend.patch}
before_number=${REVISION_BEFORE:-1}
after_number=${REVISION_AFTER:-2}
time_limit=${REVISION_TIME_LIMIT:-1200}

fail() {
  echo "FAIL: $*"
  exit 1
}

design_files() {
  python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$1"
}

rm -rf "$build"
mkdir -p "$build/before"

# Revision 1 from git
git rev-parse -q --verify "$commit^{commit}" > /dev/null \
  || fail "commit $commit of revision 1 is not in this repository's history"
git show "$commit:$patch_path" > "$build/revision1.patch" 2> "$build/git.log" \
  || fail "cannot read $patch_path at $commit: $(head -n 1 "$build/git.log")"
git archive "$commit" rtl design.json 2>> "$build/git.log" | tar -x -C "$build/before" \
  || fail "cannot extract rtl/ and design.json of $commit: $(head -n 1 "$build/git.log")"

# Only the patch's rtl/ sections apply to the RTL
awk '/^diff --git /{keep = ($3 ~ /^a\/rtl\//)} keep' "$build/revision1.patch" > "$build/revision1_rtl.patch"
[ -s "$build/revision1_rtl.patch" ] || fail "$patch_path at $commit has no rtl/ hunks"
(cd "$build/before" && patch -p1 -F0 -N --batch --no-backup-if-mismatch < ../revision1_rtl.patch) \
  > "$build/patch.log" 2>&1 || fail "$patch_path at $commit does not apply to its own rtl/, see $build/patch.log"
[ -s "$mend_path" ] || fail "no core-reset mend in $mend_path"
mend_file=$(realpath "$mend_path")
(cd "$build/before" && patch -p1 -F0 -N --batch --no-backup-if-mismatch < "$mend_file") \
  > "$build/mend.log" 2>&1 || fail "$mend_path does not apply to revision 1's RTL, see $build/mend.log"

before_files=$(design_files "$build/before/design.json") || fail "no file list in $commit's design.json"
after_files=$(design_files "$tree/design.json") || fail "no file list in $tree/design.json"

export EQUIV_DIR=$build BEFORE_ROOT=$build/before AFTER_ROOT=$tree BEFORE_FILES=$before_files \
  AFTER_FILES=$after_files BEFORE_NUMBER=$before_number AFTER_NUMBER=$after_number
timeout "$time_limit" yosys -q -c checks/formal/revision_equivalence.tcl -l "$build/yosys.log" > /dev/null 2>&1
status=$?
if [ ! -s "$build/verdict.txt" ]; then
  [ $status -eq 124 ] && fail "yosys did not finish within $time_limit s, see $build/yosys.log"
  grep -m1 "ERROR" "$build/yosys.log"
  fail "yosys stopped (status $status) without a verdict, see $build/yosys.log"
fi
cat "$build/verdict.txt"
grep -q "^PASS: " "$build/verdict.txt"
