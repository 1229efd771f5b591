# The gate before the D pin of u_stamp.s3_flit[20] is an OR where the netlist has an AND.
# breaks next_state[20]
s/^ AND2x2_ASAP7_75t_R \\u_stamp\._1662_  (/ OR2x2_ASAP7_75t_R \\u_stamp._1662_  (/
