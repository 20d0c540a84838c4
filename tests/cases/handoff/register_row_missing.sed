# The STALE_ACK row left out of the register table
/^   \* - 0x038$/,+4d
