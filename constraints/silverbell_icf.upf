upf_version 2.1
set_design_top silverbell_icf

# supplies
# VDD is always on and feeds only the top; VDD_SW feeds only the partitions and is switched off the die
# by the on-package regulator, so no switch cell is placed and its port is the switched supply itself
create_supply_port VDD -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

# domains
create_power_domain TOP -include_scope
create_power_domain PARTITIONS -elements {u_partition0 u_partition1 u_partition2 u_partition3 u_partition4 u_partition5 u_partition6 u_partition7}
set_domain_supply_net TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PARTITIONS -primary_power_net VDD_SW -primary_ground_net VSS

# power states
# both rails are 0.7 V; the partitions' rail may be off while the top's is on, never the reverse
add_port_state VDD -state {ON 0.7}
add_port_state VDD_SW -state {ON 0.7} -state {OFF off}
add_port_state VSS -state {GROUND 0.0}
create_pst icf_pst -supplies {VDD VDD_SW VSS}
add_pst_state all_on -pst icf_pst -state {ON ON GROUND}
add_pst_state partitions_off -pst icf_pst -state {ON OFF GROUND}

# isolation
# the clamps are ordinary gates of the top (icf_clamp) on the always-on side of every partition output,
# enabled by the band's registered copies of the sequencer's clamp control: the fetch controls by the
# fetch copy, each 128 bits of the fetch response data by its own copy, and the spine-edge outputs by the
# band copy. an enable is high while the partition runs, and test mode forces it high. every output
# idles at 0 (AND gates) except ctl_idle, which idles at 1 (an OR gate). the input gates in front of
# the partition inputs drive them low while the rail is off, and need no strategy since they isolate
# nothing that is off.
set and_strategies {}
set or_strategies {}
for {set p 0} {$p < 8} {incr p} {
    set band gen_boundary\[$p\]/u_boundary

    set_isolation iso_fetch_$p -domain PARTITIONS -location parent \
        -elements [list u_partition$p/fetch_req_ready u_partition$p/fetch_rsp_valid u_partition$p/fetch_rsp_hit] \
        -isolation_power_net VDD -isolation_ground_net VSS -clamp_value 0 \
        -isolation_signal $band/fetch_open -isolation_sense low

    for {set group 0} {$group < 4} {incr group} {
        set bits {}
        for {set bit [expr {128 * $group}]} {$bit < 128 * ($group + 1)} {incr bit} {
            lappend bits u_partition$p/fetch_rsp_data\[$bit\]
        }
        set_isolation iso_data_${p}_$group -domain PARTITIONS -location parent -elements $bits \
            -isolation_power_net VDD -isolation_ground_net VSS -clamp_value 0 \
            -isolation_signal $band/data_open\[$group\] -isolation_sense low
        lappend and_strategies iso_data_${p}_$group
    }

    set_isolation iso_band_$p -domain PARTITIONS -location parent \
        -elements [list u_partition$p/miss_valid u_partition$p/miss_line u_partition$p/ctl_bist_done \
            u_partition$p/ctl_bist_fail u_partition$p/ctl_parity_error u_partition$p/scan_out] \
        -isolation_power_net VDD -isolation_ground_net VSS -clamp_value 0 \
        -isolation_signal $band/open -isolation_sense low
    lappend and_strategies iso_fetch_$p iso_band_$p

    set_isolation iso_idle_$p -domain PARTITIONS -location parent -elements [list u_partition$p/ctl_idle] \
        -isolation_power_net VDD -isolation_ground_net VSS -clamp_value 1 \
        -isolation_signal $band/open -isolation_sense low
    lappend or_strategies iso_idle_$p
}

# the clamps stand in the design already, one kit gate per bit
use_interface_cell clamp_and -strategy $and_strategies -domain PARTITIONS -lib_cells {AND2x2_ASAP7_75t_R}
use_interface_cell clamp_or -strategy $or_strategies -domain PARTITIONS -lib_cells {OR2x2_ASAP7_75t_R}

# no level shifters, since both rails are at the same voltage, and no retention, since the tags are
# invalidated after every wake
