# apb_addr[0] moves 100 um east of its place, off the start's pin.
/^  PIN apb_addr\[0\]$/,/^  END apb_addr\[0\]$/s/RECT  \([0-9.]*\) \([0-9.]*\) \([0-9.]*\) /RECT  1\1 \2 1\3 /
