#!/bin/sh
# usage: content_sum.sh SUM FILE... [-- WORD...]
# SUM is rewritten only when the sums of the files or the words change, so make redoes a stage on
# a change of content and never on a change of date alone
set -eu
sum=$1
shift
new=$sum.new
mkdir -p "$(dirname "$sum")"
: > "$new"
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  if [ ! -f "$1" ]; then
    echo "content_sum.sh: missing input $1" >&2
    rm -f "$new"
    exit 1
  fi
  sha256sum "$1" >> "$new"
  shift
done
[ $# -gt 0 ] && shift
printf '%s\n' "$@" >> "$new"
if cmp -s "$new" "$sum"; then
  rm -f "$new"
else
  mv "$new" "$sum"
fi
