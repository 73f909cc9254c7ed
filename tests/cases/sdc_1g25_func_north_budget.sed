# base grade budget left on the north inputs
/^set_input_delay .*\$north_inputs$/s/-max 1260 /-max 1400 /
