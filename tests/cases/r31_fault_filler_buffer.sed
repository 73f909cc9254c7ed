# Puts a BUFx2 with no signal pin connected into the site of the DECAPx2
# filler FILLER_0_1011, as run 017 did on release 1.2's layout.
s/^    - FILLER_0_1011 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 56754 2160 ) N ;$/    - frozen_bad_buffer BUFx2_ASAP7_75t_R + PLACED ( 56754 2160 ) N ;/
