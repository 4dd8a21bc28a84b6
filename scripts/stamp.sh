#!/bin/sh
# ----------------------------------------------------------------------------
# stamp.sh : content hash of a stage's inputs
# ----------------------------------------------------------------------------
# Usage: stamp.sh STAMP [FILE | =WORD]...
# The stamp is rewritten only when the hash of the named files (and words)
# changes, so make redoes a stage on new content, never on new dates alone.
set -eu
stamp=$1
shift

for item in "$@"; do
    case $item in
        =*) ;;
        *)  if [ ! -f "$item" ]; then
                echo "stamp.sh: missing input $item" >&2
                exit 1
            fi ;;
    esac
done

hash=$(
    for item in "$@"; do
        case $item in
            =*) printf 'word %s\n' "${item#=}" ;;
            *)  printf 'file %s %s\n' "$item" "$(sha256sum < "$item" | cut -d' ' -f1)" ;;
        esac
    done | sha256sum | cut -d' ' -f1
)

if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
    mkdir -p "$(dirname "$stamp")"
    echo "$hash" > "$stamp"
    echo "stamp.sh: $stamp renewed"
fi
