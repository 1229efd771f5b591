# SCAN FLOPS
# Every plain flop becomes the scan flop of the same drive and threshold. Both
# have only QN, so the function is kept. The masters differ in their pins, so
# the flop is rebuilt under its own name rather than swapped in place. Scan
# enable is joined here, scan in when the chains are stitched after a first
# placement.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net"
}

set swapped 0
set others {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $name -> drive suffix]} {
    set scan_master [$db findMaster SDFHx${drive}_$suffix]
    if {$scan_master eq "NULL"} {
      error "no scan flop for [$inst getName] ($name)"
    }
    set flop_name [$inst getName]
    set scan_flop [odb::dbInst_create $block $scan_master "${flop_name}_scan"]
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_flop rename $flop_name
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL)} $name] && ![string match SDFH* $name]} {
    lappend others "[$inst getName] ($name)"
  }
}

# Any other storage cell would leave a gap in the chains.
if {[llength $others] > 0} {
  error "[llength $others] storage cells have no scan twin, such as [lindex $others 0]"
}
puts "Scan swap: $swapped flops"
