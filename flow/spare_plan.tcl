# SPARE CELLS
# One cluster: its types, masters and counts, in the order that they are laid
# in the row. The flop is the scan flop that the design's registers become.
set ::spare_types {
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2  NOR2x1_ASAP7_75t_R  2
  inv   INVx1_ASAP7_75t_R   2
  aoi21 AOI21x1_ASAP7_75t_R 1
  oai21 OAI21x1_ASAP7_75t_R 1
  xor2  XOR2x2_ASAP7_75t_R  1
  buf   BUFx2_ASAP7_75t_R   1
  flop  SDFHx1_ASAP7_75t_R  1
}
# Three ties, low, high and low, on nets of their own. The AOI21 and OAI21
# gates take one net on each input, because their M1 input pins nest, and with
# all of them on one net the router filled the notch between them against the
# V0 width rule (run record 2026-12-23-spares1). The XOR2 takes one net on
# each input too: with both on one net the router passed the net through one
# input pin with two vias, whose metal patches break the same rule (run record
# 2026-12-23-vias1). Every other input is on the first net.
set ::spare_ties {TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R}
set ::spare_split {aoi21 {A1 1 A2 2 B 3} oai21 {A1 1 A2 2 B 3} xor2 {A 1 B 3}}

# In um, Manhattan, centre to centre. Every register must reach every cell of
# some cluster within spare_reach. The fill-in keeps each point of the rows
# within spare_cover of a cluster's centre, which leaves room for half the
# cluster's length and for legalization. The grid is a little finer than
# that, so that its points still cover the rows once they are moved onto them.
set ::spare_reach 20.0
set ::spare_cover 15.0
set ::spare_pitch 15.0

# In per cent of standard-cell area without the spares.
set ::spare_area_limit 2.0

proc spare_cell {inst} {
  return [string match spare_* [$inst getName]]
}

# Cluster number, type and copy from the name, such as spare_c07_nand2_1 or
# spare_c07_tie_2.
proc spare_name_parts {name} {
  if {[regexp {^spare_c(\d+)_([a-z0-9]+)_(\d+)$} $name -> cluster type copy]} {
    return [list [scan $cluster %d] $type $copy]
  }
  return {}
}
