# One scan input of the slice tied low, which cuts its chain
/ack_in_data\[10\]\$_DFF_P_ /,/;/s/\.SI([^)]*)/.SI(1'b0)/
