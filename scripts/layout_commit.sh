#!/bin/sh
# =============================================================================
# layout_commit.sh : commit of the checkout that builds the layout
# =============================================================================

# Run records and pictures are written after the layout, so a change to them
# alone does not mark the layout as built from a changed tree
set -eu

commit=$(git rev-parse HEAD)
changes=$(git status --porcelain -- . ':(exclude)runs' ':(exclude)doc/*.png')
if [ -n "$changes" ]; then
  commit="$commit-dirty"
fi
echo "$commit"
