# Pin order

# Each edge lists its ports from west to east (north and south) or from south to north (west and east).
# A bus takes its bits in ascending order. On a north edge, the ports before "clk" fill the west half and
# the ports after it the east half, so the clock pin lands at the centre.

# Partition
set pin_order(lookup_pipe,south) {
    lookup_valid lookup_key lookup_vip lookup_tag lookup_ready lookup_enable
    result_valid result_tag result_hit result_version
}
set pin_order(lookup_pipe,north) {
    candidate_valid candidate_key candidate_vip candidate_version candidate_hint
    candidate_position0 candidate_position1 candidate_position2
    clk
    rst_n scan_enable test_mode scan_in scan_out
    update_valid update_data update_credit update_version_valid update_version_address update_version_data
    stat_lookup stat_hit stat_update stat_malformed stat_clear_done
}

# Top
set pin_order(connection_table,south) {}
foreach pipe {0 1 2 3} {
    lappend pin_order(connection_table,south) \
        lookup${pipe}_valid lookup${pipe}_key lookup${pipe}_vip lookup${pipe}_tag lookup${pipe}_ready \
        result${pipe}_valid result${pipe}_tag result${pipe}_hit result${pipe}_version
}
lappend pin_order(connection_table,south) learn_valid learn_data learn_ready insert_valid insert_data insert_ready
set pin_order(connection_table,west) {
    apb_clk apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr
}
set pin_order(connection_table,north) {
    scan_enable test_mode scan_in
    clk
    rst_n scan_out
}
