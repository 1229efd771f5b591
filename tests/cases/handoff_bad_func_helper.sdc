# The constraints source the sign-off helper by its install path, as the project's own do.
source /opt/signoff/sdc.tcl
