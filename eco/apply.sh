#!/usr/bin/env bash
set -u

usage() {
  echo "usage: eco/apply.sh [--base-rtl] COPY_DIR"
  echo "  copies the sources that the bench, synthesis and sign-off read into COPY_DIR and applies"
  echo "  eco/release-1.3.patch; --base-rtl then puts back release 1.2's rtl/, to run the new bench on it"
}

if [ "${1:-}" = "-h" ] || [ "${1:-}" = "--help" ]; then
  usage
  exit 0
fi
base_rtl=0
if [ "${1:-}" = "--base-rtl" ]; then
  base_rtl=1
  shift
fi
if [ $# -ne 1 ]; then
  usage
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
patch_file=$root/eco/release-1.3.patch
items="rtl tb model tests macros constraints signoff designs design.json"
copy=$1
if [ ! -f "$patch_file" ]; then
  echo "eco/apply.sh: $patch_file is missing"
  exit 1
fi
if [ -e "$copy" ] && [ -n "$(ls -A "$copy")" ]; then
  echo "eco/apply.sh: $copy is not empty"
  exit 1
fi
mkdir -p "$copy" || exit 1
copy=$(cd "$copy" && pwd)
case "$copy/" in
  "$root"/build/*) ;;
  "$root"/*)
    echo "eco/apply.sh: the copy must lie outside the repository or in its build folder"
    exit 1
    ;;
esac

# a failed copy is emptied again, so that no unpatched copy is left behind
fail() {
  echo "eco/apply.sh: $1"
  for item in $items; do
    rm -rf "${copy:?}/$item"
  done
  exit 1
}

# sources read by the bench, synthesis and sign-off
for item in $items; do
  cp -R "$root/$item" "$copy/" || fail "could not copy $item"
done

# The patch is made against release 1.2, so a hunk that needs an offset or fuzz means the base has moved.
if ! check=$(patch -d "$copy" -p1 --dry-run --batch --forward --fuzz=0 < "$patch_file" 2>&1); then
  echo "$check"
  fail "the patch does not apply to this checkout"
fi
if echo "$check" | grep -qi 'offset\|fuzz\|hunk.*failed\|reversed\|only garbage\|malformed'; then
  echo "$check"
  fail "the patch does not apply cleanly to this checkout"
fi
patch -d "$copy" -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < "$patch_file" || fail "the patch failed"

if [ $base_rtl -eq 1 ]; then
  rm -rf "$copy/rtl"
  cp -R "$root/rtl" "$copy/" || fail "could not copy rtl"
  echo "eco/apply.sh: $copy holds the patched bench on release 1.2's rtl/"
else
  echo "eco/apply.sh: $copy holds the patched sources"
fi
