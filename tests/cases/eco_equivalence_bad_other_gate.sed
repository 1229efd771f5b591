# The OR and AND inputs of the gate before u_sched.queued[3] trade places, a change outside the counters.
# expect extra u_sched.queued[3]$_SDFF_PP0_:data
/ \\u_sched\._0937_  (/,/);/{
  s/\.A2(\\u_sched\._0504_ )/.A2(net2239)/
  t
  s/\.B(net2239)/.B(\\u_sched._0504_ )/
}
