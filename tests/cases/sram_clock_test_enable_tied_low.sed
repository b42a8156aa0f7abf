# Test enable of both port clock gates tied low, so that hold stops the macro clocks instead of running them
s/\.test_enable *(hold)/.test_enable (1'b0)/
