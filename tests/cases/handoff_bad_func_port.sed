# The receive return names a port that the block does not have.
s/rx_ack_valid rx_ack_seq/rx_ack_vaild rx_ack_seq/
