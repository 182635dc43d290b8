#!/bin/sh
# ----------------------------------------------------------------------------
# stamp.sh  Content stamp of a flow stage's inputs
# ----------------------------------------------------------------------------
set -eu

stamp=$1
settings=$2
shift 2

mkdir -p "$(dirname "$stamp")"

# Paths under the project's root are stamped relative to it, so that a build
# folder moved with its checkout keeps its stamps
root=$(pwd)

{
    printf '%s  settings\n' "$(printf '%s' "$settings" | sed "s|$root/|./|g" | sha256sum | cut -d' ' -f1)"
    sha256sum -- "$@" | sed "s|  $root/|  ./|"
} > "$stamp.new"

# Same content keeps the old date
if cmp -s "$stamp.new" "$stamp"; then
    rm -f "$stamp.new"
else
    mv "$stamp.new" "$stamp"
fi
