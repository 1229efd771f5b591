# The valid of sublink 3 is missing.
/^  PIN sl3_valid$/,/^  END sl3_valid$/d
