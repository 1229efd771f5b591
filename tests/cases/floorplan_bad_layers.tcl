# Settings that let signals onto M8.
set ::env(MAX_ROUTING_LAYER) M8
