# scan_in[3] and scan_in[4] trade chains
s/(scan_in\[3\])/(scan_in_swapped)/
s/(scan_in\[4\])/(scan_in[3])/
s/(scan_in_swapped)/(scan_in[4])/
