# Port buffering before the placement repair

source $::env(PROJECT_ROOT)/flow/common/scan_enable.tcl

# The functional SDC holds test_mode at 0 as well, so its port net is left
# alone in the same way. Unbuffered it reached 11 reset-bypass gates across
# the slice with 0.36 ns of slew at SS (limit 0.32): give it a port buffer and
# leaf buffers placed among their loads.
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net test_mode -buffer_name test_mode_port_buffer
set test_port_net [[[ord::get_db_block] findBTerm test_mode] getNet]
set test_port_buffer [[lindex [$test_port_net getITerms] 0] getInst]
build_fanout_tree [[[$test_port_buffer findITerm Y] getNet] getName] {4}
