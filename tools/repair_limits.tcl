# repair to the electrical limits alone
# the router also buffers nets against crosstalk noise, which no limit of this design asks for; at the
# top that added about 11,000 buffers on the long spine nets
proc repair_to_limits_only {} {
    set_signoff_parts -noise_cures 0
}
