# target | new function | new inputs, where D is the target register's present input net and values are RTL values (the netlist's DFFHQN flops give QN)

# gates on existing register inputs
g_level[l].g_set[s].u_pipe.p3_touch D | D & ~u_match.p2_skip       | u_match.p2_skip (p2_hit & (p2_enqueue | p2_dequeue)), for l = 0 to 3 and s = 0 to 1, through one shared inverter
u_decide.p7_enqueue D     | D & ~u_match.enqueue_match[6]                  | u_match.enqueue_match[6] (port p6_match_enqueue)
u_decide.p7_underflow D   | D & ~u_match.dequeue_match[6]                  | u_match.dequeue_match[6] (port p6_match_dequeue)
u_decide.vd_valid D       | D | u_match.p7_match_enqueue                   | u_match.p7_match_enqueue (u_match.enqueue_match[7] & u_control.reset_q)
u_decide.st_enqueue D     | D | u_match.p7_match_enqueue                   | u_match.p7_match_enqueue
u_decide.st_pass D        | D | u_match.p7_match_enqueue                   | u_match.p7_match_enqueue
u_regs.cfg_rdata[k] D     | D | u_match.match_read_data[k]                 | u_match.match_read_data[k], for k = 0 to 15

# cfg_rdata keeps its clock gate: match_read_data is zero outside a read and during reset, so the OR may sit after the gate's enable logic

# new loads on existing register outputs, no gate
u_hash.signature[63:0] Q       | tap | u_match.p1_signature[63:0], through a buffer beside each register to keep the hash trees' load
u_regs.access_valid Q          | tap | u_match.access_valid
u_regs.access_write Q          | tap | u_match.access_write
u_regs.access_addr[7:0] Q      | tap | u_match.access_addr[7:0]
u_regs.access_data[15:0] Q     | tap | u_match.access_data[15:0]
u_control.p2_enqueue Q         | tap | u_match.p2_enqueue
u_control.p2_dequeue Q         | tap | u_match.p2_dequeue
u_control.reset_q Q            | tap | u_match.reset_q
clk                            | tap | u_match flops and clock gates
scan_en                        | tap | SE of u_match clock gates, scan enable of u_match scan flops

# new registers, all in u_match, synchronous reset by u_control.reset_q
u_match.enable[7:0]                                   | 8 flops   | written at partition register 0x20
u_match.signature[511:0] (entry n slice k = [64n+16k+15:64n+16k]) | 512 flops | written at partition register 0x40 + 4n + k
u_match.p2_equal[7:0]                                 | 8 flops   | P2, each entry's P1 compare registered; p2_hit is their OR
u_match.enqueue_match[7:3]                            | 5 flops   | P3 to P7
u_match.dequeue_match[6:3]                            | 4 flops   | P3 to P6
