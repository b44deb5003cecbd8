#!/bin/sh
# usage: stamp.sh STAMP [NAME=VALUE | FILE]...
# Rewrites STAMP only when the digest of the values and file contents changes, so that
# make reruns a stage on a change of content and never on a date alone.
set -eu

stamp=$1
shift

for item in "$@"; do
  case $item in
    *=*) ;;
    *)
      if [ ! -f "$item" ]; then
        echo "stamp: missing input $item" >&2
        exit 1
      fi
      ;;
  esac
done

digest=$(
  for item in "$@"; do
    case $item in
      *=*) printf 'value %s\n' "$item" ;;
      *) printf 'file %s %s\n' "$item" "$(sha256sum < "$item" | cut -d' ' -f1)" ;;
    esac
  done | sha256sum | cut -d' ' -f1
)

mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  echo "$digest" > "$stamp"
  echo "stamp: $(basename "$stamp" .sha) inputs changed"
fi
