# The gate before the D pin of u_stamp.s3_flit[20] trades one input between its two AND terms.
# breaks next_state[20]
/ \\u_stamp\._1654_  (/,/);/{
  s/\.A2(\\u_stamp\._0441_ )/.A2(\\u_stamp._0440_ )/
  t
  s/\.B2(\\u_stamp\._0440_ )/.B2(\\u_stamp._0441_ )/
}
