# endpoints whose patch the equivalence check of a trial ECO refuted (queue1 and the head macro's address), read
# by flow/eco_cone.py --exact; they take an exact copy of their new cone. Bits count from the first of the pin's
# concatenation in the netlist, as eco_patch.tsv gives them.
u_queue_manager.queue1[0]$_DFF_P_	D	0
u_queue_manager.queue1[1]$_DFF_P_	D	0
u_queue_manager.queue1[2]$_DFF_P_	D	0
u_queue_manager.queue1[3]$_DFF_P_	D	0
u_queue_manager.queue1[4]$_DFF_P_	D	0
u_queue_manager.queue1[5]$_DFF_P_	D	0
u_queue_manager.queue1[6]$_DFF_P_	D	0
u_queue_manager.queue1[7]$_DFF_P_	D	0
u_queue_ram.u_qhead	addr_in	0
u_queue_ram.u_qhead	addr_in	1
u_queue_ram.u_qhead	addr_in	2
u_queue_ram.u_qhead	addr_in	3
u_queue_ram.u_qhead	addr_in	4
u_queue_ram.u_qhead	addr_in	5
u_queue_ram.u_qhead	addr_in	6
u_queue_ram.u_qhead	addr_in	7
