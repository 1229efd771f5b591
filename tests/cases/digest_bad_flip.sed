# The first placed cell is flipped.
0,/ PLACED \(.*\) N ;$/s// PLACED \1 FS ;/
