# bank 1 macro 2 turned away from the staging channel
/u_sram_b1_m2.*u_macro fakeram_256x64 /s/ N ;$/ FN ;/
# chk_valid pulled off the west edge, chk_ready moved onto M8
/^ *- chk_valid + NET/,/;$/s/\(PLACED\|FIXED\) ( [0-9]* /\1 ( 77777 /
/^ *- chk_ready + NET/,/;$/s/LAYER M[46] /LAYER M8 /
# a tap cell dropped onto staging bank 0
0,/TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED/s/FIXED ( [0-9]* [0-9]* )/FIXED ( 20000 150000 )/
# scan_in[3] cut off from its chain
/^ *- scan_in\[3\] (/s/ ( [^P][^ ]* [A-Z]* )//g
