# apb_addr[0] moves one track along the north edge.
/^  PIN apb_addr\[0\]$/,/^  END apb_addr\[0\]$/s/RECT  83\.232 107\.376 83\.256 107\.46 ;/RECT  83.376 107.376 83.4 107.46 ;/
