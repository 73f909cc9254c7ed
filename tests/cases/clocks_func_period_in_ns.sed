# period written in ns in a ps file
/^create_clock -name core_clk /s/-period \([0-9]\{3\}\)\.\{0,1\}\([0-9]*\) /-period 0.\1\2 /
