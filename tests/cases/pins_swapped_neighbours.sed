# axi_awvalid and axi_awready, neighbours on M6 on the east edge, trade places
s/^\( *- \)axi_awvalid + NET axi_awvalid /\1axi_awready + NET axi_awready /; t
s/^\( *- \)axi_awready + NET axi_awready /\1axi_awvalid + NET axi_awvalid /; t
s/^\(  PIN \|  END \)axi_awvalid$/\1axi_awready/; t
s/^\(  PIN \|  END \)axi_awready$/\1axi_awvalid/
