# Test enable of both port clock gates tied low, so that neither hold nor clocks_on runs the macro clocks
s/\.test_enable *(clocks_forced)/.test_enable (1'b0)/
