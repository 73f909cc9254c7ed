s/scan_out\[1\]/scan_out_swap/g
s/scan_out\[2\]/scan_out[1]/g
s/scan_out_swap/scan_out[2]/g
