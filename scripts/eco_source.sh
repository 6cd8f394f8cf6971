#!/bin/sh
# ----------------------------------------------------------------------------
# eco_source.sh
# The ECO's patched copy, made once per content
# ----------------------------------------------------------------------------

# Usage, from the project root: sh scripts/eco_source.sh PATCH LINK
#
# The copy of rtl, tb, model, tests and design.json with PATCH applied is made in a folder named
# by a hash of the patch and of those files' content, beside LINK, and LINK is a symbolic link to
# it. A copy is never changed or deleted once it is published: a new content gets a new folder,
# made under a temporary name and renamed into place, and the link is replaced by a rename. A
# check that reads the copy while another make runs this script therefore reads a whole copy.
# Two makers of the same content both build it; the first rename wins and the other's copy is
# dropped.

set -eu

patch_file=$1
link=$2
store=$(dirname "$link")/sources
mkdir -p "$store"

# Python's byte-code caches are written by the model tests and are not content
key=$({
    sha256sum "$patch_file"
    find rtl tb model tests design.json -name __pycache__ -prune -o -type f -print0 \
        | LC_ALL=C sort -z | xargs -0 sha256sum
} | sha256sum | cut -c1-16)
target=$store/$key

if [ ! -d "$target" ]; then
    work=$(mktemp -d "$store/.making.XXXXXX")
    trap 'rm -rf "$work"' EXIT
    cp -r rtl tb model tests design.json "$work"/
    find "$work" -name __pycache__ -prune -exec rm -rf {} +
    patch -d "$work" -p1 -s --no-backup-if-mismatch < "$patch_file"
    chmod 755 "$work"
    if mv -T "$work" "$target" 2>/dev/null; then
        echo "eco_source: made $target"
    else
        rm -rf "$work"
        test -d "$target" || { echo "eco_source: could not publish $target"; exit 1; }
        echo "eco_source: $target was made by another run"
    fi
    trap - EXIT
fi

# A copy from before this script was a plain folder: it is moved aside, not deleted
if [ -d "$link" ] && [ ! -L "$link" ]; then
    mv -T "$link" "$(mktemp -u "$store/.folder.XXXXXX")" 2>/dev/null || test -L "$link"
fi
if [ "$(readlink "$link" 2>/dev/null || true)" != "sources/$key" ]; then
    ln -sfn "sources/$key" "$link.new.$$"
    mv -Tf "$link.new.$$" "$link"
fi
echo "eco_source: $link -> sources/$key"
