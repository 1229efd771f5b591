# The expiry starts the replay but leaves the grant of the next edge open.
s/^  assign nack_block = nack_valid | expire;$/  assign nack_block = nack_valid;/
