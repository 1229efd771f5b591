# apb_addr[5] and apb_addr[6] trade places.
s/apb_addr\[5\]/apb_addr_swap/g
s/apb_addr\[6\]/apb_addr[5]/g
s/apb_addr_swap/apb_addr[6]/g
