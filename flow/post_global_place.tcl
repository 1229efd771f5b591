# AFTER GLOBAL PLACEMENT
# The port buffers go to their pins first, and the spare clusters then find
# their places in the rows; the legalizer makes room for both.
source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] spares.tcl]
