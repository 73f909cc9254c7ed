# axi_awvalid moved along the east edge by 16 um
/^  PIN axi_awvalid$/,/^  END axi_awvalid$/s/RECT  148.053 43.904 148.122 43.936/RECT  148.053 59.904 148.122 59.936/
