# Top synthesis hook

# Drop the bank's parameter from its instances: the bank is hardened with its
# default depth, and the timing tools read no parameters in a netlist
setparam -unset INBUF_DEPTH t:rmu_bank
