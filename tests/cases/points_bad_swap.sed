# The gate before the D pin of u_stamp.s3_flit[20] is an OR where the netlist has a NOR.
# breaks next_state[20]
s/^ NOR2x1_ASAP7_75t_R remap3902 (/ OR2x2_ASAP7_75t_R remap3902 (/
