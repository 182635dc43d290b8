#!/bin/sh
# ----------------------------------------------------------------------------
# stamp.sh  Content stamp of a flow stage's inputs
# ----------------------------------------------------------------------------
set -eu

stamp=$1
settings=$2
shift 2

mkdir -p "$(dirname "$stamp")"

# Files under the project's root are named relative to it, whether make
# gave a full or a relative path, so that each file has one name and a
# build folder moved with its checkout keeps its stamps
root=$(pwd)

{
    printf '%s  settings\n' "$(printf '%s' "$settings" | sed "s|$root/|./|g" | sha256sum | cut -d' ' -f1)"
    sha256sum -- "$@" | sed -e "s|  $root/|  |" -e 's|  \./|  |'
} > "$stamp.new"

# Same content keeps the old date. Stamps of release 1.4 and earlier named
# the files that make passed with full paths as ./PATH: read so, the same
# names also keep it.
if cmp -s "$stamp.new" "$stamp"; then
    rm -f "$stamp.new"
elif [ -f "$stamp" ] && sed 's|^\([0-9a-f]*\)  \./|\1  |' "$stamp" | cmp -s - "$stamp.new"; then
    touch -r "$stamp" "$stamp.new"
    mv "$stamp.new" "$stamp"
else
    mv "$stamp.new" "$stamp"
fi
