# fab_data[0] moves five tracks up the west edge.
/^  PIN fab_data\[0\]$/,/^  END fab_data\[0\]$/s/RECT  0 42\.72 0\.084 42\.744 ;/RECT  0 42.96 0.084 42.984 ;/
