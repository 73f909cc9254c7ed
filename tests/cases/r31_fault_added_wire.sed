# Adds 0.36 um of M5 to net _000001_, which the metal-only change holds, at
# the end of its first M5 segment.
/^    - _000001_ /,/;$/s/^\(      + ROUTED M5 ( 142476 39996 ) ( \* 40140 )\)$/\1\n      NEW M5 ( 142476 40140 ) ( * 40500 )/
