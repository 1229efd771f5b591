# The shift mode no longer holds the scan enable.
/^set_case_analysis/d
