# Histogram banks take their fail flags in reverse order
s/(macro_fail\[RING_BANKS + b\])/(macro_fail[RING_BANKS + HIST_BANKS - 1 - b])/
