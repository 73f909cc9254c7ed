# axi_bvalid, an M4 pin, moved from the east edge to the west edge at the same height
/^ *- axi_bvalid + NET/,/;$/s/\(PLACED\|FIXED\) ( [0-9]* \([0-9]*\) ) N/\1 ( 42 \2 ) N/
/^  PIN axi_bvalid$/,/^  END axi_bvalid$/s/RECT  *[0-9.]* \([0-9.]*\) [0-9.]* \([0-9.]*\) ;/RECT  0 \1 0.084 \2 ;/
