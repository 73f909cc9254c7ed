# axi_awvalid moved along the east edge, from y = 43.92 um to 60 um
/^ *- axi_awvalid + NET/,/;$/s/\(PLACED\|FIXED\) ( \([0-9]*\) [0-9]* )/\1 ( \2 60000 )/
