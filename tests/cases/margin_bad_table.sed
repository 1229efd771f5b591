# One slack is written with its unit.
20s/^\([^ ]* [^ ]*\) \([-0-9.]*\) /\1 \2ps /
