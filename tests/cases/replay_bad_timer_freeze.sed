# With the timeout off the timer holds its count instead of reloading.
s/^\(  wire reload = fill | ack_ok | start | (timer == 16'd0)\) | (cfg_timeout == 16'd0);$/\1;/
