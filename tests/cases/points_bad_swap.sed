# The D and SI pins of u_stamp.s3_flit[21] trade nets, so the flop loads its scan input in function.
# breaks next_state[21]
/^ SDFHx[0-9]*_ASAP7_75t_[A-Z]* \\u_stamp\.s3_flit\[21\]\$_SDFF_PP0_  (/,/);$/{
s/\.D(/.SWAPPED_D(/
s/\.SI(/.D(/
s/\.SWAPPED_D(/.SI(/
}
