# a lookup strip wider than the one that the north-east descriptors leave
s/^set lookup_strip 12.0 /set lookup_strip 16.0 /
