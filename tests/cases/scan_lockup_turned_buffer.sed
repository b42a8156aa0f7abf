# The second lockup latch turned into a buffer, so its chain passes between two gated branches unlatched
/^ sky130_fd_sc_hd__dlxtn_1 scan_lockup_1 (/,/;/{
s/sky130_fd_sc_hd__dlxtn_1/sky130_fd_sc_hd__buf_1/
s/(\.D(/(.A(/
s/\.Q(scan_lockup_net_1),/.X(scan_lockup_net_1));/
/\.GATE_N(/d
}
