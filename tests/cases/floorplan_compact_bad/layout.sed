# completion macro 3.024 um (56 sites) west of the translation's pin edge
/u_complete.u_sram.u_macro fakeram7_256x32 /s/FIXED ( [0-9]* /FIXED ( 90450 /
