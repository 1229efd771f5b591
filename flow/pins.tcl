# PIN REGIONS
# Each interface sits on the edge that faces its logic. Ranges are shares of the
# die, so they follow the outline.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

proc port_names {args} {
  set names {}
  foreach pattern $args {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

proc span {edge from to} {
  return [format "%s:%.2f-%.2f" $edge $from $to]
}

# WEST: fabric ingress
set_io_pin_constraint -pin_names [port_names fab_*] -region left:*

# NORTH: clock spine at the corner, then APB over the register block
set_io_pin_constraint -pin_names [port_names core_clk] \
  -region [span top 2.5 6.0]
set_io_pin_constraint -pin_names [port_names pclk presetn core_rst_n apb_*] \
  -region [span top [expr {0.30 * $die_width}] [expr {0.50 * $die_width}]]

# SOUTH: receive return under the scheduler, scan beside it
set_io_pin_constraint -pin_names [port_names rx_*] \
  -region [span bottom [expr {0.34 * $die_width}] [expr {0.50 * $die_width}]]
set_io_pin_constraint -pin_names [port_names scan_*] \
  -region [span bottom [expr {0.22 * $die_width}] [expr {0.33 * $die_width}]]

# EAST: one slab per sublink, sl0 at the top, tx clock and reset at the middle
set slab [expr {$die_height / 4.0}]
foreach sublink {0 1 2 3} {
  set top [expr {$die_height - $sublink * $slab}]
  set bottom [expr {$top - $slab}]
  if {$sublink == 1} { set bottom [expr {$bottom + 1.5}] }
  if {$sublink == 2} { set top [expr {$top - 1.5}] }
  set_io_pin_constraint -pin_names [port_names sl${sublink}_*] \
    -region [span right [expr {$bottom + 1.0}] [expr {$top - 1.0}]]
}
set_io_pin_constraint -pin_names [port_names tx_clk tx_rst_n] \
  -region [span right [expr {$die_height / 2 - 1.0}] [expr {$die_height / 2 + 1.0}]]
