# apb_addr[0] moves 1.008 um east along the north edge, which the derivative rules allow.
/^  PIN apb_addr\[0\]$/,/^  END apb_addr\[0\]$/s/RECT  43\.2 107\.376 43\.224 107\.46 ;/RECT  44.208 107.376 44.232 107.46 ;/
