# The expiry outputs lose their budget
/^slice_outputs {expiry_valid/d
