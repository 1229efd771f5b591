# Tie the scan enable of the first scan flop in the file low, so that it
# captures its functional input during shift. Spare flops are passed over,
# because no chain holds them.
/^ *SDFH[^ ]* spare_/b
/^ *SDFH/,/;/{
  s/\.SE([^)]*)/.SE(1'b0)/
  t rest
}
b
:rest
n
b rest
