# snoop_filter synthesis front-end fix

# The front end leaves the slice's generate index as a parameter on each black-box slice instance,
# which the netlist readers reject, and the slice has no parameters.
setparam -unset way t:sf_slice
