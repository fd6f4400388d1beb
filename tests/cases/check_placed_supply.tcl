# One register's VDD pin left off the supply net
set flop [lindex [scan_flops] 0]
[$flop findITerm VDD] disconnect
