# The D and SI pins of u_stamp.s3_flit[24] trade nets, so the flop loads its scan input in function.
# breaks next_state[24]
/^ SDFHx[0-9]*_ASAP7_75t_[A-Z]* \\u_stamp\.s3_flit\[24\]\$_SDFF_PP0_  (/,/);$/{
s/\.D(/.SWAPPED_D(/
s/\.SI(/.D(/
s/\.SWAPPED_D(/.SI(/
}
