# The file ends in the middle of the pins.
3000,$d
