# Tie the scan enable of the first scan flop in the file low, so that it
# captures its functional input during shift.
/^ *SDFH/,/;/{
  s/\.SE([^)]*)/.SE(1'b0)/
  t rest
}
b
:rest
n
b rest
