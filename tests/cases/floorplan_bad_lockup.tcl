# A lockup latch taken out, so a chain passes straight from one clock tree to the next.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match DLL* [[$inst getMaster] getName]]} continue
  set source [[$inst findITerm D] getNet]
  [$inst findITerm D] disconnect
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      $iterm disconnect
      $iterm connect $source
    }
  }
  break
}
