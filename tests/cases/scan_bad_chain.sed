# Cut the scan input of the first scan flop in the file and tie it low. Spare
# flops are passed over, because no chain holds them.
/^ *SDFH[^ ]* spare_/b
/^ *SDFH/,/;/{
  s/\.SI([^)]*)/.SI(1'b0)/
  t rest
}
b
:rest
n
b rest
