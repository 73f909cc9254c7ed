# a second shape on dsc_valid
/^  PIN dsc_valid$/,/^  END dsc_valid$/s/^\( *\)RECT  \(.*\)$/&\n\1RECT  0 0 0.024 0.084 ;/
