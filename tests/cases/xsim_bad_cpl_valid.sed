# cpl_valid's register takes its own output as D, so no reset or load reaches it
/\\u_north\.cpl_valid\$_DFFE_PP_ /,/;/{
/\.QN(/{
h
s/.*\.QN(\([^)]*\)).*/\1/
x
}
/\.D(/{
G
s/\.D([^)]*)\(.*\)\n\(.*\)/.D(\2)\1/
}
}
