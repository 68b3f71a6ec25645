# partition 3 taken off the switched rail and joined to the always-on one
/^    - VDD_SW /,/;/s/ ( u_partition3 VDD )//
/^    - VDD ( PIN VDD )/s/( PIN VDD )/( PIN VDD ) ( u_partition3 VDD )/
