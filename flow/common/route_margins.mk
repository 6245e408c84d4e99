# The repair after global routing overfixes slew and capacitance, since the
# routed wires of long nets come out longer than their global routes, and
# the loads of a few then saw slews up to 6% over the kit's limit at the
# slow corner in sign-off.
route_margins := SLEW_MARGIN=15 CAP_MARGIN=15
