# dsc_valid moved from M5 to M7 in place on the north edge
/^ *- dsc_valid + NET/,/;$/s/+ LAYER M5 /+ LAYER M7 /
/^  PIN dsc_valid$/,/^  END dsc_valid$/s/LAYER M5 ;/LAYER M7 ;/
