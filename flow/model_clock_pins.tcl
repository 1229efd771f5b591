# ONE CLOCK A PIN
# The model writer relates every arc of a clock to the clock's first source pin,
# and gives that pin one insertion over all the trees that the clock drives. A
# clock defined on several ports (shift_clk) is therefore split into one clock a
# port with the same period, which keeps each tree's arcs and insertion on its own
# pin. Every clock here has the default waveform.
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources] < 2} {
    continue
  }
  set name [get_name $clock]
  set period [get_property $clock period]
  create_clock -name $name -period $period [lindex $sources 0]
  foreach port [lrange $sources 1 end] {
    create_clock -name ${name}_[get_full_name $port] -period $period $port
  }
}
set_propagated_clock [all_clocks]
