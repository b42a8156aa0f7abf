# Each macro port clock enabled by its select alone, without the cycle after an access, so that read data outlasts its cycle and no edge finds both ports idle
s/\.enable *(p\([01]\)_select | p[01]_selected)/.enable      (p\1_select)/
