# apb_addr[0] moved along the north edge to the northwest corner.
/^  PIN apb_addr\[0\]$/,/^  END apb_addr\[0\]$/s/RECT .*/RECT  1.008 107.376 1.032 107.46 ;/
